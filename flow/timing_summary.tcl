# Erinite timing summary

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set_thread_count $thread_count
set started [clock seconds]
set corner $::env(TIMING_CORNER)
set process [dict get {slow SS fast FF} $corner]
set folder [file normalize $::env(TIMING_DIR)]
file mkdir $folder
set layout [file join $build_root final $design.odb]
if {![file exists $layout]} {
  error "Timing summary: no layout at $layout"
}

# Read the kit at one corner
# Each corner is timed in a session of its own, because with both loaded a clock that is also data
# mixes slow and fast arrivals. The RAM's typical view serves both corners.
read_lef $tech_lef
foreach flavor $threshold_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $ram_master.lef]
set libraries {}
foreach flavor $threshold_flavors {
  set vt [string map {R RVT L LVT SL SLVT} $flavor]
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $vt $process]]
  }
}
lappend libraries [file join $platform_dir lib NLDM $ram_master.lib]
foreach library $libraries {
  read_liberty $library
}

# Read the layout and give each mode a scene
read_db $layout
foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries
}

# Extract the wires or read them
# The scenes must stand before the wires come in, or only the first gets them. The wires come in
# ahead of the constraints, so that each SDC picks its port reference registers by extracted
# clock arrivals.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  set spef [file normalize $::env(TIMING_SPEF)]
  read_spef $spef
  set parasitics "read from $spef"
} else {
  set rules [file join $platform_dir rcx_patterns.rules]
  source [file join $platform_dir setRC.tcl]
  extract_parasitics -ext_model_file $rules -for_timing
  set parasitics "extracted with $rules"
}
puts "Timing summary: $process corner, parasitics $parasitics"

# Check that every routed net has its wires in every scene
set routed 0
set bare 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr bare
    continue
  }
  incr routed
  set timed [sta::db_net_to_sta $net]
  foreach mode $modes {
    if {[$timed wire_capacitance [sta::find_scene $mode] max] <= 0} {
      error "Timing summary: the routed net [$net getName] has no parasitics in the $mode scene"
    }
  }
}
puts "Timing summary: $routed routed nets with parasitics in every mode, $bare signal nets without wires"

# Load every mode's constraints
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  puts "Timing summary: reading the $mode constraints"
  read_sdc -mode $mode [file join $sdc_dir $mode.sdc]
}

# Find the RAMs
set ram_cells [get_cells -hierarchical * -filter "ref_name == $ram_master"]
if {![llength $ram_cells]} {
  error "Timing summary: no $ram_master in the layout"
}
set ram_names {}
foreach cell $ram_cells {
  dict set ram_names [get_full_name $cell] 1
}

proc on_ram {pin} {
  expr {![$pin is_top_level_port] && [dict exists $::ram_names [get_full_name [$pin instance]]]}
}

proc on_clock_gate {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [[$pin instance] liberty_cell]
  expr {$cell ne "NULL" && [get_property $cell is_clock_gate]}
}

# Name the group of a path
# Ports come first, then clock gates, the FIFO crossing and the registers of one clock. A path that
# fits none of these is counted as ungrouped.
set port_groups {
  pix_* pix_in
  code_ready code_ready
  code_* code_out
  scan_in* scan_in
  scan_out* scan_out
  scan_en scan_en
  test_mode test_mode
  test_capture_sel test_capture_sel
  rst_in_n resets
  rst_core_n resets
}
set groups {clk_core clk_in clk_scan fifo_crossing clock_gating pix_in code_out code_ready scan_in scan_out
            scan_en test_mode test_capture_sel resets ungrouped}

proc port_group {port} {
  foreach {pattern group} $::port_groups {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return ungrouped
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}
}

proc path_group {end} {
  set start [get_property $end startpoint]
  set pin [$end pin]
  if {[$start is_top_level_port]} {
    return [port_group [get_full_name $start]]
  }
  if {[$pin is_top_level_port]} {
    return [port_group [get_full_name $pin]]
  }
  if {[string match "clock gating*" [$end check_role]] || [on_clock_gate $pin]} {
    return clock_gating
  }
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [get_property $end endpoint_clock]]
  if {$launch eq "clk_in" && $capture eq "clk_core"} {
    return fifo_crossing
  }
  if {$launch ne "" && $launch eq $capture && $launch in {clk_core clk_in clk_scan}} {
    return $launch
  }
  return ungrouped
}

