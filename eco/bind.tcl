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

# Give the nets that carry a base net's signal through buffers and inverter pairs
# A new pin may join the signal on any of them, as the copy nearest to it.
# Chains through cells that the patch frees or whose pins it moves are left
# out, and so are the spares, the clock and the trunks.
proc signal_copies {net} {
  set copies [list $net]
  set queue [list [list $net 0 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted depth
    if {$depth >= 8} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]] || [dict exists $::touched [$inst getName]]} {
        continue
      }
      if {[string match BUF* $master]} {
        set flip 0
      } elseif {[string match INV* $master]} {
        set flip 1
      } else {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {[dict exists $seen [$next getName]] || [llength [eco_refused_nets [list $next]]] > 0} {
        continue
      }
      dict set seen [$next getName] 1
      set polarity [expr {$inverted ^ $flip}]
      if {!$polarity} {
        lappend copies $next
      }
      lappend queue [list $next $polarity [expr {$depth + 1}]]
    }
  }
  return $copies
}

# Give the places where a new pin may join a list of nets: their pins
# Pins that the patch moves to another net, or frees, are no places to join.
proc tap_points {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [lsort -command {apply {{a b} {expr {[$b isOutputSignal] - [$a isOutputSignal]}}}} [$net getITerms]] {
      if {[dict exists $::moved_pins [eco_pin_name $iterm]] || [dict exists $::freed_cells [[$iterm getInst] getName]]} {
        continue
      }
      lappend points [list {*}[eco_centre $iterm] $net]
    }
    foreach bterm [$net getBTerms] {
      lappend points [list {*}[eco_centre $bterm] $net]
    }
  }
  return $points
}

# Give the tap point of a list nearest to a place
proc nearest_tap {taps place} {
  set best ""
  foreach tap $taps {
    set length [eco_wire_length $place [lrange $tap 0 1]]
    if {$best eq "" || $length < $best_length} {
      set best $tap
      set best_length $length
    }
  }
  return $best
}

