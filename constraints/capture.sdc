# Capture mode

# Select the fast clocks
# test_mode is held at 1 because it is static through a whole test (Erinite-MRC interface, section Test
# modes). scan_en is held at 0 because the controllers pulse only after it has been low for their
# 16-cycle wait, and the tester keeps it low until the pulses have ended.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir electrical.sdc]
source [file join $constraints_dir functional_ports.sdc]
source [file join $constraints_dir test_ports.sdc]

# Domain crossing
# Bound the FIFO's Gray write pointer and data words to one core period and cut hold, as in func. No capture launches in one domain and captures in the other, because the controllers never pulse in the same capture.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_in] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]
