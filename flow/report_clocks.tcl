# Clock tree figures

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set input $::env(CHECK_INPUT)
set mode $::env(CHECK_MODE)
set corner [string tolower $::env(CHECK_CORNER)]
set sdc_files [regexp -all -inline {[^,\s]+} $::env(CHECK_SDC)]
set clock_names [regexp -all -inline {\S+} $::env(CHECK_CLOCKS)]
set insertion_limit 350.0
set skew_limit 80.0
set limited_corner ss
set failures 0
set items 0

source $flow_dir/checks.tcl

proc item {name faults detail} {
  incr ::items
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr ::failures
  puts "FAIL $name: $detail"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  if {[llength $faults] > 10} {
    puts "  and [expr {[llength $faults] - 10}] more"
  }
}

proc finish {} {
  puts "check: $::items items, $::failures failed, mode $::mode at $::corner, on $::input"
  exit [expr {$::failures > 0 || $::items == 0 ? 1 : 0}]
}

# Read the layout and one corner's timing views
if {![file readable $input]} {
  item input [list "cannot read $input"] "no layout"
  finish
}
if {[catch {read_db $input} error] || [ord::get_db_block] eq "NULL"} {
  item input [list "cannot read $input: $error"] "no layout"
  finish
}
set corner_names {ss SS tt TT ff FF}
if {![dict exists $corner_names $corner]} {
  item input [list "no corner $corner; name ss, tt or ff"] "no corner"
  finish
}
set corner_tag [dict get $corner_names $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
  }
}

# Read the SRAMs' typical views at every corner
# The kit has no other, and the constraints derate them by 10%.
foreach master {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
  lappend libraries $platform/lib/NLDM/$master.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    item input [list "cannot read $library"] "no timing view"
    finish
  }
  read_liberty $library
}
item input {} "read $input with the [string toupper $corner] views"

# Extract the routed wires
# The timer sees the extraction only once it is read back as SPEF, which is
# then deleted because each corner and mode writes one of its own.
source $platform/setRC.tcl
set spef $::env(FLOW_BUILD)/clocks_${mode}_$corner.spef
if {[catch {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} error]} {
  item extraction [list $error] "the routed wires were not extracted"
  finish
}
item extraction {} "routed wires extracted and read back"

# Read the mode with the tree built and every clock propagated
set ::clock_tree_built 1
if {[llength $sdc_files] == 0} {
  item constraints-$mode [list "no constraint files given"] "no constraints"
  finish
}
item constraints-$mode [read_constraints $sdc_files] "[join $sdc_files { and }] read without a warning"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Find the clock sinks: register and SRAM clock pins
# Clock gates are part of the tree and are left out.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  dict set sinks [get_full_name $pin] register
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      item sram-clocks [list "[$inst getName] has no clock pin on a net"] "SRAM clock pins"
      finish
    }
    dict set sinks [$inst getName]/clk sram
  }
}

# Sort the sinks by clock and read their arrivals
# Insertion delay is the latest late arrival after the clock's rising edge,
# derates included. Skew is the spread of the late arrivals over the clock's
# sinks, so that the on-chip variation derates are not counted as skew.
set arrivals [dict create]
set unclocked {}
foreach name [dict keys $sinks] {
  set pin [get_pins $name]
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name reached by [llength $clocks] clocks ([join $clocks { }])"
    continue
  }
  set clock [lindex $clocks 0]
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20} {
    lappend unclocked "$name has no arrival"
    continue
  }
  dict lappend arrivals $clock [list [expr {$late - $edge}] [expr {$early - $edge}] $name [dict get $sinks $name]]
}
item sinks $unclocked "[dict size $sinks] register and SRAM clock pins, [llength $unclocked] not reached by exactly one clock"

# Report each clock's insertion delay and skew
set limited [expr {$corner eq $limited_corner}]
foreach clock_name $clock_names {
  if {![dict exists $arrivals $clock_name]} {
    item clock-$clock_name [list "no sink is reached by $clock_name under [join $sdc_files { and }]"] "no clock $clock_name"
    continue
  }
  set pins [lsort -real -index 0 [dict get $arrivals $clock_name]]
  set earliest [lindex $pins 0]
  set latest [lindex $pins end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set srams [llength [lsearch -all -index 3 $pins sram]]
  set derated_spread [expr {$insertion - [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]}]
  puts [format "clock %s %s %s: %d sinks (%d SRAM), insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $clock_name $corner $mode [llength $pins] $srams $insertion [lindex $latest 2] \
    [lindex $earliest 0] [lindex $earliest 2] $skew]
  puts [format "clock %s %s %s: %.1f ps from the earliest early arrival to the latest late one, derates included" \
    $clock_name $corner $mode $derated_spread]
  if {$limited} {
    set faults [expr {$insertion > $insertion_limit ? [list [format "%.1f ps at %s" $insertion [lindex $latest 2]]] : {}}]
    item insertion-$clock_name $faults [format "insertion %.1f ps against %.0f ps" $insertion $insertion_limit]
    set faults [expr {$skew > $skew_limit ? [list [format "%.1f ps from %s to %s" $skew [lindex $earliest 2] [lindex $latest 2]]] : {}}]
    item skew-$clock_name $faults [format "skew %.1f ps against %.0f ps" $skew $skew_limit]
  }
}

# Read the slew at every pin of the tree where the constraints limit it
# The limit is read from the constraint text, because the timer keeps no
# separate clock-path figure that a script can query.
set slew_limit ""
foreach sdc $sdc_files {
  set channel [open $sdc]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]
        && [regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> value]} {
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
  }
  close $channel
}
if {$slew_limit eq ""} {
  puts "slew: the constraints set no clock-path transition limit, so no slew is read"
  finish
}
set tree_pins {}
foreach clock_name $clock_names {
  set pending [list [[[ord::get_db_block] findBTerm $clock_name] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend tree_pins [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
            dict set seen [[$output getNet] getName] 1
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
set slow_pins {}
set worst 0.0
foreach name [lsort -unique $tree_pins] {
  set slew [get_property [get_pins $name] slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_limit} {
    lappend slow_pins [format "%s %.1f ps" $name $slew]
  }
}
puts [format "slew %s %s: %d tree pins, worst %.1f ps against %.1f ps" $corner $mode [llength [lsort -unique $tree_pins]] $worst $slew_limit]
item slew $slow_pins "tree pins over the clock-path transition limit"
finish
