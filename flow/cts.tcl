# Erinite clock trees

source [file join [file dirname [info script]] load_modes.tcl]
open_stage spares
read_modes slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set_dont_use $repair_dont_use

# Convert between microns and database units
proc microns {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Find a cell's centre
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

# Build the trees
# Buffers are LVT and SLVT. The build starts from the clock pins and balances every branch,
# the 180 or so functional clock gates of clk_core included, against the rest of its tree; with
# only the domain roots listed, the nets behind those gates would get no tree at all. The RAM
# clock pins stay on the tree as sinks, and the builder balances them with the flops, the wire
# into the pin channels included. The non-default rule of the tree builder is left off, and a
# rule of our own is given to the trunk below.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sink_cluster_size 20
set sink_cluster_diameter 30
puts "Clock tree: building the trees"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr none

# Clock the controller flops with their gates
# The tree builder balances a controller's flops against the domain behind its fast gate, which
# launches the gate enable about 250 ps after the gate samples it. Each of these flops is moved
# onto the net that clocks its gate, and the buffers left without a load go. Building the port
# trees again for this added about 30 ps to every domain flop.
foreach port {clk_in clk_core} {
  set gate [dict get $controllers $port gate]
  set gate_net [[$gate findITerm CLK] getNet]
  set port_buffers {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![dict exists $port_buffers $inst]} {
        dict set port_buffers $inst 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set moved 0
  foreach inst [dict get $controllers $port members] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq $gate_net} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $gate_net
    incr moved
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach buffer [dict keys $port_buffers] {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && [llength [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]} {
        continue
      }
      dict unset port_buffers $buffer
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  puts "Clock tree: $port controller, $moved flops moved onto the clock of [$gate getName], $removed buffers removed"
}

# Sharpen the RAM clock edges
# Each RAM clock pin loads 25 fF, so a leaf buffer that drives RAM pins takes the strongest cell
# of the tree, to keep the clock slew at the RAMs near that at the flops.
set ram_leaf_buffer BUFx16f_ASAP7_75t_SL
set ram_leaves {}
foreach port {clk_in clk_core} {
  dict for {net loads} [clock_network [dict get $controllers $port root]] {
    if {![llength [lmap iterm $loads {if {![[[$iterm getInst] getMaster] isBlock]} continue; set iterm}]]} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; $iterm getInst}] 0]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $ram_leaf_buffer]
      dict set ram_leaves $driver 1
    }
  }
}
puts "Clock tree: [dict size $ram_leaves] leaf buffers that drive RAMs made $ram_leaf_buffer"
detailed_placement

# Space the trunk
# Nets from the clock pins to the controllers and the tree's upper levels get double spacing on
# M6 and M7, where they are expected to run. A wider rule does not hold there: the router writes
# such wires at the least width as taper, because the cuts under them would have to be as wide.
# A leaf net, whose loads are all registers or RAMs, keeps the default rule.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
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
puts "Clock tree: [dict size $trunk_nets] trunk nets on the spaced rule"

# Time with the built tree
# The port budgets count from the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Take a level out of the gated branches
# The tree builder hangs two or three levels of buffers under each functional clock gate, even
# for a few dozen flops, and balances them on estimated wires. Once routed, those branches came
# out late: in run route_20 the flops behind the tracker's and the configuration registers' gates
# were clocked at 224 ps in the median and up to 242 ps, against 197 ps and 219 ps for the flops
# on ungated leaves, and they set the 57.4 ps of clk_core skew. So under each gate's first
# buffer the next level is taken out, and its loads move onto the first buffer, which saves one
# buffer delay of about 20 ps. A gate whose first buffer would then drive more than 40 pins is
# kept: with the 68 flops of a tracker slot record on one BUFx16f, the clock slew at those flops
# reached 174 ps at TT in run signoff_04, against 60 ps.
set flatten_max_loads 40
set flatten_split_loads 24
set flatten_buffer BUFx16f_ASAP7_75t_SL
set split_leaves 0

proc load_pins {net} {
  lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}
}

