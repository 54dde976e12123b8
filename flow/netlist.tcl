# Netlist of a layout stage

source [file join [file dirname [info script]] common.tcl]
set stage $::env(NETLIST_STAGE)
set netlist_dir $::env(NETLIST_DIR)
read_db [stage_file $stage odb]
file mkdir $netlist_dir

# Leave out taps, fill and decaps, which hold no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist_dir/$stage.v

# Write a functional copy without the scan outputs
# The RTL ties these ports low and only the stitched chains drive them, so
# the equivalence proof compares the design without them.
set removed 0
foreach pattern $::env(SCAN_OUTPUTS) {
  foreach port [[block] getBTerms] {
    if {[string match "$pattern\\\[*" [$port getName]] || [$port getName] eq $pattern} {
      odb::dbBTerm_destroy $port
      incr removed
    }
  }
}
if {$removed == 0} {
  error "netlist: no port matches $::env(SCAN_OUTPUTS)"
}
write_verilog -remove_cells $physical $netlist_dir/$stage.functional.v
puts "netlist: wrote $netlist_dir/$stage.v and a functional copy without $removed scan outputs"
