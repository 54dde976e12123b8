# Barbet-HDC functional mode

# Core clock
create_clock -name clk_core -period 909 -waveform {0 454.5} [get_ports clk_core]

# AXI clock
# clk_axi is divided from the core clock outside the block and arrives edge-aligned with it, so paths between the two clocks are timed as synchronous paths.
create_clock -name clk_axi -period 1818 -waveform {0 909} [get_ports clk_axi]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derates
# The SRAMs have a typical view only, so their delays carry a 10% derate at every corner.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Transition limit
# The SRAM views give their inputs a limit of 227 ps only as a library default, which the timer does not apply to a macro's pins, so the limit is set on the design. Every other pin then meets 227 ps too, rather than the 320 ps of the cells' own views.
set_max_transition 227 [current_design]

# Scan idle
# scan_en is held at 0 because scan only shifts in the shift mode, which times scan_en as a free input.
set_case_analysis 0 [get_ports scan_en]

# Output load
set_load 4 [all_outputs]

# Port budgets
# Each budget counts from the mean clock arrival at the registers, so once the tree is built the delays name a register near that mean as their reference pin.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set axi_arrival [at_mean_arrival clk_axi]

# Planes 0 to 3
set plane_inputs [get_ports {plane*_valid plane*_data* plane*_last}]
set_input_delay {*}$core_arrival -max 410 $plane_inputs
set_input_delay {*}$core_arrival -min 0 $plane_inputs
set_output_delay {*}$core_arrival -max 410 [get_ports plane*_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports plane*_ready]

# Resync requests
set resync_outputs [get_ports {resync_valid resync_data*}]
set_input_delay {*}$core_arrival -max 410 [get_ports resync_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports resync_ready]
set_output_delay {*}$core_arrival -max 410 $resync_outputs
set_output_delay {*}$core_arrival -min 0 $resync_outputs

# Egress
set egress_outputs [get_ports {egress_valid egress_data* egress_first egress_last egress_empty*}]
set_input_delay {*}$core_arrival -max 365 [get_ports egress_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports egress_ready]
set_output_delay {*}$core_arrival -max 365 $egress_outputs
set_output_delay {*}$core_arrival -min 0 $egress_outputs

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_arrival -max 900 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 900 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# Resets
set_input_delay {*}$core_arrival -max 410 [get_ports rst_core_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_core_n]
set_input_delay {*}$axi_arrival -max 900 [get_ports rst_axi_n]
set_input_delay {*}$axi_arrival -min 0 [get_ports rst_axi_n]

# Scan ports
# Chain 15 runs through clk_axi registers, so its ports count from that clock.
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_arrival -max 410 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -max 410 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 410 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$axi_arrival -max 410 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_arrival -max 410 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_arrival -min 0 [get_ports {scan_out[15]}]
