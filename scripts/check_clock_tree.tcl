# Clock tree skew and insertion

source [file join [file dirname [info script]] .. flow load.tcl]

# Read the stage and the mode's constraints
set stage cts
if {[info exists ::env(CLOCK_TREE_STAGE)]} {
  set stage $::env(CLOCK_TREE_STAGE)
}
set mode $::env(CLOCK_TREE_MODE)
open_stage $stage
set ::clock_tree_built 1
read_mode_constraints $mode
puts "Clock tree: $stage in $mode mode at the slow corner"

# Estimate the wires, extract them once routed, or read them
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  puts "Clock tree: parasitics from $::env(CLOCK_TREE_SPEF)"
} elseif {[[[[ord::get_db_block] findBTerm clk_core] getNet] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  puts "Clock tree: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "Clock tree: parasitics estimated from placement"
}

# Follow a clock port to its sinks
# The search passes buffers, inverters, clock gates and the controllers' merge gates, and stops
# at the clock pins of flops and RAMs. Each sink is marked with the merge gate it lies behind,
# so the flops that a controller clocks ahead of its gates are kept apart from its domain.
proc clock_sinks {port} {
  set sinks {}
  set seen {}
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set pending [list [list $start root]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net merge
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        if {[$master isBlock] || [$iterm isClocked]} {
          lappend sinks [list $pin $merge]
        } else {
          puts "Clock tree: $port reaches the data pin $pin"
        }
        continue
      }
      set next_merge $merge
      if {[string match *u_clock_merge* [$inst getName]]} {
        set next_merge [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next_merge]
        }
      }
    }
  }
  return $sinks
}

# Find each domain's merge gate from its fast clock
set failures 0
set domain_sinks {}
foreach domain {clk_in clk_core} {
  set merges {}
  foreach sink [clock_sinks $domain] {
    lassign $sink pin merge
    if {$merge ne "root"} {
      dict lappend merges $merge $pin
    }
  }
  if {[dict size $merges] != 1} {
    puts "Clock tree: $domain reaches [dict size $merges] merge gates, expected one"
    incr failures
    continue
  }
  set merge_of($domain) [lindex [dict keys $merges] 0]
  dict set domain_sinks $domain [dict get $merges $merge_of($domain)]
  puts "Clock tree: $domain domain behind $merge_of($domain), [llength [dict get $merges $merge_of($domain)]] sinks"
}

# Pick the clock of each domain in this mode
# In shift clk_scan reaches both domains through the merge gates, and the fast clocks stop at
# their gates. In func and capture each domain takes its own fast clock.
if {$mode eq "shift"} {
  set clock_of(clk_in) clk_scan
  set clock_of(clk_core) clk_scan
} else {
  set clock_of(clk_in) clk_in
  set clock_of(clk_core) clk_core
}

# Measure each domain at the late derate
# Skew is the spread of the late rise arrivals over the domain's flops and RAM clock pins, and
# insertion the latest of them, counted from the clock port through the controller.
set skew_limit 60.0
set insertion_limit 380.0
dict for {domain pins} $domain_sinks {
  set clock $clock_of($domain)
  set latest ""
  set earliest ""
  set flop_arrivals {}
  set ram_arrivals {}
  set stray 0
  foreach name $pins {
    set pin [sta::find_pin $name]
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clocks ne [list $clock]} {
      if {$stray < 5} {
        puts "Clock tree: $name has clocks {$clocks} in $mode, expected $clock"
      }
      incr stray
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *u_macro/* $name]} {
      lappend ram_arrivals $arrival
    } else {
      lappend flop_arrivals $arrival
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
  }
  if {$stray} {
    puts "Clock tree: $stray sinks of $domain not clocked by $clock alone"
    incr failures
  }
  if {$latest eq ""} {
    puts "Clock tree: no sink of $domain measured"
    incr failures
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set verdict pass
  if {$skew > $skew_limit || $insertion > $insertion_limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "Clock tree: %-8s %-8s %-8s sinks %6d  insertion %6.1f ps  skew %6.1f ps  %s" \
    $mode $domain $clock [expr {[llength $pins] - $stray}] $insertion $skew $verdict]
  puts "Clock tree:   latest [lindex $latest 1], earliest [lindex $earliest 1]"

  # Show the flops and the RAMs apart
  foreach {group arrivals} [list flops $flop_arrivals RAMs $ram_arrivals] {
    if {[llength $arrivals]} {
      set sorted [lsort -real $arrivals]
      puts [format "Clock tree:   %-5s %6d  from %6.1f to %6.1f ps" $group [llength $arrivals] \
        [lindex $sorted 0] [lindex $sorted end]]
    }
  }
}

# Judge the mode
if {$failures} {
  puts "Clock tree: FAIL in $mode, $failures problems (limits: skew $skew_limit ps, insertion $insertion_limit ps)"
  exit 1
}
puts "Clock tree: PASS in $mode"
