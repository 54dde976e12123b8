# Bump feed points

# Each rail has a bump every 50 um, and the two rails interleave half a pitch
# apart in both directions. The bump field is taken to start half a pitch from
# the die's lower-left corner, since the chip places the block on its grid.
set bump_pitch 50.0
set pad_size 16.0
set point_step 4.0
set first_bump {VDD {25.0 25.0} VSS {50.0 50.0}}

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh signoff/bump_sources.tcl LAYOUT.def OUT.toml"
    exit 2
}
lassign $argv def_file out_file

# Read the die and the M9 straps of each rail
puts "reading $def_file"
set channel [open $def_file r]
set dbu 0
set die {}
set net ""
set in_special 0
set straps {VDD {} VSS {}}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^\s*SPECIALNETS } $line]} { set in_special 1; continue }
    if {[regexp {^\s*END SPECIALNETS} $line]} { set in_special 0; continue }
    if {!$in_special} continue
    if {[regexp {^\s*- (\S+)} $line -> net]} continue
    if {![dict exists $straps $net]} continue
    if {[regexp {(?:ROUTED|NEW) M9 (\d+)[^(]*\( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)} $line -> width x0 y0 x1 y1]} {
        if {$x1 eq "*"} { set x1 $x0 }
        if {$y1 eq "*"} { set y1 $y0 }
        dict lappend straps $net [list $x0 $y0 $x1 $y1]
    }
}
close $channel

if {$dbu == 0 || [llength $die] != 4} {
    puts stderr "error: $def_file has no UNITS or DIEAREA line"
    exit 1
}
lassign [lmap value $die {expr {double($value) / $dbu}}] die_x0 die_y0 die_x1 die_y1
puts [format "die %.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# Place source points along each strap under each pad
set half [expr {$pad_size / 2.0}]
set sources {}
foreach rail {VDD VSS} {
    set rail_straps [dict get $straps $rail]
    if {![llength $rail_straps]} {
        puts stderr "error: $def_file has no M9 strap on $rail"
        exit 1
    }
    set points {}
    set bumps 0
    lassign [dict get $first_bump $rail] start_x start_y
    for {set bump_y [expr {$die_y0 + $start_y}]} {$bump_y + $half <= $die_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
        for {set bump_x [expr {$die_x0 + $start_x}]} {$bump_x + $half <= $die_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
            incr bumps
            set found 0
            foreach strap $rail_straps {
                lassign [lmap value $strap {expr {double($value) / $dbu}}] x0 y0 x1 y1
                if {$x0 == $x1} {
                    # Vertical strap
                    if {abs($x0 - $bump_x) > $half} continue
                    set low [expr {max(min($y0, $y1), $bump_y - $half)}]
                    set high [expr {min(max($y0, $y1), $bump_y + $half)}]
                    for {set along $low} {$along <= $high + 1e-6} {set along [expr {$along + $point_step}]} {
                        lappend points [list $x0 $along]
                        set found 1
                    }
                } else {
                    # Horizontal strap
                    if {abs($y0 - $bump_y) > $half} continue
                    set low [expr {max(min($x0, $x1), $bump_x - $half)}]
                    set high [expr {min(max($x0, $x1), $bump_x + $half)}]
                    for {set along $low} {$along <= $high + 1e-6} {set along [expr {$along + $point_step}]} {
                        lappend points [list $along $y0]
                        set found 1
                    }
                }
            }
            if {!$found} {
                puts stderr [format "error: no M9 strap of %s under the bump at (%.1f, %.1f)" $rail $bump_x $bump_y]
                exit 1
            }
        }
    }
    puts [format "%s: %d bumps, %d source points" $rail $bumps [llength $points]]
    dict set sources $rail $points
}

# Write the sources for the IR analysis
set out [open $out_file w]
puts $out "# Bump feed points"
puts $out ""
puts $out "# Written by signoff/bump_sources.tcl from [file tail $def_file]."
puts $out "\[power.sources\]"
foreach rail {VDD VSS} {
    set rows [lmap point [dict get $sources $rail] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $out "$rail = \["
    puts $out "    [join $rows ",\n    "],"
    puts $out "\]"
}
close $out
puts "wrote $out_file"
