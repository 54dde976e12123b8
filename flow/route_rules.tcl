# Global-route rules over the SRAM pin edges
#
# Sourced after the stage is loaded and before each global route, by every
# script that routes the block's nets or reports their global routes, so that
# the routing stage and the congestion report see the same capacities.
#
# The router's tightest areas lie each inside an SRAM within 2.3 um of its
# pin edge: 119% at a plane buffer's edge on R14, 120% at the lower bank's
# fourth template lane on R17. There the M6 wires that cross the macro from
# its channel to the logic beyond pass over the GCells where the M4 pins are
# reached from above, and the global router, which counts tracks only, packs
# them there as densely as anywhere over the macro. Cutting 30% of the M6
# capacity in a strip of 3 um inside each pin edge spreads those crossings:
# 116% on the clocked layout of R17, with 4.2% of the die above 100% against
# 7.4% (run record R18 has the other cuts tried). The cut is a rule of the
# global route only: no track, blockage or shape is added. The routed repair
# must then pad only the hold ends that miss, or it adds over 1,300 hold
# buffers (runs R18 and R19).

set route_rules_block [ord::get_db_block]
set route_rules_dbu [$route_rules_block getDbUnitsPerMicron]
set pin_edge_layers {M6}
set pin_edge_strip 3.0
set pin_edge_cut 0.30

# The pin edge of each SRAM is the edge that holds most of its signal pins
set pin_edge_count 0
foreach inst [$route_rules_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr edges $nearest
  }
  set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]
  if {[dict get $edges $edge] == 0} {
    error "route rules: SRAM [$inst getName] has no signal pins"
  }
  set x_min [expr {double([$box xMin]) / $route_rules_dbu}]
  set y_min [expr {double([$box yMin]) / $route_rules_dbu}]
  set x_max [expr {double([$box xMax]) / $route_rules_dbu}]
  set y_max [expr {double([$box yMax]) / $route_rules_dbu}]
  switch $edge {
    west {set strip [list $x_min $y_min [expr {$x_min + $pin_edge_strip}] $y_max]}
    east {set strip [list [expr {$x_max - $pin_edge_strip}] $y_min $x_max $y_max]}
    south {set strip [list $x_min $y_min $x_max [expr {$y_min + $pin_edge_strip}]]}
    north {set strip [list $x_min [expr {$y_max - $pin_edge_strip}] $x_max $y_max]}
  }
  foreach layer $pin_edge_layers {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment $pin_edge_cut
  }
  incr pin_edge_count
}
if {$pin_edge_count == 0} {
  error "route rules: no SRAM found in the layout"
}
puts [format "route rules: %d SRAM pin edges, %.0f%% of %s capacity cut in a %.1f um strip inside each" \
  $pin_edge_count [expr {100 * $pin_edge_cut}] [join $pin_edge_layers {, }] $pin_edge_strip]
