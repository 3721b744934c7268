source [file join [file dirname [info script]] settings.tcl]

read_db $out/8_detail_place.odb
foreach file $lib_files { read_liberty $file }
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# the top's own logic, apart from the paths to and from ports and slices
set own_registers {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} { lappend own_registers $cell }
}
group_path -name own_logic -from $own_registers -to $own_registers

proc slack_summary {group side} {
    set paths [find_timing_paths -path_group $group -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $paths]} { return "no paths" }
    set worst 1e30
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    format "wns %.1f ps, tns %.1f ps, %d endpoints" $worst $total [llength $paths]
}

set mode $env(TOP_MODE)
set summary [open $reports/placed_$mode.txt w]
puts $summary "mode $mode, slow corner, placement estimates, ideal clock"
foreach group {own_logic clk} {
    foreach side {max min} {
        puts $summary [format "%-10s %-5s %s" $group [expr {$side eq "max" ? "setup" : "hold"}] [slack_summary $group $side]]
    }
}
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $reports/placed_${mode}_endpoints.txt
report_checks -path_delay max -path_group own_logic -fields {slew cap fanout} -digits 1 > $reports/placed_${mode}_own_path.txt
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 1 > $reports/placed_${mode}_port_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_${mode}_electrical.txt
puts [exec cat $reports/placed_$mode.txt]
