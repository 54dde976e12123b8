# Routed design check

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set input $::env(CHECK_INPUT)
set clock_ports [regexp -all -inline {\S+} $::env(CHECK_CLOCKS)]
set failures 0
set items 0

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc item {name faults detail} {
  incr ::items
  if {[llength $faults] == 0} {
    puts "PASS $name: 0 $detail"
    return
  }
  incr ::failures
  puts "FAIL $name: [llength $faults] $detail"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  if {[llength $faults] > 10} {
    puts "  and [expr {[llength $faults] - 10}] more"
  }
}

proc finish {} {
  puts "check: $::items items, $::failures failed, on $::input"
  exit [expr {$::failures > 0 || $::items < 4 ? 1 : 0}]
}

# Read the layout, a database or a DEF
if {![file readable $input]} {
  item input [list "cannot read $input"] "faults in the input"
  finish
}
if {[file extension $input] eq ".odb"} {
  set failed [catch {read_db $input} error]
} else {
  set failed [catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
      read_lef $platform/lef/$master.lef
    }
    read_def $input
  } error]
}
if {$failed || [ord::get_db_block] eq "NULL"} {
  item input [list "cannot read $input: $error"] "faults in the input"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the reserved tracks and padded masters from the rules
if {[catch {source $flow_dir/rules.tcl} error]} {
  item input [list "the rules do not apply to $input: $error"] "faults in the input"
  finish
}
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box_text {layer box} {
  lassign $box x0 y0 x1 y1
  return "$layer ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
}

# List the shapes of a net's wire as {layer xmin ymin xmax ymax is_via}
# A via gives one shape for each of its layers, moved from its own origin.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set via_box [$via getBBox]
    set dx [expr {[$shape xMin] - [$via_box xMin]}]
    set dy [expr {[$shape yMin] - [$via_box yMin]}]
    foreach box [$via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] 1]
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}]
}

# Tell whether a box lies wholly within the union of others
proc covered {box others} {
  set pieces [list $box]
  foreach other $others {
    lassign $other bx0 by0 bx1 by1
    set left {}
    foreach piece $pieces {
      if {![overlaps $piece $other]} {
        lappend left $piece
        continue
      }
      lassign $piece x0 y0 x1 y1
      if {$x0 < $bx0} {
        lappend left [list $x0 $y0 $bx0 $y1]
      }
      if {$x1 > $bx1} {
        lappend left [list $bx1 $y0 $x1 $y1]
      }
      set middle_x0 [expr {max($x0, $bx0)}]
      set middle_x1 [expr {min($x1, $bx1)}]
      if {$y0 < $by0} {
        lappend left [list $middle_x0 $y0 $middle_x1 $by0]
      }
      if {$y1 > $by1} {
        lappend left [list $middle_x0 $by1 $middle_x1 $y1]
      }
    }
    set pieces $left
  }
  return [expr {[llength $pieces] == 0}]
}

# List a net's routing below a level as {kind layer box length via}
# The kind is pad for the layer shape of a via, patch for a rectangle that the
# router adds, and segment for a path between two points. A pad carries the
# index of its via, so that the pads of one via can be joined. The length is
# the centre line of a segment and the long side of a pad or patch.
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_codes [set ::odb::dbWireDecoder_$name] $name
}
proc routing_below {net level} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set shapes {}
  set layer NULL
  set point {}
  set vias 0
  while {1} {
    set code [dict get $::wire_codes [$decoder next]]
    if {$code eq "END_DECODE"} {
      break
    }
    switch $code {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set point {}
      }
      POINT - POINT_EXT {
        set next [$decoder getPoint]
        set half_width [expr {[$layer getWidth] / 2}]
        if {[llength $next] < 3} {
          lappend next $half_width
        }
        if {[llength $point] > 0 && [$layer getRoutingLevel] < $level} {
          lassign $point x0 y0 extension0
          lassign $next x1 y1 extension1
          if {$x0 > $x1 || $y0 > $y1} {
            lassign [list $x1 $y1 $extension1 $x0 $y0 $extension0] x0 y0 extension0 x1 y1 extension1
          }
          if {$x0 == $x1} {
            set box [list [expr {$x0 - $half_width}] [expr {$y0 - $extension0}] [expr {$x1 + $half_width}] [expr {$y1 + $extension1}]]
          } else {
            set box [list [expr {$x0 - $extension0}] [expr {$y0 - $half_width}] [expr {$x1 + $extension1}] [expr {$y1 + $half_width}]]
          }
          lappend shapes [list segment [$layer getName] $box [expr {abs($x1 - $x0) + abs($y1 - $y0)}] {}]
        }
        set point $next
      }
      VIA - TECH_VIA {
        set via [expr {$code eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        incr vias
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] ne "ROUTING" || [$box_layer getRoutingLevel] >= $level} {
            continue
          }
          lappend shapes [list pad [$box_layer getName] \
            [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] \
            [expr {max([$box getDX], [$box getDY])}] $vias]
        }
        set layer [$decoder getLayer]
      }
      RECT {
        if {[$layer getRoutingLevel] < $level} {
          lassign $point x y
          lassign [$decoder getRect] x0 y0 x1 y1
          lappend shapes [list patch [$layer getName] [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]] \
            [expr {max($x1 - $x0, $y1 - $y0)}] {}]
        }
      }
    }
  }
  return $shapes
}