# Time the base on estimated wires, for the order of binding
read_scenes
estimate_parasitics -placement
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Gather the pins that each new cell joins, and the worst slack among them
# Points and links on the input side are kept apart as well, since a cell
# whose pins spread far is placed by its inputs and drives its loads through
# a tree of spare buffers.
set touched [dict create]
set moved_pins [dict create]
set freed_cells [dict create]
foreach move [dict get $patch moves] {
  set pin_name [lindex $move 0]
  dict set moved_pins $pin_name 1
  if {![string match port:* $pin_name]} {
    dict set touched [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]] 1
  }
}
foreach name [dict get $patch frees] {
  dict set touched $name 1
  dict set freed_cells $name 1
}
dict for {name cell} $cells {
  dict set cells $name taps {}
  dict set cells $name points {}
  dict set cells $name links {}
  dict set cells $name in_points {}
  dict set cells $name in_links {}
  dict set cells $name slack 1e9
}
proc add_point {name point timing_pin {side out}} {
  dict set ::cells $name points [linsert [dict get $::cells $name points] end $point]
  if {$side eq "in"} {
    dict set ::cells $name in_points [linsert [dict get $::cells $name in_points] end $point]
  }
  dict set ::cells $name slack [expr {min([dict get $::cells $name slack], [pin_slack $timing_pin])}]
  if {$side eq "out" && (![dict exists $::cells $name critical]
      || [pin_slack $timing_pin] < [lindex [dict get $::cells $name critical] 1])} {
    dict set ::cells $name critical [list $point [pin_slack $timing_pin]]
  }
}
proc add_link {name other {side out}} {
  dict set ::cells $name links [linsert [dict get $::cells $name links] end $other]
  if {$side eq "in"} {
    dict set ::cells $name in_links [linsert [dict get $::cells $name in_links] end $other]
  }
}
foreach name [dict keys $cells] {
  foreach {pin signal} [dict get $cells $name pins] {
    set source [signal_source $signal]
    if {[lindex $source 0] eq "net"} {
      set taps [tap_points [signal_copies [lindex $source 1]]]
      dict set cells $name taps [linsert [dict get $cells $name taps] end [list $pin $taps]]
      dict set cells $name slack [expr {min([dict get $cells $name slack], [pin_slack [lindex $source 3]])}]
    } else {
      add_link $name [lindex $source 1] in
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

# Give the box round a list of points, and the distance of a point from a box
proc eco_box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc eco_box_distance {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
}

# Give the half perimeter of the box round a list of points
proc eco_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Bind the cells, the tightest first
# Each cell takes the free spare of its kind within the reach of the box
# round the pins it joins and the spares already bound to its neighbours,
# and among those the one with the least wire to them, counting the way
# round any SRAM between. A cell whose pins all belong to unbound cells
# waits for them, and a cell whose inputs are known goes first. A cell of
# more than three loads whose known pins span more than the fanout span is
# placed by its inputs alone: its loads are then reached by the buffer tree
# below.
set eco_sram_boxes [eco_srams]
set fanout_span [expr {[info exists ::env(ECO_FANOUT_SPAN)] ? $::env(ECO_FANOUT_SPAN) : 60.0}]
set bound [dict create]
set bound_shapes [dict create]
while {[dict size $bound] < [dict size $cells]} {
  set next ""
  dict for {name cell} $cells {
    if {[dict exists $bound $name]} {
      continue
    }
    # Wire behind a new cell costs three times what wire in front of it
    # does, since a small spare drives it: the pins it drives weigh 3
    set points [dict get $cell points]
    set weights [lmap point $points {expr 3}]
    foreach link [dict get $cell links] {
      if {[dict exists $bound $link]} {
        lappend points [eco_centre [dict get $bound $link]]
        lappend weights [expr {$link in [dict get $cell in_links] ? 1 : 3}]
      }
    }
    set inputs [dict get $cell in_points]
    foreach link [dict get $cell in_links] {
      if {[dict exists $bound $link]} {
        lappend inputs [eco_centre [dict get $bound $link]]
      }
    }
    # Each base input joins at its tap nearest the other known pins. With
    # none known, the taps start at their drivers and each moves twice to the
    # one nearest the others.
    set anchor $points
    set tap_lists [lmap entry [dict get $cell taps] {lindex $entry 1}]
    set chosen [lmap taps $tap_lists {lrange [lindex $taps 0] 0 1}]
    for {set round 0} {$round < 2} {incr round} {
      set index 0
      foreach taps $tap_lists {
        set others [concat $anchor [lreplace $chosen $index $index]]
        if {[llength $others] > 0} {
          set middle [list [expr {[tcl::mathop::+ {*}[lmap point $others {lindex $point 0}]] / [llength $others]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $others {lindex $point 1}]] / [llength $others]}]]
          lset chosen $index [lrange [nearest_tap $taps $middle] 0 1]
        }
        incr index
      }
    }
    lappend points {*}$chosen
    lappend weights {*}[lmap point $chosen {expr 1}]
    lappend inputs {*}$chosen
    if {[llength $points] == 0} {
      continue
    }
    set outputs [expr {[llength [dict get $cell points]] + [llength [dict get $cell links]] - [llength [dict get $cell in_links]]}]
    if {[llength $inputs] > 0 && $outputs > 3 && [eco_span $points] > $fanout_span} {
      set points $inputs
      set weights [lmap point $inputs {expr 1}]
    }
    # A cell that drives pins of the layout goes first, then one with bound
    # neighbours besides its base inputs, then one with known inputs, then
    # one with pins on both sides before one known only by its driver
    set ready [expr {2 * ([llength [dict get $cell points]] > 0) + ([llength $anchor] > 0) + ([llength $inputs] > 0)}]
    set sided [expr {[llength $points] > 1}]
    if {$next eq "" || $ready > $next_ready || ($ready == $next_ready && $sided > $next_sided)
        || ($ready == $next_ready && $sided == $next_sided && [dict get $cell slack] < [dict get $cells $next slack])} {
      set next $name
      set next_points $points
      set next_weights $weights
      set next_sided $sided
      set next_ready $ready
    }
  }
  if {$next eq ""} {
    set waiting [lsearch -all -inline -not -regexp [dict keys $cells] ^([join [dict keys $bound] |])\$]
    error "eco: cells $waiting join no pin of the layout"
  }
  set kind [dict get $cells $next kind]
  set box [eco_box $next_points]
  set best ""
  foreach spare [dict get $free_spares $kind] {
    set place [eco_centre $spare]
    if {[eco_box_distance $place $box] > $eco_reach} {
      continue
    }
    set cost [tcl::mathop::+ {*}[lmap point $next_points weight $next_weights {expr {$weight * [eco_wire_length $place $point]}}]]
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }

  # Break a tie of wire towards the load of least setup slack
  # Spares within a micron of the least weighted wire are equal, given the
  # estimate. A cell that lies beyond reach of its load of least slack takes
  # the one nearest that load, and the tree buffers the others (run M4: a
  # gate placed 50 um from the counter that it feeds).
  if {$best ne "" && [dict exists $cells $next critical]} {
    lassign [dict get $cells $next critical] critical critical_slack
    if {$critical in $next_points && [eco_wire_length [eco_centre $best] $critical] > $eco_reach} {
      set first $best
      set first_cost $best_cost
      foreach spare [dict get $free_spares $kind] {
        set place [eco_centre $spare]
        if {[eco_box_distance $place $box] > $eco_reach} {
          continue
        }
        set cost [tcl::mathop::+ {*}[lmap point $next_points weight $next_weights {expr {$weight * [eco_wire_length $place $point]}}]]
        if {$cost - $first_cost < 1.0 && [eco_wire_length $place $critical] < [eco_wire_length [eco_centre $best] $critical]} {
          set best $spare
          set best_cost $cost
        }
      }
      if {$best ne $first} {
        puts [format "eco: %-16s %-8s takes %s, not %s, within a micron of its wire and nearer its load of least slack (%.1f ps)" \
          $next $kind [$best getName] [$first getName] $critical_slack]
      }
    }
  }

  # Take a spare within reach from a bound cell of the kind
  # Cells bound earlier can hold every spare of a kind near a late cell. The
  # late cell then takes the spare of a bound cell that can move to another
  # free spare within the reach of its own box, at the least extra wire of
  # that cell (run M4: the NOR2x1 spares round one gate of the patch).
  if {$best eq ""} {
    set move_cost ""
    dict for {other other_spare} $bound {
      if {[dict get $cells $other kind] ne $kind
          || [eco_box_distance [eco_centre $other_spare] $box] > $eco_reach} {
        continue
      }
      lassign [dict get $bound_shapes $other] other_points other_weights other_box
      set other_cost [tcl::mathop::+ {*}[lmap point $other_points weight $other_weights \
        {expr {$weight * [eco_wire_length [eco_centre $other_spare] $point]}}]]
      foreach spare [dict get $free_spares $kind] {
        set place [eco_centre $spare]
        if {[eco_box_distance $place $other_box] > $eco_reach} {
          continue
        }
        set cost [expr {[tcl::mathop::+ {*}[lmap point $other_points weight $other_weights \
          {expr {$weight * [eco_wire_length $place $point]}}]] - $other_cost}]
        if {$move_cost eq "" || $cost < $move_cost} {
          set move_cost $cost
          set move_cell $other
          set move_spare $spare
        }
      }
    }
    if {$move_cost ne ""} {
      set best [dict get $bound $move_cell]
      set best_cost [tcl::mathop::+ {*}[lmap point $next_points weight $next_weights \
        {expr {$weight * [eco_wire_length [eco_centre $best] $point]}}]]
      set moved_name [$move_spare getName]
      set planned [expr {[dict exists $places $moved_name] ? [dict get $places $moved_name] : "no place"}]
      if {[list {*}[$move_spare getLocation] [$move_spare getOrient]] ne $planned
          || [$move_spare getPlacementStatus] ni {FIRM LOCKED}} {
        error "eco: spare $moved_name for cell $move_cell stands at [$move_spare getLocation] [$move_spare getOrient] ([string tolower [$move_spare getPlacementStatus]]), the base put it at $planned"
      }
      dict set bound $move_cell $move_spare
      dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $move_spare]
      dict set free_spares $kind [linsert [dict get $free_spares $kind] end $best]
      puts [format "eco: %-16s %-8s moves to %-22s for %s, %+.1f um of weighted wire" $move_cell $kind $moved_name $next $move_cost]
    }
  }
  if {$best eq ""} {
    error [format "eco: no free %s spare within %.0f um of the box (%.1f, %.1f) to (%.1f, %.1f) round the pins of cell %s" \
      $kind $eco_reach {*}$box $next]
  }

  # Refuse a spare that is not where the base put it
  set spare_name [$best getName]
  set planned [expr {[dict exists $places $spare_name] ? [dict get $places $spare_name] : "no place"}]
  if {[list {*}[$best getLocation] [$best getOrient]] ne $planned || [$best getPlacementStatus] ni {FIRM LOCKED}} {
    error "eco: spare $spare_name for cell $next stands at [$best getLocation] [$best getOrient] ([string tolower [$best getPlacementStatus]]), the base put it at $planned"
  }
  dict set bound $next $best
  dict set bound_shapes $next [list $next_points $next_weights $box]
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  puts [format "eco: %-16s %-8s on %-22s %5.1f um from the box round its pins, %5.1f um of weighted wire, %s" $next $kind $spare_name \
    [eco_box_distance [eco_centre $best] $box] $best_cost [expr {[dict get $cells $next slack] < 1e8 ? [format "slack %.1f ps" [dict get $cells $next slack]] : "no slack"}]]
}

