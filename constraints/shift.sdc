# Shift mode

# Select clk_scan in both controllers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the fast clock gates shut
# The controllers clear their fast enable while the synchronized scan_en is high, so only clk_scan reaches the domains in shift.
set_case_analysis 0 [get_pins -hierarchical *u_fast_gate.u_icg/ENA]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir electrical.sdc]

# Raise clk_core to the default setup uncertainty, since in shift it clocks only its controller
set_clock_uncertainty -setup 30 [get_clocks clk_core]

# Every synchronous port, half the shift period
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival clk_scan]
set shifted_inputs [get_ports {pix_valid pix_header[*] pix_data[*] code_ready test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_arrival -max 5000 $shifted_inputs
set_input_delay {*}$scan_arrival -min 0 $shifted_inputs
set_output_delay {*}$scan_arrival -max 5000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]

# Capture select
# Bound test_capture_sel to the synchronizers of both controllers and cut hold, because it is asynchronous to the fast clocks that sample it.
set_max_delay -ignore_clock_latency 709 -from [get_ports test_capture_sel]
set_false_path -hold -from [get_ports test_capture_sel]

# Reset pins
# Bound each reset pin to its synchronizers in both domains and cut hold, because the pins are asserted asynchronously and released through two flops.
set_max_delay -ignore_clock_latency 709 -from [get_ports {rst_in_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_in_n rst_core_n}]
