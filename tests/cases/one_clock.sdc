# Core clock alone
create_clock -name clk_core -period 909 -waveform {0 454.5} [get_ports clk_core]