# Buffer the loads that spread far
# A spare of drive x1 reaches the design's 227 ps transition at SS with
# about 15.5 fF of load from a 40 ps input, and BUFx2, XOR2x2 and the spare
# flop's QN at 31, 31 and 15 fF (the kit's SS tables). Each new net is held
# to LOAD_SHARE of that, estimated as 0.19 fF per um of a spanning tree of
# its pins (round the SRAMs) and 0.6 fF per input pin. Where a driver's net
# would exceed its share, its loads are gathered into groups round the load
# farthest from the driver, each group within the share of a spare buffer
# set within reach of the group's centre. There is one such level, so that
# no path gains more than two buffers: loads that no group takes stay on the
# driver, and when it still carries too much, a spare buffer next to it
# takes the whole net.
# Two spare inverters in series stand in for a buffer where no BUFx2 is
# free within reach (or the tree's reach, twice that by default).
set load_share [expr {[info exists ::env(ECO_LOAD_SHARE)] ? $::env(ECO_LOAD_SHARE) : 0.65}]
set tree_reach [expr {[info exists ::env(ECO_TREE_REACH)] ? $::env(ECO_TREE_REACH) : 2 * $eco_reach}]
set drive [dict create INVx1 15.5 NAND2x1 15.3 NOR2x1 15.9 AOI21x1 15.7 OAI21x1 15.6 AO32x1 15.7 XOR2x2 31.2 BUFx2 31.4 SDFHx1 15.3]

