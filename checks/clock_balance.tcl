source [file join [file dirname [info script]] flat_load.tcl]

if {$estimate} { error "clock balance needs the top's clock tree and parasitics" }

set clock [lindex [all_clocks] 0]
set clock_name [get_full_name $clock]
set period [get_property $clock period]
set window [expr {max(0.05 * $period, 30.0)}]
set slice_limit $env(FLAT_BALANCE_LIMIT)

# early and late clock arrival at a pin
proc arrivals {pin} {
    global clock_name
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# clock arrival at a pin, midway between early and late
proc arrival {pin} {
    lassign [arrivals $pin] early late
    expr {($early + $late) / 2.0}
}

proc stats {values} {
    if {![llength $values]} { error "no clock pins to measure" }
    set sorted [lsort -real $values]
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end] [llength $values]
}

# clock pins by level
# Clock gates are no sinks of the tree, and the SRAMs are counted apart.
set top_times {}
set sinks {}
set slice_times {}
set sram_times {}
set time_of {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set name [get_full_name $pin]
    lassign [arrivals $pin] early late
    set time [expr {($early + $late) / 2.0}]
    dict set time_of $name $time
    dict set clock_pin_of [get_full_name $cell] $name
    set lane 0
    if {$scope eq "flat" && ![regexp {^gen_slice\[(\d+)\]\.u_slice/} $name -> lane]} {
        lappend top_times $time
        dict lappend sinks top [list $time $early $late]
    } elseif {[string match fakeram* $master]} {
        dict lappend sram_times $lane $time
        dict lappend sinks "$lane SRAMs" [list $time $early $late]
    } else {
        dict lappend slice_times $lane $time
        dict lappend sinks "$lane registers" [list $time $early $late]
    }
}

# registers on port paths
# rst_n has a bound that ignores clock latency, so its synchronizer is left out.
set port_registers {}
set from_ports [all_inputs -no_clocks]
if {$scope eq "flat"} { set from_ports [lsearch -all -inline -not -exact $from_ports [get_ports rst_n]] }
set ends {}
foreach path [find_timing_paths -from $from_ports -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    lappend ends [get_property $path startpoint]
}
foreach pin $ends {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin_of $cell]} { dict set port_registers [dict get $clock_pin_of $cell] 1 }
}
set port_registers [dict keys $port_registers]
if {![llength $port_registers]} { error "no registers on port paths" }

# registers that the sign-off configurations list as clocked apart on purpose
# (flat only), judged on their own: they may be early, not late
set offset_patterns $env(FLAT_OFFSETS)
if {[string match *UNREADABLE* $offset_patterns]} { error "the offset registers of the sign-off configurations could not be read" }
set offset_registers {}
if {$scope eq "flat" && [llength $offset_patterns]} {
    set judged {}
    foreach name $port_registers {
        set cell [regsub {/[^/]+$} $name {}]
        set listed 0
        foreach pattern $offset_patterns {
            if {[string match $pattern $cell]} { set listed 1; break }
        }
        if {$listed} { lappend offset_registers $name } else { lappend judged $name }
    }
    set port_registers $judged
}

