# Erinite spare cells

source [file join [file dirname [info script]] load_modes.tcl]
open_stage place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Measure the cell areas
proc cell_areas {} {
  set cells 0
  set spares 0
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed [expr {$fixed + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
      set spares [expr {$spares + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $spares $fixed
}

# Index the rows
set row_height [dbu $row_height]
set site [dbu $site_width]
set xlos {}
set ylos {}
set xhis {}
set yhis {}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  lappend xlos [$box xMin]
  lappend ylos [$box yMin]
  lappend xhis [$box xMax]
  lappend yhis [$box yMax]
}
set core_xlo [tcl::mathfunc::min {*}$xlos]
set core_ylo [tcl::mathfunc::min {*}$ylos]
set core_xhi [tcl::mathfunc::max {*}$xhis]
set core_yhi [tcl::mathfunc::max {*}$yhis]
set core_area [expr {double($core_xhi - $core_xlo) * ($core_yhi - $core_ylo) / $dbu / $dbu}]

# Collect the keep-outs
# RAMs grow by their halo, and every placement blockage counts as it is.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $ram_halo]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Find the ingress region
# The bounding box of the registers on the clk_in root is the region whose clusters get clk_in
# flops. The controller's own flops sit ahead of the root and stay out, since the clock tree stage
# moves the controller.
set domains [clock_domains]
set ingress {}
dict for {net loads} [clock_network [dict get $domains clk_in root]] {
  foreach iterm $loads {
    if {![is_register_pin $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {$ingress eq ""} {
      set ingress [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $ingress x0 y0 x1 y1
    set ingress [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $ingress x0 y0 x1 y1
puts [format "Spares: ingress region (%.1f, %.1f) to (%.1f, %.1f) um" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]

# Lay the grid
# A point keeps its cluster when every row of the cluster's box exists over its whole width and the
# box stays clear of every RAM halo and blockage.
set pitch [dbu $spare_pitch]
set box_width [dbu $spare_cluster_width]
set columns [expr {($core_xhi - $core_xlo) / $pitch}]
set levels [expr {($core_yhi - $core_ylo) / $pitch}]
set offset_x [expr {($core_xhi - $core_xlo - $columns * $pitch) / 2}]
set offset_y [expr {($core_yhi - $core_ylo - $levels * $pitch) / 2}]
set below [expr {($spare_cluster_rows - 1) / 2}]
set points {}
set dropped 0
for {set j 0} {$j < $levels} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_xlo + $offset_x + round(($i + 0.5) * $pitch)}]
    set y [expr {$core_ylo + $offset_y + round(($j + 0.5) * $pitch)}]
    set center_row [expr {$core_ylo + ($y - $core_ylo) / $row_height * $row_height}]
    set bottom [expr {$center_row - $below * $row_height}]
    set box [list [expr {$x - $box_width / 2}] $bottom [expr {$x + $box_width / 2}] \
      [expr {$bottom + $spare_cluster_rows * $row_height}]]
    set fits 1
    set orients {}
    for {set r 0} {$r < $spare_cluster_rows} {incr r} {
      set row_y [expr {$bottom + $r * $row_height}]
      set spans 0
      if {[dict exists $segments $row_y]} {
        foreach segment [dict get $segments $row_y] {
          lassign $segment xlo xhi orient
          if {$xlo <= [lindex $box 0] && [lindex $box 2] <= $xhi} {
            set spans 1
            lappend orients [list $row_y $xlo $orient]
          }
        }
      }
      set fits [expr {$fits && $spans}]
    }
    foreach keep_out $keep_outs {
      if {[overlaps $box $keep_out]} {
        set fits 0
      }
    }
    if {!$fits} {
      incr dropped
      continue
    }
    lappend points [list $x $y $box $orients]
  }
}
puts "Spares: grid of $columns by $levels points at [microns $pitch] um, [llength $points] kept, $dropped in RAM halos, blockages or gaps"

# List a cluster's cells
set cluster_cells {}
foreach {master count} $spare_cells {
  for {set k 0} {$k < $count} {incr k} {
    lappend cluster_cells $master
  }
}
for {set k 0} {$k < $spare_flops} {incr k} {
  lappend cluster_cells $spare_flop
}
set tie_cells {}
foreach {master count} $spare_ties {
  for {set k 0} {$k < $count} {incr k} {
    lappend tie_cells $master
  }
}

# Spread the cells over the box's rows
# Each row takes about the same width of cells, set at even gaps, and detailed placement then
# moves the placed cells under them aside.
proc short_name {master} {
  regsub {_ASAP7_75t_\w+$} $master {} name
  return $name
}

proc row_assignment {masters rows} {
  set widths {}
  for {set r 0} {$r < $rows} {incr r} {
    lappend widths 0
    set members($r) {}
  }
  foreach master [lsort -command {apply {{a b} {
      expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}}}} $masters] {
    set best 0
    for {set r 1} {$r < $rows} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $best]} {
        set best $r
      }
    }
    lappend members($best) $master
    lset widths $best [expr {[lindex $widths $best] + [[[ord::get_db] findMaster $master] getWidth]}]
  }
  lmap r [lsort -integer [array names members]] {set members($r)}
}

# Create the clusters
set spare_list [open [file join [stage_dir spares] spares.txt] w]
puts $spare_list "# cluster x_um y_um domain, then its cells"
set cluster 0
set created 0
set flop_counts {clk_in 0 clk_core 0}
foreach point $points {
  lassign $point x y box orients
  set prefix [format spare_c%03d $cluster]
  set domain [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 ? "clk_in" : "clk_core"}]
  set root [dict get $domains $domain root]
  set counters {}
  set instances {}
  set rows [row_assignment [concat $cluster_cells $tie_cells] $spare_cluster_rows]
  foreach members $rows placement $orients {
    lassign $placement row_y row_x orient
    set used 0
    foreach master $members {
      incr used [[$db findMaster $master] getWidth]
    }
    set gap [expr {([lindex $box 2] - [lindex $box 0] - $used) / ([llength $members] + 1)}]
    set left [expr {[lindex $box 0] + $gap}]
    foreach master $members {
      set name [short_name $master]
      set k [expr {[dict exists $counters $name] ? [dict get $counters $name] : 0}]
      dict set counters $name [expr {$k + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${name}_$k]
      set snapped [expr {$row_x + ($left - $row_x) / $site * $site}]
      $inst setOrient $orient
      $inst setLocation $snapped $row_y
      $inst setPlacementStatus PLACED
      lappend instances $inst
      set left [expr {$left + [[$inst getMaster] getWidth] + $gap}]
      incr created
    }
  }

  # Tie the inputs
  # Each tie cell drives at most spare_tie_fanout pins, tie-high first, and the flop's pins go on
  # the last tie-low. The clock pin is left for the tree.
  set ties [lmap inst $instances {if {![string match TIE* [[$inst getMaster] getName]]} continue; set inst}]
  set ties [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $ties]
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block [$tie getName]_net]
    $net setSigType SIGNAL
    [lindex [lmap iterm [$tie getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0] connect $net
    lappend tie_nets $net
  }
  set gate_pins {}
  set flop_pins {}
  foreach inst $instances {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $root
          dict incr flop_counts $domain
        } else {
          lappend flop_pins $iterm
        }
      } else {
        lappend gate_pins $iterm
      }
    }
  }
  set loads [lmap net $tie_nets {list}]
  set index 0
  foreach iterm $gate_pins {
    while {[llength [lindex $loads $index]] >= $spare_tie_fanout} {
      incr index
    }
    if {$index >= [llength $tie_nets]} {
      error "Spares: the tie cells of $prefix cannot take every input at $spare_tie_fanout pins each"
    }
    lset loads $index [concat [lindex $loads $index] [list $iterm]]
  }
  set last [expr {[llength $tie_nets] - 1}]
  lset loads $last [concat [lindex $loads $last] $flop_pins]
  if {[llength [lindex $loads $last]] > $spare_tie_fanout} {
    error "Spares: the last tie-low of $prefix would drive [llength [lindex $loads $last]] pins"
  }
  foreach net $tie_nets pins $loads {
    foreach iterm $pins {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }

  # Keep the gates
  # Flops stay free, since the tree builder stops at a dont_touch sink.
  foreach inst $instances {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  puts $spare_list [format "%s %.3f %.3f %s" $prefix [microns $x] [microns $y] $domain]
  foreach inst $instances {
    puts $spare_list "  [$inst getName] [[$inst getMaster] getName]"
  }
  incr cluster
}
close $spare_list
puts "Spares: $cluster clusters, $created cells, [dict get $flop_counts clk_in] flops on clk_in and [dict get $flop_counts clk_core] on clk_core"

# Legalize
detailed_placement
check_placement -verbose

# Report the areas
lassign [cell_areas] cells spares fixed
puts [format "Spares: %.1f um2 of spares, %.2f%% of the %.1f um2 of standard cells without them, taps aside" \
  $spares [expr {100.0 * $spares / $cells}] $cells]
puts [format "Spares: core utilization %.2f%% without spares and %.2f%% with them, RAMs and taps included" \
  [expr {100.0 * ($cells + $fixed) / $core_area}] [expr {100.0 * ($cells + $spares + $fixed) / $core_area}]]

# Measure the legalized clusters
set sums {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_} [$inst getName] -> prefix]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend sums $prefix [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set worst 0
set index 0
foreach point $points {
  lassign $point x y
  set centers [dict get $sums [format spare_c%03d $index]]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 0}]] / [llength $centers]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 1}]] / [llength $centers]}]
  set worst [expr {max($worst, hypot($mean_x - $x, $mean_y - $y))}]
  incr index
}
puts [format "Spares: cluster centroids at most %.2f um from their grid points" [microns $worst]]
save_stage spares
