# Erinite timing ECO

source [file join [file dirname [info script]] load_modes.tcl]
open_stage fill
set ::clock_tree_built 1
read_modes
set_dont_use $repair_dont_use
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set folder [stage_dir eco]
set rc_rules [file join $platform_dir rcx_patterns.rules]

# Time the routed layout
# The extraction goes to the timer at once (-for_timing); without it, timing and the repairs below
# would go by placement estimates, which priced the longest scan_en nets at half their slew.
# Extraction refuses a layout with shorts, and the repairs then go by placement estimates.
if {[catch {extract_parasitics -ext_model_file $rc_rules -for_timing} message]} {
  puts "ECO: extraction failed ($message), repairs on placement estimates"
  estimate_parasitics -placement
}
report_stage before

# Record each cell and each net's pins
proc cell_record {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_record {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_record $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_record $net]
  }
}

# Repair on the extracted wires
# Hold is repaired to 10 ps here. At 2 ps the layout of route_29 kept 7.3 ps at FF in sign-off, below
# the 8.8 ps of release 1.0, and 10 ps took about 600 hold cells more.
set hold_margin 10
global_route -start_incremental
# Repair design rules, scan_en too
# Func and capture hold scan_en at 0, and the timer gives a constant net no slew to repair, while
# sign-off judges the slew of its nets. So its case analysis is lifted in those modes meanwhile.
# Shift times scan_en as data and keeps it as read.
puts "ECO: repairing design rules"
set scan_en_held {func 0 capture 0}
dict for {mode value} $scan_en_held {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 5
dict for {mode value} $scan_en_held {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode [lindex $modes 0]
# Repair setup with a margin
# This timer reads setup lower than sign-off's, by 8.3 ps on the layout of route_32 (9.8 against
# 18.1 ps), and that layout's placement moved by a clock-tree change gave 6.9 ps here (route_35).
# At 12 ps the timer here reached 11.9 ps (route_36). Repairing to 20 ps keeps sign-off above the
# 16 ps that the release asks for.
set setup_margin 20
puts "ECO: repairing setup"
repair_timing -setup -setup_margin $setup_margin
puts "ECO: repairing hold"
repair_timing -hold -hold_margin $hold_margin

# Move far hold cells beside their loads
# A hold cell put beside the driver of a long net drives the whole wire. Two such cells of route_32,
# before RAM address pins 70 um away, reached 0.38 ns of slew at SS in sign-off, against 0.32 ns;
# the timer here saw their new nets without wires. A new hold cell whose loads lie farther than
# hold_cell_reach goes to the middle of its loads, so the old driver keeps the long wire.
set hold_cell_reach 10.0
set moved_hold_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  if {![llength $points]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set box [$inst getBBox]
  set distance [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2, $y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance > [ord::microns_to_dbu $hold_cell_reach]} {
    $inst setLocation $x $y
    incr moved_hold_cells
  }
}
puts "ECO: $moved_hold_cells hold cells moved beside their loads"

# Buffer the scan outputs
# Each scan_out is the AND of its chain's last flop and scan_en, and so constant outside shift, which
# the port buffering at placement leaves out. A buffer at the pin keeps the port off logic. It is
# added here rather than at placement, where the moves it caused raised clk_core skew over its limit.
set port_buffer_cell BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match BUF* [$driver getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 1.0), [ord::dbu_to_microns [$core xMax]] - 1.0)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 1.0), [ord::dbu_to_microns [$core yMax]] - 1.0)}]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name scan_out_buffer
}

# Place the new and resized cells
# Unchanged cells are locked while the placer legalizes, so that only new and resized cells move
# and the wires of every other net stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [cell_record $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets to route again
# A net is routed again when its pins changed, or when one of its cells is new, resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_record $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_record $net]} {
    dict set touched $name $net
  }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "ECO: $new_cells cells added, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the changed nets
global_route -end_incremental -congestion_report_file [file join $folder congestion.rpt]
set drc_report [file join $folder drc.rpt]
puts "ECO: detailed routing"
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "ECO: $markers router violations"

# Fill and save
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage eco
write_verilog [file join $folder $design.v]

# Time the result
if {[catch {extract_parasitics -ext_model_file $rc_rules -for_timing} message]} {
  puts "ECO: extraction failed ($message), timing on placement estimates"
  estimate_parasitics -placement
}
report_clock_trees eco
report_stage eco
