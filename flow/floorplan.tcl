# Floorplan

source [file join [file dirname [info script]] common.tcl]
load_netlist $::env(FLOW_NETLIST)

set tech [ord::get_db_tech]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum cell and SRAM area as it will stand after scan insertion
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), SRAMs %.1f um2" $cell_area $flop_count $macro_area]

# Size the core for 54% utilization
# The height is at least a plane column of four SRAMs, the strip for reset and
# scan registers below it and the smallest control strip above it. The width
# then follows from the area, and the aspect ratio must stay within 1.5.
set utilization 0.54
set aspect_goal 1.4
set aspect_limit 1.5
set plane_height [microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]
set plane_pitch [expr {ceil($plane_height / $row_height) * $row_height}]
set plane_width [microns [[[ord::get_db] findMaster fakeram7_64x256] getWidth]]
set south_strip 14.04
set control_strip_min 20.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height_min [expr {4 * $plane_pitch + $south_strip + $control_strip_min}]
set core_height [snap [expr {max(sqrt($core_area / $aspect_goal), $height_min)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# Keep the core of release 1.1
# The outline is frozen with the chip's floorplan from release 1.1 on, so a
# later netlist keeps its core of 303.426 by 221.940 um as long as its cells
# fill it to within half a point of the utilization above.
set frozen_core {303.426 221.940}
set frozen_utilization [expr {($cell_area + $macro_area) / ([lindex $frozen_core 0] * [lindex $frozen_core 1])}]
if {abs($frozen_utilization - $utilization) > 0.005} {
  error [format "floorplan: the cells fill %.1f%% of the frozen core, not %.0f%%" [expr {100 * $frozen_utilization}] [expr {100 * $utilization}]]
}
puts [format "floorplan: core for %.0f%% would be %.3f x %.3f um, the frozen core is kept" [expr {100 * $utilization}] $core_width $core_height]
lassign $frozen_core core_width core_height
set aspect [expr {$core_width / $core_height}]
if {$aspect > $aspect_limit} {
  error [format "floorplan: aspect %.2f is over %.1f" $aspect $aspect_limit]
}

# Leave a margin of four rows around the core for the pins
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, aspect %.2f, utilization %.1f%%" \
  $core_width $core_height $aspect [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the SRAMs by master
# Names sort into plane, bank and lane order, so each plane's pair and each
# bank's four lanes come out together.
proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set plane_srams [macros_of fakeram7_64x256]
set template_srams [macros_of fakeram_256x128]
set state_srams [macros_of fakeram7_256x32]
if {[llength $plane_srams] != 8 || [llength $template_srams] != 8 || [llength $state_srams] != 2} {
  error "floorplan: expected 8 plane, 8 template and 2 state SRAMs, found [llength $plane_srams], [llength $template_srams] and [llength $state_srams]"
}

# Put every SRAM on a row that brings its pins onto M4 tracks
# The pins lie on a 0.048 um grid on M4, while rows step 0.27 um, so on most
# rows every pin falls between two tracks and the router finds no access
# point. One row in eight fits, and a flipped SRAM needs a row four away from
# the one that fits it upright. The search runs up or down from the row given
# and returns the top of the SRAM.
set m4_tracks [[[block] findTrackGrid [$tech findLayer M4]] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]

proc pin_offset {master orientation} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {$orientation in {R180 MX} ? [$master getHeight] - $centre : $centre}]
  }
  error "floorplan: [$master getName] has no signal pin"
}

