# Erinite functional ECO

source [file join [file dirname [info script]] load_modes.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder [stage_dir eco]
set rc_rules [file join $platform_dir rcx_patterns.rules]
set cell_prefix eco11_cell_
set net_prefix eco11_net_
set filler_prefix eco11_filler_
set isolation_buffer BUFx2_ASAP7_75t_R

# Time the released layout
if {[catch {extract_parasitics -ext_model_file $rc_rules -for_timing} message]} {
  error "ECO: extraction of the released layout failed ($message)"
}
report_stage released

# Record each cell and each net's pins
proc cell_record {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_record {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]
  lsort $pins
}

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
puts "ECO: released layout has [dict size $cells_before] cells and [dict size $nets_before] signal nets"

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Read the cones
source $::env(ECO_CONES)
global_route -start_incremental

# Find the leaf nets in the layout
# A leaf is a register output or an input port. Registers keep their names through the layout, so
# each leaf is found by name; the cone's own net names are those of the new synthesis and mean
# nothing here.
set net_map {}
foreach leaf $cone_leaves {
  lassign $leaf name kind owner pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    if {$bterm eq "NULL"} {
      error "ECO: port $owner is not in the layout"
    }
    dict set net_map $name [$bterm getNet]
    continue
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    error "ECO: register $owner is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $owner/$pin drives no net in the layout"
  }
  dict set net_map $name [$iterm getNet]
}
puts "ECO: [dict size $net_map] leaf nets found in the layout"

# Create the cone nets and cells
set new_nets {}
proc layout_net {name} {
  global net_map new_nets block net_prefix
  if {![dict exists $net_map $name]} {
    set net [odb::dbNet_create $block $net_prefix[dict size $new_nets]]
    dict set new_nets [$net getName] $net
    dict set net_map $name $net
  }
  dict get $net_map $name
}

set new_cells {}
foreach cell $cone_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $cell_prefix[llength $new_cells]]
  dict for {pin net_name} $pins {
    [$inst findITerm $pin] connect [layout_net $net_name]
  }
  lappend new_cells $inst
}

# Move each changed register onto its new cone
set old_nets {}
foreach root $cone_roots {
  lassign $root register pin net_name
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "ECO: register $register is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $iterm disconnect
  }
  $iterm connect [layout_net $net_name]
}
puts "ECO: added [llength $new_cells] cells and [dict size $new_nets] nets for [llength $cone_roots] registers"

# Isolate the new loads on existing nets
# Each existing net that the cones read gets one buffer beside its driver, which carries every new
# load. The existing net then grows by one buffer input and a short wire, so paths that only pass
# it keep their released timing. Without it the reset synchronizer's output, which reaches the
# cones through two large buffers, took 18 ps from a clk_core path.
set isolation_master [$db findMaster $isolation_buffer]
set anchors {}
set isolated 0
foreach leaf $cone_leaves {
  set net [dict get $net_map [lindex $leaf 0]]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {set iterm} else continue}]
  set driver [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {![llength $loads] || [llength $driver] != 1} {
    continue
  }
  set inst [odb::dbInst_create $block $isolation_master $cell_prefix[llength $new_cells]]
  set output [odb::dbNet_create $block $net_prefix[dict size $new_nets]]
  dict set new_nets [$output getName] $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  dict set anchors $inst [pin_centre [lindex $driver 0]]
  lappend new_cells $inst
  incr isolated
}
puts "ECO: added $isolated $isolation_buffer buffers to isolate the new loads on existing nets"

# Sweep the gates left without loads
# The sweep starts at the changed registers' old data nets and walks back, so only the old cones
# are looked at. Registers, RAMs and cells without outputs are never taken.
proc net_loads {net} {
  expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue}]]}
}

