# Spare cells out of plan

source flow/common.tcl
set stage $::env(SPARE_STAGE)
load_stage $stage

# Remove, move, resize and reconnect one spare each
foreach cluster {spare_full001 spare_full004} {
  [[block] findNet ${cluster}_low] setDoNotTouch 0
}
set removed [[block] findInst spare_full001_xor]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed

set moved [[block] findInst spare_full002_nand0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 540}] $y

set resized [[block] findInst spare_full003_inv0]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]

set reconnected [[[block] findInst spare_full004_nor1] findITerm A]
[$reconnected getInst] setDoNotTouch 0
$reconnected disconnect
$reconnected connect [[[block] findBTerm scan_en] getNet]

# Clock a spare flop behind a clock gate
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
set clock [[[block] findInst spare_full005_flop] findITerm CLK]
$clock disconnect
$clock connect $gated

check_spares $stage