proc eco_retarget {sink signal} {
  lassign $sink type key
  if {$type eq "move"} {
    lset ::moves $key 2 $signal
  } else {
    lassign $key name pin
    set pins [dict get $::cells $name pins]
    set position [lsearch -exact [lmap {p s} $pins {set p}] $pin]
    lset pins [expr {2 * $position + 1}] $signal
    dict set ::cells $name pins $pins
  }
}

# Give the estimated load of a net from a driver's place to its loads' places, in fF
proc eco_net_load {origin points} {
  set tree [list $origin]
  set left $points
  set length 0.0
  while {[llength $left] > 0} {
    set best ""
    foreach point $left {
      foreach node $tree {
        set step [eco_wire_length $node $point]
        if {$best eq "" || $step < $best_step} {
          set best $point
          set best_step $step
        }
      }
    }
    set length [expr {$length + $best_step}]
    lappend tree $best
    set index [lsearch -exact $left $best]
    set left [lreplace $left $index $index]
  }
  return [expr {0.19 * $length + 0.6 * [llength $points]}]
}

# Give the free spare of a kind within reach of a centre with the least wire
# to the targets, or nothing
proc eco_tree_spare {kind centre targets {other ""} {reach ""}} {
  set reach [expr {$reach eq "" ? $::eco_reach : $reach}]
  set best ""
  foreach spare [expr {[dict exists $::free_spares $kind] ? [dict get $::free_spares $kind] : {}}] {
    set place [eco_centre $spare]
    if {$spare eq $other || [eco_distance $place $centre] > $reach} {
      continue
    }
    set cost [tcl::mathop::+ {*}[lmap target $targets {eco_wire_length $place $target}]]
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  return $best
}

# Bind a new cell of the tree to a spare, checked where the base put it
proc eco_tree_cell {kind spare driver} {
  set spare_name [$spare getName]
  set planned [expr {[dict exists $::places $spare_name] ? [dict get $::places $spare_name] : "no place"}]
  if {[list {*}[$spare getLocation] [$spare getOrient]] ne $planned || [$spare getPlacementStatus] ni {FIRM LOCKED}} {
    error "eco: spare $spare_name for a buffer of $driver stands at [$spare getLocation] [$spare getOrient] ([string tolower [$spare getPlacementStatus]]), the base put it at $planned"
  }
  incr ::buffer_count
  set buffer "eco_b$::buffer_count"
  while {[dict exists $::cells $buffer] || [[block] findNet $buffer] ne "NULL" || [eco_inst $buffer] ne "NULL"} {
    incr ::buffer_count
    set buffer "eco_b$::buffer_count"
  }
  dict set ::cells $buffer [dict create kind $kind pins {A {}} output Y slack [dict get $::cells $driver slack]]
  dict set ::bound $buffer $spare
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $spare]
  return $buffer
}

