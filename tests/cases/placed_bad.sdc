# clk_ahb, the AHB ports and the test ports are left out, and one port is misspelled
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_input_delay -clock clk_core 4.0 [get_ports fft_*]
set_output_delay -clock clk_core 4.0 [get_ports fwd_*]
set_output_delay -clock clk_core 5.5 [get_ports {res_valid res_data*}]
set_input_delay -clock clk_core 5.5 [get_ports res_redy]
