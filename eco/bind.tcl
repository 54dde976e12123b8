# ECO spare binding

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] patch.tcl]
set input $::env(ECO_INPUT_DB)
set stage $::env(ECO_STAGE)
set patch_file $::env(ECO_PATCH)

read_db $input
source $flow_dir/rules.tcl
set patch [read_patch $patch_file]
set binding [read_binding [file rootname $input].binding]
set binding_lines [expr {[file exists [file rootname $input].binding] ? [eco_lines [file rootname $input].binding] : {}}]
puts "eco: $patch_file: [llength [dict get $patch cells]] cells, [llength [dict get $patch moves]] moves, [llength [dict get $patch frees]] frees"

# List the free spares of each kind
# A spare is free while no binding uses it. Its kind is its master without
# the library suffix, as a patch names it.
set places [read_spare_table $build/spares.places]
set free_spares [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+\d+)_([a-z]+\d?)$} $name -> cluster role] || $role eq "tie"} {
    continue
  }
  if {[dict exists $binding used $name]} {
    continue
  }
  dict lappend free_spares [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] $inst
}
puts "eco: free spares: [join [lmap {kind spares} $free_spares {format "%d %s" [llength $spares] $kind}] {, }]"

# Check every name of the patch before any edit
set cells [dict create]
foreach entry [dict get $patch cells] {
  lassign $entry name kind pins
  if {[dict exists $cells $name] || [[block] findNet $name] ne "NULL" || [eco_inst $name] ne "NULL"} {
    error "eco: cell $name is named twice, or its name is taken by a net or an instance"
  }
  if {![dict exists $free_spares $kind]} {
    error "eco: cell $name is of kind $kind, which no free spare has (kinds: [dict keys $free_spares])"
  }
  set master [[lindex [dict get $free_spares $kind] 0] getMaster]
  set output [eco_output_pin $master]
  foreach {pin signal} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      error "eco: $kind has no data input $pin (cell $name)"
    }
    if {$kind eq "SDFHx1" && $pin ne "D"} {
      error "eco: cell $name may set D alone, since the spare flop keeps its clock, scan enable and chain"
    }
  }
  dict set cells $name [dict create kind $kind pins $pins output $output]
}

