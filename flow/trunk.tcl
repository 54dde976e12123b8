# Clock trunks

source [file join [file dirname [info script]] common.tcl]
load_stage 9_gates

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Read the trunk nodes and taps
source $flow_dir/trunk_points.tcl

# Drop a buffer at its nominal point
proc place_buffer {master name x y} {
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# Take a sink at its clock pin, which on an SRAM lies on the pin edge
proc sink_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Build each trunk and move the sinks to the nearest tap
# The port net feeds the root buffer. Each node's output net, up to the
# inputs of the tap buffers, is named <clock>_trunk_<node>; the tap buffers
# drive <clock>_tap_<tap>, on which the tree is built.
set trunk_names {}
set tap_names {}
dict for {clock trunk} $trunks {
  set port_net [[block] findNet $clock]
  if {$port_net eq "NULL"} {
    error "trunk: no net $clock"
  }
  set sinks [$port_net getITerms]
  set node_net [dict create]
  foreach {node parent x y} [dict get $trunk nodes] {
    set buffer [place_buffer $::trunk_master ${clock}_trunk_buffer_$node $x $y]
    set input [expr {$parent eq "" ? $port_net : [dict get $node_net $parent]}]
    [$buffer findITerm A] connect $input
    set net [new_net ${clock}_trunk_$node]
    [$buffer findITerm Y] connect $net
    dict set node_net $node $net
    lappend trunk_names ${clock}_trunk_$node
  }
  set tap_points {}
  foreach {tap node x y} [dict get $trunk taps] {
    set buffer [place_buffer $::tap_master ${clock}_tap_buffer_$tap $x $y]
    [$buffer findITerm A] connect [dict get $node_net $node]
    set net [new_net ${clock}_tap_$tap]
    [$buffer findITerm Y] connect $net
    lappend tap_points [list $net $x $y]
    lappend tap_names ${clock}_tap_$tap
  }
  set moved [dict create]
  foreach sink $sinks {
    lassign [sink_location $sink] sink_x sink_y
    set best ""
    foreach point $tap_points {
      lassign $point net x y
      set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $sink disconnect
    $sink connect $best
    dict incr moved [$best getName]
  }
  dict for {name count} $moved {
    puts "trunk: $count sinks on $name"
  }
}

# Legalize the new buffers
# The buffers were dropped at their nominal points, so only they move here.
detailed_placement

# Slide each buffer clear of the grid straps
# Metal beside an M5 strap must keep the kit's wide-metal spacing (0.072 um),
# so the M5 track over a pin that close to a strap is closed to the trunk's
# via stack, and the router reaches the next track by a jog on M4, which is
# trunk wire below M6. Each strap below the trunk layers therefore keeps out
# that spacing, one track and half a wire from every pin of a trunk or tap
# buffer, because the router may enter a pin anywhere along it. A buffer
# moves by whole sites within its row to the nearest place clear of the
# keep-outs with a free site to each neighbour, which keeps their padding,
# and stays where it is if there is none within 100 sites.
set trunk_level [[[ord::get_db_tech] findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
set strap_keepouts {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $trunk_level} {
        continue
      }
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set keepout [expr {[$layer getSpacing $width] + [$layer getPitch] + [$layer getWidth] / 2}]
      lappend strap_keepouts [list [expr {[$shape xMin] - $keepout}] [expr {[$shape yMin] - $keepout}] \
        [expr {[$shape xMax] + $keepout}] [expr {[$shape yMax] + $keepout}]]
    }
  }
}
puts "trunk: [llength $strap_keepouts] straps below the trunk layers"
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
proc pins_near_straps {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    foreach keepout $::strap_keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return 1
      }
    }
  }
  return 0
}
proc neighbours {inst reach} {
  set box [$inst getBBox]
  set found {}
  foreach other [[block] getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + $reach && [$other_box xMax] > [$box xMin] - $reach
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend found [list [$other_box xMin] [$other_box xMax]]
    }
  }
  return $found
}
proc crowded {inst others} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $::site_width}]
  set x1 [expr {[$box xMax] + $::site_width}]
  foreach other $others {
    if {[lindex $other 0] < $x1 && [lindex $other 1] > $x0} {
      return 1
    }
  }
  return 0
}
proc in_row {inst} {
  set box [$inst getBBox]
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      return 1
    }
  }
  return 0
}
# Count the free M6 tracks over each trunk pin
# A trunk or tap buffer has its input and output pins side by side, and the
# two trunk nets at them need an M6 track each over the pin for straight via
# stacks. Over the pin's height lie three or four M6 tracks, of which one can
# be reserved, and a signal may take another. Where only two were free, the
# buffer's own output took one and the input came in on a jog on M5, which is
# trunk wire below M6 (run R8). Buffers therefore stand in rows that leave
# three tracks free over every trunk pin.
set m6_layer [[ord::get_db_tech] findLayer M6]
set m6_tracks [[[block] findTrackGrid $m6_layer] getGridY]
set reserved_m6 [dict create]
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6_layer} {
    dict set reserved_m6 [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set trunk_net_names [concat $trunk_names [dict keys $trunks]]
proc trunk_pins_open {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $::trunk_net_names} {
      continue
    }
    set box [$iterm getBBox]
    set free 0
    foreach track $::m6_tracks {
      if {$track >= [$box yMin] && $track <= [$box yMax] && ![dict exists $::reserved_m6 $track]} {
        incr free
      }
    }
    if {$free < 3} {
      return 0
    }
  }
  return 1
}
proc row_at {y} {
  foreach row [[block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return ""
}

# Move each buffer to the nearest good place
# A place is good in a row that leaves three M6 tracks free over every trunk
# pin, with every pin clear of the strap keep-outs and a free site to each
# neighbour, which keeps their padding. The search runs up to eight rows away
# and 200 sites along each row, and a buffer with no good place stays.
set buffer_names {}
foreach name [concat $trunk_names $tap_names] {
  regsub {_(trunk|tap)_} $name {_\1_buffer_} buffer_name
  lappend buffer_names $buffer_name
}
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
foreach buffer_name $buffer_names {
  set inst [[block] findInst $buffer_name]
  if {![pins_near_straps $inst] && [trunk_pins_open $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set placed 0
  foreach rows_away {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set row [row_at [expr {$y + $rows_away * $row_height}]]
    if {$row eq ""} {
      continue
    }
    set new_y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    for {set step 0} {$step <= 200 && !$placed} {incr step} {
      foreach direction {-1 1} {
        set new_x [expr {$x + $direction * $step * $site_width}]
        $inst setLocation $new_x $new_y
        if {[in_row $inst] && ![pins_near_straps $inst] && [trunk_pins_open $inst]
            && ![crowded $inst [neighbours $inst [expr {2 * $site_width}]]]} {
          set placed 1
          break
        }
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    $inst setOrient $orientation
    $inst setLocation $x $y
    puts [format "trunk: %s stays at %.3f %.3f, with no good place within eight rows" \
      $buffer_name [microns $x] [microns $y]]
    continue
  }
  puts [format "trunk: %s moved %.3f um across and %d rows" $buffer_name [microns [expr {$new_x - $x}]] $rows_away]
}

# Fix the buffers
foreach buffer_name $buffer_names {
  set inst [[block] findInst $buffer_name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "trunk: %-34s at %7.2f %7.2f" $buffer_name [microns $x] [microns $y]]
}
set_dont_touch [get_nets $trunk_names]
check_placement -verbose

# Hold the trunk nets and the port nets to M6 and M7
# The port nets are trunk too, but keep the port's name, so the rules'
# name pattern does not find them.
hold_net_layers $clock_trunk_layers [concat $trunk_names [dict keys $trunks]]
puts "trunk: [llength $trunk_names] trunk nets, [llength $tap_names] tap nets"

global_connect
save_stage 10_trunk
