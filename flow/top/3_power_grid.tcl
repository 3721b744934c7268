source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/2_taps.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# pdngen counts a strap's offset to its centre line
proc upper_offset {axis origin pitch} {
    upvar #0 bump_offset bumps
    set center [lindex [dict get $bumps VDD] [expr {$axis eq "x" ? 0 : 1}]]
    expr {$center - $origin - floor(($center - $origin) / $pitch) * $pitch}
}

# slice pin slots
set master [[ord::get_db] findMaster $slice_master]
set north_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[$box yMax] == [$master getHeight]} { lappend north_pins [expr {([$box xMin] + [$box xMax]) / 2}] }
}
set first_slice_x [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    lindex [$inst getLocation] 0
}]]
set first_slot [expr {($first_slice_x + [tcl::mathfunc::min {*}$north_pins]) / double($dbu)}]
set m7_strap_pitch [expr {$m7_strap_slots * $slice_pin_pitch}]
set m7_strap_spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}]
set m7_strap_offset [expr {$first_slot + ($m7_strap_phase + 0.5) * $slice_pin_pitch - $core_x}]
set m7_strap_offset [expr {$m7_strap_offset - floor($m7_strap_offset / $m7_strap_pitch) * $m7_strap_pitch}]

# over the slices the M7 straps stand closer, counted from the slice's origin
set slice_strap_pitch [expr {$m7_slice_strap_slots * $slice_pin_pitch}]
set slice_strap_offset [expr {[tcl::mathfunc::min {*}$north_pins] / double($dbu) + $slice_pin_pitch / 2}]
set slice_strap_offset [expr {$slice_strap_offset - floor($slice_strap_offset / $slice_strap_pitch) * $slice_strap_pitch}]

# core grid
# M1 and M2 rails in the top's own rows, M7 straps between the slices' pin
# slots, and the M8 and M9 mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
    -pitch $m8_strap_pitch -offset [upper_offset y $core_y $m8_strap_pitch] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$upper_strap_pitch / 2 - $m9_strap_width}] \
    -pitch $upper_strap_pitch -offset [upper_offset x $core_x $upper_strap_pitch] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# one cut a layer in the rail stacks, since two V6 cuts on the narrow strap
# stand closer than the layout rules allow
add_pdn_connect -grid core -layers {M2 M7} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array breaks the layout's via spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# slice grid
# M7 straps over each slice, joined to its M6 pins below and the M8 mesh above
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -starts_with POWER
add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width \
    -spacing [expr {$slice_strap_pitch / 2 - $m7_strap_width}] -pitch $slice_strap_pitch -offset $slice_strap_offset
# The sign-off's solver takes each slice's current into the middle of every
# M6 pin. Straps of the listed nets on the free slots next to that column
# carry it up without a run along the pin.
set slice_middle [expr {[$master getWidth] / 2.0 / $dbu}]
set free_slot [expr {$slice_strap_offset + $slice_pin_pitch}]
set free_slot [expr {$free_slot + floor(($slice_middle - $free_slot) / $slice_strap_pitch * 2) * $slice_strap_pitch / 2}]
foreach net $m7_slice_middle_nets {
    foreach center [list $free_slot [expr {$free_slot + $slice_strap_pitch / 2}]] {
        puts "slice middle strap $net at [format %.3f $center] um"
        add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -nets $net -number_of_straps 1 \
            -pitch $slice_strap_pitch -offset $center
    }
}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# every M7 strap must stand between two pin slots, where no bus to a slice runs
set misplaced 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $first_slot}]
            set offset [expr {fmod($center, $slice_pin_pitch)}]
            if {$offset < 0} { set offset [expr {$offset + $slice_pin_pitch}] }
            if {abs($offset - $slice_pin_pitch / 2) > 0.002} {
                if {$misplaced < 20} { puts "misplaced $net M7 strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
                incr misplaced
            }
        }
    }
}
if {$misplaced} { error "$misplaced M7 straps stand off the middle between two pin slots" }
check_supplies 0

write_db $out/3_power_grid.odb
write_def $out/3_power_grid.def
