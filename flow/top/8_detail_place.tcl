source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] nets.tcl]

read_db $out/7_scan_stitch.odb
foreach file $lib_files { read_liberty $file }
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The fences have shaped the global placement. Buffers of the repair join none
# of them and would be pushed out of the west column, so the fences go first.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

hold_long_nets_high

# electrical repair
# The repair leaves a net under case analysis with all its loads, so the scan
# enable is freed for its buffer tree and held at 0 again for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair on placement estimates, ahead of the clock tree. It only sizes
# cells, since buffers that it puts on wires across the slices would land far
# from any row.
repair_timing -setup -skip_buffering

detailed_placement
global_connect
check_placement -verbose
check_constraints $reports/8_detail_place_constraints.txt
check_slices
check_supplies
report_design_area

# utilization by region: cells and taps over the rows of the west column, the
# middle channel and the strips
set first_x [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [lindex [$inst getLocation] 0] : [continue]}
}]]
set slice_rows [lsort -integer -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [lindex [$inst getLocation] 1] : [continue]}
}]]
set side [[[ord::get_db] findMaster $slice_master] getHeight]
proc region_of {x y} {
    upvar #0 first_x first_x slice_rows rows side side
    if {$x < $first_x} { return "west column" }
    if {$y < [lindex $rows 0]} { return "south strip" }
    if {$y >= [lindex $rows end] + $side} { return "north strip" }
    return "middle channel"
}
set rows_area [dict create]
set cells_area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set width [expr {[$row getSiteCount] * [$row getSpacing]}]
    foreach {start end} [list [$box xMin] [expr {min([$box xMax], $first_x)}] [expr {max([$box xMin], $first_x)}] [$box xMax]] {
        if {$end <= $start} continue
        dict incr rows_area [region_of $start [$box yMin]] [expr {($end - $start) * [$site getHeight]}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    dict incr cells_area $region [expr {[$box dx] * [$box dy]}]
}
set report [open $reports/placed_utilization.txt w]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach region {"west column" "middle channel" "north strip" "south strip"} {
    set rows [expr {[dict exists $rows_area $region] ? [dict get $rows_area $region] / $dbu2 : 0}]
    set cells [expr {[dict exists $cells_area $region] ? [dict get $cells_area $region] / $dbu2 : 0}]
    puts $report [format "%-15s %9.1f um2 of cells and taps in %9.1f um2 of rows, %5.1f %%" \
        $region $cells $rows [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}
close $report
puts [exec cat $reports/placed_utilization.txt]

write_db $out/8_detail_place.odb
write_def $out/8_detail_place.def
