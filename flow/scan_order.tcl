# Scan order and timing repair after the clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage 11_cts
set_dont_use $flow_dont_use
set reports $build/reports
file mkdir $reports
hold_net_layers $clock_trunk_layers {clk_core clk_axi}

# Read every mode at both corners
read_scenes
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair slew, load and fanout, then setup, then hold at both corners in every
# mode
# Hold is padded by 15 ps so that the extracted wires keep it, and the trunk
# stays as built.
set repair_start [clock seconds]
repair_design
repair_timing -setup -skip_pin_swap -max_passes 10
repair_hold 15
puts "scan order: repair in [expr {[clock seconds] - $repair_start}] s"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes cts_repaired

global_connect
save_stage 12_scan_order
