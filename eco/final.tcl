# ECO final layout

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] patch.tcl]
set stage $::env(FINAL_STAGE)

# Check the spares and write the final DEF from the last stage
# Unused spares must stand as planned and used ones be connected as the
# binding of the patch says.
if {![file exists [stage_file $stage odb]]} {
  error "final: missing database [stage_file $stage odb]"
}
read_db [stage_file $stage odb]
set binding [read_binding [file rootname [stage_file $stage odb]].binding]
set faults [binding_faults $binding]
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "eco: FAIL $fault"
  }
  error "final: [llength $faults] connections of $stage differ from the patch"
}
check_spares $stage $binding
write_def $build/final.def
puts "final: wrote $build/final.def from [stage_file $stage odb]"
