# Erinite detailed routing

source [file join [file dirname [info script]] load_modes.tcl]
open_stage global
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
read_guides [file join $build_root global $design.guide]
set folder [stage_dir route]

# Route in detail
set drc_report [file join $folder drc.rpt]
puts "Route: detailed routing"
detailed_route -output_drc $drc_report -verbose 1
proc read_markers {report} {
  if {![file exists $report]} {
    return ""
  }
  set file [open $report]
  set text [read $file]
  close $file
  return $text
}
set markers [regexp -all -line {^\s*violation type:} [read_markers $drc_report]]
puts "Route: $markers router violations"

# Route the nets in violation again
# The router can stall on one net: in run route_34 a net into eight data pins of a RAM kept 11
# markers against the RAM's supply pins through the last six passes. Each signal net named in a
# marker is taken up and routed again with every other net in place, for at most three rounds.
# From the second round the signal nets of the cells within 2 um of each marker are taken up too,
# because a marker that survives a round is a spot with more nets than tracks (run route_40 kept
# one open pin on M1 after rerouting its net alone).
set block [ord::get_db_block]
set round 0
proc nets_near_markers {block report margin} {
  set found {}
  set boxes [regexp -all -inline {bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \)} $report]
  foreach {match x1 y1 x2 y2} $boxes {
    set left [ord::microns_to_dbu [expr {$x1 - $margin}]]
    set bottom [ord::microns_to_dbu [expr {$y1 - $margin}]]
    set right [ord::microns_to_dbu [expr {$x2 + $margin}]]
    set top [ord::microns_to_dbu [expr {$y2 + $margin}]]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set found [$net getName] $net
        }
      }
    }
  }
  return $found
}
while {$markers > 0 && $round < 3} {
  incr round
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read_markers $drc_report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  if {$round > 1} {
    set nets [dict merge $nets [nets_near_markers $block [read_markers $drc_report] 2.0]]
  }
  if {![dict size $nets]} {
    break
  }
  puts "Route: round $round, routing [dict size $nets] nets again: [join [dict keys $nets] {, }]"
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set markers [regexp -all -line {^\s*violation type:} [read_markers $drc_report]]
  puts "Route: $markers router violations after round $round"
}

# Check antennas
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
set antenna_nets [check_antennas -report_file [file join $folder antenna.rpt]]
puts "Route: $antenna_nets antenna violations"
report_wire_length -summary
save_stage route

# Report timing on extracted wires
# Extraction refuses a layout with shorts, so timing then falls back to placement estimates and the
# stage fails once its reports are out.
set extracted [expr {![catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]}]
if {!$extracted} {
  puts "Route: extraction failed ($message), timing on placement estimates"
  estimate_parasitics -placement
}
report_clock_trees route
report_stage route
if {$markers > 0 || !$extracted} {
  error "Route: $markers router violations left, see $drc_report"
}
