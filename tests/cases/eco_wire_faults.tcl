# Routes off their layers

source flow/common.tcl
source eco/patch.tcl
load_stage $::env(ECO_TEST_STAGE)
set reserved [eco_reserved_tracks]
set lengths [dict create]
set route_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5}

# Lay a wire along the first reserved M6 track
set layer [[ord::get_db_tech] findLayer M6]
lassign [lindex [dict get $reserved M6] 0] x0 y0 x1 y1
set net [odb::dbNet_create [block] eco_test_reserved]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [dbu 100] [expr {($y0 + $y1) / 2}]
$encoder addPoint [dbu 110] [expr {($y0 + $y1) / 2}]
$encoder end

# Check a trunk against the ordinary layers with M7 frozen, and the new wire
set faults [concat \
  [eco_wire_faults [[block] findNet clk_core_trunk_root] $route_layers M2-M5 {M7} $reserved lengths] \
  [eco_wire_faults $net [concat $route_layers V5 M6] M2-M6 {} $reserved lengths]]
foreach fault $faults {
  puts "eco: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "eco: [llength $faults] faults in the routes of the test nets"
}
