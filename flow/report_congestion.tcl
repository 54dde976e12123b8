# Routing congestion report

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set congestion_stage $::env(CONGESTION_STAGE)
set report_base $::env(CONGESTION_BASE)
load_stage $congestion_stage
hold_net_layers $clock_trunk_layers {clk_core clk_axi}
read_scenes
source [file join [file dirname [info script]] route_rules.tcl]

# Route globally as the routing stage does
global_route -verbose
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set routing_layers {M2 M3 M4 M5 M6 M7}

# Write capacity and usage of every GCell by layer
# Usage counts the tracks that blockages and SRAM obstructions take, so a
# layer blocked over an SRAM reads full there.
set map [open $report_base.csv w]
puts $map "layer,column,row,x_um,y_um,capacity,usage"
foreach layer_name $routing_layers {
  set layer [$tech findLayer $layer_name]
  set row 0
  foreach y $grid_y {
    set column 0
    foreach x $grid_x {
      puts $map [format "%s,%d,%d,%.3f,%.3f,%d,%d" $layer_name $column $row [microns $x] [microns $y] \
        [expr {int([$grid getCapacity $layer $column $row])}] [expr {int([$grid getUsage $layer $column $row])}]]
      incr column
    }
    incr row
  }
}
close $map
puts "congestion: GCell map of [llength $grid_x] by [llength $grid_y] in $report_base.csv"

# Find the corridor's west end
# The box spans the corridor between the template rows, from the westmost
# SRAM of the rows to the second template lane. The state SRAMs stood in
# this box until run R6, so the same box is measured before and after they
# moved to the template rows.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set corridor_south [$die yMin]
set corridor_north [$die yMax]
set row_wests {}
set lane_wests {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {fakeram_256x128 fakeram7_256x32}} {
    continue
  }
  set box [$inst getBBox]
  lappend row_wests [$box xMin]
  if {$master_name ne "fakeram_256x128"} {
    continue
  }
  lappend lane_wests [$box xMin]
  if {[$box yMax] < $middle} {
    set corridor_south [expr {max($corridor_south, [$box yMax])}]
  } else {
    set corridor_north [expr {min($corridor_north, [$box yMin])}]
  }
}
set lane_wests [lsort -integer -unique $lane_wests]
if {[llength $lane_wests] < 2} {
  error "congestion: fewer than two template lanes"
}
set box_x0 [tcl::mathfunc::min {*}$row_wests]
set box_x1 [lindex $lane_wests 1]
set box [odb::new_Rect $box_x0 $corridor_south $box_x1 $corridor_north]
puts [format "congestion: corridor west end (%.1f, %.1f) (%.1f, %.1f) um" \
  [microns $box_x0] [microns $corridor_south] [microns $box_x1] [microns $corridor_north]]

# Sum capacity and usage by layer in the box
foreach layer_name $routing_layers {
  set layer [$tech findLayer $layer_name]
  set capacity 0
  set usage 0
  set column 0
  foreach x $grid_x {
    set row 0
    foreach y $grid_y {
      if {$x >= $box_x0 && $x < $box_x1 && $y >= $corridor_south && $y < $corridor_north} {
        set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
        set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
      }
      incr row
    }
    incr column
  }
  puts [format "congestion: layer %s in the box: usage %.0f of %.0f tracks, %.1f%%" $layer_name $usage $capacity \
    [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]]
}

# Sort the signal nets through the box by where their pins lie
# West means every pin of the net west of the box, and so on. A net with pins
# on both sides crosses the box on its way east.
set crossing [dict create]
set crossing_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    if {[[$guide getBox] overlaps $box]} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  if {$layers eq ""} {
    continue
  }
  incr crossing_nets
  set west 0
  set east 0
  set inside 0
  foreach iterm [$net getITerms] {
    set centre [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    if {$centre < $box_x0} {
      incr west
    } elseif {$centre > $box_x1} {
      incr east
    } else {
      incr inside
    }
  }
  foreach bterm [$net getBTerms] {
    set centre [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    if {$centre < $box_x0} { incr west } elseif {$centre > $box_x1} { incr east } else { incr inside }
  }
  set kind [expr {$west > 0 && $east > 0 ? "west to east" : ($west > 0 ? "west and box" : ($east > 0 ? "box and east" : "box only"))}]
  foreach layer_name [lsort -unique $layers] {
    dict incr crossing "$layer_name,$kind"
  }
}
puts "congestion: $crossing_nets signal nets have routes in the box"
foreach layer_name $routing_layers {
  set counts {}
  foreach kind {"west to east" "west and box" "box and east" "box only"} {
    set count [expr {[dict exists $crossing "$layer_name,$kind"] ? [dict get $crossing "$layer_name,$kind"] : 0}]
    lappend counts "$kind $count"
  }
  puts "congestion: layer $layer_name nets: [join $counts {, }]"
}