# Put a buffer in front of a group of loads near a centre, pulled towards
# the driver, and give it as a load of the level above
proc eco_tree_buffer {group centre origin driver} {
  set targets [concat [lmap sink $group {lindex $sink 2}] [list $origin]]
  set best [eco_tree_spare BUFx2 $centre $targets]
  if {$best eq ""} {
    set best [eco_tree_spare BUFx2 $centre $targets "" $::tree_reach]
  }
  if {$best ne ""} {
    set buffer [eco_tree_cell BUFx2 $best $driver]
    set input $buffer
  } else {
    set second [eco_tree_spare INVx1 $centre [lmap sink $group {lindex $sink 2}]]
    set first [expr {$second eq "" ? "" : [eco_tree_spare INVx1 $centre [list [eco_centre $second] $origin] $second]}]
    if {$first eq ""} {
      error [format "eco: no free BUFx2 spare within %.0f um, nor two INVx1 within %.0f um, of (%.1f, %.1f), for %d loads of cell %s" \
        $::tree_reach $::eco_reach {*}$centre [llength $group] $driver]
    }
    set input [eco_tree_cell INVx1 $first $driver]
    set buffer [eco_tree_cell INVx1 $second $driver]
    eco_retarget [list cell [list $buffer A]] "cell:$input/Y"
    set best $first
  }
  foreach sink $group {
    eco_retarget $sink "cell:$buffer/Y"
  }
  set place [eco_centre [dict get $::bound $buffer]]
  puts [format "eco: %-16s %-8s on %-22s %5.1f um from the centre of %d loads of %s, %.1f fF" $buffer \
    [dict get $::cells $buffer kind] [[dict get $::bound $buffer] getName] [eco_distance $place $centre] [llength $group] $driver \
    [eco_net_load $place [lmap sink $group {lindex $sink 2}]]]
  if {$input ne $buffer} {
    puts [format "eco: %-16s %-8s on %-22s in front of %s" $input INVx1 [$best getName] $buffer]
  }
  return [list cell [list $input A] [eco_centre $best]]
}

