source [file join [file dirname [info script]] settings.tcl]

foreach file $lib_files { read_liberty $file }
read_db $out/7_detail_place.odb
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, ideal clock
report_worst_slack -max -digits 1 > $reports/placed_wns.txt
report_tns -digits 1 >> $reports/placed_wns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/placed_paths.txt

# the 20 worst endpoints with their logic depth
set paths [open $reports/placed_worst20.txt w]
puts $paths [format "%-8s %-6s %-50s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    # pins run from the endpoint back to the clock source
    set start [$path_end startpoint]
    set depth 0
    foreach pin [[$path_end path] pins] {
        if {$pin eq $start} break
        if {[$pin is_driver] && [$pin instance] ne "NULL"} { incr depth }
    }
    puts $paths [format "%-8.1f %-6d %-50s %s" [sta::time_sta_ui [$path_end slack]] $depth \
        [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $paths

# utilization and threshold mix
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $inst_area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict set area taps [expr {[dict get $area taps] + $inst_area}]
    } else {
        dict set area cells [expr {[dict get $area cells] + $inst_area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr vt_count $vt }
    }
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set total [tcl::mathop::+ {*}[dict values $vt_count]]
set summary [open $reports/placed_summary.txt w]
puts $summary [format "core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $summary [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" [dict get $area cells] [dict get $area taps] [dict get $area macros]]
puts $summary [format "utilization %.1f%% (target %.1f%% in the final layout)" [expr {100 * $used / $core_area}] $target_utilization]
puts $summary [format "cells by threshold: LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%" \
    [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL] [expr {100.0 * [dict get $vt_count SL] / $total}]]
puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
close $summary
puts [read [set file [open $reports/placed_summary.txt]]][close $file]
