# Spares out of the ECO binding

source flow/common.tcl
source eco/patch.tcl
set stage $::env(SPARE_STAGE)
load_stage $stage
set binding [read_binding [file rootname [stage_file $stage odb]].binding]

# Take one used spare's input off its signal
set scan_enable [[[block] findBTerm scan_en] getNet]
dict for {spare entry} [dict get $binding used] {
  set inst [[block] findInst $spare]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      $iterm disconnect
      $iterm connect $scan_enable
      puts "test: [eco_pin_name $iterm] moved to scan_en"
      break
    }
  }
  break
}

# Take one unused spare's input off its tie net
set unused [[block] findInst spare_full100_nor0]
$unused setDoNotTouch 0
[[block] findNet spare_full100_low] setDoNotTouch 0
[$unused findITerm A] disconnect
[$unused findITerm A] connect $scan_enable

foreach fault [binding_faults $binding] {
  puts "eco: FAIL $fault"
}
check_spares $stage $binding
