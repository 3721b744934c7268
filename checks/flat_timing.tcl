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
        puts $summary [format "%-20s %-5s %-46s no paths FAIL" $label $side $name]
        incr failures
        return
    }
    lassign $result slack start end count failing
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} { incr failures }
    set line [format "%-20s %-5s %-46s %8s ps %5d of %6d failing  %s -> %s  %s" \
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
set worst_paths {}
set endpoint_count {}
foreach {side name} {max setup min hold} {
    set result [worst $side]
    record "" overall $name $result
    dict set endpoint_count $side [lindex $result 3]
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 }
    dict set worst_paths $side $text
    set file [open $report a]
    puts $file $text
    close $file
}

# registers and clock gates of each level
# Clock gates are not registers, but their enable pins end paths.
set top_registers {}
set slice_registers {}
set top_ends {}
set slice_ends {}
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
    set gate [string match ICG* [get_property $cell ref_name]]
    if {$scope eq "slice"} {
        set lane 0
    } elseif {![regexp {^gen_slice\[(\d+)\]\.u_slice/} [get_full_name $cell] -> lane]} {
        if {!$gate} { lappend top_registers $cell }
        lappend top_ends $cell
        continue
    }
    if {!$gate} { dict lappend slice_registers $lane $cell }
    dict lappend slice_ends $lane $cell
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

proc lane_row {lane} { format "lane %d %s" $lane [expr {$lane < 4 ? "north" : "south"}] }

# path groups
set path_groups [list \
    "input to register" [list -from $inputs -to [concat $top_ends {*}[dict values $slice_ends]]] \
    "register to output" [list -from [concat $top_registers {*}[dict values $slice_registers]] -to $outputs] \
    "input to output" [list -from $inputs -to $outputs]]
if {$scope eq "flat"} {
    lappend path_groups "top register to register" [list -from $top_registers -to $top_ends]
}
foreach lane [lsort -integer [dict keys $slice_registers]] {
    set name [expr {$scope eq "slice" ? "register to register" : "[lane_row $lane] inside slice"}]
    lappend path_groups $name [list -from [dict get $slice_registers $lane] -to [dict get $slice_ends $lane]]
}
if {$scope eq "flat"} {
    lappend path_groups \
        "top registers to slices" [list -from $top_registers -to [concat {*}[dict values $slice_ends]]] \
        "slices to top registers" [list -from [concat {*}[dict values $slice_registers]] -to $top_ends]
}

# worst slack, total negative slack and endpoints of a path group
# An endpoint counts once, at its worst path.
proc group_slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e30 -sort_by_slack {*}$args]
    set ends {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $ends $end]} { dict set ends $end [get_property $path slack] }
    }
    set tns 0.0
    set failing 0
    dict for {end slack} $ends {
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    list [expr {[dict size $ends] ? [lindex [dict values $ends] 0] : ""}] $tns $failing $ends
}

set design [expr {$scope eq "flat" ? "ragged_transposer" : "transposer_slice"}]
set clocks [expr {$estimate ? "ideal clock, no parasitics on the top's nets, estimate" : "propagated clock, extracted parasitics"}]
foreach {side name} {max setup min hold} {
    set file [open $out/$name.rpt w]
    puts $file $generated
    puts $file "$design, $mode mode, $corner corner, $name, $clocks\n"
    puts $file "Slack by path group\n"
    puts $file [format "%-36s %9s %10s %10s %9s" "path group" endpoints "WNS (ps)" "TNS (ps)" failing]
    set covered {}
    foreach {group arguments} $path_groups {
        lassign [group_slack $side {*}$arguments] wns tns failing ends
        if {$wns eq ""} {
            if {$group ne "input to output"} { error "path group $group has no $name paths" }
            puts $file [format "%-36s %9d %10s %10s %9s" $group 0 - - -]
            continue
        }
        puts $file [format "%-36s %9d %10s %10s %9d" $group [dict size $ends] [ps $wns] [ps $tns] $failing]
        set covered [dict merge $covered $ends]
    }
    if {[dict size $covered] != [dict get $endpoint_count $side]} {
        error "$name: path groups cover [dict size $covered] of [dict get $endpoint_count $side] endpoints"
    }
    puts $file "\nWorst paths\n"
    puts $file [dict get $worst_paths $side]
    close $file
}

# paths across each slice edge
# Lanes 0 to 3 form the north row and 4 to 7 the south row. The estimate
# times the insides of the slices later, with their trees.
if {$scope eq "flat"} {
    set crossing [open $out/crossing.rpt w]
    foreach lane [lsort -integer [dict keys $slices]] {
        set path [pattern [dict get $slices $lane]]
        set slice_in [get_pins $path/* -filter "direction == input && name != clk"]
        set slice_out [get_pins $path/* -filter "direction == output"]
        set registers [dict get $slice_registers $lane]
        set row [lane_row $lane]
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

# port groups at the slice pins
# Setup is judged at SS and hold at FF. In shift mode only the scan group
# carries a budget of its own.
if {$scope eq "flat"} {
    switch $corner {
        SS { lassign {max setup} side name }
        FF { lassign {min hold} side name }
        default { error "no port budget check at corner $corner" }
    }
    set port_groups [dict get {
        func {
            "ingress input" {ingress_valid ingress_data* ingress_side*}
            "ready output" {ingress_ready}
            "egress output" {egress_valid egress_data*}
            "credit input" {egress_credit}
            "descriptor, reset and error" {desc_valid desc_data* rst_n desc_credit error}
            "scan" {scan_in* scan_out*}
        }
        shift {
            "scan" {scan_in* scan_out*}
        }
    } $mode]
    set budgets [open $out/budgets.rpt w]
    puts $budgets $generated
    puts $budgets "$design, $mode mode, $corner corner, worst $name slack through the slice pins of each port group, $clocks\n"
    puts $budgets [format "%-4s %-5s %-28s %10s %9s  %s" lane row "port group" "slack (ps)" endpoints "startpoint -> endpoint"]
    foreach lane [lsort -integer [dict keys $slices]] {
        set path [pattern [dict get $slices $lane]]
        foreach {group names} $port_groups {
            set pins {}
            foreach name_pattern $names {
                set found [get_pins -quiet $path/$name_pattern]
                if {![llength $found]} { error "[dict get $slices $lane] has no pin $name_pattern" }
                lappend pins {*}$found
            }
            set result [worst $side -through $pins]
            record [lane_row $lane] "$group pins" $name $result
            set row [expr {$lane < 4 ? "north" : "south"}]
            if {![llength $result]} {
                puts $budgets [format "%-4d %-5s %-28s %10s %9d  no paths  FAIL" $lane $row $group - 0]
                continue
            }
            lassign $result slack start end count
            puts $budgets [format "%-4d %-5s %-28s %10s %9d  %s -> %s  %s" $lane $row $group [ps $slack] $count \
                $start $end [expr {$slack < 0 ? "FAIL" : "PASS"}]]
        }
    }
    close $budgets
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