# Give the net of a signal, or the cell whose output it is
proc signal_source {signal} {
  lassign [eco_signal $signal] kind name
  switch $kind {
    pin {
      set iterm [eco_iterm $name]
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        error "eco: $signal is no driving pin on a net"
      }
      return [list net [$iterm getNet] [eco_centre $iterm] [get_pins [eco_pin_name $iterm]]]
    }
    port {
      set bterm [[block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        error "eco: $signal is no input port on a net"
      }
      # Take a buffered port from its port buffer, which keeps the port's own
      # net to that buffer alone
      set loads [lsearch -all -inline -not -exact [lmap iterm [[$bterm getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        return [list net [$output getNet] [eco_centre $output] [get_pins [eco_pin_name $output]]]
      }
      return [list net [$bterm getNet] [eco_centre $bterm] [get_ports $name]]
    }
    cell {
      set slash [string last / $name]
      set cell [string range $name 0 [expr {$slash - 1}]]
      if {$slash < 0 || ![dict exists $::cells $cell]} {
        error "eco: $signal names no cell of the patch"
      }
      if {[string range $name [expr {$slash + 1}] end] ne [dict get $::cells $cell output]} {
        error "eco: $signal is not the output [dict get $::cells $cell output] of $cell"
      }
      return [list cell $cell]
    }
  }
}

# Time the base on estimated wires, for the order of binding
read_scenes
estimate_parasitics -placement
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Gather the pins that each new cell joins, and the worst slack among them
dict for {name cell} $cells {
  dict set cells $name points {}
  dict set cells $name links {}
  dict set cells $name slack 1e9
}
proc add_point {name point timing_pin} {
  dict set ::cells $name points [linsert [dict get $::cells $name points] end $point]
  dict set ::cells $name slack [expr {min([dict get $::cells $name slack], [pin_slack $timing_pin])}]
}
proc add_link {name other} {
  dict set ::cells $name links [linsert [dict get $::cells $name links] end $other]
}
foreach name [dict keys $cells] {
  foreach {pin signal} [dict get $cells $name pins] {
    set source [signal_source $signal]
    if {[lindex $source 0] eq "net"} {
      add_point $name [lindex $source 2] [lindex $source 3]
    } else {
      add_link $name [lindex $source 1]
      add_link [lindex $source 1] $name
    }
  }
}
set moves {}
foreach move [dict get $patch moves] {
  lassign $move pin_name signal
  if {[string match port:* $pin_name]} {
    set load [[block] findBTerm [string range $pin_name 5 end]]
    if {$load eq "NULL" || [$load getIoType] ne "OUTPUT"} {
      error "eco: $pin_name is no output port"
    }
    set timing_pin [get_ports [string range $pin_name 5 end]]
  } else {
    set load [eco_iterm $pin_name]
    if {![$load isInputSignal]} {
      error "eco: $pin_name is no data input"
    }
    set owner [[$load getInst] getName]
    if {[string match spare_* $owner] && ![dict exists $binding used $owner]} {
      error "eco: $pin_name is a pin of a free spare, which only a cell line connects"
    }
    set timing_pin [get_pins [eco_pin_name $load]]
  }
  set source [signal_source $signal]
  if {[lindex $source 0] eq "cell"} {
    add_point [lindex $source 1] [eco_centre $load] $timing_pin
  }
  lappend moves [list $pin_name $load $signal]
}

# Bind the cells, the tightest first
# Each cell takes the free spare of its kind within the reach of the centre
# of the pins it joins and of the spares already bound to its neighbours,
# and among those the one with the least wire to them, counting the way
# round any SRAM between. A cell whose pins all belong to unbound cells
# waits for them.
set eco_sram_boxes [eco_srams]
set bound [dict create]
while {[dict size $bound] < [dict size $cells]} {
  set next ""
  dict for {name cell} $cells {
    if {[dict exists $bound $name]} {
      continue
    }
    set points [dict get $cell points]
    foreach link [dict get $cell links] {
      if {[dict exists $bound $link]} {
        lappend points [eco_centre [dict get $bound $link]]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    # A cell with pins on both sides goes before one known only by its driver
    set sided [expr {[llength $points] > 1}]
    if {$next eq "" || $sided > $next_sided
        || ($sided == $next_sided && [dict get $cell slack] < [dict get $cells $next slack])} {
      set next $name
      set next_points $points
      set next_sided $sided
    }
  }
  if {$next eq ""} {
    set waiting [lsearch -all -inline -not -regexp [dict keys $cells] ^([join [dict keys $bound] |])\$]
    error "eco: cells $waiting join no pin of the layout"
  }
  set kind [dict get $cells $next kind]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap point $next_points {lindex $point 0}]] / [llength $next_points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $next_points {lindex $point 1}]] / [llength $next_points]}]]
  set best ""
  foreach spare [dict get $free_spares $kind] {
    set place [eco_centre $spare]
    if {[eco_distance $place $centre] > $eco_reach} {
      continue
    }
    set cost [tcl::mathop::+ {*}[lmap point $next_points {eco_wire_length $place $point}]]
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error [format "eco: no free %s spare within %.0f um of (%.1f, %.1f), the centre of the pins of cell %s" \
      $kind $eco_reach {*}$centre $next]
  }

  # Refuse a spare that is not where the base put it
  set spare_name [$best getName]
  set planned [expr {[dict exists $places $spare_name] ? [dict get $places $spare_name] : "no place"}]
  if {[list {*}[$best getLocation] [$best getOrient]] ne $planned || [$best getPlacementStatus] ni {FIRM LOCKED}} {
    error "eco: spare $spare_name for cell $next stands at [$best getLocation] [$best getOrient] ([string tolower [$best getPlacementStatus]]), the base put it at $planned"
  }
  dict set bound $next $best
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  puts [format "eco: %-16s %-8s on %-22s %5.1f um from the centre of its pins, %s" $next $kind $spare_name \
    [eco_distance [eco_centre $best] $centre] [expr {[dict get $cells $next slack] < 1e8 ? [format "slack %.1f ps" [dict get $cells $next slack]] : "no slack"}]]
}

# Reconnect
# Each spare's inputs leave its tie net for their signals and its output
# drives a net named after the cell. A spare flop keeps its output net,
# which is the scan chain's next hop.
set changed [dict create]
proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}
proc record {pin_name net} {
  lappend ::binding_lines [list pin $pin_name [eco_net_name $net]]
}