set core_network [clock_network [dict get $controllers clk_core root]]
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_*_controller* [$inst getName]]} continue
  set inst
}]
set flattened 0
set moved_loads 0
set kept 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  if {$gate_net eq "NULL" || ![dict exists $core_network $gate_net]} {
    continue
  }

  # Find the first buffer and the level under it
  set first [load_pins $gate_net]
  if {[llength $first] != 1 || ![string match BUF* [[[[lindex $first 0] getInst] getMaster] getName]]} {
    incr kept
    continue
  }
  set head [[lindex $first 0] getInst]
  set head_net [[$head findITerm Y] getNet]
  set middle {}
  set loads {}
  foreach iterm [load_pins $head_net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set middle {}
      break
    }
    set middle_net [[$inst findITerm Y] getNet]
    lappend middle [list $inst $middle_net]
    lappend loads {*}[load_pins $middle_net]
  }
  if {![llength $middle] || [llength $loads] > $flatten_max_loads} {
    incr kept
    continue
  }

  # Move the loads onto the first buffer
  foreach load $loads {
    $load disconnect
    $load connect $head_net
  }
  foreach entry $middle {
    lassign $entry inst middle_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $middle_net
  }
  $head swapMaster [[ord::get_db] findMaster $flatten_buffer]
  incr flattened
  incr moved_loads [llength $loads]

  # Split a large leaf between two buffers
  # The 32 flops of a configuration origin on one buffer reached 60.0 ps of clock slew at TT in
  # sign-off of run route_32, against 58 ps. Above flatten_split_loads the loads are cut in two
  # along the longer side of their box, and the gate drives a second buffer for the far half, so
  # each leaf keeps one buffer level with half the load.
  if {[llength $loads] > $flatten_split_loads} {
    set located [lmap load $loads {concat [center_of [$load getInst]] [list $load]}]
    set xs [lmap entry $located {lindex $entry 0}]
    set ys [lmap entry $located {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set located [lsort -integer -index $axis $located]
    set half [expr {[llength $located] / 2}]
    set split_net [odb::dbNet_create $block [$head_net getName]_split]
    $split_net setSigType CLOCK
    set split [odb::dbInst_create $block [[ord::get_db] findMaster $flatten_buffer] [$head getName]_split]
    [$split findITerm A] connect $gate_net
    [$split findITerm Y] connect $split_net
    foreach group [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] buffer [list $head $split] {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    foreach entry [lrange $located $half end] {
      set load [lindex $entry 2]
      $load disconnect
      $load connect $split_net
    }
    incr split_leaves
  }
}
puts "Clock tree: a level taken out under $flattened clock gates, $moved_loads loads moved onto their first buffer,\
  $kept gates kept, $split_leaves leaves split between two buffers"
detailed_placement
estimate_parasitics -placement

# Restitch each chain by clock leaf
# Chains stitched by location before the tree hop between leaves of the tree at most flops. Each
# such hop is timed from one leaf to another, with the derate on the branches that the two do not
# share and the full hold uncertainty, and took hold buffers at about half of them (10,224 of
# 11,272 hold buffers of run route_15 sat on scan inputs). So once the tree is built, each chain
# takes the flops of one leaf in a row, walked by nearest neighbour. At the end of a leaf the chain
# goes on to the flop that is nearest when each picosecond by which that flop's leaf is clocked
# later than the current one, beyond an allowance, counts as some microns more. The arrivals are
# the built tree's, at the fast corner in shift mode, where the chains shift.
set restitch_um_per_ps 2.0
set restitch_allowance_ps 3.0

proc leaf_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 [get_pins $pin]]
  set values {}
  foreach {match late} [regexp -all -inline {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    lappend values $late
  }
  if {![llength $values]} {
    error "Clock tree: no clock arrival at $pin"
  }
  tcl::mathfunc::max {*}$values
}

set chains_in [open [file join [stage_dir place] scan_chains.txt]]
set chain_orders {}
foreach line [split [read $chains_in] "\n"] {
  if {[regexp {^chain (\d+)} $line -> index]} {
    dict set chain_orders $index {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "Clock tree: chain $index names $name, which the layout does not have"
    }
    dict lappend chain_orders $index $inst
  }
}
close $chains_in

# Clock arrival of each leaf, from one of its flops
set arrivals {}
dict for {index order} $chain_orders {
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $arrivals $leaf]} {
      dict set arrivals $leaf [leaf_arrival [$inst getName]/CLK shift_fast]
    }
  }
}
set arrival_values [dict values $arrivals]
puts [format "Clock tree: %d leaves of the chains, shift clock at the fast corner from %.1f to %.1f ps" \
  [dict size $arrivals] [tcl::mathfunc::min {*}$arrival_values] \
  [tcl::mathfunc::max {*}$arrival_values]]

set chain_file [open [file join [stage_dir cts] scan_chains.txt] w]
puts $chain_file "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out"
set hops_before 0
set hops_after 0
set later_before 0
set later_after 0
set total_before 0
set total_after 0
proc chain_length {order} {
  set length 0
  lassign [center_of [lindex $order 0]] x y
  foreach inst $order {
    lassign [center_of $inst] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

# Count the hops between leaves, and those onto a leaf clocked later than the allowance
proc count_hops {order hops_name later_name} {
  upvar $hops_name hops
  upvar $later_name later
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
      if {[dict get $::arrivals $leaf] - [dict get $::arrivals $previous] > $::restitch_allowance_ps} {
        incr later
      }
    }
    set previous $leaf
  }
}