set removed_cells {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact [$block getNets] $net] < 0 || [net_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master isFiller]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [net_loads $other]} {
      set live 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {$live} {
    continue
  }
  lappend removed_cells [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  lappend pending {*}$inputs
}
puts "ECO: removed [llength $removed_cells] cells left without loads: [join [lmap cell $removed_cells {lindex $cell 0}] {, }]"

# Find a place for each new cell
# Each new cell goes to the mean of the pins it connects to. Pins of existing cells stay put,
# and the new cells are relaxed towards one another a few times. Isolation buffers stay beside
# their drivers.
set positions {}
set seeds {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[lsearch -exact $new_cells [$other getInst]] < 0} {
        lappend seeds [pin_centre $other]
      }
    }
  }
}
set seed_x [expr {[tcl::mathop::+ {*}[lmap point $seeds {lindex $point 0}]] / [llength $seeds]}]
set seed_y [expr {[tcl::mathop::+ {*}[lmap point $seeds {lindex $point 1}]] / [llength $seeds]}]
foreach inst $new_cells {
  if {[dict exists $anchors $inst]} {
    dict set positions $inst [dict get $anchors $inst]
  } else {
    dict set positions $inst [list $seed_x $seed_y]
  }
}
for {set sweep 0} {$sweep < 20} {incr sweep} {
  foreach inst $new_cells {
    if {[dict exists $anchors $inst]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $positions $cell]} {
          lappend points [dict get $positions $cell]
        } else {
          lappend points [pin_centre $other]
        }
      }
    }
    if {[llength $points]} {
      dict set positions $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
  }
}

# Open room around the targets
# Fillers in a window around each target are taken out for the placer, and put back afterwards
# wherever no new cell landed, under their own names.
set window_x [expr {round(3.0 * $dbu)}]
set window_y [expr {round(0.6 * $dbu)}]
set windows {}
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  set width [[$inst getMaster] getWidth]
  lappend windows [list [expr {round($x - $width / 2.0) - $window_x}] [expr {round($y) - $window_y}] \
    [expr {round($x + $width / 2.0) + $window_x}] [expr {round($y) + $window_y}]]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
set lifted_fillers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend lifted_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "ECO: lifted [llength $lifted_fillers] fillers around [llength $windows] targets"

# Place the new cells
# Every existing cell is locked while the placer legalizes, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  lassign [$inst getLocation] new_x new_y
  puts [format "ECO: placed %s (%s) at %.3f %.3f, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] \
    [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]]
}

# Put back the fillers that no new cell covers
set taken_fillers {}
foreach filler $lifted_fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y1} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend taken_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
}
puts "ECO: put back [expr {[llength $lifted_fillers] - [llength $taken_fillers]}] fillers, removed\
  [llength $taken_fillers] under new cells: [join $taken_fillers {, }]"
global_connect
check_placement -verbose

# Find the nets to route again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_record $net]} {
    dict set touched $name $net
  }
}
set destroyed [llength [lmap name [dict keys $nets_before] {
  if {[$block findNet $name] eq "NULL"} {set name} else continue}]]
puts "ECO: [dict size $touched] nets to route again ([dict size $new_nets] new, [expr {[dict size $touched] -\
  [dict size $new_nets]}] with changed pins), $destroyed nets removed"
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
filler_placement -prefix $filler_prefix $filler_cells
global_connect
check_placement -verbose
set added_fillers [llength [lmap inst [$block getInsts] {
  if {[string match $filler_prefix* [$inst getName]]} {set inst} else continue}]]
puts "ECO: $added_fillers fillers added in the gaps"
save_stage eco
write_verilog [file join $folder $design.v]

# Write the removed cells for the frozen check
set file [open [file join $folder removed_cells.txt] w]
foreach cell $removed_cells {
  puts $file "[lindex $cell 0] [lindex $cell 1] without loads"
}
foreach name $taken_fillers {
  puts $file "$name filler under a new cell"
}
close $file
puts "ECO: [expr {[llength $removed_cells] + [llength $taken_fillers]}] cells removed in all\
  ([llength $removed_cells] without loads, [llength $taken_fillers] fillers), [llength $new_cells] cone cells and\
  $added_fillers fillers added"

# Time the result
if {[catch {extract_parasitics -ext_model_file $rc_rules -for_timing} message]} {
  error "ECO: extraction failed ($message)"
}
report_clock_trees eco
report_stage eco
