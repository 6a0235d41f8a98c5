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
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Route: $markers router violations"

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
