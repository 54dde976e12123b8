# LEF abstract with the reserved tracks open

set flow_dir [file dirname [info script]]
set input $::env(ABSTRACT_INPUT)
set lef $::env(ABSTRACT_LEF)
set_thread_count $::env(FLOW_THREADS)
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Read the routed block and the reserved tracks of the rules
if {![file readable $input]} {
  error "abstract: cannot read $input"
}
read_db $input
source $flow_dir/rules.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set dbu [$block getDbUnitsPerMicron]

# Write the pins with the tool's own abstract
# Its obstructions cover M6 and M7 whole, because the reserved tracks carry
# routing obstructions in the database, so they are replaced below.
write_abstract_lef -bloat_occupied_layers $lef.pins

# Find the band that each reserved track keeps free
# A chip wire on the track needs its own width and one spacing to the next
# block metal, so the band is that wide on either side of the centre line.
set band_lows [dict create]
set band_highs [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
    dict lappend band_lows $layer_name [expr {[lindex $tracks $index] - $reach}]
    dict lappend band_highs $layer_name [expr {[lindex $tracks $index] + $reach}]
  }
  puts "abstract: [llength [dict get $band_lows $layer_name]] reserved $layer_name tracks left open"
}

# Tell whether a box on a layer reaches into a reserved band
# The bands are sorted and apart, so only the last one that starts below the
# box's far edge can reach it.
proc in_band {layer_name x0 y0 x1 y1} {
  if {![dict exists $::band_lows $layer_name]} {
    return 0
  }
  if {[[$::tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  set index [lsearch -sorted -integer -bisect [dict get $::band_lows $layer_name] [expr {$high - 1}]]
  return [expr {$index >= 0 && [lindex [dict get $::band_highs $layer_name] $index] > $low}]
}

# Note the layers that hold block metal, and any metal in a reserved band
# An open band must be empty in the layout too, power via stacks included,
# or the chip would route into the block's own metal.
set metal_layers [dict create]
set band_faults {}
proc note_box {net_name layer x0 y0 x1 y1} {
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  set layer_name [$layer getName]
  dict set ::metal_layers $layer_name 1
  if {[in_band $layer_name $x0 $y0 $x1 $y1]} {
    lappend ::band_faults [format "%s %s (%.3f %.3f) (%.3f %.3f)" $net_name $layer_name \
      [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]]
  }
}
proc note_via {net_name via x y} {
  set via_box [$via getBBox]
  set dx [expr {$x - [$via_box xMin]}]
  set dy [expr {$y - [$via_box yMin]}]
  foreach box [$via getBoxes] {
    note_box $net_name [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }
}
set start [clock seconds]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        note_via [$net getName] $via [$shape xMin] [$shape yMin]
      } else {
        note_box [$net getName] [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        note_box [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      note_via [$net getName] $via [$box xMin] [$box yMin]
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict set metal_layers [$layer getName] 1
    }
  }
}
puts "abstract: wires read in [expr {[clock seconds] - $start}] s, metal on [join [dict keys $metal_layers] { }]"
if {[llength $band_faults] > 0} {
  error "abstract: [llength $band_faults] shapes of block metal lie in reserved bands, such as [join [lrange $band_faults 0 4] {; }]"
}

# Take a box out of a list of rectangles
proc subtract {rectangles hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $rectangle
      continue
    }
    if {$hy0 > $y0} {
      lappend result [list $x0 $y0 $x1 $hy0]
    }
    if {$hy1 < $y1} {
      lappend result [list $x0 $hy1 $x1 $y1]
    }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} {
      lappend result [list $x0 $low $hx0 $high]
    }
    if {$hx1 < $x1} {
      lappend result [list $hx1 $low $x1 $high]
    }
  }
  return $result
}

# Collect the pin shapes of each layer, widened by the layer's spacing
set pin_holes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend pin_holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

# Obstruct each layer that holds block metal
# The whole die is covered but for the pins and, on M6 and M7, the reserved
# bands.
set obstruction_text [list "  OBS"]
set rectangle_count 0
foreach layer [$tech getLayers] {
  set layer_name [$layer getName]
  if {[$layer getType] ne "ROUTING" || ![dict exists $metal_layers $layer_name]} {
    continue
  }
  set rectangles [list $die_box]
  if {[dict exists $band_lows $layer_name]} {
    foreach low [dict get $band_lows $layer_name] high [dict get $band_highs $layer_name] {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set rectangles [subtract $rectangles [list [$die xMin] $low [$die xMax] $high]]
      } else {
        set rectangles [subtract $rectangles [list $low [$die yMin] $high [$die yMax]]]
      }
    }
  }
  if {[dict exists $pin_holes $layer_name]} {
    foreach hole [dict get $pin_holes $layer_name] {
      set rectangles [subtract $rectangles $hole]
    }
  }
  lappend obstruction_text "    LAYER $layer_name ;"
  foreach rectangle $rectangles {
    lappend obstruction_text [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rectangle {expr {double($value) / $dbu}}]]
  }
  incr rectangle_count [llength $rectangles]
  puts "abstract: $layer_name obstructed by [llength $rectangles] rectangles"
}
lappend obstruction_text "  END"

# Put the obstructions in place of the tool's
set channel [open $lef.pins]
set lines [split [read $channel] "\n"]
close $channel
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start [expr {$first + 1}] $lines "  END"]
if {$first < 0 || $last < 0 || [lsearch -exact -start [expr {$first + 1}] $lines "  OBS"] >= 0} {
  error "abstract: no single obstruction section in $lef.pins"
}
set note [list "  # Every ${reserved_period}th track of [join $reserved_layers { and }], counted from the kit's first track, is left" \
  "  # open for chip routing. The rest of every layer that holds block metal is obstructed."]
set lines [concat [lrange $lines 0 [expr {$first - 1}]] $note $obstruction_text [lrange $lines [expr {$last + 1}] end]]
set channel [open $lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $lef.pins
puts "abstract: wrote $lef with $rectangle_count obstruction rectangles"
