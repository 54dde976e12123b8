# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 4_pdn
set_dont_use $flow_dont_use

# Spread the cells by timing
# The target density leaves the padding of scan flops and wide gates room.
# FLOW_PLACE_SEED draws another placement, to see that routing does not
# hinge on one draw.
set placement_density 0.60
set placement_seed 1
if {[info exists ::env(FLOW_PLACE_SEED)] && $::env(FLOW_PLACE_SEED) ne ""} {
  set placement_seed $::env(FLOW_PLACE_SEED)
}
puts "place: seed $placement_seed"

# Place against the cells' own transition limits
# The design's limit of 227 ps, which the SRAM inputs need, made the
# placer's repair buffer about 4,000 more nets on its rough wire estimates
# (run R14).
with_cell_slew_limit {
  global_placement -timing_driven -density $placement_density -random_seed $placement_seed
}

global_connect
check_placed_design 0
report_design_area

save_stage 5_global
