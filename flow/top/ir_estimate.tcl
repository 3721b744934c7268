source [file join [file dirname [info script]] settings.tcl]

read_db $out/8_detail_place.odb
foreach file $lib_files { read_liberty $file }
read_sdc $sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance. They take the extraction rules'
# values, which the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every slice draws the planned density over its area; the top's cells take
# their own power at the default activity
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
    set_pdnsim_inst_power -inst [get_full_name [get_cells [$inst getName]]] \
        -power [expr {$slice_power_density * $area * 1e-6}]
}

# the bumps' feed points, as written for sign-off
set points [dict create VDD {} VSS {}]
set file [open $reports/power_sources.toml]
while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+) =} $line -> net]} continue
    if {[regexp {"M9", ([0-9.]+), ([0-9.]+)} $line -> x y]} { dict lappend points $net [list $x $y] }
}
close $file

set report [open $reports/ir_estimate.txt w]
puts $report "static drop at $supply_voltage V, slices at $slice_power_density W/mm2, bumps fed on their M9 straps"
foreach {net volts} [list VDD $supply_voltage VSS 0.0] {
    if {![llength [dict get $points $net]]} { error "no feed points for $net in $reports/power_sources.toml" }
    set sources [open $reports/ir_sources_$net.csv w]
    foreach point [dict get $points $net] { puts $sources "[join $point {, }], 1, $volts" }
    close $sources
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $reports/ir_sources_$net.csv -voltage_file $reports/ir_$net.csv
    set worst 0.0
    set voltages [open $reports/ir_$net.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set value [lindex [split $line ,] end]
        set drop [expr {abs($value - $volts)}]
        if {$drop > $worst} { set worst $drop }
    }
    close $voltages
    puts $report [format "%s  worst drop %.2f mV (%.2f %% of %.2f V)" $net [expr {$worst * 1e3}] \
        [expr {100 * $worst / $supply_voltage}] $supply_voltage]
}
close $report
puts [exec cat $reports/ir_estimate.txt]