# Reconnect a pin through the dont_touch marks of spares and tie nets
# The marks keep repair off the spares, so they are lifted for the edit and
# set again.
proc reconnect {pin net} {
  set old [$pin getNet]
  set owner [expr {[string match *dbITerm* $pin] ? [$pin getInst] : "NULL"}]
  set marked [lmap object [list $owner $old $net] {
    expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
  }]
  foreach object $marked {
    $object setDoNotTouch 0
  }
  mark $old
  $pin disconnect
  $pin connect $net
  mark $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

set outputs [dict create]
dict for {name spare} $bound {
  set kind [dict get $cells $name kind]
  set output [$spare findITerm [dict get $cells $name output]]
  if {$kind eq "SDFHx1"} {
    set net [$output getNet]
  } else {
    set net [odb::dbNet_create [block] $name]
    reconnect $output $net
  }
  dict set outputs $name $net
  lappend binding_lines [list use [$spare getName] $name $kind]
  record [eco_pin_name $output] $net
}
proc signal_net {signal} {
  set source [signal_source $signal]
  return [expr {[lindex $source 0] eq "net" ? [lindex $source 1] : [dict get $::outputs [lindex $source 1]]}]
}
dict for {name spare} $bound {
  foreach {pin signal} [dict get $cells $name pins] {
    set iterm [$spare findITerm $pin]
    reconnect $iterm [signal_net $signal]
    record [eco_pin_name $iterm] [$iterm getNet]
  }
}
foreach move $moves {
  lassign $move pin_name load signal
  reconnect $load [signal_net $signal]
  record $pin_name [$load getNet]
}

# Free the listed cells
# The outputs are left open, and every input is tied low by the tie cell of
# the nearest cluster that the ECO does not use, so that no input floats.
set used_clusters [dict create]
foreach line $binding_lines {
  if {[lindex $line 0] eq "use" && [regexp {^spare_([a-z]+\d+)_} [lindex $line 1] -> cluster]} {
    dict set used_clusters $cluster 1
  }
}
set ties {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_([a-z]+\d+)_tie$} [$inst getName] -> cluster] && ![dict exists $used_clusters $cluster]} {
    lappend ties $inst
  }
}
foreach name [dict get $patch frees] {
  set inst [eco_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to free"
  }
  set master [$inst getMaster]
  if {[string match spare_* $name] || [$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    error "eco: $name ([$master getName]) cannot be freed: only a base gate can, since a register stands on a scan chain"
  }
  set centre [eco_centre $inst]
  set tie ""
  foreach candidate $ties {
    if {[eco_distance [eco_centre $candidate] $centre] <= $eco_reach &&
        ($tie eq "" || [eco_distance [eco_centre $candidate] $centre] < [eco_distance [eco_centre $tie] $centre])} {
      set tie $candidate
    }
  }
  if {$tie eq ""} {
    error [format "eco: no unused spare cluster within %.0f um of %s, whose tie cell would hold its inputs" $eco_reach $name]
  }
  set low [[$tie findITerm L] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set left {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend left [eco_pin_name $other]
        }
      }
      if {[llength $left] > 0 || [$net getBTermCount] > 0} {
        error "eco: $name cannot be freed: its output still drives [lrange [concat $left [lmap bterm [$net getBTerms] {$bterm getName}]] 0 4], which the patch does not move"
      }
      $iterm disconnect
      mark $net
      record [eco_pin_name $iterm] NULL
    } elseif {[$iterm isInputSignal]} {
      reconnect $iterm $low
      record [eco_pin_name $iterm] $low
    }
  }
  lappend binding_lines [list free [$inst getName]]
  puts "eco: freed $name, its inputs on [$low getName]"
}

# Refuse the trunks, the grid and the clock tree
set refused [eco_refused_nets [lmap name [dict keys $changed] {[block] findNet $name}]]
if {[llength $refused] > 0} {
  error "eco: the patch changes the pins of [join $refused {, }], which a metal-only ECO leaves alone"
}

# Remove the wires of the changed nets
# A net left without pins goes, and one left with a single pin keeps no wire.
set routed {}
set fates {}
dict for {name flag} $changed {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins == 0} {
    puts "eco: $name has no pins left and is removed"
    odb::dbNet_destroy $net
    lappend fates [list $name removed]
  } elseif {$pins == 1} {
    puts "eco: $name keeps one pin and no wire"
    lappend fates [list $name unrouted]
  } else {
    lappend routed $name
    lappend fates [list $name routed]
  }
}

# Write the changed nets, those to route and the binding, and save the stage
set channel [open [file rootname [stage_file $stage odb]].changed w]
puts $channel [join [lsort -index 0 $fates] "\n"]
close $channel
set channel [open [file rootname [stage_file $stage odb]].nets w]
puts $channel [join [lsort $routed] "\n"]
close $channel
set channel [open [file rootname [stage_file $stage odb]].binding w]
puts $channel [join $binding_lines "\n"]
close $channel
puts "eco: [llength $routed] nets to route: [lrange [lsort $routed] 0 19][expr {[llength $routed] > 20 ? " ..." : ""}]"
save_eco_stage $stage [read_binding [file rootname [stage_file $stage odb]].binding]
