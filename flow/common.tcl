# Layout session setup

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set flow_dir [file dirname [info script]]

set_thread_count $::env(FLOW_THREADS)

# Load the tool's own hooks, where the tool needs them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Read layers, cells and SRAM abstracts
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# Read slow-corner timing in three thresholds
set cell_groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach vt {RVT LVT SLVT} {
  foreach group $cell_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

proc stage_file {stage suffix} {
  return $::build/$stage.$suffix
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::top
  read_timing
}

proc load_stage {stage} {
  set db_file [stage_file $stage odb]
  if {![file exists $db_file]} {
    error "missing database $db_file: run the stage that writes it first"
  }
  read_db $db_file
  read_timing
  uplevel #0 [list source $::flow_dir/rules.tcl]
}

# Read constraints and wire values
# The functional constraints carry the uncertainty and the on-chip variation.
proc read_timing {} {
  set ::sdc_unmatched 0
  foreach sdc $::env(FLOW_SDC) {
    with_output_to_variable sdc_messages {
      read_sdc $sdc
    }
    puts -nonewline $sdc_messages
    incr ::sdc_unmatched [regexp -all -line {not found|matches nothing|no such} $sdc_messages]
  }
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  puts "saved [stage_file $stage odb] and [stage_file $stage def]"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Name the scan twin of a flop master
# Every flop of the netlist has QN, as SDFH has, except DFFHQx4, which
# synthesis may not use.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Bar the cells that synthesis bars, for repair buffers and resizing
set flow_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICG*}

# Tell whether the scan chains are stitched
proc scan_stitched {} {
  set scan_port [[block] findBTerm {scan_in[0]}]
  return [expr {$scan_port ne "NULL" && [$scan_port getNet] ne "NULL" && [[$scan_port getNet] getITermCount] > 0}]
}

# Check what a placed stage must hold
# Every endpoint is timed, every constraint names something, every SRAM
# stands legally and every supply pin is on its net.
proc check_placed_design {} {
  set failures {}
  if {$::sdc_unmatched > 0} {
    lappend failures "$::sdc_unmatched constraints match nothing"
  }
  with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }
  set unconstrained 0
  set open_scan_inputs 0
  foreach line [split $setup_messages "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    if {[string match */SI $pin_name] && ![scan_stitched]} {
      incr open_scan_inputs
    } else {
      incr unconstrained
    }
  }
  if {$unconstrained > 0} {
    lappend failures "$unconstrained unconstrained endpoints or unclocked registers"
  }
  if {$open_scan_inputs > 0} {
    puts "check: $open_scan_inputs scan inputs stay open until the chains are stitched"
  }
  set core [[block] getCoreArea]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend failures "SRAM [$macro getName] is turned [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "SRAM [$macro getName] leaves the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "SRAM [$macro getName] is not fixed"
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend failures "SRAM [$macro getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $failures] > 0} {
    error "check: [join [lrange $failures 0 9] {; }]"
  }
  puts "check: every endpoint timed, every constraint matched, [llength $macros] SRAMs legal, every supply pin connected"
}
