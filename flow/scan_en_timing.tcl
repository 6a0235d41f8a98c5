# scan_en timing in shift

source [file join [file dirname [info script]] load_corner.tcl]
set folder [file normalize $::env(SCAN_EN_DIR)]
file mkdir $folder
set summary [open [file join $folder scan_en_${corner}_summary.tsv] w]
puts $summary "corner\t$corner"

# Read the shift constraints
set ::clock_tree_built 1
set sdc_file [file join $sdc_dir shift.sdc]
read_sdc $sdc_file
puts $summary "sdc\t$sdc_file"
puts "Scan enable: read $sdc_file"

# Walk the scan_en tree
# The walk passes buffers and inverters and stops at every other cell. Each net keeps the first
# cell behind the port that leads to it, so the driver that feeds most of the tree can be named.
set port [get_ports scan_en]
set port_net [get_nets -of_objects $port]
set tree_nets {}
set tree_cells {}
set leaves {}
set branch_size {}
set kinds {}
set pending [list [list $port_net ""]]
while {[llength $pending]} {
  lassign [lindex $pending end] net branch
  set pending [lrange $pending 0 end-1]
  set net_name [get_full_name $net]
  if {[dict exists $tree_nets $net_name]} {
    continue
  }
  dict set tree_nets $net_name $net
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    set master_name [get_name $master]
    if {![dict exists $kinds $master_name]} {
      dict set kinds $master_name [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
    }
    set here [expr {$branch eq "" ? [get_full_name $cell] : $branch}]
    dict incr branch_size $here
    if {[dict get $kinds $master_name]} {
      dict set tree_cells [get_full_name $cell] $master_name
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending [list [get_nets -of_objects $output] $here]
      }
    } else {
      lappend leaves $pin
    }
  }
}
puts "Scan enable: [dict size $tree_cells] buffers and inverters on [dict size $tree_nets] nets,\
  [llength $leaves] leaf pins"
puts $summary "tree\t[dict size $tree_cells]\t[dict size $tree_nets]\t[llength $leaves]"

# Name the first driver
set first_driver ""
set first_size 0
foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $tree_cells $name] && [dict get $branch_size $name] > $first_size} {
    set first_driver $name
    set first_size [dict get $branch_size $name]
  }
}
if {$first_driver eq ""} {
  error "Scan enable: no buffer or inverter on the scan_en port net"
}

# Follow a single-load chain down to the cell that starts the fan-out
# A hold buffer at the port drives one cell, so the tree's first driver is the cell that it feeds.
while 1 {
  set output [get_pins -of_objects [get_cells $first_driver] -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1} {
    break
  }
  set next [get_full_name [get_cells -of_objects [lindex $loads 0]]]
  if {![dict exists $tree_cells $next]} {
    break
  }
  set first_driver $next
}
set first_master [dict get $tree_cells $first_driver]
puts $summary "first_driver\t$first_driver\t$first_master\t$first_size"
puts "Scan enable: first driver $first_driver ($first_master), $first_size pins behind it"

