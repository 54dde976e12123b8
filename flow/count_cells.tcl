# Cells by kind and stage

set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set inputs $::env(CELLS_INPUTS)
set failures 0
source [file join [file dirname [info script]] spare_sites.tcl]

proc fail {item detail} {
  incr ::failures
  puts "FAIL $item: $detail"
}

# Refuse a missing input before any counting
foreach input $inputs {
  if {![file readable $input]} {
    fail input "cannot read $input"
  }
}
if {[llength $inputs] < 2} {
  fail input "[llength $inputs] inputs, at least a netlist and one layout needed"
}
if {$failures > 0} {
  exit 1
}

# Name the repair that adds buffers of generic names in each stage
# The placer's and the router's repairs name their buffers alike, so the
# stage that added a buffer tells placement repair from setup repair. The
# stages 11_cts, 12_route and 13_eco are those of release 1.0, where the tree
# stage repaired too, so that its layout can be read again.
set repair_kinds {
  5_global {placement repair}
  7_detail {placement repair}
  11_cts {setup repair}
  12_route {setup repair}
  13_eco {setup repair}
  12_scan_order {setup repair}
  13_route {setup repair}
  14_eco {setup repair}
}

# Read the technology and cells for a netlist or a DEF
proc read_libraries {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
    read_lef $::platform/lef/$master.lef
  }
}

proc read_input {input} {
  switch -- [file extension $input] {
    .odb {
      read_db $input
    }
    .def {
      read_libraries
      read_def $input
    }
    .v {
      read_libraries
      read_verilog $input
      link_design $::top
    }
    default {
      error "no reader for $input"
    }
  }
}

# Sort a master into standard cell, fill, tap or SRAM by its LEF class
# Fill and decap are CORE SPACER and the taps and end caps WELLTAP in the kit.
proc cell_class {master} {
  if {[$master isBlock]} {
    return sram
  }
  switch -- [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
  }
  return cell
}

# Tell the kind of a standard cell that a stage added, from its name and master
proc added_kind {stage name master} {
  if {[regexp {^spare_[a-z]+\d+_tie$} $name]} {
    return {spare tie cell}
  }
  if {[string match spare_* $name]} {
    return {spare cell}
  }
  if {[string match TIE* $master]} {
    return {tie cell}
  }
  if {[regexp {^hold\d+$} $name]} {
    return {hold buffer}
  }
  if {[regexp {^tt_hold_\d+$} $name] && [string match HB* $master]} {
    return {hold pad at TT}
  }
  if {[regexp {^(input|output)\d+$} $name]} {
    return {port buffer}
  }
  if {[regexp {^(rebuffer|load_slew)\d+$} $name]} {
    if {[dict exists $::repair_kinds $stage]} {
      return [dict get $::repair_kinds $stage]
    }
    return ""
  }
  if {[string match ICG* $master] && [regexp {_region\d+$} $name]} {
    return {regional clock gate}
  }
  if {[regexp {^clk_[a-z]+_tap_buffer_[a-z_]+_delay\d*$} $name]} {
    return {tap delay buffer}
  }
  if {[regexp {^clk_[a-z]+_(trunk|tap)_buffer_[a-z_]+$} $name]} {
    return {trunk buffer}
  }
  if {[string match BUF* $master] && [string match clkbuf_* $name]} {
    return {tree buffer}
  }
  if {[string match BUF* $master] && [string match *_clock_buffer $name]} {
    return {SRAM clock buffer}
  }
  return ""
}

# Sort the hold buffers of a stage by the load at the end of each chain
# A chain is a run of hold buffers, each driving the next. Every buffer is
# counted under the load that its chain ends at, so that a long chain counts
# whole, and the buffers that drive another hold buffer are counted apart.
set hold_loads {{scan input} {SRAM input} {flop data} {other logic} port}

proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Name the load that a hold buffer's output net reaches
# A port comes first, then SRAM, scan, data and other inputs, and a following
# hold buffer is named as such.
proc hold_load {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return [list none ""]
  }
  if {[$net getBTermCount] > 0} {
    return [list port ""]
  }
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set load [$pin getInst]
    set master [$load getMaster]
    if {[is_hold_buffer $load]} {
      return [list next $load]
    }
    if {[$master isBlock]} {
      lappend found [list 1 {SRAM input} [$master getName]]
    } elseif {[$master isSequential] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found [list 2 {scan input} ""]
    } elseif {[$master isSequential] && [[$pin getMTerm] getName] eq "D"} {
      lappend found [list 3 {flop data} ""]
    } else {
      lappend found [list 4 {other logic} ""]
    }
  }
  if {[llength $found] == 0} {
    return [list none ""]
  }
  return [lrange [lindex [lsort -integer -index 0 $found] 0] 1 2]
}

