# Routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 12_scan_order
set_dont_use $flow_dont_use
set reports $build/reports
file mkdir $reports
set clock_port_nets {clk_core clk_axi}
hold_net_layers $clock_trunk_layers $clock_port_nets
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

# Hold nets while others route
# The detailed router leaves a net marked special alone, and that net's
# special wires stand as fixed metal. Holding a net detaches its routed wire,
# keeps it, and copies its shapes as special wires; releasing it drops the
# copies and attaches the wire again. A wire on a layer named in widen is
# copied wider by the given width on each side across the layer's direction,
# so that other nets keep that much further from it while it is held.
proc hold_nets {nets {widen {}}} {
  set held {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
          continue
        }
        set layer [$shape getTechLayer]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {[dict exists $widen [$layer getName]]} {
          set extra [dict get $widen [$layer getName]]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set y0 [expr {$y0 - $extra}]
            set y1 [expr {$y1 + $extra}]
          } else {
            set x0 [expr {$x0 - $extra}]
            set x1 [expr {$x1 + $extra}]
          }
        }
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      $wire detach
    }
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}
proc release_nets {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# Route in detail, the clock trunks alone first
# A trunk net comes down from M6 to each trunk or tap buffer pin by a via
# stack, and the routed-design check allows a stack to step by no more than
# the track pitch of the layer above. Routed together with the signals, even
# as the nets that give way last, a trunk found the M2 and M4 tracks over a
# pin taken and stepped by a second track (run R20: 0.051 um on M3 and
# 0.068 um on M5, against pitches of 0.048 and 0.064 um; run R20s2: one step
# of 0.054 um). So the trunk nets are routed first with every other net
# held, which leaves every track over their pins free, and then held as
# fixed metal while the other nets route round them. Vias up to M5 stay
# inside their pins where they can. Held at their own width, the trunks
# came out with more wire capacitance than from R20's combined route, by up
# to 48% a net (7.7 fF on clk_core_trunk_delta), insertion delay at SS rose
# by 5.2 ps on clk_core and 8.5 ps on clk_axi, and the routed repair padded
# 564 hold ends against 270 (run R21). So while the other nets route, the
# trunks' M6 and M7 wires are held one track pitch wider on each side,
# which keeps the tracks beside them free.
if {[info commands route_nets_first] eq ""} {
  error "route: no hook routes the clock trunks first"
}
set first_names [concat $trunk_nets $clock_port_nets]
set first_nets {}
set other_nets {}
foreach net [[block] getNets] {
  if {[$net getName] in $first_names} {
    lappend first_nets $net
  } elseif {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend other_nets $net
  }
}
if {[llength $first_nets] != [llength $first_names]} {
  error "route: [llength $first_nets] of the [llength $first_names] trunk nets found"
}
foreach net [concat $first_nets $other_nets] {
  if {[$net getWire] ne "NULL"} {
    error "route: [$net getName] is routed before the detailed route"
  }
}
# The detailed route drops the guides of every net, so they are written
# before the first route and read again for the second.
proc guided_count {nets} {
  set count 0
  foreach net $nets {
    if {[llength [$net getGuides]] > 0} {
      incr count
    }
  }
  return $count
}
set guided [guided_count $other_nets]
set guide_file $build/13_route.guides
write_guides $guide_file
set route_start [clock seconds]
set held [hold_nets $other_nets]
route_nets_first $first_names -output_drc $reports/route_trunk_drc.rpt -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
release_nets $held
set violations [count_drc_markers $reports/route_trunk_drc.rpt]
puts "route: [llength $first_nets] trunk nets routed alone in [expr {[clock seconds] - $route_start}] s, $violations violations"
if {$violations > 0} {
  error "route: $violations routing violations left on the trunk nets, listed in $reports/route_trunk_drc.rpt"
}
read_guides $guide_file
if {[guided_count $other_nets] != $guided} {
  error "route: [guided_count $other_nets] of $guided nets have their guides again after the trunk route"
}
set route_start [clock seconds]
set trunk_widen [dict create]
foreach layer_name [split $clock_trunk_layers -] {
  dict set trunk_widen $layer_name [[[ord::get_db_tech] findLayer $layer_name] getPitch]
}
set held [hold_nets $first_nets $trunk_widen]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
release_nets $held
puts "route: detailed route of [llength $other_nets] nets round the trunks in [expr {[clock seconds] - $route_start}] s"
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
