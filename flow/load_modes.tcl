# Multi-mode layout set-up

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set_thread_count $thread_count

# Fill
# The filler placer matches each gap's threshold implant, so every flavor needs its fillers.
set filler_cells {}
foreach flavor $threshold_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Read the kit
read_lef $tech_lef
foreach flavor $threshold_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $ram_master.lef]

# Read the slow and fast corners
# The slow files are read first, so cells link to them. The RAM has a typical view only and serves
# both corners, because the SDC derates it.
foreach corner {slow fast} process {SS FF} {
  set corner_libraries($corner) {}
  foreach flavor $threshold_flavors {
    set vt [string map {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend corner_libraries($corner) [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $vt $process]]
    }
  }
  lappend corner_libraries($corner) [file join $platform_dir lib NLDM $ram_master.lib]
  foreach library $corner_libraries($corner) {
    read_liberty $library
  }
}

proc stage_dir {stage} {
  set folder [file join $::build_root $stage]
  file mkdir $folder
  return $folder
}

proc open_stage {stage} {
  read_db [file join $::build_root $stage $::design.odb]
}

proc save_stage {stage} {
  set folder [stage_dir $stage]
  write_db [file join $folder $::design.odb]
  write_def [file join $folder $::design.def]
  puts "Saved $stage to $folder"
}

# Time every mode
# Each mode gets a slow scene for setup and a fast one for hold, so one repair covers shift and
# capture paths as well as the functional ones. Once the tree is built, the SDC finds each port's
# reference register by asking every scene for the arrival at every register, which takes minutes
# here. So each mode's SDC is read with as few scenes as possible: the slow scenes come in mode by
# mode, and the fast ones only after the last SDC. Reading a mode again keeps its scenes.
proc read_modes {{corners {slow fast}}} {
  foreach mode $::modes {
    if {"${mode}_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
      set_mode $mode
      define_scene ${mode}_slow -mode $mode -liberty $::corner_libraries(slow)
    }
    puts "Modes: reading the $mode constraints"
    read_sdc -mode $mode [file join $::sdc_dir $mode.sdc]
  }
  foreach corner $corners {
    foreach mode $::modes {
      if {"${mode}_$corner" ni [lmap scene [sta::scenes] {$scene name}]} {
        define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
      }
    }
  }
  set_mode [lindex $::modes 0]

  # Price clock wires on M5, where the trees run
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
}

# Walk a clock network
# From a net, the walk passes buffers, inverters and clock gates, and stops at registers and RAMs.
# It returns the nets it reached, each with its load pins.
proc clock_network {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      dict lappend found $net $iterm
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [is_register_pin $iterm]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

# Find the clock domains
# A domain's controller has a fast gate, the clock gate that the functional clock port reaches
# first. Its instance path, without the gate wrapper and cell, names the controller. The domain
# root is the output of the cell that merges the gate with the scan clock, which stays the root
# of the domain tree once that is built.
proc clock_domains {} {
  set block [ord::get_db_block]
  set domains {}
  foreach port {clk_in clk_core} {
    set gate ""
    dict for {net loads} [clock_network [[$block findBTerm $port] getNet]] {
      foreach iterm $loads {
        if {$gate eq "" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "Clock tree: $port reaches no clock gate"
    }
    set root [[$gate findITerm GCLK] getNet]
    while 1 {
      set loads [lmap iterm [$root getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
      if {[llength $loads] != 1 || [is_register_pin [lindex $loads 0]]} {
        break
      }
      set cell [[lindex $loads 0] getInst]
      set inputs [lmap iterm [$cell getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
      set root [lindex [lmap iterm [$cell getITerms] {if {![$iterm isOutputSignal]} continue; $iterm getNet}] 0]
      if {[llength $inputs] > 1} {
        break
      }
    }
    set prefix [join [lrange [split [$gate getName] .] 0 end-2] .].
    dict set domains $port [dict create gate $gate prefix $prefix root $root]
  }
  return $domains
}

# Report the clock trees
# For every mode this prints the timer's latency and skew of each clock at the slow corner, late
# derate included, and the latency of a sample of each domain's flops beside that of its RAM clock
# pins, which the timer's figures do not tell apart.
proc report_clock_trees {stage} {
  set sample_size 100
  set samples {}
  dict for {port domain} [clock_domains] {
    set flops {}
    set rams {}
    dict for {net loads} [clock_network [dict get $domain root]] {
      foreach iterm $loads {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend rams $name
        } elseif {[is_register_pin $iterm]} {
          lappend flops $name
        }
      }
    }
    set step [expr {max(1, [llength $flops] / $sample_size)}]
    set sample {}
    for {set index 0} {$index < [llength $flops]} {incr index $step} {
      lappend sample [lindex $flops $index]
    }
    dict set samples $port [list $sample $rams]
  }
  foreach mode $::modes {
    set scene ${mode}_slow
    puts "Clock tree: $stage $mode mode at the slow corner"
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1
    dict for {port pins} $samples {
      set means {}
      foreach kind {flops rams} list $pins {
        set values {}
        foreach pin $list {
          with_output_to_variable text [list report_arrival -scene $scene -digits 1 [get_pins $pin]]
          foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
            lappend values $late
          }
        }
        if {[llength $values]} {
          lappend means [format "%s %.0f to %.0f, mean %.0f" $kind [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
      }
      puts "Clock tree: [format %-6s $stage] [format %-8s $mode] $port domain: [join $means {; }]"
    }
  }
}

# Collect the endpoint slacks of each clock
proc endpoint_slacks {scene side count slack_max} {
  with_output_to_variable result [list report_checks -path_delay $side -scenes $scene -format end \
    -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max -digits 2]
  set group ""
  set table {}
  foreach line [split $result "\n"] {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+?)\s*$} $line -> group]} {
      set group [string map {" " _} $group]
      dict set table $group {}
    } elseif {$group ne "" && [regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
      dict lappend table $group $slack
    }
  }
  return $table
}

# Print the figures of a stage
proc report_stage {stage} {
  foreach mode $::modes {
    foreach corner {slow fast} side {max min} check {setup hold} {
      set worst [endpoint_slacks ${mode}_$corner $side 1 1e30]
      set failing [endpoint_slacks ${mode}_$corner $side 1000000 0]
      dict for {group slacks} $worst {
        if {![llength $slacks]} {
          continue
        }
        set misses [expr {[dict exists $failing $group] ? [dict get $failing $group] : {}}]
        set total [tcl::mathop::+ 0.0 {*}$misses]
        puts [format "Report: %-6s %-8s %-13s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing" \
          $stage $mode $group $check [lindex $slacks 0] $total [llength $misses]]
      }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "Report: %-6s %d standard cells, %.0f um2" $stage $cells $area]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
