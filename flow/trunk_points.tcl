# Clock trunk points

# Find the tap points from the SRAMs
# The plane channels lie east of each plane column, the context store
# between the state SRAMs, the delta engine in the corridor east of the first
# template pair, and the egress strip east of the last template lane.
proc sram_boxes {master_name} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}
proc extent {boxes index pick} {
  return [tcl::mathfunc::$pick {*}[lmap box $boxes {lindex $box $index}]]
}
set plane_boxes [sram_boxes fakeram7_64x256]
set template_boxes [sram_boxes fakeram_256x128]
set state_boxes [sram_boxes fakeram7_256x32]
set core [[block] getCoreArea]
set core_east [microns [$core xMax]]
set core_north [microns [$core yMax]]
set middle [expr {([extent $state_boxes 1 min] + [extent $state_boxes 3 max]) / 2}]

set west_column [lsearch -all -inline -index 0 -real $plane_boxes [extent $plane_boxes 0 min]]
set west_column_east [extent $west_column 2 max]
set east_column_west [extent [lsearch -all -inline -not -index 0 -real $plane_boxes [extent $plane_boxes 0 min]] 0 min]
set east_column_east [extent $plane_boxes 2 max]
set corridor_west [extent $template_boxes 0 min]
set egress_west [extent $template_boxes 2 max]
set plane_north [extent $plane_boxes 3 max]
set plane_south [extent $plane_boxes 1 min]

set plane_west_x [expr {($west_column_east + $east_column_west) / 2}]
set plane_east_x [expr {($east_column_east + $corridor_west) / 2}]
set context_x [expr {([extent $state_boxes 2 min] + [extent $state_boxes 0 max]) / 2}]
set delta_x [expr {($egress_west + [extent $state_boxes 2 max]) / 2}]
set egress_x [expr {($egress_west + $core_east) / 2}]
set control_y [expr {($plane_north + $core_north) / 2}]
set south_y [expr {$plane_south / 2}]

# Name the trunk nodes of each clock
# Each node is a trunk buffer at {x y} driven by its parent node; the root
# stands beside the clock port. The east side, which holds the deepest trees,
# is reached through the plane corridor in three stages from the root, and the
# west side through the south channel. No trunk buffer stands more than about
# 160 um of wire from its parent.
set corridor_y [expr {$middle / 3}]
set trunks [dict create]
dict set trunks clk_core nodes [list \
  root  {} 2.0 2.5 \
  south root $plane_west_x $south_y \
  west  south $plane_west_x $middle \
  north west [expr {$plane_west_x + 6.0}] $control_y \
  corridor root $plane_east_x $corridor_y \
  east  corridor $plane_east_x $middle \
  delta corridor $delta_x $middle]
dict set trunks clk_core taps [list \
  plane_west west $plane_west_x [expr {$middle + 2.0}] \
  plane_east east $plane_east_x [expr {$middle + 2.0}] \
  context east $context_x $middle \
  control north [expr {$plane_west_x + 14.0}] $control_y \
  delta delta $delta_x [expr {$middle + 2.0}] \
  egress_south delta $egress_x [expr {$middle / 2}] \
  egress_north delta $egress_x [expr {($middle + $core_north) / 2}]]
dict set trunks clk_axi nodes [list \
  root  {} 2.0 3.5 \
  south root [expr {$plane_west_x + 2.0}] [expr {$south_y + 1.0}] \
  west  south [expr {$plane_west_x + 2.0}] [expr {$middle - 4.0}] \
  north west [expr {$plane_west_x + 8.0}] [expr {$control_y - 2.0}]]
dict set trunks clk_axi taps [list control north [expr {$plane_west_x + 20.0}] $control_y]