set buffer_count 0
set buffer_share [expr {$load_share * [dict get $drive BUFx2]}]
foreach driver [dict keys $cells] {
  set kind [dict get $cells $driver kind]
  set signal "cell:$driver/[dict get $cells $driver output]"
  set origin [eco_centre [dict get $bound $driver]]
  set share [expr {$load_share * [dict get $drive $kind]}]
  set level {}
  dict for {name cell} $cells {
    foreach {pin source} [dict get $cell pins] {
      if {$source eq $signal} {
        lappend level [list cell [list $name $pin] [eco_centre [dict get $bound $name]]]
      }
    }
  }
  set index 0
  foreach move $moves {
    if {[lindex $move 2] eq $signal} {
      lappend level [list move $index [eco_centre [lindex $move 1]]]
    }
    incr index
  }
  if {[llength $level] == 0} {
    continue
  }
  set load [eco_net_load $origin [lmap sink $level {lindex $sink 2}]]
  set radius 15.0
  set levels 0
  while {$load > $share && $radius <= 60.0 && $levels == 0} {
    # Groups round the farthest loads, each within the buffer's share
    set groups {}
    set left [lsort -real -decreasing -index 3 [lmap sink $level {linsert $sink end [eco_distance [lindex $sink 2] $origin]}]]
    while {[llength $left] > 0} {
      set seed [lindex $left 0 2]
      set group {}
      foreach sink [lsort -real -index 4 [lmap sink $left {linsert $sink end [eco_distance [lindex $sink 2] $seed]}]] {
        if {[lindex $sink 4] > $radius} {
          break
        }
        set trial [linsert $group end [lrange $sink 0 2]]
        if {[eco_net_load $seed [lmap member $trial {lindex $member 2}]] > $buffer_share} {
          break
        }
        set group $trial
      }
      if {[llength $group] == 0} {
        set group [list [lrange [lindex $left 0] 0 2]]
      }
      lappend groups $group
      set left [lmap sink $left {expr {[lrange $sink 0 2] in $group ? [continue] : $sink}}]
    }
    set following {}
    set buffered 0
    foreach group $groups {
      if {[llength $group] < 2} {
        lappend following {*}$group
        continue
      }
      set centre [list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2 0}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2 1}]] / [llength $group]}]]
      lappend following [eco_tree_buffer $group $centre $origin $driver]
      incr buffered
    }
    set level $following
    set load [eco_net_load $origin [lmap sink $level {lindex $sink 2}]]
    if {$buffered == 0} {
      set radius [expr {2 * $radius}]
    } else {
      incr levels
    }
  }
  # Buffers next to the driver take what is still too much for it, the
  # farther loads split by their direction from the driver into as many
  # parts as the buffers' share needs
  if {$load > $share} {
    # Loads within 5 um of the driver, in its own cluster, stay on it
    set direct [lmap sink $level {expr {[eco_distance [lindex $sink 2] $origin] <= 5.0 ? $sink : [continue]}}]
    set level [lmap sink $level {expr {[eco_distance [lindex $sink 2] $origin] > 5.0 ? $sink : [continue]}}]
  } else {
    set direct {}
  }
  if {$load > $share && [llength $level] > 0} {
    set load [eco_net_load $origin [lmap sink $level {lindex $sink 2}]]
    set parts [expr {max(1, int(ceil($load / $buffer_share)))}]
    set parts [expr {min($parts, [llength $level])}]
    set around [lsort -real -index 3 [lmap sink $level {
      linsert $sink end [expr {atan2([lindex $sink 2 1] - [lindex $origin 1], [lindex $sink 2 0] - [lindex $origin 0])}]}]]
    # Split again while a part would take more than a buffer's share (run
    # M4: a part of three loads around the driver, 25.6 fF)
    while {1} {
      set size [expr {int(ceil([llength $around] / double($parts)))}]
      set sections {}
      for {set first 0} {$first < [llength $around]} {incr first $size} {
        lappend sections [lmap sink [lrange $around $first [expr {$first + $size - 1}]] {lrange $sink 0 2}]
      }
      if {$parts >= [llength $around] || [tcl::mathfunc::max {*}[lmap part $sections {
            eco_net_load $origin [lmap sink $part {lindex $sink 2}]}]] <= $buffer_share} {
        break
      }
      incr parts
    }
    set roots {}
    foreach part $sections {
      lappend roots [eco_tree_buffer $part $origin $origin $driver]
    }
    set level $roots
  }
  set level [concat $direct $level]
  foreach sink $level {
    eco_retarget $sink $signal
  }
}

# Join each base input on a copy whose driver can take the new load
# A base signal is joined at the copy nearest to its cell while that copy's
# net, with the new pins and the wire to them, stays within the load share of
# what its driver takes at the transition limit, as a new net is (run M4: an
# INVx1 copy and a register's QN took a pin 50 um away, at 244 to 250 ps).
# Otherwise the nearest copy that can take it within ECO_REACH more wire is
# joined, or a spare BUFx2 between a copy and the cell drives the pin. A
# master of the spares keeps its figure above, another is read from the
# kit's SS table in the same way, and a port or an SRAM is not weighed.
set liberty_texts [dict create]
set drive_limits [dict create]
proc eco_interpolate {xs ys x} {
  for {set index 1} {$index < [llength $xs] - 1 && [lindex $xs $index] < $x} {incr index} {}
  lassign [lrange $xs [expr {$index - 1}] $index] x0 x1
  lassign [lrange $ys [expr {$index - 1}] $index] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}
