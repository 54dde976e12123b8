# Routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 12_scan_order
set_dont_use $flow_dont_use
set reports $build/reports
file mkdir $reports
hold_net_layers $clock_trunk_layers {clk_core clk_axi}
read_scenes
source [file join [file dirname [info script]] route_rules.tcl]

# Route globally
# Congestion is not allowed, so the stage stops on any overflow.
set route_start [clock seconds]
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
puts "route: global route in [expr {[clock seconds] - $route_start}] s"
estimate_parasitics -global_routing
report_scenes route_global

# Repair on the global routes
# The repaired cells are legalized and their nets routed again before the
# detailed route. Hold is padded by 20 ps here, where the delay cells are
# still allowed, so that the routed repair, which adds only buffers, has
# little to do: with 15 ps, detailed routing left hold at +5.4 ps at FF and
# the routed repair added 2,894 buffers, against 128 with 20 ps (run R14).
global_route -start_incremental
with_cell_slew_limit {
  repair_timing -setup -skip_pin_swap -max_passes 10
}
repair_hold 20
repair_slew_left
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes route_repaired

# Repair antennas on the global routes
repair_antennas

# Route in detail, the clock trunks first
# A trunk or tap buffer has its input and output pins side by side, and each
# needs a free M6 track over it. Reached from an M6 track beside the pin, a
# trunk pin takes a jog on M5, which is trunk wire below M6 (run R8). So the
# trunk nets go first, and vias up to M5 stay inside their pins where they
# can.
if {[info commands route_nets_first] eq ""} {
  error "route: no hook routes the clock trunks first"
}
set route_start [clock seconds]
route_nets_first [concat $trunk_nets {clk_core clk_axi}] -output_drc $reports/route_drc.rpt -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
puts "route: detailed route in [expr {[clock seconds] - $route_start}] s"
drt::check_drc -output_file $reports/route_drc_check.rpt
set violations [count_drc_markers $reports/route_drc_check.rpt]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "route: $violations routing violations left, listed in $reports/route_drc_check.rpt"
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"

check_placement -verbose
global_connect

save_stage 13_route
