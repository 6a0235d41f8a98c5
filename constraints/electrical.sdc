# Port drive and load

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load the outputs
set_load 4 [all_outputs]
set_load 10 [get_ports {code_valid code_data[*] code_tag[*] code_header code_last code_bits[*]}]
