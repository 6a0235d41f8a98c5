# Erinite floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the synthesized netlist
puts "Floorplan: reading $netlist"
read_verilog $netlist
link_design $design
read_mode_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized area
set cell_area 0.0
set scan_growth 0.0
set ram_area 0.0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $ram_master} {
    set ram_area [expr {$ram_area + $area}]
    lappend rams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set twin [[ord::get_db] findMaster SDFH$suffix]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts [format "Floorplan: %d standard cells, %.0f um2, scan swap adds %.0f um2, %d RAMs take %.0f um2" \
  [expr {[llength [$block getInsts]] - [llength $rams]}] $cell_area $scan_growth [llength $rams] $ram_area]

# Size the die
# The core holds the scanned cells, an allowance for taps and repair buffers, and the RAMs, at the
# target utilization. The die is 2:1 with the core margin on every side, so the core is
# 2h + 2m wide for a core height h, and h solves 2h^2 + 2mh = core area. The height is then rounded
# up to whole groups of eight rows (2.16 um) plus four rows. That puts the core top half an M4
# pitch off the M4 tracks, so the north row, which is mirrored about x, keeps its pins on them.
set core_target [expr {(($cell_area + $scan_growth) * (1.0 + $growth_allowance) + $ram_area) / $target_utilization}]
set m $core_margin
set height_exact [expr {(-2.0 * $m + sqrt(4.0 * $m * $m + 8.0 * $core_target)) / 4.0}]
set core_rows [expr {8 * int(ceil(($height_exact / $row_height - 4) / 8 - 1e-9)) + 4}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $m}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {$die_width - 2 * $m}]
puts [format "Floorplan: core target %.0f um2 = ((%.0f + %.0f) x %.2f + %.0f) / %.2f" \
  $core_target $cell_area $scan_growth [expr {1.0 + $growth_allowance}] $ram_area $target_utilization]
puts [format "Floorplan: core height %.3f rounded to %d rows, %.3f um, die %.3f x %.3f um, core %.3f x %.3f um" \
  $height_exact $core_rows $core_height $die_width $die_height $core_width $core_height]

