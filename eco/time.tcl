# ECO timing

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] patch.tcl]
set input_db $::env(ECO_INPUT_DB)
set label $::env(ECO_LABEL)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : ""}]
set hold_patch [expr {[info exists ::env(ECO_HOLD_PATCH)] ? $::env(ECO_HOLD_PATCH) : ""}]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 30.0}]
set rebind_request [expr {[info exists ::env(ECO_REBIND_REQUEST)] ? $::env(ECO_REBIND_REQUEST) : ""}]
set reports $build/reports
file mkdir $reports

read_db $input_db
read_scenes

# Extract the DEF of the stage as sign-off does
set def [file rootname $input_db].def
set spef $build/$label.spef
file delete $spef
set ::env(EXTRACT_DEF) $def
set ::env(EXTRACT_SPEF) $spef
set ::env(EXTRACT_LEFS) [concat $platform/lef/asap7_tech_1x_201209.lef \
  [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}] \
  [lmap master $sram_masters {string cat $platform/lef/ $master .lef}]]
set ::env(EXTRACT_LIBERTY) [concat \
  [lmap group $cell_groups {string cat $platform/lib/NLDM/asap7sc7p5t_ [format $group RVT]}] \
  [lmap master $sram_masters {string cat $platform/lib/NLDM/ $master .lib}]]
set extractor [expr {[info exists ::env(EXTRACTOR)] ? $::env(EXTRACTOR) : "openroad"}]
set start [clock seconds]
if {[catch {exec $extractor -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $flow_dir/extract.tcl \
      >& $build/$label.extract.log} message] || ![file exists $spef]} {
  error "eco: extraction failed, log in $build/$label.extract.log: $message"
}
read_spef $spef
puts "eco: extracted $def in [expr {[clock seconds] - $start}] s"

# Read each mode's constraints again on the extracted wires
# The port budgets count from the mean clock arrival at the registers, which
# the wires move, as in the routed repair.
foreach entry $::env(FLOW_MODES) {
  lassign [split $entry =] mode files
  foreach sdc [split $files ,] {
    read_sdc -mode $mode $sdc
  }
}
report_scenes $label
if {$stage eq ""} {
  exit 0
}

# Report the slack at the pins that the patch connects
set binding [read_binding [file rootname $input_db].binding]
set channel [open $reports/${label}_pins.txt w]
set worst_pin ""
dict for {pin_name net_name} [dict get $binding pins] {
  if {$net_name eq "-"} {
    continue
  }
  set pin [expr {[string match port:* $pin_name] ? [get_ports [string range $pin_name 5 end]] : [get_pins $pin_name]}]
  set slacks [lmap property {slack_max slack_min} {
    set slack [get_property $pin $property]
    expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %8.1f $slack] : "    none"}
  }]
  if {[string is double -strict [lindex $slacks 0]] && ($worst_pin eq "" || [lindex $slacks 0] < [lindex $worst_pin 1])} {
    set worst_pin [list $pin_name [lindex $slacks 0]]
  }
  set line [format "%-40s %-36s setup %s  hold %s" $pin_name $net_name {*}$slacks]
  puts $channel $line
  puts "eco: $line"
}
close $channel

# Stop on a transition over the design's limit
# The spares are small, so a long new net shows first as a slow edge; the
# binding's buffer tree is meant to keep every new net within it.
set over [slew_violators]
if {[llength $over] > 0} {
  report_check_types -max_slew -violators > $reports/${label}_slew.rpt
  foreach pin [lrange $over 0 9] {
    puts "eco: FAIL transition over [design_slew_limit] ps at $pin"
  }
  error "eco: [llength $over] pins over the transition limit of [design_slew_limit] ps; report in $reports/${label}_slew.rpt"
}
puts "eco: no pin over the transition limit of [design_slew_limit] ps"

# Ask for a binding again where a pin of the patch is under the setup target
# The flow then binds the patch again from the base by the slack measured
# here, before any hold repair, and times that layout instead.
if {$rebind_request ne "" && $worst_pin ne "" && [lindex $worst_pin 1] < $setup_target} {
  set channel [open $rebind_request w]
  puts $channel [list $reports/${label}_pins.txt [file rootname $input_db].binding]
  close $channel
  puts [format "eco: rebind: %.1f ps of setup slack at %s, under the target of %.1f ps" [lindex $worst_pin 1] [lindex $worst_pin 0] $setup_target]
  exit 0
}