# Trace the trunk nets from each clock port
# A trunk runs from the port through the trunk buffers to the inputs of the
# tap buffers, so its nets are the port net and each trunk buffer's output.
set trunk_faults {}
set trunk_nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend trunk_faults "no net on clock port $port"
    continue
  }
  set pending [list [$bterm getNet]]
  set taps 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[string match ${port}_trunk_buffer_* $name]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output eq "NULL"} {
          lappend trunk_faults "$name drives no net"
        } else {
          lappend pending $output
        }
      } elseif {[string match ${port}_tap_buffer_* $name]} {
        incr taps
      } else {
        lappend trunk_faults "[$net getName] drives $name/[[$iterm getMTerm] getName], which is no trunk or tap buffer"
      }
    }
  }
  if {$taps == 0} {
    lappend trunk_faults "no tap buffer below clock port $port"
  }
}

# Match the traced nets with the names that the rules hold to the trunk layers
set traced_names [lmap net $trunk_nets {$net getName}]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match $clock_trunk_pattern $name] && $name ni $traced_names} {
    lappend trunk_faults "$name is named as trunk but is not reached from a clock port"
  }
}
foreach name $traced_names {
  if {$name ni $clock_ports && ![string match $clock_trunk_pattern $name]} {
    lappend trunk_faults "$name is traced as trunk but not named as trunk"
  }
}
item trunk-nets $trunk_faults "faults in the trunk nets"
if {[llength $trunk_faults] > 0} {
  finish
}
puts "check: [llength $trunk_nets] trunk nets: [join $traced_names { }]"

