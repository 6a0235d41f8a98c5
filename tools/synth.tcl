# Erinite synthesis

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set style [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set_thread_count 8
puts "synth: $top, $style, from [llength $rtl_files] RTL files into $out_dir"

# Read the slow corner, standard cells first and the RAM last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
read_liberty {*}$libraries

# Bar every flop but DFFHQN, and the platform's weak cells
# The layout swaps each DFFHQN for its scan twin SDFH, and has no swap for the other flops.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by unit for the count
# The count run keeps every module and optimizes across the borders, which costs about 2% of cells and 40 ps, so the netlist comes from a flat run.
if {$style eq "units"} {
  set_keep_hierarchy -all -across
}

# Read the design
read_rtl -top $top {*}$rtl_files
link_design

# Keep the clock gates and OR cells that the RTL instantiates
set kept_cells [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ OR*"]
puts "synth: keeping [llength $kept_cells] instantiated clock cells"
set_dont_touch $kept_cells

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Stop clk_scan at the scan clock gates
# Synthesis does not carry case analysis through a clock gate, so without this clk_scan reaches every domain in func.
set scan_gates {}
foreach cell $kept_cells {
  if {[string match *u_scan_gate* [get_full_name $cell]]} { lappend scan_gates $cell }
}
puts "synth: stopping clk_scan at [llength $scan_gates] scan clock gates"
set_disable_timing $scan_gates

# Synthesize
puts "synth: mapping"
if {$style eq "units"} {
  synthesize
} else {
  synthesize -effort high -stages $out_dir/stages
}
report_results
report_results > $out_dir/results.txt
report_estimate -path_count 10 > $out_dir/estimate.txt

# Count cells per unit, then stop the count run
set cells [get_cells *]
set total [llength $cells]
if {$style eq "units"} {
  array set unit_count {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? $top : [lindex [split $name /] 0]}]
    incr unit_count($unit)
  }
  set report [open $out_dir/cells_by_unit.txt w]
  puts $report [format "%-32s %8s" "unit (count run)" cells]
  foreach unit [lsort -dictionary [array names unit_count]] {
    puts $report [format "%-32s %8d" $unit $unit_count($unit)]
  }
  puts $report [format "%-32s %8d" total $total]
  close $report
  puts "synth: counted $total cells in [array size unit_count] units"
  exit 0
}

# Report the worst path of each clock
file delete $out_dir/worst_paths.txt
foreach clock {clk_in clk_core clk_scan} {
  report_checks -path_delay max -to [get_clocks $clock] -format full -digits 1 >> $out_dir/worst_paths.txt
}
report_cell_usage > $out_dir/cell_usage.txt

# Count cells per threshold flavour
array set flavour_count {RVT 0 LVT 0 SLVT 0 other 0}
foreach cell $cells {
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_R { incr flavour_count(RVT) }
    *_ASAP7_75t_L { incr flavour_count(LVT) }
    *_ASAP7_75t_SL { incr flavour_count(SLVT) }
    default { incr flavour_count(other) }
  }
}
set report [open $out_dir/thresholds.txt w]
puts $report [format "%-32s %8d" "netlist total" $total]
foreach flavour {RVT LVT SLVT other} {
  puts $report [format "%-32s %8d %6.1f%%" $flavour $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $total}]]
}
close $report
puts "synth: $total cells, SLVT [format %.1f [expr {100.0 * $flavour_count(SLVT) / $total}]]%"

# Write the flat netlist and the reference for equivalence
write_netlist -flat $out_dir/erinite.v
write_reference -findings $out_dir/reference_findings.txt $out_dir/reference.v

# Write the equivalence job
# The checker refuses inputs in its working folder and paths through a link, so the job runs from the real parent folder.
set run_folder [file tail $out_dir]
set job [open $out_dir/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$run_folder/reference.v', '$run_folder/reference.v.boxes'\]"
puts $job "  - \['$run_folder/erinite.v', '$run_folder/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
# The reference leaves a few values undefined (x), such as a lane's word_buffer read past its last
# entry, which the read pointer never reaches. Matching them as free values leaves the search with no answer.
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_in, clk_core, clk_scan\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$run_folder/stages'\]"
puts $job "budget_wall_s: 1800"
close $job
puts "synth: wrote $out_dir/erinite.v"
