# Regional clock gates

source [file join [file dirname [info script]] common.tcl]
load_stage 7_detail

# Split wide clock gates into regional copies
# A gate of the RTL may clock a whole register bank, up to 1,024 flops across
# the egress strip, and the tree below it then adds four or five levels after
# the gate. Each copy takes one compact group of the flops, drives it without
# a tree, and stands among them, so that the tree above sees the copies as
# ordinary sinks. Every copy shares the gate's clock, enable and test enable,
# so the logic is unchanged.
set group_size 24
set group_span 30.0
set small_group 8
set small_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set large_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a group at its median along its longer side until it is small and compact
proc split_group {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::group_size && [microns [expr {$width + $height}]] <= $::group_span} {
    return [list $sinks]
  }
  if {[llength $sinks] == 1} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

proc group_centre {group} {
  set count [llength $group]
  set x [expr {[tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]) / $count}]]}]
  set y [expr {[tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]) / $count}]]}]
  return [list $x $y]
}

set gates {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set widest 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set widest [expr {max($widest, [llength $sinks])}]
  set groups [split_group $sinks]

  # Keep the first group on the gate itself
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach group $groups {
    set master [expr {[llength $group] <= $small_group ? $small_master : $large_master}]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create [block] $master "[$gate getName]_region$index"]
      [$copy findITerm CLK] connect $clock
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      set net [odb::dbNet_create [block] "[$gated getName]_region$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [group_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "gates: [llength $gates] clock gates, the widest of $widest sinks, $copies regional copies added"

# Legalize the gates among their flops
detailed_placement
check_placement -verbose

global_connect
save_stage 9_gates
