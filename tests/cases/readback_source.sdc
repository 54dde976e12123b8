# Constraint view that still reads scripts
create_clock -name clk_core -period 909 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set_input_delay 410 -clock clk_core [get_ports plane0_valid]
source flow/checks.tcl
# Budgets as in constraints/func.sdc