# Split trunk routing below the trunk layers into via stacks and wire
# A via stack down to a pin of the net is allowed, as its pads and the
# router's patches on them. A path segment that lies wholly within the pads
# of the vias on its layer only joins two vias of one stack whose centres sit
# on different track grids, so it belongs to the stack. So does a joint: a
# segment from the pad of one via to the pad of another, no longer than the
# track pitch of the layer above it, which is the most a stack must step to
# land on that layer's track. Joints are counted and listed apart. Every
# other segment is wire and counts, however short and however close to a pin
# it lies, as does a stack that reaches no pin of the net.
set trunk_bottom_name [lindex [split $clock_trunk_layers -] 0]
set trunk_bottom [[$tech findLayer $trunk_bottom_name] getRoutingLevel]
set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $trunk_bottom} {
    lappend low_layers [$layer getName]
  }
}
proc joint {segment shapes} {
  lassign $segment kind layer_name box length
  set above [$::tech findRoutingLayer [expr {[[$::tech findLayer $layer_name] getRoutingLevel] + 1}]]
  if {$above eq "NULL" || $length > [$above getPitch]} {
    return 0
  }
  set vias {}
  foreach shape $shapes {
    lassign $shape other_kind other_layer other_box other_length via
    if {$other_kind eq "pad" && $other_layer eq $layer_name && [touches $box $other_box]} {
      lappend vias $via
    }
  }
  return [expr {[llength [lsort -unique $vias]] >= 2}]
}
set joints {}
set joint_length 0
foreach kind {landing wire} {
  foreach layer_name $low_layers {
    dict set tallies $kind $layer_name {0 0}
  }
}
proc tally {kind layer_name length} {
  lassign [dict get $::tallies $kind $layer_name] count total
  dict set ::tallies $kind $layer_name [list [incr count] [expr {$total + $length}]]
}
proc group_root {index} {
  while {$::group($index) != $index} {
    set index $::group($index)
  }
  return $index
}
proc nearest_pin {box pins} {
  set best ""
  foreach pin $pins {
    lassign $pin name pin_box
    lassign $box x0 y0 x1 y1
    lassign $pin_box px0 py0 px1 py1
    set distance [expr {max(0, $px0 - $x1, $x0 - $px1) + max(0, $py0 - $y1, $y0 - $py1)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}
set low_shapes {}
set low_length 0
set unrouted {}
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_shape [$mpin getGeometry] {
        lappend pin_layers [[$pin_shape getTechLayer] getName]
      }
    }
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lsort -unique $pin_layers]]
  }
  set shapes [routing_below $net $trunk_bottom]
  set shape_count [llength $shapes]

  # Sort the shapes into stack and wire
  set pads [dict create]
  foreach shape $shapes {
    lassign $shape kind layer_name box
    if {$kind eq "pad"} {
      dict lappend pads $layer_name $box
    }
  }
  set stack {}
  foreach shape $shapes {
    lassign $shape kind layer_name box
    set layer_pads [expr {[dict exists $pads $layer_name] ? [dict get $pads $layer_name] : {}}]
    switch $kind {
      pad {
        lappend stack 1
      }
      patch {
        set on_pad 0
        foreach pad $layer_pads {
          if {[touches $box $pad]} {
            set on_pad 1
          }
        }
        lappend stack $on_pad
      }
      segment {
        if {[covered $box $layer_pads]} {
          lappend stack 1
        } elseif {[joint $shape $shapes]} {
          lappend stack joint
        } else {
          lappend stack 0
        }
      }
    }
  }

  # Join touching shapes on a layer and the pads of each via
  for {set index 0} {$index < $shape_count} {incr index} {
    set group($index) $index
  }
  for {set first 0} {$first < $shape_count} {incr first} {
    lassign [lindex $shapes $first] kind layer_name box length via
    for {set second [expr {$first + 1}]} {$second < $shape_count} {incr second} {
      lassign [lindex $shapes $second] other_kind other_layer other_box other_length other_via
      if {($via ne "" && $via eq $other_via) || ($layer_name eq $other_layer && [touches $box $other_box])} {
        set group([group_root $second]) [group_root $first]
      }
    }
  }
  set at_pin {}
  for {set index 0} {$index < $shape_count} {incr index} {
    lassign [lindex $shapes $index] kind layer_name box
    foreach pin $pins {
      lassign $pin name pin_box pin_layers
      if {$layer_name in $pin_layers && [touches $box $pin_box]} {
        dict set at_pin [group_root $index] 1
      }
    }
  }

  # Tally the stacks and list the wire
  for {set index 0} {$index < $shape_count} {incr index} {
    lassign [lindex $shapes $index] kind layer_name box length
    set pin [nearest_pin $box $pins]
    if {[lindex $stack $index] eq "joint"} {
      lappend joints "[$net getName] joint [box_text $layer_name $box] [microns $length] um, nearest pin $pin"
      incr joint_length $length
    } elseif {![lindex $stack $index]} {
      tally wire $layer_name $length
      incr low_length $length
      lappend low_shapes "[$net getName] wire [box_text $layer_name $box] [microns $length] um, nearest pin $pin"
      continue
    }
    tally landing $layer_name $length
    if {![dict exists $at_pin [group_root $index]]} {
      lappend low_shapes "[$net getName] $kind [box_text $layer_name $box] in a stack that reaches no pin, nearest pin $pin"
    }
  }
  array unset group
}
item routed-trunk [lmap name $unrouted {list $name is not routed}] "trunk nets without a wire"
foreach {kind name unit} {landing via-landings shapes wire wire-segments segments} {
  set count 0
  set length 0
  dict for {layer_name entry} [dict get $tallies $kind] {
    lassign $entry layer_count layer_length
    puts "count trunk-$name-$layer_name: $layer_count $unit, [microns $layer_length] um"
    incr count $layer_count
    incr length $layer_length
  }
  puts "count trunk-$name: $count $unit, [microns $length] um below $trunk_bottom_name"
}
puts "count trunk-stack-joints: [llength $joints] joints, [microns $joint_length] um, counted as via landings"
foreach joint $joints {
  puts "  $joint"
}
puts "count trunk-below-$trunk_bottom_name: [llength $low_shapes] shapes, [microns $low_length] um"
item trunk-layers $low_shapes "trunk wire segments below $trunk_bottom_name or stacks that reach no pin"

