# Routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 11_cts
set_dont_use $flow_dont_use
set reports $build/reports
file mkdir $reports
hold_net_layers $clock_trunk_layers {clk_core clk_axi}
set_wire_rc -clock -layer M5

# Route globally
# Congestion is not allowed, so the stage stops on any overflow.
set route_start [clock seconds]
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
puts "route: global route in [expr {[clock seconds] - $route_start}] s"
estimate_parasitics -global_routing
puts [format "route: global routes, setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Repair antennas on the global routes
repair_antennas

# Route in detail
set route_start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "route: detailed route in [expr {[clock seconds] - $route_start}] s"
set violations [drt::check_drc -output_file $reports/route_drc_check.rpt]
puts "route: $violations violations after detailed routing"
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"

# Fill every row
filler_placement {FILLERx* DECAPx*}
check_placement -verbose
global_connect

save_stage 12_route
