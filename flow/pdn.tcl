# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 3_taps

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the grid on tracks that miss the reserved ones
# A reserved M6 or M7 track comes every 0.256 um from 0.016 um. Straps whose
# stacks pass M6 and M7 are centred 0.128 um past a reserved track, and each
# stack is one cut wide, so its M6 and M7 pads sit on the middle track
# between two reserved ones.
set reserved_step 0.256
set first_free_centre 0.144
proc strap_offset {centre {axis x}} {
  set core [[block] getCoreArea]
  set core_origin [microns [expr {$axis eq "x" ? [$core xMin] : [$core yMin]}]]
  return [format %.3f [expr {$centre - $core_origin}]]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2 along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Straps on M5 over cells and SRAMs alike
# The pitch of 2.048 um puts four straps of each net over the narrowest SRAM,
# whose 4 mW otherwise reached the mesh through one or two straps and read a
# static drop of 4.7% (sign-off run G1).
set m5_width 0.12
set m5_pitch [expr {8 * $reserved_step}]
set m5_spacing [expr {$reserved_step - $m5_width}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [strap_offset [expr {$first_free_centre + 4 * $reserved_step}]]
add_pdn_connect -grid core -layers {M2 M5}

# Mesh on M8 and M9
# Each M8 strap feeds the M5 straps below it through one-cut stacks, so the
# pitch of M8 sets how many stacks carry an SRAM's current. At the M9 pitch
# of 12.8 um the state SRAMs read a static drop of 2.90% (sign-off run G3).
# M8 runs at 9.216 um, where the drop estimate at the state SRAMs fell to
# about 2.1%. The pitch of 6.144 um gave about 1.4%, but its extra stack pads
# on M6 and M7 left a routing violation at a plane SRAM pin edge in one of
# three placements (run R7). M8 and M9 cuts need a pitch of their own to keep
# the deck's spacing.
set mesh_width 1.6
set m8_pitch [expr {36 * $reserved_step}]
set m8_spacing [expr {$m8_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [strap_offset [expr {$first_free_centre + 8 * $reserved_step}] y]
set m9_pitch [expr {50 * $reserved_step}]
set m9_spacing [expr {$m9_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [strap_offset 6.4]
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs where the M5 straps cross their M4 pins
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Lift the reserved-track obstructions while the grid is built
# pdngen refuses a via wherever the crossing of two straps overlaps an
# obstruction, even where the one-cut stack itself stays clear of it. The
# obstructions are laid again afterwards, and no grid shape may touch them.
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
source $flow_dir/rules.tcl

# Check the grid against the reserved tracks
set reserved_centres [dict create]
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    dict lappend reserved_centres [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    dict lappend reserved_centres [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc on_reserved_track {layer low high} {
  set centres [lsort -integer [dict get $::reserved_centres [$layer getName]]]
  set half [expr {[$layer getWidth] / 2}]
  set index [lsearch -bisect -integer $centres [expr {$high + $half - 1}]]
  return [expr {$index >= 0 && [lindex $centres $index] + $half > $low}]
}
set checked 0
set clashes 0
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      set boxes [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $reserved_centres [$layer getName]]} {
          continue
        }
        incr checked
        if {[$layer getDirection] eq "HORIZONTAL"} {
          incr clashes [on_reserved_track $layer [$box yMin] [$box yMax]]
        } else {
          incr clashes [on_reserved_track $layer [$box xMin] [$box xMax]]
        }
      }
    }
  }
}
if {$clashes > 0} {
  error "pdn: $clashes grid shapes lie on reserved tracks"
}
puts "pdn: $checked grid shapes on [join $reserved_layers { and }], none on a reserved track"

# Check that each grid holds together
set_grid_resistance
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
