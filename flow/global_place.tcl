# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 4_pdn
set_dont_use $flow_dont_use

# Spread the cells by timing
# The target density leaves the padding of scan flops and wide gates room.
set placement_density 0.60
global_placement -timing_driven -density $placement_density

global_connect
check_placed_design 0
report_design_area

save_stage 5_global
