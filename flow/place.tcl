# Erinite placement and scan stitching

source [file join [file dirname [info script]] load.tcl]
open_stage scan
read_mode_constraints func
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_dont_use $repair_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pad the functional clock gates
# The 122 record gates of the tracker sit among their own flops, and the small trees that the
# clock tree stage hangs on them then crowded one column of gcells two tracks over capacity.
# Spreading the gates spreads those trees.
set_placement_padding -masters [get_lib_cells ICGx1_ASAP7_75t_R] -left $clock_gate_padding -right $clock_gate_padding

# Pad the gated flops
# The tracker's slot records and the configuration origins, about 10,000 flops behind functional
# clock gates, packed their part of the die to about 80% against the placement density of 68%,
# and global routing then found gcell edges two tracks over there, where most of the clock
# nets of those gates run. A site of padding on each side spreads them.
set gated_flops {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gated_flops [$iterm getInst]
    }
  }
}
set_placement_padding -instances [lmap inst $gated_flops {get_cells [$inst getName]}] -left $gated_flop_padding -right $gated_flop_padding
puts "Place: [llength $gated_flops] flops behind clock gates padded by $gated_flop_padding sites"

# Find the register behind each west and east pin
# An input pin's register takes it straight at D. An output pin is driven by its register or by
# an inverter after the register's QN.
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
    if {[$iterm isOutputSignal]} {
      if {[$master isSequential]} {
        return [$iterm getInst]
      }
      if {[string match INV* [$master getName]] || [string match BUF* [$master getName]]} {
        set input [[[$iterm getInst] findITerm A] getNet]
        foreach driver [$input getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
            return [$driver getInst]
          }
        }
      }
    }
  }
  return ""
}

# Place the port registers
# Each port register stands in the row level with its pin, a few sites in from the core edge, and
# is fixed there, so that every port path runs straight from its pin and all are about equally
# long. The pins are one row or more apart, so no two registers share a row.
set port_register_inset 0.54
set fixed_registers 0
set rows_by_y {}
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
foreach bterm [$block getBTerms] {
  set register [port_register [$bterm getName]]
  set pin_box [lindex [$bterm getBPins] 0]
  if {$register eq "" || $pin_box eq ""} {
    continue
  }
  set box [$pin_box getBBox]
  set die_box [$block getDieArea]
  if {[$box xMin] <= [$die_box xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die_box xMax]} {
    set edge east
  } else {
    continue
  }
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {round($core_margin * $dbu) + ($pin_y - round($core_margin * $dbu)) / round($row_height * $dbu) * round($row_height * $dbu)}]
  if {![dict exists $rows_by_y $row_y]} {
    error "Place: no row at y = [expr {double($row_y) / $dbu}] um for the register of [$bterm getName]"
  }
  set row [dict get $rows_by_y $row_y]
  set width [[$register getMaster] getWidth]
  set inset [expr {round($port_register_inset * $dbu)}]
  if {$edge eq "west"} {
    set x [expr {[[$row getBBox] xMin] + $inset}]
  } else {
    set x [expr {[[$row getBBox] xMax] - $inset - $width}]
    set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / [$row getSpacing] * [$row getSpacing]}]
  }
  $register setOrient [$row getOrient]
  $register setLocation $x $row_y
  $register setPlacementStatus FIRM
  incr fixed_registers
}
puts "Place: $fixed_registers port registers placed level with their pins"

# Place globally
puts "Place: first global placement"
global_placement -density $place_density

# Find each scan flop's clock domain
set domains [list clk_in $scan_chains_in clk_core $scan_chains_core]
set domain_of {}
foreach {clock chains} $domains {
  set flops($clock) {}
  foreach inst [clock_registers $clock] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops($clock) $inst
    }
  }
  foreach inst $flops($clock) {
    if {[dict exists $domain_of $inst]} {
      error "Place: [$inst getName] is clocked from both [dict get $domain_of $inst] and $clock"
    }
    dict set domain_of $inst $clock
  }
  puts "Place: [llength $flops($clock)] scan flops in $clock"
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
    puts "Place: scan flop [$inst getName] has no functional clock"
    incr unclocked
  }
}
if {$unclocked} {
  error "Place: $unclocked scan flops have no functional clock"
}

