# Spares out of the ECO binding

source flow/common.tcl
source eco/patch.tcl
set stage $::env(SPARE_STAGE)
load_stage $stage
set binding [read_binding [file rootname [stage_file $stage odb]].binding]
set scan_enable [[[block] findBTerm scan_en] getNet]

# Move a pin to scan_en through the dont_touch marks, and set them again,
# so that the guard sees the moved pin alone
proc move_to_scan_enable {iterm} {
  set marked [lmap object [list [$iterm getInst] [$iterm getNet]] {
    expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
  }]
  foreach object $marked {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $::scan_enable
  foreach object $marked {
    $object setDoNotTouch 1
  }
  puts "test: [eco_pin_name $iterm] moved to scan_en"
}

# Take one used spare's input off its signal
dict for {spare entry} [dict get $binding used] {
  set inst [[block] findInst $spare]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      move_to_scan_enable $iterm
      break
    }
  }
  break
}

# Take one unused spare's input off its tie net
set unused ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
  if {[string match spare_*_nor0 [$inst getName]] && ![dict exists $binding used [$inst getName]]} {
    set unused $inst
    break
  }
}
if {$unused eq ""} {
  error "test: no unused NOR2 spare in $stage"
}
move_to_scan_enable [$unused findITerm A]

foreach fault [binding_faults $binding] {
  puts "eco: FAIL $fault"
}
check_spares $stage $binding
