# Stitched netlist for the scan flush

source [file join [file dirname [info script]] .. flow load.tcl]

# Read the stage's database
set stage place
if {[info exists ::env(SCAN_NETLIST_STAGE)]} {
  set stage $::env(SCAN_NETLIST_STAGE)
}
open_stage $stage
puts "Scan netlist: read $stage from $build_root"

# Write the netlist
set netlist_path [file normalize $::env(SCAN_NETLIST)]
file mkdir [file dirname $netlist_path]
write_verilog $netlist_path
puts "Scan netlist: wrote $netlist_path"
