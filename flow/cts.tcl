# Erinite clock trees

source [file join [file dirname [info script]] load_modes.tcl]
open_stage place
read_modes slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set_dont_use $repair_dont_use

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the clock controllers
# Every cell under a controller's instance path moves with it. Synthesis names the gates between
# the controller's flops on its own, so a gate joins too when all its nets stay inside the
# controller; two passes take in gates two deep.
proc inside_controller {inst members} {
  set links 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]] || [$net getITermCount] > 8} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {![dict exists $members [$other getInst]]} {
        return 0
      }
      incr links
    }
  }
  expr {$links > 0}
}

set controllers [clock_domains]
dict for {port domain} $controllers {
  set prefix [dict get $domain prefix]
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      dict set members $inst 1
    }
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members $inst] || [$master isSequential] || [$master isBlock] || [$inst isFixed]} {
        continue
      }
      if {[inside_controller $inst $members]} {
        dict set members $inst 1
      }
    }
  }
  set members [dict keys $members]
  dict set controllers $port members $members
  puts "Clock tree: $port controller $prefix has [llength $members] cells, domain root [[dict get $domain root] getName]"
}

# Place the controllers
# The clk_core controller goes to the die centre, so that its tree reaches the north and south
# RAM rows and the east edge evenly. The clk_in controller stays in the west strip at the height
# of its pin. Each moves as a cluster around its fast gate, keeping the enable flops beside it.
set core_target [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set clk_in_pin [lindex [[$block findBTerm clk_in] getBPins] 0]
set in_target [list [dbu [expr {$core_margin + $west_strip / 2}]] \
  [expr {([[$clk_in_pin getBBox] yMin] + [[$clk_in_pin getBBox] yMax]) / 2}]]
set controller_radius [dbu 4.0]
foreach {port target} [list clk_core $core_target clk_in $in_target] {
  set members [dict get $controllers $port members]
  lassign [center_of [dict get $controllers $port gate]] gate_x gate_y
  lassign $target target_x target_y
  foreach inst $members {
    lassign [center_of $inst] x y
    set dx [expr {max(-$controller_radius, min($controller_radius, $x - $gate_x))}]
    set dy [expr {max(-$controller_radius, min($controller_radius, $y - $gate_y))}]
    $inst setLocation [expr {$target_x + $dx}] [expr {$target_y + $dy}]
    $inst setPlacementStatus PLACED
  }
  puts [format "Clock tree: %s controller moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $port [microns $gate_x] [microns $gate_y] [microns $target_x] [microns $target_y]]
}
detailed_placement

# Take the RAM clock pins off the domain trees
# The tree builder would give the RAMs a macro tree of their own, clocked well ahead of the flops.
# Their pins are detached here and hung on the register tree once it is built.
set ram_clock_pins {}
foreach port {clk_in clk_core} {
  dict for {net loads} [clock_network [dict get $controllers $port root]] {
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ram_clock_pins [list $port $iterm]
        $iterm disconnect
      }
    }
  }
}
puts "Clock tree: [llength $ram_clock_pins] RAM clock pins detached"

# Build the domain trees
# Buffers are LVT and SLVT. The non-default rule of the tree builder is left off, and a rule of
# our own is given to the trunk below.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sink_cluster_size 20
set sink_cluster_diameter 30
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
set domain_roots [lmap port {clk_in clk_core} {[dict get $controllers $port root] getName}]
puts "Clock tree: building the domain trees on $domain_roots, extra options: $tree_options"
clock_tree_synthesis -clk_nets $domain_roots -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr none {*}$tree_options

# Build the port trees
# The nets from the clock pins reach only the controllers: their gates and the flops that drive the
# gate enables. These are balanced among themselves and not against the domain trees behind the
# gates, so an enable is launched at the time its gate samples it and has the whole period.
set port_nets [lmap port {clk_in clk_core clk_scan} {[[$block findBTerm $port] getNet] getName}]
puts "Clock tree: building the port trees on $port_nets"
clock_tree_synthesis -clk_nets $port_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr none -no_insertion_delay {*}$tree_options