proc sort_hold_buffers {stage} {
  set block [ord::get_db_block]
  set buffers [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold\d+$}]
  set ends [dict create]
  set counted [dict create]
  foreach kind $::hold_loads {
    dict set ends $kind 0
    dict set counted $kind 0
  }
  set inside 0
  set unloaded {}
  foreach name $buffers {
    lassign [hold_load [$block findInst $name]] kind detail
    set first $kind
    set steps 0
    while {$kind eq "next" && $steps < 1000} {
      lassign [hold_load $detail] kind detail
      incr steps
    }
    if {$kind eq "next" || $kind eq "none"} {
      lappend unloaded $name
      continue
    }
    if {$kind eq {SRAM input}} {
      set kind "SRAM input $detail"
      dict incr ends $kind 0
      dict incr counted $kind 0
    }
    dict incr counted $kind
    if {$first eq "next"} {
      incr inside
    } else {
      dict incr ends $kind
    }
  }
  foreach kind [dict keys $counted {SRAM input *}] {
    dict incr ends {SRAM input} [dict get $ends $kind]
    dict incr counted {SRAM input} [dict get $counted $kind]
  }
  puts [format "hold %-12s %6d hold buffers, %d ending chains, %d inside chains" $stage [llength $buffers] \
    [expr {[llength $buffers] - $inside - [llength $unloaded]}] $inside]
  puts [format "hold %-12s %-34s %8s %8s" $stage "load at the end of the chain" "chains" "buffers"]
  foreach kind [concat $::hold_loads [lsort [dict keys $counted {SRAM input *}]]] {
    set label [expr {[string match {SRAM input *} $kind] ? "  [lindex $kind end]" : $kind}]
    puts [format "hold %-12s %-34s %8d %8d" $stage $label [dict get $ends $kind] [dict get $counted $kind]]
  }
  if {[llength $unloaded] > 0} {
    fail hold "[llength $unloaded] hold buffers of $stage end at no load, such as [join [lrange $unloaded 0 4] {, }]"
  }
}

set kinds {synthesis {port buffer} {placement repair} {tie cell} {regional clock gate} {trunk buffer}
  {tap delay buffer} {tree buffer} {SRAM clock buffer} {setup repair} {hold buffer} {hold pad at TT} {spare cell}
  {spare tie cell}}

# Count the spare cells of a layout by kind, and their reach
# Every register outside the lane channels must have every cell of a full
# cluster within the reach limit. The registers of the lane channels are
# judged apart, against their channel's cluster and the full clusters.
proc report_spares {stage} {
  set clusters [spare_clusters]
  if {[dict size $clusters] == 0} {
    fail spares "no spare cells in $stage"
    return
  }
  set masters [dict create]
  set full {}
  set lane {}
  dict for {cluster entry} $clusters {
    foreach cell [dict get $entry cells] {
      dict incr masters [regsub {_ASAP7_75t_.*} [lindex $cell 1] {}]
    }
    if {[dict get $entry kind] eq "full"} {
      lappend full [dict get $entry box]
    } else {
      lappend lane [dict get $entry box]
    }
  }
  set cells [::tcl::mathop::+ {*}[dict values $masters]]
  puts [format "spares %-11s %d cells in %d full and %d lane channel clusters" $stage $cells [llength $full] [llength $lane]]
  foreach master [lsort [dict keys $masters]] {
    puts [format "spares %-11s   %-10s %5d" $stage $master [dict get $masters $master]]
  }
  if {[llength $full] == 0} {
    fail spares "no full cluster in $stage"
    return
  }
  set channels [spare_lane_channels [spare_srams]]
  set worst 0.0
  set worst_name ""
  set beyond 0
  set outside 0
  set channel_count 0
  set channel_worst 0.0
  set channel_full_worst 0.0
  foreach register [spare_registers] {
    lassign $register name x y
    set reach [tcl::mathfunc::min {*}[lmap box $full {spare_reach $x $y $box}]]
    set in_channel 0
    foreach channel $channels {
      if {[spare_inside $x $y $channel]} {
        set in_channel 1
      }
    }
    if {$in_channel} {
      incr channel_count
      set channel_full_worst [expr {max($channel_full_worst, $reach)}]
      if {[llength $lane] > 0} {
        set channel_worst [expr {max($channel_worst, [tcl::mathfunc::min {*}[lmap box $lane {spare_reach $x $y $box}]])}]
      }
      continue
    }
    incr outside
    if {$reach > $::spare_reach_limit} {
      incr beyond
    }
    if {$reach > $worst} {
      set worst $reach
      set worst_name $name
    }
  }
  puts [format "spares %-11s worst reach %.1f um over %d registers outside the lane channels (%s), %d beyond %.0f um" \
    $stage $worst $outside $worst_name $beyond $::spare_reach_limit]
  puts [format "spares %-11s lane channels: %d registers, worst reach %.1f um to a channel cluster, %.1f um to a full cluster" \
    $stage $channel_count $channel_worst $channel_full_worst]
  if {$beyond > 0} {
    fail spares "$beyond registers of $stage have no full cluster within $::spare_reach_limit um"
  }
}

