# Detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 6_stitch
set_dont_use $flow_dont_use

# Legalize, then improve wire length and timing within the rows
detailed_placement
improve_placement -random_seed 1
optimize_mirroring
check_placement -verbose

global_connect
check_placed_design
report_design_area

save_stage 7_detail