proc path_touches_ram {end} {
  if {[on_ram [$end pin]] || [on_ram [get_property $end startpoint]]} {
    return 1
  }
  foreach point [get_property $end points] {
    if {[on_ram [get_property $point pin]]} {
      return 1
    }
  }
  return 0
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Group the endpoints of one mode and check
# Each endpoint belongs to the group of its worst path. An endpoint counts towards the RAM if it is
# a RAM pin or if any of its timed paths starts at a RAM. Apart from that, each group also collects
# every endpoint that any path of its kind reaches, so that a crossing or port path whose endpoint
# has a worse path of another kind still shows.
proc summarize {mode side} {
  set count 1000000000
  set ends [find_timing_paths -path_delay $side -scenes $mode -group_path_count $count -endpoint_path_count 1]
  set endpoint_worst {}
  set gate_pins {}
  foreach end $ends {
    set key [get_full_name [$end pin]]
    if {![dict exists $endpoint_worst $key] || [$end slack] < [[dict get $endpoint_worst $key] slack]} {
      dict set endpoint_worst $key $end
    }
    if {[on_clock_gate [$end pin]]} {
      dict set gate_pins $key [$end pin]
    }
  }
  if {![dict size $endpoint_worst]} {
    error "Timing summary: no timed endpoint in $mode mode ($side)"
  }

  # Collect the paths of each kind
  set kind_ends $ends
  set options [list -path_delay $side -scenes $mode -group_path_count $count -endpoint_path_count 1]
  set inputs [get_ports -quiet {pix_* code_ready scan_in* scan_en test_mode test_capture_sel rst_in_n rst_core_n}]
  set queries [list [list -from $inputs] [list -to [get_ports -quiet {code_* scan_out*}]] \
    [list -from [get_clocks -quiet clk_in] -to [get_clocks -quiet clk_core]]]
  if {[dict size $gate_pins]} {
    lappend queries [list -to [dict values $gate_pins]]
  }
  foreach query $queries {
    if {"" in $query} {
      continue
    }
    lappend kind_ends {*}[find_timing_paths {*}$options {*}$query]
  }
  set kind_worst {}
  foreach end $kind_ends {
    set key [path_group $end],[get_full_name [$end pin]]
    if {![dict exists $kind_worst $key] || [$end slack] < [dict get $kind_worst $key]} {
      dict set kind_worst $key [$end slack]
    }
  }

  set from_ram {}
  foreach end [find_timing_paths {*}$options -from $::ram_cells] {
    dict set from_ram [get_full_name [$end pin]] 1
  }

  foreach group [concat $::groups all] {
    set endpoints($group) 0
    set total($group) 0.0
    set ram($group) 0
    set worst($group) ""
    set kind_endpoints($group) 0
    set kind_slack($group) ""
  }
  dict for {key end} $endpoint_worst {
    set slack [$end slack]
    set near_ram [expr {[dict exists $from_ram $key] || [on_ram [$end pin]]
                        || [on_ram [get_property $end startpoint]]}]
    foreach group [list [path_group $end] all] {
      incr endpoints($group)
      incr ram($group) $near_ram
      if {$slack < 0} {
        set total($group) [expr {$total($group) + $slack}]
      }
      if {$worst($group) eq "" || $slack < [$worst($group) slack]} {
        set worst($group) $end
      }
    }
  }
  dict for {key slack} $kind_worst {
    set group [lindex [split $key ,] 0]
    incr kind_endpoints($group)
    if {$kind_slack($group) eq "" || $slack < $kind_slack($group)} {
      set kind_slack($group) $slack
    }
  }
  set kind_endpoints(all) $endpoints(all)
  set kind_slack(all) [expr {$endpoints(all) ? [$worst(all) slack] : ""}]

  set figures {}
  foreach group [concat $::groups all] {
    if {$kind_endpoints($group) < $endpoints($group)} {
      error "Timing summary: $mode $side $group has $endpoints($group) endpoints but paths to $kind_endpoints($group)"
    }
    dict set figures $group [list $endpoints($group) $total($group) $ram($group) $worst($group) \
      $kind_endpoints($group) $kind_slack($group)]
  }
  return $figures
}

# Time every mode
set rows {}
set report [file join $folder timing_$corner.rpt]
set report_file [open $report w]
puts $report_file "Worst path of each group, $process corner, parasitics $parasitics"
close $report_file
foreach mode $modes {
  foreach side {max min} check {setup hold} {
    dict for {group figures} [summarize $mode $side] {
      lassign $figures endpoints total ram end kind_endpoints kind_slack
      set kind [list $kind_endpoints [expr {$kind_endpoints ? [ps $kind_slack] : "-"}]]
      if {$endpoints == 0} {
        lappend rows [list $mode $process $group $check 0 - - - 0 - - {*}$kind]
        continue
      }
      set touches [path_touches_ram $end]
      set estimate [expr {$ram > 0 || $touches ? "yes" : "no"}]
      set start [get_property $end startpoint]
      lappend rows [list $mode $process $group $check $endpoints [ps [$end slack]] [ps $total] $estimate $ram \
        [get_full_name $start] [get_full_name [$end pin]] {*}$kind]
      if {$group eq "all"} {
        puts [format "Timing summary: %-8s %-5s %6d endpoints, worst %s ps, TNS %s ps" $mode $check $endpoints \
          [ps [$end slack]] [ps $total]]
        continue
      }

      # Keep the worst path for the reader
      set report_file [open $report a]
      puts $report_file "\n$mode $group $check: $endpoints endpoints, $ram near a RAM, worst path on a RAM: $touches"
      close $report_file
      report_checks -path_delay $side -scenes $mode -from $start -to [$end pin] -format full_clock_expanded \
        -fields {cap slew} -digits 3 >> $report
    }
  }
}

# Write the table
# The table is written whole at the end, so a session that stops leaves none.
set table [file join $folder timing_$corner.tsv]
set file [open $table.part w]
puts $file "# Written by flow/timing_summary.tcl from $layout, $process corner, parasitics $parasitics"
puts $file "# $routed routed nets with parasitics in every mode, $bare signal nets without wires"
puts $file [join {mode corner group check endpoints wns_ps tns_ps estimate ram_endpoints worst_start worst_end
  path_endpoints path_wns_ps} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
file rename -force $table.part $table
puts "Timing summary: wrote [llength $rows] lines to $table in [expr {[clock seconds] - $started}] s"
