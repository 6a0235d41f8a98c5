# Shift mode

# Select clk_scan in both controllers
# test_mode is held at 1 because it is static: the tester sets it before the first shift and keeps it
# until the test ends (Erinite-MRC interface, section Test modes). scan_en is not held: it is timed
# below as data on clk_scan, to every scan-enable input and to the enables of the clk_scan gates.
set_case_analysis 1 [get_ports test_mode]

# Hold the fast clock gates shut
# The controllers clear their fast enable while the synchronized scan_en is high, so only clk_scan reaches the domains in shift.
set_case_analysis 0 [get_pins -hierarchical *u_fast_gate.u_icg/ENA]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir electrical.sdc]

# Raise clk_core to the default setup uncertainty, since in shift it clocks only its controller
set_clock_uncertainty -setup 30 [get_clocks clk_core]

# Every synchronous port, half the shift period
# scan_en among them, with hold at 0, so that it is timed to the scan-enable inputs of the scan flops,
# to the test enables of the functional clock gates and to the enables of both clk_scan gates.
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

# scan_en feed-through to scan_out
# Each scan_out is the AND of scan_en and its chain's last flop. The tester strobes scan_out before it
# drives its inputs in each shift period (Erinite-MRC interface, section Test modes), so a change of
# scan_en is first strobed one shift period after it is driven: setup at the second edge, hold at the
# strobe of the period in which it is driven. The scan shift simulation asserts this order.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out[*]]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports scan_out[*]]

# scan_en into the controllers' synchronizers
# Bound scan_en to the synchronizer of each controller and cut hold, because the fast clocks sample it
# asynchronously. The bound counts from the clk_scan edge, as the input delay does, and is one shift
# period, the time by which every scan-enable input sees scan_en too. A later synchronized scan_en only
# starts the 16-cycle wait later, so the controllers need no tighter bound.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks {clk_in clk_core}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_in clk_core}]