# Hang the RAMs on the register tree
# Each RAM gets a buffer of its own, fed at first from the same net as the nearest leaf buffer.
# The buffer stands in the row next to the RAM's pin edge, because the pin channels are blocked
# for cells.
set ram_clock_buffer BUFx12f_ASAP7_75t_SL
set leaf_flops {}
set leaf_drivers {}
foreach port {clk_in clk_core} {
  dict for {net loads} [clock_network [dict get $controllers $port root]] {
    set flops [lmap iterm $loads {if {![is_register_pin $iterm]} continue; set iterm}]
    if {[llength $flops]} {
      dict lappend leaf_flops $port {*}$flops
      set driver [lindex [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
      if {$driver ne ""} {
        dict lappend leaf_drivers $port [$driver getInst]
      }
    }
  }
}
set row_gap [dbu [expr {$ram_halo + $row_height}]]
set ram_buffers {}
foreach entry $ram_clock_pins {
  lassign $entry port iterm
  set ram [$iterm getInst]
  set ram_box [$ram getBBox]
  if {![dict exists $ram_buffers $ram]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {([$ram_box yMin] + [$ram_box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2} {
      set y [expr {[$ram_box yMax] + $row_gap}]
    } else {
      set y [expr {[$ram_box yMin] - $row_gap}]
    }
    set nearest ""
    set best 0
    foreach leaf [dict get $leaf_drivers $port] {
      lassign [center_of $leaf] x2 y2
      set distance [expr {abs($x2 - $pin_x) + abs($y2 - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set feed [lindex [lmap input [$nearest getITerms] {if {![$input isInputSignal]} continue; $input getNet}] 0]
    set index [dict size $ram_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ram_clock_buffer] ram_clock_buffer_$index]
    set net [odb::dbNet_create $block ram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($pin_x)}] $y
    $buffer setPlacementStatus PLACED
    dict set ram_buffers $ram [list $buffer $port [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  $iterm connect [[[lindex [dict get $ram_buffers $ram] 0] findITerm Y] getNet]
}
puts "Clock tree: [dict size $ram_buffers] RAM clock buffers added"
global_connect
detailed_placement

# Bring the RAM clocks forward
# A RAM clocked a little ahead of the flops gains on its read paths and needs fewer hold cells on
# its inputs, for some setup on its write paths. A RAM whose clock comes later than the mean flop
# latency less the lead has its buffer fed one tree level higher, for up to three rounds.
set ram_clock_lead 25.0
set ram_clock_tolerance 15.0
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene func_slow -digits 2 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "Clock tree: no clock arrival at $pin"
  }
  return $late
}

foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  foreach port {clk_in clk_core} {
    set flops [dict get $leaf_flops $port]
    set step [expr {max(1, [llength $flops] / 200)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $flops]} {incr index $step} {
      set iterm [lindex $flops $index]
      set total [expr {$total + [late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
      incr count
    }
    set flop_mean($port) [expr {$total / $count}]
  }
  set moved 0
  set latencies {}
  dict for {ram entry} $ram_buffers {
    lassign $entry buffer port pin
    set latency [late_arrival $pin]
    lappend latencies $latency
    if {$latency <= $flop_mean($port) - $ram_clock_lead + $ram_clock_tolerance} {
      continue
    }
    set feed [[$buffer findITerm A] getNet]
    set driver [lindex [lmap iterm [$feed getITerms] {if {![$iterm isOutputSignal]} continue; $iterm getInst}] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set parent [lindex [lmap iterm [$driver getITerms] {if {![$iterm isInputSignal]} continue; $iterm getNet}] 0]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    incr moved
  }
  puts [format "Clock tree: round %d, mean flop latency clk_in %.0f clk_core %.0f ps, RAM clocks %.0f to %.0f ps, %d RAM feeds moved up" \
    $round $flop_mean(clk_in) $flop_mean(clk_core) [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $moved]
  if {!$moved} {
    break
  }
}

# Widen the trunk
# Nets from the clock pins to the controllers and the tree's upper levels get double width and
# spacing on M6 and M7, where they are expected to run. A leaf net, whose loads are all registers
# or RAMs, keeps the default rule.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets {}
foreach port {clk_in clk_core clk_scan} {
  dict for {net loads} [clock_network [[$block findBTerm $port] getNet]] {
    set branches [lmap iterm $loads {
      if {[is_register_pin $iterm] || [[[$iterm getInst] getMaster] isBlock]} continue
      set iterm
    }]
    if {[llength $branches]} {
      dict set trunk_nets $net 1
    }
  }
}
foreach net [dict keys $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock tree: [dict size $trunk_nets] trunk nets on the wide rule"

# Time with the built tree
# The port budgets count from the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage tree

# Repair setup and hold
# Delay cells are freed for hold, since each RAM input needs about 50 ps at the fast corner and one
# delay cell replaces a chain of buffers there.
set hold_margin 5
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
puts "Clock tree: repairing setup"
repair_timing -setup
puts "Clock tree: repairing hold"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_clock_trees cts
report_stage cts
report_design_area
save_stage cts
