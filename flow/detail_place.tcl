# Detailed placement and repair

source [file join [file dirname [info script]] common.tcl]
load_stage 6_stitch
set_dont_use $flow_dont_use

# Buffer every port
# Each port that switches gets a buffer of its own, so that the pin seen from
# outside is one cell's, whatever logic stands behind it. Clock and constant
# ports are left out.
buffer_ports -inputs -outputs

# Repair slew, load and fanout on placed wires
# Stitching adds a scan input to every flop output and long nets to the scan
# outputs, after the placer's own repair. The scan enable is held by case
# analysis in the functional mode, so its ports are named for buffering too.
estimate_parasitics -placement
with_cell_slew_limit {
  repair_design -case_ports
}

# Legalize
detailed_placement

# Fix the spare cells where they were legalized
# No later stage may move them, and the guard holds every stage to these places.
write_spare_places $build/spares.places

# Repair setup on the legal placement
estimate_parasitics -placement
with_cell_slew_limit {
  repair_timing -setup -skip_pin_swap
}
repair_slew_left
detailed_placement

# Improve wire length and timing within the rows
improve_placement -random_seed 1
optimize_mirroring
check_placement -verbose

global_connect
check_placed_design
report_design_area

save_stage 7_detail