# Take the frozen outline
# From RTL freeze on the die is an input. The netlist must still fit it at the target utilization,
# within the band that the floorplan check allows.
if {$outline_frozen} {
  set die_width $die_width_frozen
  set die_height $die_height_frozen
  set core_width [expr {$die_width - 2 * $m}]
  set core_height [expr {$die_height - 2 * $m}]
  set core_rows [expr {round($core_height / $row_height)}]
  if {abs($core_rows * $row_height - $core_height) > 1e-6} {
    error [format "Floorplan: frozen core height %.3f um is not a whole number of rows" $core_height]
  }
  set fit [expr {100.0 * $core_target * $target_utilization / ($core_width * $core_height)}]
  puts [format "Floorplan: frozen outline, die %.3f x %.3f um, core %.3f x %.3f um, the netlist fills %.1f%%" \
    $die_width $die_height $core_width $core_height $fit]
  if {abs($fit - 100.0 * $target_utilization) > $utilization_band} {
    error [format "Floorplan: the netlist fills %.1f%% of the frozen core, outside %.0f%% +- %.1f points" \
      $fit [expr {100.0 * $target_utilization}] $utilization_band]
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Sort the RAMs by role
set banks {}
set stats {}
foreach inst $rams {
  set name [$inst getName]
  if {[regexp {gen_bank\D*(\d+)} $name -> index]} {
    lappend banks [list $index $name]
  } elseif {[regexp {gen_lane\D*(\d+)} $name -> index]} {
    lappend stats [list $index $name]
  } else {
    error "Floorplan: RAM $name is neither a tile bank nor a stats RAM"
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set stats [lmap entry [lsort -integer -index 0 $stats] {lindex $entry 1}]
set half_banks [expr {[llength $banks] / 2}]
set half_stats [expr {([llength $stats] + 1) / 2}]
set south_row [concat [lrange $banks 0 $half_banks-1] [lrange $stats 0 $half_stats-1]]
set north_row [concat [lrange $banks $half_banks end] [lrange $stats $half_stats end]]
puts "Floorplan: [llength $banks] tile banks, [llength $stats] stats RAMs"

# Divide the RAM span into pair slots
set ram_width [expr {double([[[ord::get_db] findMaster $ram_master] getWidth]) / $dbu}]
set ram_height [expr {double([[[ord::get_db] findMaster $ram_master] getHeight]) / $dbu}]
set slots [expr {max(([llength $south_row] + 1) / 2, ([llength $north_row] + 1) / 2)}]
# Pairs are packed with two sites between neighbours from the west strip on, and squeezed only
# if the rows would run past the core. Room left at the east end of the rows goes to the lanes
# and the merger.
set span_east [expr {$die_width - $m - $east_gap}]
set slot_pitch [expr {min(2 * $ram_width + $pin_channel + 2 * $site_width, ($span_east - $west_strip) / $slots)}]
set channel [expr {min($pin_channel, $slot_pitch - 2 * $ram_width - 2 * $site_width)}]
if {$channel < $pin_channel / 2} {
  error [format "Floorplan: pair slots of %.2f um leave a pin channel of %.2f um" $slot_pitch $channel]
}
set pair_sites [expr {int(floor(($ram_width + $channel) / $site_width + 1e-9))}]
set channel [expr {$pair_sites * $site_width - $ram_width}]
set pair_width [expr {2 * $ram_width + $channel}]
puts [format "Floorplan: %d pair slots of %.2f um from x = %.2f to %.2f, pin channels of %.3f um" \
  $slots $slot_pitch $west_strip [expr {$west_strip + $slots * $slot_pitch}] $channel]

# Read the M5 track grid
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
lassign $ram_pin_track_grid measured_origin measured_pitch
if {$m5_pitch != round($measured_pitch * $dbu) ||
    [lindex $m5_tracks 0] % $m5_pitch != round($measured_origin * $dbu) % $m5_pitch} {
  error "Floorplan: M5 tracks start at [lindex $m5_tracks 0] with pitch $m5_pitch dbu, not on the grid the pin offsets were measured on"
}
puts [format "Floorplan: M5 tracks at x = %.3f + %.3f k um" [expr {double([lindex $m5_tracks 0]) / $dbu}] [expr {double($m5_pitch) / $dbu}]]

# Judge a pin edge against the M5 tracks
# The router drops each RAM pin's via on the M5 track nearest the pin edge, and on some offsets
# of the edge to that grid the via's M4 patch clashes with the RAM's own M4 supply stripes.
# An offset is the edge's x modulo the M5 pitch, in database units.
proc edge_offset {x} {
  expr {round($x * $::dbu) % $::m5_pitch}
}
proc edge_clean {side x} {
  set clean [lmap offset [set ::ram_clean_offsets_$side] {expr {round($offset * $::dbu)}}]
  expr {[edge_offset $x] in $clean}
}

# Place the RAM rows
# Each slot holds a mirrored pair: the west RAM has its pins at east and the east RAM at west, so
# both pin edges face the channel between them. The pair moves from the slot centre by up to four
# sites until both pin edges land on clean offsets. The north row is also mirrored about x, which
# brings the clock and control pins at the RAMs' top end next to the core rows. Both rows stand
# flush with the core edge and on the M4 tracks, and every x position is on the site grid.
set south_y $m
set north_y [expr {$die_height - $m - $ram_height}]
set orients {south {MY R0} north {R180 MX}}
set channels {}
foreach row [list $south_row $north_row] y [list $south_y $north_y] side {south north} {
  lassign [dict get $orients $side] west_orient east_orient
  for {set k 0} {$k < $slots} {incr k} {
    set west_name [lindex $row [expr {2 * $k}]]
    set east_name [lindex $row [expr {2 * $k + 1}]]
    if {$west_name eq ""} {
      continue
    }
    if {$east_name eq ""} {
      set east_name $west_name
      set west_name ""
    }
    set slot_west [expr {$west_strip + $k * $slot_pitch + ($slot_pitch - $pair_width) / 2}]
    set nominal [expr {round($slot_west / $site_width)}]
    set west_x ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set x [expr {($nominal + $step) * $site_width}]
      set east_x [expr {($nominal + $step + $pair_sites) * $site_width}]
      if {[edge_clean west $east_x] && ($west_name eq "" || [edge_clean east [expr {$x + $ram_width}]])} {
        set west_x $x
        break
      }
    }
    if {$west_x eq ""} {
      error "Floorplan: no clean pin offsets within four sites of $side slot $k"
    }
    if {$west_name ne ""} {
      place_macro -macro_name $west_name -location [list $west_x $y] -orientation $west_orient -exact
    }
    place_macro -macro_name $east_name -location [list $east_x $y] -orientation $east_orient -exact
    lappend channels [list $side [expr {$west_name ne "" ? $west_x + $ram_width : $west_x}] $east_x $y]
    puts [format "Floorplan: %s slot %2d  %-38s %-4s x %.3f   %-38s %-3s x %.3f" \
      $side $k $west_name $west_orient $west_x $east_name $east_orient $east_x]
  }
}

# Check every RAM's pin edge and pin rows
# The pin edge is found from the signal pins themselves, so a wrong orientation shows as well.
set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set bad_edges 0
set off_track 0
foreach inst $rams {
  set box [$inst getBBox]
  set pin_x_min [$box xMax]
  set pin_x_max [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x_min [expr {min($pin_x_min, [$pin xMin])}]
    set pin_x_max [expr {max($pin_x_max, [$pin xMax])}]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch} {
      incr off_track
    }
  }
  if {$pin_x_min == [$box xMin]} {
    set side west
    set edge [expr {double($pin_x_min) / $dbu}]
  } else {
    set side east
    set edge [expr {double($pin_x_max) / $dbu}]
  }
  set clean [edge_clean $side $edge]
  if {!$clean} {
    incr bad_edges
  }
  puts [format "Floorplan: pin edge %-38s %-4s pins at %s, x %8.3f, offset %.3f %s" [$inst getName] [$inst getOrient] \
    $side $edge [expr {double([edge_offset $edge]) / $dbu}] [expr {$clean ? "clean" : "BAD"}]]
}
if {$bad_edges || $off_track} {
  error "Floorplan: $bad_edges RAM pin edges on offsets that do not route, $off_track RAM pins off the M4 tracks"
}
puts "Floorplan: [llength $rams] RAM pin edges on clean offsets, every RAM pin on an M4 track"

# Block the pin channels
# Channels are narrower than a tapped row, so they hold wires only.
foreach channel $channels {
  lassign $channel side x1 x2 y
  if {$side eq "south"} {
    set y1 $m
    set y2 [expr {$m + $ram_height + $ram_halo}]
  } else {
    set y1 [expr {$y - $ram_halo}]
    set y2 [expr {$die_height - $m}]
  }
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
puts "Floorplan: [llength $channels] pin channels blocked"

# Cut the rows under the channels
# Rows are cut around every RAM with the taps, but an unpaired RAM faces an open slot whose row
# pieces are wide enough to keep, so each row is first split around the channel blockages.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site_step [$row getSpacing]
    set pieces [list \
      [$row_box xMin] [expr {([$box xMin] - [$row_box xMin]) / $site_step}] \
      [expr {[$row_box xMax] - ([$row_box xMax] - [$box xMax]) / $site_step * $site_step}] [expr {([$row_box xMax] - [$box xMax]) / $site_step}]]
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {x count} $pieces side {west east} {
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$side $row_site $x [$row_box yMin] $orient HORIZONTAL $count $site_step
      }
    }
  }
}

