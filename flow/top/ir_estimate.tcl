source [file join [file dirname [info script]] settings.tcl]

set database [expr {[info exists env(TOP_IR_DB)] ? $env(TOP_IR_DB) : "$out/8_detail_place.odb"}]
read_db $database
foreach file $lib_files { read_liberty $file }
read_sdc $sdc

# The kit's sheet resistances (ohm per square) and cut resistances (ohm),
# since the technology LEF holds none and the platform's values are per um of
# a routing wire.
set tech [ord::get_db_tech]
dict for {layer ohms} $kit_ohms { [$tech findLayer $layer] setResistance $ohms }

# every slice draws its own sign-off power; the top's cells take their own
# power at the default activity
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set_pdnsim_inst_power -inst [get_full_name [get_cells [$inst getName]]] -power [expr {$slice_power_mw * 1e-3}]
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
puts $report "static drop at $supply_voltage V, [file tail $database], slices at $slice_power_mw mW each, bumps fed on their M9 straps"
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
