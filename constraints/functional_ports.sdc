# Functional port budgets

source /opt/signoff/sdc.tcl

# Pixel bus, against clk_in at the pin
set pixel_bus [get_ports {pix_valid pix_header[*] pix_data[*]}]
set_input_delay -clock clk_in -max 400 $pixel_bus
set_input_delay -clock clk_in -min 40 $pixel_bus

# Code stream, against the mean clk_core arrival
set core_arrival [at_mean_arrival clk_core]
set code_stream [get_ports {code_valid code_data[*] code_tag[*] code_header code_last code_bits[*]}]
set_output_delay {*}$core_arrival -max 280 $code_stream
set_output_delay {*}$core_arrival -min 0 $code_stream
set_input_delay {*}$core_arrival -max 320 [get_ports code_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports code_ready]

# Reset pins
# Bound each reset pin to its synchronizers in both domains and cut hold, because the pins are asserted asynchronously and released through two flops.
set_max_delay -ignore_clock_latency 709 -from [get_ports {rst_in_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_in_n rst_core_n}]
