# Constraints of the read-back case
create_clock -name clk -period 909 [get_ports clk]
set_input_delay 410 -clock clk [get_ports data_in*]
set_output_delay 365 -clock clk [get_ports {data_out ready}]