# Stop on a setup miss
# The spares cannot speed a path up, so a setup miss is named and stops the
# flow.
set setup_misses {}
foreach mode $modes {
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay max -scenes ${mode}_$corner -slack_max $setup_margin \
                   -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      lappend setup_misses [format "%s: %.1f ps from %s to %s" ${mode}_$corner [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
if {[llength $setup_misses] > 0} {
  report_checks -path_delay max -slack_max $setup_margin -group_path_count 5 -format full_clock -fields {capacitance slew net} \
    > $reports/${label}_setup.rpt
  foreach miss [lrange $setup_misses 0 9] {
    puts "eco: FAIL setup $miss"
  }
  error "eco: [llength $setup_misses] ends miss setup by the margin of $setup_margin ps, which spares cannot mend; paths in $reports/${label}_setup.rpt"
}

# Find the hold misses
# Each end under the margin at any scene is kept with its worst slack.
set hold_ends [dict create]
foreach mode $modes {
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -scenes ${mode}_$corner -slack_max $hold_margin \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set slack [get_property $end slack]
      set name [get_full_name $pin]
      if {![dict exists $hold_ends $name] || $slack < [lindex [dict get $hold_ends $name] 0]} {
        dict set hold_ends $name [list $slack ${mode}_$corner [get_property $pin is_port]]
      }
    }
  }
}
if {[dict size $hold_ends] == 0} {
  puts "eco: no hold miss under $hold_margin ps"
  file copy -force [file rootname $input_db].binding [file rootname [stage_file $stage odb]].binding
  save_eco_stage $stage [read_binding [file rootname $input_db].binding]
  exit 0
}
report_checks -path_delay min -slack_max $hold_margin -group_path_count 20 -format full_clock -fields {capacitance slew net} \
  > $reports/${label}_hold.rpt
set hold_limit [expr {[info exists ::env(ECO_HOLD_LIMIT)] ? $::env(ECO_HOLD_LIMIT) : 20}]
if {[dict size $hold_ends] > $hold_limit} {
  error "eco: [dict size $hold_ends] hold misses under $hold_margin ps, more than the $hold_limit that spares may mend; paths in $reports/${label}_hold.rpt"
}

# Put a spare buffer or delay cell in front of each end
# Into 3 fF at FF the kit's tables give a BUFx2 15 ps and an HB1xp67 22 ps,
# and at SS 30 ps and 48 ps, so the delay cell needs a wide setup slack at
# the end. A miss that one cell leaves is met by another in the next round.
set patch_lines {}
set number 0
dict for {name entry} $hold_ends {
  lassign $entry slack scene is_port
  if {$is_port} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    set load "port:$name"
    set setup_slack [get_property [get_ports $name] slack_max]
  } else {
    set iterm [eco_iterm $name]
    set net [$iterm getNet]
    set load [eco_pin_name $iterm]
    set setup_slack [get_property [get_pins $load] slack_max]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set signal "pin:[eco_pin_name $driver]"
  } elseif {[$net getBTermCount] > 0} {
    set signal "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    error "eco: the net of hold end $name has no driver"
  }
  set deficit [expr {$hold_margin - $slack}]
  if {$deficit > 12 && $setup_slack > 100} {
    set kind HB1xp67
  } elseif {$setup_slack > 40} {
    set kind BUFx2
  } else {
    error [format "eco: hold end %s misses by %.1f ps at %s, and its setup slack of %.1f ps leaves no room for a spare" \
      $name $deficit $scene $setup_slack]
  }
  set cell [format "%s_%d" [file rootname [file tail $hold_patch]] $number]
  incr number
  lappend patch_lines [list cell $cell $kind [list A $signal]] [list move $load cell:$cell/Y]
  puts [format "eco: hold %s %.1f ps at %s (setup %.1f ps): %s %s" $name $slack $scene $setup_slack $kind $cell]
}
set channel [open $hold_patch w]
puts $channel [join $patch_lines "\n"]
close $channel
puts "eco: wrote $number hold cells to $hold_patch"
