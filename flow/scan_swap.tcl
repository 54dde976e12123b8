# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# Find the scan enable net
set scan_port [[block] findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] scan_en]
  $scan_port connect $scan_enable
}

# Swap every flop for its scan twin
# The twin keeps the flop's name, place and nets, with SE on scan_en. SI stays
# open until the chains are stitched by location after global placement.
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create [block] $twin ${name}_scan_swap]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient [$inst getOrient]
  $scan_flop setLocation {*}[$inst getLocation]
  $scan_flop setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {[llength $kept] > 0} {
  error "scan: [llength $kept] registers have no scan twin, such as [lrange $kept 0 4]"
}

save_stage 2_scan
