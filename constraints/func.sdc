# Functional mode

# Hold the test controls at 0
# All three are static in functional mode: the interface holds them at 0 (Erinite-MRC interface,
# section Ports), and no test runs while the block works.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_capture_sel]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir electrical.sdc]
source [file join $constraints_dir functional_ports.sdc]
source [file join $constraints_dir test_ports.sdc]

# Domain crossing
# Bound the FIFO's Gray write pointer and data words to one core period and cut hold, because the pointer passes a two-flop synchronizer and only the spread between bits matters. No path returns from clk_core to clk_in.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_in] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]
