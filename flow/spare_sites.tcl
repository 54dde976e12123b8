# Spare cell sites

# Name the cluster contents
# Each full cluster holds the gates that the netlist uses most and that a
# late fix needs, in the drive strengths that synthesis chose, one scan flop
# and one delay cell, in two rows. A lane channel cluster holds one gate of
# each simple kind. The tie cell of a cluster comes first.
set spare_suffix _ASAP7_75t_R
set spare_full_rows {
  {tie TIELOx1 inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 aoi AOI21x1}
  {oai OAI21x1 ao AO32x1 xor XOR2x2 buf BUFx2 delay HB1xp67 flop SDFHx1}
}
set spare_channel_rows {
  {tie TIELOx1 inv0 INVx1 nand0 NAND2x1 nor0 NOR2x1 buf BUFx2 delay HB1xp67}
}

# Keep-out sizes
# The rows within 6 um of an SRAM pin edge carry the SRAM inputs and their
# hold cells, and hold the hottest global-route areas. Two such bands fill a
# lane channel of 12 um. The trunk buffers are slid clear of the grid straps
# after they are dropped, so their keep-out allows for that.
set spare_pin_band 6.0
set spare_sram_halo 2.0
set spare_trunk_keepout 5.0

# Every register outside the lane channels has a full cluster within this reach
set spare_reach_limit 25.0

proc spare_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_box {box} {
  return [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
}

# List each SRAM with its box and the side its signal pins face
proc spare_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [spare_box [$inst getBBox]]
    set pin_x ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin_box [$iterm getBBox]
        set pin_x [spare_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        break
      }
    }
    if {$pin_x eq ""} {
      error "spares: [$inst getName] has no signal pin"
    }
    lassign $box x0 y0 x1 y1
    set side [expr {$pin_x > ($x0 + $x1) / 2 ? "east" : "west"}]
    lappend srams [list [$inst getName] [[$inst getMaster] getName] $box $side]
  }
  return $srams
}

# Give the band of rows in front of each SRAM pin edge
proc spare_pin_bands {srams} {
  set bands {}
  foreach sram $srams {
    lassign $sram name master box side
    lassign $box x0 y0 x1 y1
    if {$side eq "east"} {
      lappend bands [list $x1 $y0 [expr {$x1 + $::spare_pin_band}] $y1]
    } else {
      lappend bands [list [expr {$x0 - $::spare_pin_band}] $y0 $x0 $y1]
    }
  }
  return $bands
}

# Find the lane channels between facing template SRAM pin edges
proc spare_lane_channels {srams} {
  set channels {}
  foreach east $srams {
    lassign $east name master box side
    if {$master ne "fakeram_256x128" || $side ne "east"} {
      continue
    }
    lassign $box x0 y0 x1 y1
    foreach west $srams {
      lassign $west other_name other_master other_box other_side
      if {$other_master ne "fakeram_256x128" || $other_side ne "west"} {
        continue
      }
      lassign $other_box u0 v0 u1 v1
      if {$u0 > $x1 && $u0 - $x1 <= 2 * $::spare_pin_band && $v0 < $y1 && $v1 > $y0} {
        lappend channels [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
      }
    }
  }
  return $channels
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc spare_overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0}]
}

# List the registers of the design with their centres
# Spare flops and clock gates are left out.
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $registers
}

# Gather the spare clusters of the layout by name
# Each entry holds the cluster's kind (full or channel), its cells as name
# and master, and the box around their centres.
proc spare_clusters {} {
  set kinds [dict create]
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([a-z]+)(\d+)_([a-z]+\d?)$} [$inst getName] -> kind number role]} {
      continue
    }
    set box [$inst getBBox]
    set x [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set kinds $kind$number $kind
    dict lappend cells $kind$number [list $role [[$inst getMaster] getName] $x $y]
  }
  set clusters [dict create]
  dict for {cluster members} $cells {
    set xs [lmap cell $members {lindex $cell 2}]
    set ys [lmap cell $members {lindex $cell 3}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    dict set clusters $cluster [dict create kind [dict get $kinds $cluster] cells $members box $box]
  }
  return $clusters
}

# Give the Manhattan distance from a point to the farthest corner of a box
# A register reaches every cell of a cluster within this distance.
proc spare_reach {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
}