# Cut rows and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $ram_halo -halo_width_y $ram_halo -row_min_width $min_row_width

# Set routing layers
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# Place the south pins
# clk_core enters at the middle of the south edge, with the other test and reset pins beside it.
# Each chain's scan_in and scan_out pins lie under the west-to-east strip that holds the chain.
set middle [expr {$die_width / 2}]
set south_pins [list \
  clk_core $middle \
  clk_scan [expr {$middle + $clock_pin_step}] \
  rst_core_n [expr {$middle - $clock_pin_step}] \
  test_mode [expr {$middle + 2 * $clock_pin_step}] \
  scan_en [expr {$middle + 3 * $clock_pin_step}] \
  test_capture_sel [expr {$middle + 4 * $clock_pin_step}]]
set chains [expr {$scan_chains_in + $scan_chains_core}]
set chain_pitch [expr {($die_width - 2 * $m) / $chains}]
for {set i 0} {$i < $chains} {incr i} {
  set x [expr {$m + $i * $chain_pitch}]
  lappend south_pins scan_in\[$i\] [expr {$x + 0.2 * $chain_pitch}] scan_out\[$i\] [expr {$x + 0.8 * $chain_pitch}]
}
foreach {pin x} $south_pins {
  place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}

# Place the west and east pins
# Each edge is filled from south to north in the order below, one pin every few M4 tracks, and
# the group is centred on the die's middle row. clk_in stands at the middle of the pixel bus and
# the code stream's handshake at the middle of the code bus.
proc bus_pins {port low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}
set west_order [concat [bus_pins pix_data 0 31] [bus_pins pix_header 0 7] pix_valid clk_in rst_in_n \
  [bus_pins pix_header 8 15] [bus_pins pix_data 32 63]]
