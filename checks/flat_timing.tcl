source [file join [file dirname [info script]] flat_load.tcl]

# worst path of a group: {slack start end endpoints failing}, empty for no paths
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e30 -sort_by_slack {*}$args]
    if {![llength $paths]} { return {} }
    set first [lindex $paths 0]
    set failing 0
    foreach path $paths { if {[get_property $path slack] < 0} { incr failing } }
    list [get_property $first slack] [get_full_name [get_property $first startpoint]] \
        [get_full_name [get_property $first endpoint]] [llength $paths] $failing
}

set label [expr {$estimate ? "$mode $corner estimate" : "$mode $corner"}]
set summary [open $out/summary.txt w]
set failures 0
set rows {}
proc record {row group side result} {
    global summary failures label rows
    set name [expr {$row eq "" ? $group : "$row $group"}]
    if {![llength $result]} {
        puts $summary [format "%-20s %-5s %-36s no paths FAIL" $label $side $name]
        incr failures
        return
    }
    lassign $result slack start end count failing
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} { incr failures }
    set line [format "%-20s %-5s %-36s %8s ps %5d of %6d failing  %s -> %s  %s" \
        $label $side $name [ps $slack] $failing $count $start $end $verdict]
    puts $summary $line
    set key "[expr {$row eq "" ? "all" : [lindex $row end]}] $group $side"
    if {![dict exists $rows $key] || $slack < [lindex [dict get $rows $key] 0]} {
        dict set rows $key [list $slack $line]
    }
}

# every path
set report $out/paths.rpt
file delete $report
foreach {side name} {max setup min hold} {
    record "" overall $name [worst $side]
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 }
    set file [open $report a]
    puts $file $text
    close $file
}

# registers of each level
set top_registers {}
set slice_registers {}
foreach cell [all_registers -cells] {
    if {$scope eq "slice"} {
        dict lappend slice_registers 0 $cell
    } elseif {[regexp {^gen_slice\[(\d+)\]\.u_slice/} [get_full_name $cell] -> lane]} {
        dict lappend slice_registers $lane $cell
    } else {
        lappend top_registers $cell
    }
}

# paths across each slice edge
# Lanes 0 to 3 form the north row and 4 to 7 the south row. The estimate
# times the insides of the slices later, with their trees.
if {$scope eq "flat"} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set crossing [open $out/crossing.rpt w]
    foreach lane [lsort -integer [dict keys $slices]] {
        set path [pattern [dict get $slices $lane]]
        set slice_in [get_pins $path/* -filter "direction == input && name != clk"]
        set slice_out [get_pins $path/* -filter "direction == output"]
        set registers [dict get $slice_registers $lane]
        set row "lane $lane [expr {$lane < 4 ? "north" : "south"}]"
        set groups [list \
            "ports to slice" [list -from $inputs -through $slice_in] \
            "slice to ports" [list -through $slice_out -to $outputs] \
            "top registers to slice" [list -from $top_registers -through $slice_in] \
            "slice to top registers" [list -through $slice_out -to $top_registers]]
        if {!$estimate} { lappend groups "inside slice" [list -from $registers -to $registers] }
        foreach {group arguments} $groups {
            foreach {side name} {max setup min hold} {
                set result [worst $side {*}$arguments]
                record $row $group $name $result
                if {![llength $result]} continue
                puts $crossing "# $row, $group, $name"
                puts $crossing [with_output_to_variable text {
                    report_checks -path_delay $side {*}$arguments -fields {slew cap fanout} -digits 1
                }]
            }
        }
    }
    close $crossing
}

# inside each slice, with its own tree
if {$estimate} { set_propagated_clock [all_clocks] }
if {$scope eq "slice" || $estimate} {
    foreach lane [lsort -integer [dict keys $slice_registers]] {
        set row [expr {$scope eq "slice" ? "alone" : "lane $lane [expr {$lane < 4 ? "north" : "south"}]"}]
        set registers [dict get $slice_registers $lane]
        foreach {side name} {max setup min hold} {
            record $row "inside slice" $name [worst $side -from $registers -to $registers]
        }
    }
}
close $summary

# excerpt: the worst of each group over a row of slices
set excerpt [open $out/excerpt.txt w]
foreach key [lsort [dict keys $rows]] { puts $excerpt [lindex [dict get $rows $key] 1] }
if {$scope eq "flat"} {
    if {![file exists $env(FLAT_ALONE)]} { error "missing the slice alone's summary $env(FLAT_ALONE)" }
    set alone [open $env(FLAT_ALONE)]
    while {[gets $alone line] >= 0} {
        if {[regexp {\shold\s+alone inside slice\s+(-?[0-9.]+) ps} $line -> alone_slack]} break
    }
    close $alone
    set flat_slack 1e30
    foreach key [dict keys $rows] {
        if {[string match "* inside slice hold" $key]} {
            set flat_slack [expr {min($flat_slack, [lindex [dict get $rows $key] 0])}]
        }
    }
    if {![info exists alone_slack] || $flat_slack == 1e30} { error "no hold figure inside the slice to compare" }
    puts $excerpt [format "%-20s hold  inside slice, flat %s ps against alone %s ps (%+.1f ps)" \
        $label [ps $flat_slack] [ps $alone_slack] [expr {$flat_slack - $alone_slack}]]
}
close $excerpt

puts [exec cat $out/summary.txt]
if {$failures} { error "flat timing $label: $failures groups with negative slack or no paths" }
