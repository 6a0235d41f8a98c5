# Erinite fill

source [file join [file dirname [info script]] load_modes.tcl]
open_stage route
set ::clock_tree_built 1
read_modes
set folder [stage_dir fill]

# Fill the rows
# Filler cells carry only the supply rails, so they go in after routing without touching a wire.
# Decap cells have M1 shapes of their own and are left out.
puts "Final: filling the rows"
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the checkpoint
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage fill
write_verilog [file join $folder $design.v]

# Report the stage
set extracted [expr {![catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]}]
if {$extracted} {
  write_spef [file join $folder $design.spef]
} else {
  puts "Final: extraction failed ($message), timing on placement estimates"
  estimate_parasitics -placement
}
report_clock_trees final
report_stage final
report_wire_length -summary
report_design_area