# Order each domain's flops into chains
# A domain is cut into west-to-east strips of equal flop count, one chain per strip. Inside a
# strip the chain climbs and descends narrow columns in turn, so it starts and ends at the south
# edge next to its scan pins. An even column count brings the last flop back south.
proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_strip {flops column_width} {
  set located [lmap inst $flops {concat [flop_center $inst] [list $inst]}]
  set located [lsort -integer -index 0 $located]
  set span [expr {[lindex $located end 0] - [lindex $located 0 0]}]
  set columns [expr {max(2, 2 * int(round($span / (2.0 * $column_width))))}]
  set per_column [expr {double([llength $located]) / $columns}]
  set order {}
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $located [expr {int(round($c * $per_column))}] [expr {int(round(($c + 1) * $per_column)) - 1}]]
    set column [lsort -integer -index 1 $column]
    if {$c % 2} {
      set column [lreverse $column]
    }
    lappend order {*}[lmap entry $column {lindex $entry 2}]
  }
  return $order
}

set chain_list {}
foreach {clock chains} $domains {
  set located [lsort -integer -index 0 [lmap inst $flops($clock) {concat [flop_center $inst] [list $inst]}]]
  set per_chain [expr {double([llength $located]) / $chains}]
  for {set c 0} {$c < $chains} {incr c} {
    set strip [lrange $located [expr {int(round($c * $per_chain))}] [expr {int(round(($c + 1) * $per_chain)) - 1}]]
    set order [order_strip [lmap entry $strip {lindex $entry 2}] [expr {round($scan_column_width * $dbu)}]]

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
    lappend chain_list [list $clock $order]
  }
}

# Stitch the chains
# The kit's scan flop has only QN, so every flop inverts the shifted data. scan_out is an AND of
# the last flop and scan_en, so it stays 0 outside shift.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $scan_output_gate]
set chain_file [open [file join [stage_dir place] scan_chains.txt] w]
puts $chain_file "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out"
set index 0
foreach chain $chain_list {
  lassign $chain clock order
  set in_term [$block findBTerm scan_in\[$index\]]
  set out_term [$block findBTerm scan_out\[$index\]]
  if {[$in_term getNet] eq "NULL"} {
    [odb::dbNet_create $block scan_in\[$index\]] setSigType SIGNAL
    $in_term connect [$block findNet scan_in\[$index\]]
  }
  set previous [$in_term getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # Drive scan_out through its gate
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out\[$index\]]
    $out_term connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  lassign [flop_center [lindex $order end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $chain_file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  puts "Place: chain $index in $clock, [llength $order] flops"
  incr index
}
close $chain_file
global_connect

# Buffer the ports
# The chains' scan_out gates and some inputs meet logic straight at the pin. The capture select is
# constant in func, which buffer_ports would skip, so its case analysis is lifted meanwhile.
puts "Place: buffering the ports"
unset_case_analysis [get_ports test_capture_sel]
buffer_ports -inputs -outputs -max_utilization 0
set_case_analysis 0 [get_ports test_capture_sel]

# Place again with timing
puts "Place: incremental timing-driven placement"
global_placement -incremental -timing_driven -density $place_density

# Buffer scan_en
# The func constraints hold scan_en constant, so repair would leave its 40,000 loads on the port. The
# case analysis is lifted while the electrical repair runs, so that the net gets a buffer tree, and is
# restored before the timing repair, which would else chase paths from scan_en that func does not have.
puts "Place: repair"
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup and legalize
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose
report_design_area

# Count cells by threshold flavour
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavors $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $flavors]]
dict for {flavor count} $flavors {
  puts [format "Place: %6d cells in flavour %s, %.1f%%" $count $flavor [expr {100.0 * $count / $total}]]
}
save_stage place
