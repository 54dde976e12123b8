# Timing repair on the routed layout

source [file join [file dirname [info script]] common.tcl]
load_stage 13_route
set_dont_use $flow_dont_use
file mkdir $build/reports
hold_net_layers $clock_trunk_layers {clk_core clk_axi}
read_scenes

# Time the routed wires of every scene
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
report_scenes routed

# Repair setup and hold on the extracted wires, routing each round
# Sign-off extracts its own parasitics and read hold at FF 7 ps below this
# extraction (run G1), so hold keeps 20 ps in hand and setup 10 ps, at both
# corners of every mode.
if {[info commands repair_routed] eq ""} {
  error "eco: no hook repairs a routed layout"
}
set repair_start [clock seconds]
repair_routed 4 10 20 $extraction_rules
puts "eco: routed repair in [expr {[clock seconds] - $repair_start}] s"

# Fill every row
filler_placement {FILLERx* DECAPx*}
check_placement -verbose
global_connect

# Check the routing and read the final slack
drt::check_drc -output_file $build/reports/eco_drc.rpt
set violations [count_drc_markers $build/reports/eco_drc.rpt]
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "eco: $violations routing violations left, listed in $build/reports/eco_drc.rpt"
}
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
puts "eco: $antennas antenna violations"
extract_parasitics -ext_model_file $extraction_rules
report_scenes eco

save_stage 14_eco