set east_order [concat [bus_pins code_data 0 63] [bus_pins code_tag 0 6] code_valid code_ready code_header \
  code_last [bus_pins code_bits 0 6] [bus_pins code_data 64 127]]

# Check the order against the ports
set edge_ports [lsort [lmap port [get_ports {clk_in rst_in_n pix_* code_*}] {get_name $port}]]
if {$edge_ports ne [lsort [concat $west_order $east_order]]} {
  error "Floorplan: the west and east pin order does not name each pixel and code port once"
}

# Put each pin on its track
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]]
set m4_rows [$m4_grid getGridY]
set m4_first [lindex $m4_rows 0]
set m4_step [expr {[lindex $m4_rows 1] - $m4_first}]
set pin_step [expr {$edge_pin_pitch_tracks * $m4_step}]
foreach edge {west east} order [list $west_order $east_order] x [list 0 $die_width] {
  set span [expr {([llength $order] - 1) * $pin_step}]
  set first_track [expr {round((round($die_height / 2 * $dbu) - $span / 2 - $m4_first) / double($m4_step))}]
  set first [expr {$m4_first + $first_track * $m4_step}]
  foreach pin $order {
    set y [expr {double($first) / $dbu}]
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
    set first [expr {$first + $pin_step}]
  }
  puts [format "Floorplan: %d %s pins on %s tracks %d to %d, pitch %.3f um, y %.3f to %.3f um" \
    [llength $order] $edge $pin_layer_horizontal $first_track [expr {$first_track + ([llength $order] - 1) * $edge_pin_pitch_tracks}] \
    [expr {double($pin_step) / $dbu}] [expr {double($first - $pin_step - $span) / $dbu}] [expr {double($first - $pin_step) / $dbu}]]
}

# Report the floorplan
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
    set tap_area [expr {$tap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: %d taps, %.0f um2" $taps $tap_area]
puts [format "Floorplan: utilization now %.1f%%, after the scan swap %.1f%%" \
  [expr {100.0 * ($cell_area + $tap_area + $ram_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $scan_growth + $tap_area + $ram_area) / $core_area}]]
save_stage floorplan