# Find the reserved track bands
set bands {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
    dict lappend bands $layer_name [expr {[lindex $tracks $index] - $half_width}] [expr {[lindex $tracks $index] + $half_width}]
  }
}

# Count signal and clock shapes on reserved tracks
# The band of a track is its wire width about the centre line, as the rules
# block it, so a shape on the neighbouring track does not touch it.
set start [clock seconds]
set reserved_shapes {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
    continue
  }
  incr signal_nets
  foreach shape [wire_shapes $net] {
    lassign $shape layer_name x0 y0 x1 y1 is_via
    if {![dict exists $bands $layer_name]} {
      continue
    }
    if {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
      set low $y0
      set high $y1
    } else {
      set low $x0
      set high $x1
    }
    foreach {band_low band_high} [dict get $bands $layer_name] {
      if {$low < $band_high && $high > $band_low} {
        lappend reserved_shapes "[$net getName] [expr {$is_via ? {via} : {wire}}] [box_text $layer_name [list $x0 $y0 $x1 $y1]]"
        break
      }
    }
  }
}
puts "check: $signal_nets signal and clock nets read in [expr {[clock seconds] - $start}] s"
puts "count reserved-track-shapes: [llength $reserved_shapes]"
item reserved-tracks $reserved_shapes "signal or clock shapes on reserved [join $reserved_layers { and }] tracks"

# Count padded cells with a neighbour within the padding
# The kit gives its fill and decap cells the filler class (CORE SPACER), and
# only those may stand in the padding. Taps, logic and SRAMs may not.
set rows [$block getRows]
if {[llength $rows] == 0} {
  item padding [list "no rows in $input"] "faults in the input"
  finish
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set padding [expr {$padding_sites * $site_width}]
set row_cells [dict create]
set tall_cells {}
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [$inst getName] [$master getName] [$box yMin] [$box yMax]]
  if {[$box getDY] > $row_height} {
    lappend tall_cells $entry
  } else {
    dict lappend row_cells [$box yMin] $entry
  }
}
set padded_set [dict create]
foreach name $padded_masters {
  dict set padded_set $name 1
}
set padded_count 0
set padding_faults {}
dict for {row_y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 name master y0 y1
    if {![dict exists $padded_set $master]} {
      continue
    }
    incr padded_count
    set window [list [expr {$x0 - $padding}] $y0 [expr {$x1 + $padding}] $y1]
    set near {}
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set neighbour [lindex $cells $other]
      if {[lindex $neighbour 1] <= [lindex $window 0]} {
        break
      }
      lappend near [lindex $neighbour 2]
    }
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      set neighbour [lindex $cells $other]
      if {[lindex $neighbour 0] >= [lindex $window 2]} {
        break
      }
      lappend near [lindex $neighbour 2]
    }
    foreach tall $tall_cells {
      if {[overlaps $window [list [lindex $tall 0] [lindex $tall 4] [lindex $tall 1] [lindex $tall 5]]]} {
        lappend near [lindex $tall 2]
      }
    }
    if {[llength $near] > 0} {
      lappend padding_faults "$name ($master) at [microns $x0] [microns $y0] beside [join $near {, }]"
    }
  }
}
puts "check: $padded_count padded cells of [llength $padded_masters] padded masters"
puts "count missing-padding: [llength $padding_faults]"
item padding $padding_faults "padded cells with a cell other than filler within $padding_sites site"
finish