proc eco_drive_limit {master pin} {
  if {[dict exists $::drive_limits $master/$pin]} {
    return [dict get $::drive_limits $master/$pin]
  }
  set limit ""
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
    foreach group $::cell_groups {
      set file $::platform/lib/NLDM/asap7sc7p5t_[format $group [dict get {R RVT L LVT SL SLVT} $threshold]]
      if {![dict exists $::liberty_texts $file]} {
        set channel [open $file rb]
        set text [read $channel]
        close $channel
        dict set ::liberty_texts $file [expr {[string match *.gz $file] ? [zlib gunzip $text] : $text}]
      }
      set text [dict get $::liberty_texts $file]
      set start [string first "cell ($master)" $text]
      if {$start < 0} {
        continue
      }
      set end [string first "\n  cell (" $text $start]
      set text [string range $text $start [expr {$end < 0 ? [string length $text] : $end}]]
      set start [string first "pin ($pin)" $text]
      if {$start < 0} {
        break
      }
      set end [string first "\n    pin (" $text $start]
      set text [string range $text $start [expr {$end < 0 ? [string length $text] : $end}]]
      foreach {all slews loads values} [regexp -all -inline \
          {(?:rise|fall)_transition \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)} $text] {
        set slews [split [string map {" " ""} $slews] ,]
        set loads [split [string map {" " ""} $loads] ,]
        set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string map {"\"" "" " " ""} $row] ,}]
        set column [lmap index [lsearch -all $loads *] {eco_interpolate $slews [lmap row $rows {lindex $row $index}] 40.0}]
        set load [eco_interpolate $column $loads [design_slew_limit]]
        set limit [expr {$limit eq "" ? $load : min($limit, $load)}]
      }
      break
    }
  }
  dict set ::drive_limits $master/$pin $limit
  return $limit
}

# Give the estimated load of a base net with new pins at some places, and its driver's share
# Pins that the patch moves away, and those of freed cells, no longer count.
proc eco_copy_load {net places} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list 0.0 "" port]
  }
  set points $places
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![dict exists $::moved_pins [eco_pin_name $iterm]]
        && ![dict exists $::freed_cells [[$iterm getInst] getName]]} {
      lappend points [eco_centre $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [eco_centre $bterm]
  }
  set count [llength $points]
  set distances [lmap point $points {eco_wire_length [eco_centre $driver] $point}]
  set length 0.0
  while {[llength $points] > 0} {
    set nearest [lsearch -exact -real $distances [tcl::mathfunc::min {*}$distances]]
    set length [expr {$length + [lindex $distances $nearest]}]
    set reached [lindex $points $nearest]
    set points [lreplace $points $nearest $nearest]
    set distances [lmap point $points distance [lreplace $distances $nearest $nearest] {
      expr {min($distance, [eco_wire_length $reached $point])}}]
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> kind] && [dict exists $::drive $kind]} {
    set figure [dict get $::drive $kind]
  } else {
    set figure [eco_drive_limit $master [[$driver getMTerm] getName]]
  }
  return [list [expr {0.19 * $length + 0.6 * $count}] [expr {$figure eq "" ? "" : $::load_share * $figure}] \
    "[[$driver getInst] getName] ([regsub {_ASAP7_75t_.*$} [[[$driver getInst] getMaster] getName] {}])"]
}

