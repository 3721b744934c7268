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
proc upper_offset {axis origin} {
    upvar #0 bump_offset bumps upper_strap_pitch pitch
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
set m7_strap_offset [expr {$first_slot + $slice_pin_pitch / 2 - $core_x}]
set m7_strap_offset [expr {$m7_strap_offset - floor($m7_strap_offset / $m7_strap_pitch) * $m7_strap_pitch}]

# core grid
# M1 and M2 rails in the top's own rows, M7 straps between the slices' pin
# slots, and the M8 and M9 mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
# M8 is limited to 2 um, so it takes its straps in pairs, 2.5 um apart
for {set strap 0} {$strap < $m8_straps} {incr strap} {
    set shift [expr {($strap - ($m8_straps - 1) / 2.0) * $upper_strap_pitch / 4}]
    add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$upper_strap_pitch / 2 - $m8_strap_width}] \
        -pitch $upper_strap_pitch -offset [expr {[upper_offset y $core_y] + $shift}] -extend_to_boundary
}
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$upper_strap_pitch / 2 - $m9_strap_width}] \
    -pitch $upper_strap_pitch -offset [upper_offset x $core_x] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# one cut a layer in the rail stacks, since two V6 cuts on the narrow strap
# stand closer than the layout rules allow
add_pdn_connect -grid core -layers {M2 M7} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array breaks the layout's via spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# slice grid
# only vias, from the slices' M6 pins to the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_supplies 0

write_db $out/3_power_grid.odb
write_def $out/3_power_grid.def