proc place_sram {name x y orientation direction} {
  set master [[[block] findInst $name] getMaster]
  set offset [pin_offset $master $orientation]
  set row [dbu $::row_height]
  set origin [dbu $::core_margin]
  if {$direction eq "up"} {
    set index [expr {int(ceil($y / $::row_height - 1e-6))}]
    set step 1
  } else {
    set index [expr {int(floor($y / $::row_height + 1e-6))}]
    set step -1
  }
  set tries 0
  while {($origin + $index * $row + $offset - $::m4_first) % $::m4_pitch != 0} {
    incr index $step
    if {[incr tries] > $::m4_pitch} {
      error "floorplan: no row puts the pins of $name on M4 tracks"
    }
  }
  set x [expr {$::core_margin + [snap $x $::site_width]}]
  set y [expr {$::core_margin + $index * $::row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[block] findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %-8s %s at %.3f %.3f" $orientation $name $x $y]
  return [expr {$index * $::row_height + [microns [$master getHeight]]}]
}

# Place the plane buffers in two columns, pin edges east
# Planes 0 and 1 stand in the west column and planes 2 and 3 in the east one,
# each plane's pair stacked from the south. The lower SRAM of a pair is
# flipped so that both address and control pin groups meet at the seam.
set west_strip 10.0
set template_width [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set template_height [microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set state_width [microns [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
set state_height [microns [[[ord::get_db] findMaster fakeram7_256x32] getHeight]]
set lane_channel 12.0
set template_room [expr {4 * $template_width + 2 * $lane_channel}]
set plane_channel 30.0
set corridor_west [expr {$west_strip + 2 * ($plane_width + $plane_channel)}]

# Give the egress strip what the SRAM rows leave
# Each template row starts with its state SRAM, whose blank east edge stands
# 2 um from the first lane. The back edges of the two pairs stand 1 um apart.
set state_space 2.0
set pair_space 1.0
set template_west [expr {$corridor_west + $state_width + $state_space}]
set egress_west [expr {$template_west + $template_room + $pair_space}]
set egress_strip [expr {$core_width - $egress_west}]
set egress_strip_min 60.0
if {$egress_strip < $egress_strip_min} {
  error [format "floorplan: egress strip of %.1f um is under %.1f um" $egress_strip $egress_strip_min]
}

# Stack each column from the south strip
# Each SRAM goes on the first fitting row above the one below it. The gaps of
# 1.8 um between them are not counted in the core height, so the column
# starts 1.08 um lower and leaves a control strip of 16.4 um rather than 20.
for {set plane 0} {$plane < 4} {incr plane} {
  set x [expr {$west_strip + ($plane / 2) * ($plane_width + $plane_channel)}]
  if {$plane % 2 == 0} {
    set top [place_sram [lindex $plane_srams [expr {2 * $plane}]] $x $south_strip R180 down]
  } else {
    set top [place_sram [lindex $plane_srams [expr {2 * $plane}]] $x $top R180 up]
  }
  set top [place_sram [lindex $plane_srams [expr {2 * $plane + 1}]] $x $top MY up]
}

# Place the template banks in facing pairs around the corridor
# Bank 0 lies along the south edge and bank 1 along the north edge, lanes
# from west to east, with the lane channels between the facing pin edges.
for {set lane 0} {$lane < 8} {incr lane} {
  set bank [expr {$lane / 4}]
  set pair [expr {($lane % 4) / 2}]
  set side [expr {$lane % 2}]
  set x [expr {$template_west + $pair * (2 * $template_width + $lane_channel + $pair_space) \
                 + $side * ($template_width + $lane_channel)}]
  if {$bank == 0} {
    set y 0.0
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
    set direction up
  } else {
    set y [expr {$core_height - $template_height}]
    set orientation [expr {$side == 0 ? "R180" : "MX"}]
    set direction down
  }
  set top [place_sram [lindex $template_srams $lane] $x $y $orientation $direction]
  if {$bank == 0} {
    set corridor_south $top
  } else {
    set corridor_north [expr {$top - $template_height}]
  }
}
set corridor_height [expr {$corridor_north - $corridor_south}]

# Place each state SRAM at the west end of its template row
# Bank 0 stands under the corridor's south edge and bank 1 over its north
# edge, pins west towards the plane channel, so that the corridor's full
# height stays open to the eastward data flow. Standing in the corridor, the
# pair left only M6 to the flow across 42 of its 51 um (runs R3 to R6).
place_sram [lindex $state_srams 0] $corridor_west [expr {$corridor_south - $state_height}] R0 down
place_sram [lindex $state_srams 1] $corridor_west $corridor_north MX up
puts [format "floorplan: plane channels %.1f um, lane channels %.1f um, space between pairs %.1f um, corridor %.1f um, egress strip %.1f um" \
  $plane_channel $lane_channel $pair_space $corridor_height $egress_strip]

# Place pins by interface
# Pins are spread evenly over a stretch of one edge, in the order given, each
# on a track of its layer.
proc track_positions {layer_name axis from to count} {
  set layer [$::tech findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set from_dbu [dbu $from]
  set to_dbu [dbu $to]
  set usable {}
  foreach track $tracks {
    if {$track >= $from_dbu && $track <= $to_dbu} {
      lappend usable $track
    }
  }
  if {[llength $usable] < $count} {
    error "floorplan: $count pins do not fit on $layer_name between $from and $to"
  }
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    set pick [expr {$count == 1 ? 0 : round(double($index) * ([llength $usable] - 1) / ($count - 1))}]
    lappend positions [microns [lindex $usable $pick]]
  }
  return $positions
}

# Pins are given on the die edge and drawn inside it, which is reported for each
suppress_message PPL 70

proc place_pin_row {pins layer_name edge from to} {
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set positions [track_positions $layer_name $axis $from $to [llength $pins]]
  foreach pin $pins position $positions {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -force_to_die_boundary
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Put the planes on the west edge in order from the south, resync north of them
set column_south [expr {$core_margin + $south_strip}]
for {set plane 0} {$plane < 4} {incr plane} {
  set from [expr {$column_south + $plane * $plane_pitch}]
  set pins [concat [list plane${plane}_valid plane${plane}_ready] [bus plane${plane}_data 128] [list plane${plane}_last]]
  place_pin_row $pins M4 west [expr {$from + 0.5}] [expr {$from + $plane_pitch - 0.5}]
}
set resync_south [expr {$column_south + 4 * $plane_pitch + 1.0}]
place_pin_row [concat [list resync_valid resync_ready] [bus resync_data 16]] M4 west $resync_south [expr {$resync_south + 8.0}]

# Bring both clocks in on M6 at the southwest corner
# Each takes the track midway between two reserved ones.
set clock_tracks [[[block] findTrackGrid [$tech findLayer M6]] getGridY]
place_pin -pin_name clk_core -layer M6 -location [list 0 [microns [lindex $clock_tracks 34]]] -force_to_die_boundary
place_pin -pin_name clk_axi -layer M6 -location [list 0 [microns [lindex $clock_tracks 42]]] -force_to_die_boundary

# Put resets and scan on the south edge near the corner
set south_pins [concat {rst_core_n rst_axi_n scan_en} [bus scan_in 16] [bus scan_out 16]]
place_pin_row $south_pins M5 south [expr {$core_margin + 1.0}] [expr {$core_margin + $west_strip + $plane_width}]

# Put the egress bus on the east edge in bit order from the south
set egress_pins [concat [bus egress_data 1024] {egress_valid egress_ready egress_first egress_last} [bus egress_empty 7]]
place_pin_row $egress_pins M4 east [expr {$core_margin + 1.0}] [expr {$die_height - $core_margin - 1.0}]

# Put AXI4-Lite on the north edge above the control strip
set axi_pins [concat {axi_awvalid axi_awready} [bus axi_awaddr 16] {axi_wvalid axi_wready} [bus axi_wdata 32] [bus axi_wstrb 4] \
                {axi_bvalid axi_bready} [bus axi_bresp 2] {axi_arvalid axi_arready} [bus axi_araddr 16] \
                {axi_rvalid axi_rready} [bus axi_rdata 32] [bus axi_rresp 2]]
place_pin_row $axi_pins M5 north [expr {$core_margin + $west_strip}] [expr {$core_margin + $corridor_west}]

# Check that every port has its pin
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM COVER LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports without a pin, such as [lrange $unplaced 0 4]"
}

source $flow_dir/rules.tcl
save_stage 1_floorplan