# Size the widest driver down to the weakest cell of its sense
# Only for the damaged case: the cell keeps its place and wires, and the timer sees the weaker drive.
# The tree cell with the most loads is taken, since the first driver of the release 1.2 tree, sized
# down, still kept its slew at 308.8 ps, within the 320 ps limit.
set weaken [expr {[info exists ::env(SCAN_EN_WEAK_DRIVER)] && $::env(SCAN_EN_WEAK_DRIVER)}]
if {$weaken} {
  set widest_loads 0
  foreach cell_name [dict keys $tree_cells] {
    set output [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    if {$loads > $widest_loads} {
      set first_driver $cell_name
      set first_master [dict get $tree_cells $cell_name]
      set widest_loads $loads
    }
  }
  puts "Scan enable: widest driver $first_driver ($first_master), $widest_loads loads"
  set master [get_lib_cells -of_objects [get_cells $first_driver]]
  set sense [expr {[get_property $master is_inverter] ? "is_inverter" : "is_buffer"}]
  set library [get_name [get_property $master library]]
  set weakest ""
  set weakest_resistance 0
  foreach candidate [get_lib_cells $library/*] {
    if {![get_property $candidate $sense]} {
      continue
    }
    set outputs [get_lib_pins -of_objects $candidate -filter "direction == output"]
    set inputs [get_lib_pins -of_objects $candidate -filter "direction == input"]
    if {[llength $outputs] != 1 || [llength $inputs] != 1} {
      continue
    }
    set resistance [get_property [lindex $outputs 0] drive_resistance]
    if {$resistance > $weakest_resistance} {
      set weakest [get_name $candidate]
      set weakest_resistance $resistance
    }
  }
  if {$weakest eq "" || $weakest eq $first_master} {
    error "Scan enable: no weaker cell than $first_master in $library"
  }
  if {![replace_cell [get_cells $first_driver] $weakest]} {
    error "Scan enable: $first_driver was not changed to $weakest"
  }
  dict set tree_cells $first_driver $weakest
  puts $summary "weakened\t$first_driver\t$first_master\t$weakest"
  puts "Scan enable: sized $first_driver down from $first_master to $weakest"
}

# Sort the leaves
# A gate other than a clock gate or a flop is followed through buffers and inverters to what it
# drives, which tells the scan_out gates from the gate that joins test_mode into the clk_scan gate
# enables. The setup repair of route_37 put an inverter pair on the way to one of those enables.
proc gate_loads {cell} {
  set found {}
  set nets [lmap output [get_pins -of_objects $cell -filter "direction == output"] {get_nets -of_objects $output}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $load]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        lappend nets {*}[lmap output [get_pins -of_objects $load -filter "direction == output"] {
          get_nets -of_objects $output}]
      } else {
        lappend found [get_full_name $pin]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend found [get_full_name $port]
    }
  }
  return $found
}

set leaf_kind {}
set leaf_cell {}
set counts {}
foreach pin $leaves {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set master [get_lib_cells -of_objects $cell]
  set master_name [get_name $master]
  set pin_name [get_name [get_property $pin liberty_port]]
  if {[string match SDF* $master_name] && $pin_name eq "SE"} {
    set kind scan_enable
  } elseif {[get_property $master is_clock_gate] && $pin_name in {SE TE}} {
    set kind gate_test_enable
  } elseif {[get_property $master is_sequential] && $pin_name eq "D"
            && [string match *u_test_synchronizer.stage_first* $cell_name]} {
    set kind synchronizer
  } elseif {[string match scan_out_gate_* $cell_name]} {
    set kind scan_out_gate
  } else {
    set reached [gate_loads $cell]
    if {[llength $reached] && [llength [lsearch -all -inline -not -glob $reached *.u_scan_gate.u_icg/ENA]] == 0} {
      set kind scan_gate_and
    } else {
      set kind other
    }
  }
  dict set leaf_kind $name $kind
  dict set leaf_cell $name $master_name
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts $summary "leaves\t$kind\t$count"
  puts "Scan enable: $count leaf pins of kind $kind"
}

# Count the scan flops and clock gates of the whole block
# Spare flops have SE tied low and stay off the chains, so they are counted apart.
set scan_flops 0
set spare_flops 0
set clock_gates 0
set gate_names {}
foreach cell [get_cells -hierarchical *] {
  set master [get_lib_cells -quiet -of_objects $cell]
  if {$master eq ""} {
    continue
  }
  set master_name [get_name $master]
  if {([string match SDFH* $master_name] || [string match SDFL* $master_name]) &&
      [regexp {^spare_c[0-9]+_} [get_full_name $cell]]} {
    incr spare_flops
  } elseif {[string match SDFH* $master_name] || [string match SDFL* $master_name]} {
    incr scan_flops
  } elseif {[get_property $master is_clock_gate]} {
    incr clock_gates
    lappend gate_names [get_full_name $cell]
  }
}
set reached_gates {}
dict for {name kind} $leaf_kind {
  if {$kind eq "gate_test_enable"} {
    dict set reached_gates [file dirname $name] 1
  }
}
set unreached [lmap gate $gate_names {if {[dict exists $reached_gates $gate]} continue; set gate}]
puts $summary "block\tscan_flops\t$scan_flops"
puts $summary "block\tclock_gates\t$clock_gates"
puts $summary "block\tgates_without_scan_en\t[join $unreached { }]"
puts "Scan enable: $spare_flops spare flops left out of the count"
puts "Scan enable: $scan_flops scan flops and $clock_gates clock gates in the block,\
  [llength $unreached] gates without scan_en: [join $unreached {, }]"

# Add the enables of the clk_scan gates
set scan_gate_enables [get_pins -quiet {u_clock_in_controller.u_scan_gate.u_icg/ENA u_clock_core_controller.u_scan_gate.u_icg/ENA}]
if {[llength $scan_gate_enables] != 2} {
  error "Scan enable: found [llength $scan_gate_enables] clk_scan gate enables, not 2"
}
foreach pin $scan_gate_enables {
  dict set leaf_kind [get_full_name $pin] scan_gate_enable
  dict set leaf_cell [get_full_name $pin] [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
}

# Time every path from scan_en
# Each edge of the port is searched alone, so that the delay from the pin is taken against the
# arrival at the pin of that same edge.
set timing {}
set pin_arrival {}
foreach side {max min} {
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 100000000 \
      -endpoint_path_count 1]
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set start [lindex [get_property $end points] 0]
      if {[get_full_name [get_property $start pin]] ne "scan_en"} {
        error "Scan enable: a path to $name starts at [get_full_name [get_property $start pin]]"
      }
      set arrival [get_property $end arrival]
      set delay [expr {$arrival - [get_property $start arrival]}]
      dict set pin_arrival $side $edge [get_property $start arrival]
      dict set timing $name $side $edge [list [get_property $end slack] $arrival $delay]
    }
    puts "Scan enable: [llength $ends] $side paths from a $edge at scan_en"
  }
}

# Take the worst of both edges
# Late paths give the least slack, the latest arrival and the longest delay from the pin, early
# paths the least slack, the earliest arrival and the shortest delay.
proc worst_of {name side} {
  set pick [expr {$side eq "max" ? "max" : "min"}]
  set slacks {}
  set arrivals {}
  set delays {}
  dict for {edge figures} [dict get $::timing $name $side] {
    lassign $figures slack arrival delay
    lappend slacks $slack
    lappend arrivals $arrival
    lappend delays $delay
  }
  list [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::$pick {*}$arrivals] [tcl::mathfunc::$pick {*}$delays]
}

foreach side {max min} {
  foreach edge {rise fall} {
    if {[dict exists $pin_arrival $side $edge]} {
      puts $summary "pin_arrival\t$side\t$edge\t[format %.3f [dict get $pin_arrival $side $edge]]"
    }
  }
}

# Add the endpoints that are no leaves
dict for {name sides} $timing {
  if {![dict exists $leaf_kind $name]} {
    set ports [get_ports -quiet $name]
    dict set leaf_kind $name [expr {[llength $ports] && [string match scan_out* $name] ? "scan_out" : "unlisted"}]
    dict set leaf_cell $name port
  }
}

# Write every endpoint
set ends_file [open [file join $folder scan_en_${corner}_ends.tsv] w]
puts $ends_file "kind\tpin\tcell\tsetup_slack\tlatest_arrival\tlatest_delay\thold_slack\tearliest_arrival\tearliest_delay"
dict for {name kind} $leaf_kind {
  if {$kind in {scan_out_gate scan_gate_and}} {
    continue
  }
  set row [list $kind $name [dict get $leaf_cell $name]]
  foreach side {max min} {
    if {[dict exists $timing $name $side]} {
      lassign [worst_of $name $side] slack arrival delay
      lappend row [format %.3f $slack] [format %.3f $arrival] [format %.3f $delay]
    } else {
      lappend row untimed untimed untimed
    }
  }
  puts $ends_file [join $row \t]
}
close $ends_file

# Take the earliest arrival at each synchronizer
# Hold from scan_en to the fast clocks is cut, so no early path ends there. The earliest arrival
# at the pin is set against the later of the two early pin arrivals, which can only shorten it.
dict for {name kind} $leaf_kind {
  if {$kind ne "synchronizer"} {
    continue
  }
  set pin [get_pins $name]
  set earliest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  if {![dict exists $pin_arrival min rise] || ![dict exists $pin_arrival min fall] || abs($earliest) > 1e20} {
    puts $summary "synchronizer\t$name\tuntimed\tuntimed"
    continue
  }
  set early_pin [expr {max([dict get $pin_arrival min rise], [dict get $pin_arrival min fall])}]
  puts $summary [format "synchronizer\t%s\t%.3f\t%.3f" $name $earliest [expr {$earliest - $early_pin}]]
}

# Report the latest path to a scan-enable input
set worst ""
set worst_arrival -1e30
dict for {name kind} $leaf_kind {
  if {$kind ne "scan_enable" || ![dict exists $timing $name max]} {
    continue
  }
  dict for {edge figures} [dict get $timing $name max] {
    if {[lindex $figures 1] > $worst_arrival} {
      set worst [list $name $edge {*}$figures]
      set worst_arrival [lindex $figures 1]
    }
  }
}
if {$worst ne ""} {
  lassign $worst name edge slack arrival delay
  with_output_to_variable report {
    report_checks -path_delay max -${edge}_from $port -to [get_pins $name] -format full -fields {slew fanout} \
      -digits 1
  }
  set report_file [open [file join $folder scan_en_${corner}_worst.rpt] w]
  puts $report_file $report
  close $report_file
  puts $summary [format "worst_arrival\t%s\t%s\t%.3f\t%.3f\t%.3f" $name $edge $arrival $delay $slack]
  puts [format "Scan enable: latest arrival %.1f ps at %s, %.1f ps from the pin, setup slack %.1f ps" \
    $arrival $name $delay $slack]
}

# Measure the slew on every pin of the tree
set slew_file [open [file join $folder scan_en_${corner}_slew.tsv] w]
puts $slew_file "pin\tlimit\tslew"
set rows 0
dict for {net_name net} $tree_nets {
  with_output_to_variable report {
    report_check_types -max_slew -net $net -max_count 1000000 -digits 3
  }
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit slew]} {
      puts $slew_file "$pin\t$limit\t$slew"
      incr rows
    }
  }
}
close $slew_file
puts "Scan enable: slew at $rows pins of the tree"
close $summary
puts "Scan enable: wrote the $corner tables to $folder"
