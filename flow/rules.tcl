# Manufacturability rules

set rules_block [ord::get_db_block]
set rules_tech [ord::get_db_tech]

# Route signals on M2 to M7
# M1 holds cell pins only, and M8 and M9 carry power. Layer ranges and padding
# last only for the session, so every layout stage sources this file.
set signal_layers M2-M7
set_routing_layers -signal $signal_layers

# Route clock trunks on M6 and M7 alone
# The trunk nets are named by the clock tree script, as <clock>_trunk_<n>.
set clock_trunk_layers M6-M7
set clock_trunk_pattern {clk_*_trunk_*}
set trunk_nets {}
foreach net [$rules_block getNets] {
  if {[string match $clock_trunk_pattern [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] > 0} {
  if {[info commands hold_net_layers] eq ""} {
    error "rules: no hook holds nets to a layer range, so the clock trunks cannot be kept to $clock_trunk_layers"
  }
  hold_net_layers $clock_trunk_layers $trunk_nets
}
puts "rules: [llength $trunk_nets] clock trunk nets held to $clock_trunk_layers"

# Reserve every fourth M6 and M7 track for chip routing
# Counting starts at the kit's first track, which is reserved. Each reserved
# track gets a routing obstruction of the layer's width across the die, which
# the placer, both routers and a LEF abstract all see. The obstructions stay
# in the database, so a stage that finds them lays none again.
set reserved_layers {M6 M7}
set reserved_period 4
set die [$rules_block getDieArea]
set existing [dict create]
foreach obstruction [$rules_block getObstructions] {
  set box [$obstruction getBBox]
  dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set reserved_count 0
foreach layer_name $reserved_layers {
  set layer [$rules_tech findLayer $layer_name]
  set grid [$rules_block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "rules: no $layer_name tracks; make the tracks before sourcing the rules"
  }
  set half_width [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
    set track [lindex $tracks $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set box [list [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]]
    } else {
      set box [list [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]]
    }
    if {![dict exists $existing [list $layer_name {*}$box]]} {
      odb::dbObstruction_create $rules_block $layer {*}$box
    }
    incr reserved_count
  }
}
puts "rules: $reserved_count reserved tracks on $reserved_layers"

# Pad clock gates and cells of five or more signal pins by one site each side
set padding_sites 1
set padding_pins 5
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= $padding_pins || [string match ICG* [$master getName]]} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
puts "rules: [llength $padded_masters] masters padded by $padding_sites site each side"