# Stages whose hold buffers are sorted by load
set hold_stages [expr {[info exists ::env(CELLS_HOLD_STAGES)] ? $::env(CELLS_HOLD_STAGES) : ""}]
set sorted {}

# Walk the inputs in flow order
# Each standard cell carries the kind of the stage that added it, so the
# cells of the last input can be told by where they came from.
set origin [dict create]
set previous [dict create]
set rows [dict create]
set stage_names {}
set first 1
foreach input $inputs {
  set stage [file rootname [file tail $input]]
  puts "cells: reading $input"
  if {[catch {read_input $input} error] || [ord::get_db_block] eq "NULL"} {
    fail input "cannot read $input: $error"
    exit 1
  }
  set current [dict create]
  set classes [dict create cell 0 fill 0 tap 0 sram 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    dict incr classes $class
    if {$class eq "cell"} {
      dict set current [$inst getName] [$master getName]
    }
  }
  set cells [dict get $classes cell]
  if {$cells == 0} {
    fail input "no standard cells in $input"
    exit 1
  }

  set added [dict create]
  set removed [dict create]
  set swapped 0
  set resized 0
  set unknown {}
  if {$first} {
    dict for {name master} $current {
      dict set origin $name synthesis
    }
    dict set added synthesis $cells
  } else {
    dict for {name master} $previous {
      if {![dict exists $current $name]} {
        dict incr removed [dict get $origin $name]
        dict unset origin $name
      }
    }
    dict for {name master} $current {
      if {[dict exists $previous $name]} {
        set old_master [dict get $previous $name]
        if {[string match DFF* $old_master] && [string match SDF* $master]} {
          incr swapped
        } elseif {$old_master ne $master} {
          incr resized
        }
        continue
      }
      set kind [added_kind $stage $name $master]
      if {$kind eq ""} {
        lappend unknown "$name ($master)"
        continue
      }
      dict set origin $name $kind
      dict incr added $kind
    }
  }
  if {[llength $unknown] > 0} {
    fail kinds "[llength $unknown] cells of $stage have no kind, such as [join [lrange $unknown 0 4] {, }]"
    exit 1
  }

  # Report the stage
  set change [expr {$first ? 0 : $cells - [dict size $previous]}]
  puts [format "cells %-11s %6d standard cells (%+d), %d taps, %d fill and decap, %d SRAMs" $stage $cells $change \
    [dict get $classes tap] [dict get $classes fill] [dict get $classes sram]]
  foreach kind $kinds {
    set plus [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]
    set minus [expr {[dict exists $removed $kind] ? [dict get $removed $kind] : 0}]
    if {$plus > 0 || $minus > 0} {
      puts [format "  %-20s %+6d %6d added %6d removed" $kind [expr {$plus - $minus}] $plus $minus]
    }
    if {!$first} {
      dict set rows $kind $stage [expr {$plus - $minus}]
    }
  }
  if {$swapped > 0} {
    puts [format "  %-20s %6d flops, same names" "scan flop swap" $swapped]
  }
  if {$resized > 0} {
    puts [format "  %-20s %6d cells" "resized" $resized]
  }
  if {!$first} {
    lappend stage_names $stage
  }

  if {$stage in $hold_stages} {
    sort_hold_buffers $stage
    lappend sorted $stage
  }
  if {$input eq [lindex $inputs end]} {
    report_spares $stage
  }

  set previous $current
  set first 0
  ord::clear
}

# Tabulate the net change of each kind by stage
# The last column counts the cells of the last input by the kind that added
# them, and must sum to its standard cells.
set final [dict create]
dict for {name kind} $origin {
  dict incr final $kind
}
set line [format "table %-20s" kind]
foreach stage $stage_names {
  append line [format %14s $stage]
}
puts "$line[format %14s final]"
set total 0
foreach kind $kinds {
  set line [format "table %-20s" $kind]
  foreach stage $stage_names {
    set value [expr {[dict exists $rows $kind $stage] ? [dict get $rows $kind $stage] : 0}]
    if {$value == 0} {
      append line [format %14s .]
    } else {
      append line [format %+14d $value]
    }
  }
  set count [expr {[dict exists $final $kind] ? [dict get $final $kind] : 0}]
  append line [format %14d $count]
  puts $line
  incr total $count
}
puts [format "table %-20s%s%14d" total [string repeat " " [expr {14 * [llength $stage_names]}]] $total]
if {$total != [dict size $previous]} {
  fail total "the kinds sum to $total, the last input holds [dict size $previous] standard cells"
  exit 1
}
foreach stage $hold_stages {
  if {$stage ni $sorted} {
    fail hold "no input of stage $stage to sort hold buffers in"
  }
}
if {$failures > 0} {
  exit 1
}
set spare_count 0
foreach kind {{spare cell} {spare tie cell}} {
  if {[dict exists $final $kind]} {
    incr spare_count [dict get $final $kind]
  }
}
puts "PASS cells: [dict size $previous] standard cells of [lindex $stage_names end] classified,\
  [expr {[dict size $previous] - $spare_count}] of the design and $spare_count spare cells"
