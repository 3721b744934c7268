source [file join [file dirname [info script]] settings.tcl]

read_db $out/3_power_grid.odb

# Each bump pad lies wholly inside the die and feeds the M9 straps of its own
# rail under it, at the pad's middle row and 5 um above and below it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set half [expr {$bump_pad / 2}]

# another registration of the bump map moves every bump by the same step
set shift {0.0 0.0}
if {[info exists ::env(TOP_BUMP_SHIFT)]} { set shift $::env(TOP_BUMP_SHIFT) }
set target $reports/power_sources.toml
if {[info exists ::env(TOP_POWER_SOURCES)]} { set target $::env(TOP_POWER_SOURCES) }

set file [open $target w]
puts $file "# bump feed points on the M9 straps: layer, x and y in um, bumps moved by $shift um"
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    lassign [dict get $bump_offset $net] first_x first_y
    set first_x [expr {$first_x + [lindex $shift 0]}]
    set first_y [expr {$first_y + [lindex $shift 1]}]
    while {$first_x - $bump_pitch - $half >= 0} { set first_x [expr {$first_x - $bump_pitch}] }
    while {$first_y - $bump_pitch - $half >= 0} { set first_y [expr {$first_y - $bump_pitch}] }
    set points {}
    set pads 0
    for {set x $first_x} {$x + $half <= $die_x} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y + $half <= $die_y} {set y [expr {$y + $bump_pitch}]} {
            set fed 0
            foreach strap [lsort -unique $straps] {
                lassign $strap left right
                set left [expr {max($left, $x - $half)}]
                set right [expr {min($right, $x + $half)}]
                if {$right <= $left} continue
                foreach offset {-5.0 0.0 5.0} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $offset}]]
                }
                set fed 1
            }
            if {!$fed} { error "the $net pad at ($x, $y) has no M9 strap of its rail" }
            incr pads
        }
    }
    puts $file "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "$net: $pads pads, [llength $points] feed points"
}
close $file
