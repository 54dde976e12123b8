# Clocks without port budgets

create_clock -name clk_core -period 909 -waveform {0 454.5} [get_ports clk_core]
create_clock -name clk_axi -period 1818 -waveform {0 909} [get_ports clk_axi]
