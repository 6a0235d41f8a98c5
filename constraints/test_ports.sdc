# Test port budgets outside shift

source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival clk_scan]

# Static test controls, half the shift period
set_input_delay {*}$scan_arrival -max 5000 [get_ports {test_mode scan_en}]
set_input_delay {*}$scan_arrival -min 0 [get_ports {test_mode scan_en}]

# Capture select
# Bound test_capture_sel to the synchronizers of both controllers and cut hold, because it is asynchronous to the fast clocks that sample it.
set_max_delay -ignore_clock_latency 709 -from [get_ports test_capture_sel]
set_false_path -hold -from [get_ports test_capture_sel]

# Scan inputs, once the chains are stitched
set scan_in_nets [get_nets -quiet scan_in[*]]
if {[llength $scan_in_nets] && [llength [get_pins -quiet -of_objects $scan_in_nets]]} {
  # Bound scan_in to the first flop of each chain and cut hold, because outside shift the tester holds it still while the fast clocks run.
  set_max_delay -ignore_clock_latency 709 -from [get_ports scan_in[*]]
  set_false_path -hold -from [get_ports scan_in[*]]
}

# Scan outputs, half the shift period
set_output_delay {*}$scan_arrival -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out[*]]