# Deal the leaves out to the chains of each domain
# A leaf split between two chains costs each of them a hop. The flops of a domain are taken in the
# order of its chains, gathered leaf by leaf in the order in which the leaves first appear, and
# dealt back to the chains in runs of their old lengths. Each chain then keeps its length and
# its part of the die, and at most one leaf is split where two chains meet.
set chain_members {}
foreach domain_chains [list [lrange [dict keys $chain_orders] 0 [expr {$scan_chains_in - 1}]] \
    [lrange [dict keys $chain_orders] $scan_chains_in end]] {
  set leaf_flops {}
  foreach index $domain_chains {
    foreach inst [dict get $chain_orders $index] {
      dict lappend leaf_flops [[$inst findITerm CLK] getNet] $inst
    }
  }
  set flops [concat {*}[dict values $leaf_flops]]
  set start 0
  foreach index $domain_chains {
    set length [llength [dict get $chain_orders $index]]
    dict set chain_members $index [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

# The net from each scan_in, taken before any chain is connected again, since a chain's first
# flop may now belong to another chain
set head_nets {}
dict for {index order} $chain_orders {
  dict set head_nets $index [[[lindex $order 0] findITerm SI] getNet]
}

set penalty_dbu [expr {$restitch_um_per_ps * $dbu}]
dict for {index order} $chain_orders {
  set head_net [dict get $head_nets $index]
  set gate [$block findInst scan_out_gate_$index]
  count_hops $order hops_before later_before
  set length_before [chain_length $order]

  # The flops left, each with its centre and leaf, and the walk from the chain's first flop
  set left {}
  foreach inst [dict get $chain_members $index] {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend left $leaf [concat [center_of $inst] [list $inst]]
  }
  lassign [center_of [lindex $order 0]] x y
  set leaf [[[lindex $order 0] findITerm CLK] getNet]
  if {![dict exists $left $leaf]} {
    set leaf ""
  }
  set order {}
  while {[dict size $left]} {
    if {[dict exists $left $leaf]} {
      # Nearest flop of the current leaf
      set best ""
      set best_cost inf
      foreach entry [dict get $left $leaf] {
        set cost [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $entry
        }
      }
      set best_leaf $leaf
    } else {
      # Nearest flop of another leaf, a later clock counting as distance
      set from [expr {$leaf eq "" ? inf : [dict get $arrivals $leaf]}]
      set best ""
      set best_cost inf
      dict for {other entries} $left {
        set later [expr {[dict get $arrivals $other] - $from - $restitch_allowance_ps}]
        set penalty [expr {$later > 0 && $later < inf ? $later * $penalty_dbu : 0}]
        foreach entry $entries {
          set cost [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y) + $penalty}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best $entry
            set best_leaf $other
          }
        }
      }
    }
    lassign $best x y inst
    lappend order $inst
    set leaf $best_leaf
    set entries [dict get $left $leaf]
    set position [lsearch -exact $entries $best]
    set entries [lreplace $entries $position $position]
    if {[llength $entries]} {
      dict set left $leaf $entries
    } else {
      dict unset left $leaf
    }
  }

  # Keep synchronizer first stages off the chain's end
  set tail [llength $order]
  while {$tail > 0} {
    incr tail -1
    set bad 0
    foreach pattern $scan_no_tail {
      if {[string match $pattern [[lindex $order $tail] getName]]} {
        set bad 1
      }
    }
    if {!$bad} {
      break
    }
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  count_hops $order hops_after later_after
  set length_after [chain_length $order]
  incr total_before $length_before
  incr total_after $length_after

  # Connect the new order
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous

  set clock [expr {$index < $scan_chains_in ? "clk_in" : "clk_core"}]
  puts $chain_file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
}
close $chain_file
puts "Clock tree: [dict size $chain_orders] chains restitched by clock leaf, [join [lmap {index members} $chain_members {llength $members}] {, }] flops, $hops_before hops between leaves\
  before and $hops_after after, $later_before and $later_after of them onto a later clock"
puts [format "Clock tree: scan wiring %.0f um before the restitch and %.0f um after, by cell centres" \
  [microns $total_before] [microns $total_after]]

# Remove the repair buffers that no longer drive anything
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] || [llength [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
puts "Clock tree: $removed buffers left without a load by the restitch removed"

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