set joined [dict create]
set nearest_count 0
set fullest ""
dict for {name spare} $bound {
  if {![dict exists $cells $name taps]} {
    continue
  }
  set place [eco_centre $spare]
  set kept {}
  foreach entry [dict get $cells $name taps] {
    lassign $entry pin taps
    set nearest [nearest_tap $taps $place]
    set net [lindex $nearest 2]
    set earlier [expr {[dict exists $joined $net] ? [dict get $joined $net] : {}}]
    lassign [eco_copy_load $net [linsert $earlier end $place]] load share driver
    if {$share eq "" || $load <= $share} {
      dict lappend joined $net $place
      lappend kept $entry
      incr nearest_count
      if {$share ne "" && ($fullest eq "" || $load / $share > [lindex $fullest 0])} {
        set fullest [list [expr {$load / $share}] [format "%s/%s on %s (%s, %.1f fF of %.1f)" $name $pin [eco_net_name $net] $driver $load $share]]
      }
      continue
    }
    set length [eco_wire_length $place [lrange $nearest 0 1]]
    set refused [format "%s (%s, %.1f fF of %.1f) %.1f um away" [eco_net_name $net] $driver $load $share $length]

    # Take the nearest copy that can, within reach of the nearest
    set copies [dict create]
    foreach tap $taps {
      set copy [lindex $tap 2]
      set copy_length [eco_wire_length $place [lrange $tap 0 1]]
      if {![dict exists $copies $copy] || $copy_length < [lindex [dict get $copies $copy] 0]} {
        dict set copies $copy [list $copy_length $tap]
      }
    }
    set copies [lsort -real -index 1 [lmap {copy data} $copies {list $copy {*}$data}]]
    set choice ""
    foreach candidate $copies {
      lassign $candidate copy copy_length
      if {$copy eq $net} {
        continue
      }
      if {$copy_length > $length + $eco_reach} {
        break
      }
      set earlier [expr {[dict exists $joined $copy] ? [dict get $joined $copy] : {}}]
      lassign [eco_copy_load $copy [linsert $earlier end $place]] load share driver
      if {$share eq "" || $load <= $share} {
        set choice $copy
        break
      }
    }
    if {$choice ne ""} {
      dict lappend joined $choice $place
      lappend kept [list $pin [lmap tap $taps {expr {[lindex $tap 2] eq $choice ? $tap : [continue]}}]]
      puts [format "eco: %s/%s joins %s (%s, %.1f fF of %.1f) %.1f um away, not %s" $name $pin [eco_net_name $choice] \
        $driver $load $share $copy_length $refused]
      continue
    }

    # Else drive the pin from a spare buffer between a copy and the cell
    # The buffer is the free BUFx2 that leaves the more loaded of its two nets
    # the most headroom, on the nearest copy where one fits.
    set signal [dict get [dict get $cells $name pins] $pin]
    foreach candidate $copies {
      lassign $candidate copy
      set earlier [expr {[dict exists $joined $copy] ? [dict get $joined $copy] : {}}]
      set buffer_spare ""
      foreach spare_buffer [dict get $free_spares BUFx2] {
        set buffer_place [eco_centre $spare_buffer]
        set buffer_load [eco_net_load $buffer_place [list $place]]
        if {$buffer_load > $buffer_share} {
          continue
        }
        set figures [eco_copy_load $copy [linsert $earlier end $buffer_place]]
        set fullness [expr {$buffer_load / $buffer_share}]
        if {[lindex $figures 1] ne ""} {
          set fullness [expr {max($fullness, [lindex $figures 0] / [lindex $figures 1])}]
        }
        if {$fullness <= 1.0 && ($buffer_spare eq "" || $fullness < $buffer_fullness)} {
          set buffer_spare $spare_buffer
          set buffer_fullness $fullness
          lassign $figures load share driver
        }
      }
      if {$buffer_spare ne ""} {
        set choice $copy
        break
      }
    }
    if {$choice eq ""} {
      error [format "eco: no copy of %s within reach can take %s/%s, and no free BUFx2 by one can drive it; nearest %s" \
        $signal $name $pin $refused]
    }
    set buffer [eco_tree_cell BUFx2 $buffer_spare $name]
    dict set cells $buffer pins [list A $signal]
    dict set cells $buffer taps [list [list A [lmap tap $taps {expr {[lindex $tap 2] eq $choice ? $tap : [continue]}}]]]
    eco_retarget [list cell [list $name $pin]] "cell:$buffer/Y"
    dict lappend joined $choice [eco_centre $buffer_spare]
    puts [format "eco: %-16s %-8s on %-22s joins %s (%s, %.1f fF of %.1f), %.1f fF to %s/%s, not %s" \
      $buffer BUFx2 [$buffer_spare getName] [eco_net_name $choice] $driver $load $share \
      [eco_net_load [eco_centre $buffer_spare] [list $place]] $name $pin $refused]
  }
  dict set cells $name taps $kept
}
puts "eco: $nearest_count base inputs join their nearest copies[expr {$fullest eq "" ? "" : ", the fullest [lindex $fullest 1]"}]"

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
  set taps [expr {[dict exists $cells $name taps] ? [dict get $cells $name taps] : {}}]
  foreach {pin signal} [dict get $cells $name pins] {
    set iterm [$spare findITerm $pin]
    set net [signal_net $signal]
    set entry [lsearch -inline -index 0 -exact $taps $pin]
    if {$entry ne ""} {
      set net [lindex [nearest_tap [lindex $entry 1] [eco_centre $spare]] 2]
      if {$net ne [signal_net $signal]} {
        puts "eco: $name/$pin joins [eco_net_name $net], a buffered copy of [eco_net_name [signal_net $signal]]"
      }
    }
    reconnect $iterm $net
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
