# ECO routing

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] patch.tcl]
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
load_stage $input
set binding [read_binding [file rootname [stage_file $input odb]].binding]
set names [eco_lines [file rootname [stage_file $input odb]].nets]
set reports $build/reports
file mkdir $reports

# List the metal and via layers from M1 up
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [regexp {^[MV]\d$} [$layer getName]]} {
    lappend layer_order [$layer getName]
  }
}
proc layer_span {range} {
  lassign [split $range -] bottom top
  set first [lsearch -exact $::layer_order $bottom]
  set last [lsearch -exact $::layer_order $top]
  if {$first < 0 || $last < $first} {
    error "eco: $range is no range of metal layers"
  }
  return [lrange $::layer_order $first $last]
}

# Check the layer settings against the frozen layers
# Every net reaches its pins on M1 through V1. The layers of the crossing
# range above the ordinary range serve only nets that must cross an SRAM.
set frozen $::env(ECO_FROZEN_LAYERS)
set route_range $::env(ECO_ROUTE_LAYERS)
set cross_range $::env(ECO_CROSS_LAYERS)
set access_layers {M1 V1}
set route_layers [concat $access_layers [layer_span $route_range]]
set blocked [lmap layer $route_layers {expr {$layer in $frozen ? $layer : [continue]}}]
if {[llength $blocked] > 0} {
  error "eco: the layers that every changed net needs ([join $route_layers { }]) include frozen [join $blocked { }]"
}
set cross_layers [concat $access_layers [layer_span $cross_range]]
set cross_extra [lrange $cross_layers [llength $route_layers] end]
if {[lrange $cross_layers 0 [expr {[llength $route_layers] - 1}]] ne $route_layers || [llength $cross_extra] == 0} {
  error "eco: the crossing range $cross_range does not extend the ordinary range $route_range"
}
puts "eco: changed nets route on $route_range, and on $cross_range where they must cross an SRAM; frozen: $frozen"

# Find the nets that must cross an SRAM
# A net whose way round an SRAM is longer than the limit may cross it on
# the layers above the ordinary range.
set detour_limit [expr {[info exists ::env(ECO_DETOUR)] ? $::env(ECO_DETOUR) : 20.0}]
set srams [eco_srams]
proc crossed_sram {net} {
  set points [lmap iterm [$net getITerms] {eco_centre $iterm}]
  foreach bterm [$net getBTerms] {
    lappend points [eco_centre $bterm]
  }
  foreach sram $::srams {
    lassign $sram name x0 y0 x1 y1
    set west [lmap point $points {expr {[lindex $point 0] < $x0 ? [lindex $point 1] : [continue]}}]
    set east [lmap point $points {expr {[lindex $point 0] > $x1 ? [lindex $point 1] : [continue]}}]
    set way [eco_way_round $sram $west $east]
    if {$way ne "" && $way > $::detour_limit} {
      return [list $name $way]
    }
  }
  return ""
}

set nets {}
set crossing {}
foreach name $names {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: changed net $name is not in $input"
  }
  lappend nets $net
  set crossed [crossed_sram $net]
  if {$crossed eq ""} {
    continue
  }
  lassign $crossed sram detour
  set needed [lmap layer $cross_extra {expr {$layer in $frozen ? $layer : [continue]}}]
  if {[llength $needed] > 0} {
    error [format "eco: net %s has pins on both sides of %s, and the way round it is %s: it needs %s, of which %s are frozen" \
      $name $sram [expr {$detour > 1e8 ? "blocked" : [format "%.0f um long" $detour]}] [join $cross_extra { }] [join $needed { }]]
  }
  lappend crossing $name
  puts [format "eco: %s crosses %s and may use %s" $name $sram $cross_range]
}
set refused [eco_refused_nets $nets]
if {[llength $refused] > 0} {
  error "eco: [join $refused {, }] may not be routed again"
}
puts "eco: [llength $nets] changed nets, [llength $crossing] of them across an SRAM"
proc carry_on {input stage} {
  foreach suffix {binding nets} {
    file copy -force [file rootname [stage_file $input odb]].$suffix [file rootname [stage_file $stage odb]].$suffix
  }
}
if {[llength $nets] == 0} {
  carry_on $input $stage
  save_eco_stage $stage $binding
  exit 0
}

# Record the cells as placed
proc placement {} {
  return [lsort [lmap inst [[block] getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]}]]
}
set placed [placement]

# Hold every other net
# The router moves wires of routed nets to make way, so each other net lends
# its shapes to special wires of its own and its own wire is set aside. The
# router then sees them as fixed metal, and they come back unchanged after
# the route.
set start [clock seconds]
set changed_ids [dict create]
foreach net $nets {
  dict set changed_ids [$net getId] 1
}
set held_nets {}
set shape_count 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $changed_ids [$net getId]]} {
    continue
  }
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
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shape_count
    }
    $wire detach
  }
  $net setSpecial
  lappend held_nets $net $wire
}
puts "eco: held [expr {[llength $held_nets] / 2}] nets with $shape_count shapes in [expr {[clock seconds] - $start}] s"

# Route the changed nets
foreach net $nets {
  if {[$net getName] in $crossing} {
    hold_net_layers $cross_range [$net getName]
  } else {
    hold_net_layers $route_range [$net getName]
  }
}
if {[info commands route_eco_nets] eq ""} {
  error "eco: no hook routes the changed nets alone"
}
source [file join [file dirname [info script]] .. flow route_rules.tcl]
set start [clock seconds]
if {[catch {global_route -congestion_report_file $reports/${stage}_congestion.rpt} message]} {
  error "eco: the global route of the changed nets failed: $message"
}
route_eco_nets $reports/${stage}_drc.rpt
puts "eco: routed [llength $nets] nets in [expr {[clock seconds] - $start}] s"
set violations [count_drc_markers $reports/${stage}_drc.rpt]
if {$violations > 0} {
  error "eco: $violations routing violations left, listed in $reports/${stage}_drc.rpt"
}

# Give every other net its own wire again
foreach {net wire} $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

# Check the routes
# No cell may have been added, moved or changed, every changed net must be
# routed on its own layers, and no wire may lie on a reserved track.
if {[placement] ne $placed} {
  error "eco: the route added, moved or changed cells"
}
set reserved [eco_reserved_tracks]
set faults {}
set lengths [dict create]
foreach net $nets {
  if {[$net getName] in $crossing} {
    lappend faults {*}[eco_wire_faults $net $cross_layers $cross_range $frozen $reserved lengths]
  } else {
    lappend faults {*}[eco_wire_faults $net $route_layers $route_range $frozen $reserved lengths]
  }
  if {[check_antennas -net [$net getName]] > 0} {
    lappend faults "[$net getName] breaks the antenna rules"
  }
}
if {[llength $faults] > 0} {
  foreach fault [lsort -unique [lrange $faults 0 19]] {
    puts "eco: FAIL $fault"
  }
  error "eco: [llength $faults] faults in the routes of the changed nets"
}
puts "eco: wire of the changed nets: [join [lmap {layer length} [lsort -stride 2 $lengths] {format "%s %.1f um" $layer [microns $length]}] {, }]"

drt::check_drc -output_file $reports/${stage}_drc_check.rpt
set violations [count_drc_markers $reports/${stage}_drc_check.rpt]
puts "eco: $violations routing violations in the whole layout"
if {$violations > 0} {
  error "eco: $violations routing violations, listed in $reports/${stage}_drc_check.rpt"
}

# Carry the changed nets and the binding on, and save the stage
carry_on $input $stage
save_eco_stage $stage $binding
