# Budget on a plane that does not exist

set_input_delay -clock clk_core -max 410 [get_ports plane4_data*]