set summary [open $out/summary.txt w]
set failures 0
proc judge {text value limit} {
    global summary failures
    set verdict [expr {abs($value) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts $summary [format "%s, limit %s ps, %s" $text [ps $limit] $verdict]
}

# the slice alone
if {$scope eq "slice"} {
    lassign [stats [dict get $slice_times 0]] mean low high count
    lassign [stats [dict get $sram_times 0]] sram_mean sram_low sram_high sram_count
    puts $summary [format "%s slice registers  insertion %s ps, %s to %s ps, skew %s ps, %d pins" \
        $corner [ps $mean] [ps $low] [ps $high] [ps [expr {$high - $low}]] $count]
    puts $summary [format "%s slice SRAMs      insertion %s ps, %s to %s ps, %+.1f ps from the registers, %d pins" \
        $corner [ps $sram_mean] [ps $sram_low] [ps $sram_high] [expr {$sram_mean - $mean}] $sram_count]
    set worst 0.0
    foreach name $port_registers {
        set worst [expr {max($worst, abs([dict get $time_of $name] - $mean))}]
    }
    puts $summary [format "%s slice port registers within %s ps of the mean, %d registers" $corner [ps $worst] [llength $port_registers]]
}

# both levels
if {$scope eq "flat"} {
    lassign [stats $top_times] top_mean top_low top_high top_count
    puts $summary [format "%s top registers    mean %s ps, %s to %s ps, skew %s ps, %d pins" \
        $corner [ps $top_mean] [ps $top_low] [ps $top_high] [ps [expr {$top_high - $top_low}]] $top_count]

    if {![file exists $env(FLAT_ALONE)]} { error "missing the slice alone's summary $env(FLAT_ALONE)" }
    set file [open $env(FLAT_ALONE)]
    set found [regexp {slice registers\s+insertion (-?[0-9.]+) ps} [read $file] -> alone_insertion]
    close $file
    if {!$found} { error "no insertion delay of the slice alone in $env(FLAT_ALONE)" }

    foreach lane [lsort -integer [dict keys $slices]] {
        set row [expr {$lane < 4 ? "north" : "south"}]
        set pin_time [arrival [get_pins [pattern [dict get $slices $lane]]/clk]]
        lassign [stats [dict get $slice_times $lane]] mean low high count
        judge [format "%s lane %d %s  clock pin %s ps, insertion %s ps here and %s ps alone, pin plus insertion %s ps, %+.1f ps from the top registers" \
            $corner $lane $row [ps $pin_time] [ps [expr {$mean - $pin_time}]] [ps $alone_insertion] \
            [ps [expr {$pin_time + $alone_insertion}]] [expr {$mean - $top_mean}]] [expr {$mean - $top_mean}] $slice_limit
    }

    set worst_name ""
    set worst 0.0
    foreach name $port_registers {
        set offset [expr {[dict get $time_of $name] - $top_mean}]
        if {$worst_name eq "" || abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
    }
    judge [format "%s port registers  %d on the top's port paths, worst %s at %+.1f ps from the top registers" \
        $corner [llength $port_registers] $worst_name $worst] $worst $window

    if {[llength $offset_patterns]} {
        if {![llength $offset_registers]} { error "no port register matches the listed offsets: $offset_patterns" }
        set offsets [lmap name $offset_registers { expr {[dict get $time_of $name] - $top_mean}}]
        set latest [tcl::mathfunc::max {*}$offsets]
        set verdict [expr {$latest <= $window ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts $summary [format "%s offset registers %d listed as clocked ahead, %+.1f to %+.1f ps from the top registers, none later than %s ps, %s" \
            $corner [llength $offset_registers] [tcl::mathfunc::min {*}$offsets] $latest [ps $window] $verdict]
    }
}

# insertion delay by level
proc insertion {arrivals} {
    if {![llength $arrivals]} { error "no clock pins to measure" }
    set nominal [lsort -real [lmap item $arrivals { lindex $item 0 }]]
    set early [tcl::mathfunc::min {*}[lmap item $arrivals { lindex $item 1 }]]
    set late [tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 2 }]]
    list [llength $nominal] [lindex $nominal 0] [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}] \
        [lindex $nominal end] $early $late
}

set levels {}
if {$scope eq "slice"} {
    lappend levels "slice alone, registers" [dict get $sinks "0 registers"] \
        "slice alone, SRAMs" [dict get $sinks "0 SRAMs"] \
        "slice alone, all" [concat [dict get $sinks "0 registers"] [dict get $sinks "0 SRAMs"]]
} else {
    lappend levels "top registers" [dict get $sinks top]
    set in_place {}
    foreach lane [lsort -integer [dict keys $slices]] {
        set row [expr {$lane < 4 ? "north" : "south"}]
        lappend levels "lane $lane $row, registers" [dict get $sinks "$lane registers"] \
            "lane $lane $row, SRAMs" [dict get $sinks "$lane SRAMs"]
        lappend in_place {*}[dict get $sinks "$lane registers"] {*}[dict get $sinks "$lane SRAMs"]
    }
    lappend levels "slices in place, all" $in_place
}

set table [open $out/insertion.rpt w]
puts $table $generated
puts $table "[expr {$scope eq "slice" ? "transposer_slice" : "ragged_transposer"}], func mode, $corner corner, clock insertion delay from the clk port\n"
puts $table [format "%-28s %6s %9s %9s %9s %11s %11s" sinks pins "min (ps)" "mean (ps)" "max (ps)" "early (ps)" "late (ps)"]
foreach {level arrivals} $levels {
    lassign [insertion $arrivals] count low mean high early late
    puts $table [format "%-28s %6d %9s %9s %9s %11s %11s" $level $count [ps $low] [ps $mean] [ps $high] [ps $early] [ps $late]]
}
puts $table "\nmin, mean and max are nominal, midway between early and late arrival. early is the"
puts $table "earliest and late the latest arrival with the derates of the SDC."
close $table

foreach {level arrivals} $levels {
    if {![string match "* all" $level] && $level ne "top registers"} continue
    lassign [insertion $arrivals] count low mean high
    puts $summary [format "%s insertion %-22s %s to %s ps, mean %s ps, %d pins" \
        $corner [string map {", all" ""} $level] [ps $low] [ps $high] [ps $mean] $count]
}
close $summary

puts [exec cat $out/summary.txt]
if {$failures} { error "clock balance $corner: $failures figures over their limits" }
