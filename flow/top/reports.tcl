# worst setup and hold at each corner, limits and skew of a stage
proc report_stage {stage} {
    upvar #0 reports reports corners corners
    set file $reports/${stage}_timing.txt
    set channel [open $file w]
    foreach corner $corners {
        foreach {side name} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
                set value [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $value < $worst} { set worst $value }
            }
            set slack [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
            puts $channel [format "%-3s %-6s worst slack %8s ps" $corner $name $slack]
        }
    }
    puts $channel [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
    clock_balance $reports/${stage}_clock.txt
    puts [read [set channel [open $file]]][close $channel]
    puts [read [set channel [open $reports/${stage}_clock.txt]]][close $channel]
}

# early and late arrival of the rising clock at a pin, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin] in $corner"
    }
    list $early $late
}

# a slice's insertion delay at one corner: the middle of its earliest and
# latest clock tree paths in the view, at the slew on its clock pin, rise and
# fall taken together
proc view_latency {file slew} {
    upvar #0 view_tables tables
    if {![info exists tables($file)]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set index {}
        regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index
        set start [string first {pin("clk")} $text]
        set rows {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $kind" $text $start]
            foreach edge {cell_rise cell_fall} {
                set pattern [string map [list EDGE $edge] {EDGE\(template_2\)\s*\{\s*values\("([^"]+)"\)}]
                regexp -start $at $pattern $text -> values
                lappend rows [split $values ,]
            }
        }
        set tables($file) [list [split $index ,] $rows]
    }
    lassign $tables($file) index rows
    set total 0.0
    foreach row $rows {
        set last [expr {[llength $index] - 1}]
        set position 0
        while {$position < $last - 1 && $slew > [lindex $index [expr {$position + 1}]]} { incr position }
        set x0 [lindex $index $position]
        set x1 [lindex $index [expr {$position + 1}]]
        set y0 [lindex $row $position]
        set y1 [lindex $row [expr {$position + 1}]]
        set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    expr {$total / [llength $rows]}
}

# each slice's clock pin plus the slice's own insertion delay, against the
# mean arrival at the top's own registers
proc clock_balance {file} {
    upvar #0 corners corners slice_libs slice_libs slice_master slice_master
    set port_registers [dict create]
    foreach path [concat \
            [find_timing_paths -from [all_inputs] -to [all_registers] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] \
            [find_timing_paths -from [all_registers] -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]] {
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            catch { dict set port_registers [get_full_name [$end instance]] 1 }
        }
    }
    set channel [open $file w]
    foreach corner $corners {
        set sinks {}
        set port_sinks {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            if {[get_property [$pin instance] is_macro]} continue
            lassign [clock_arrival $pin $corner] early late
            lappend sinks [expr {($early + $late) / 2}]
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_sinks [expr {($early + $late) / 2}] }
        }
        set sinks [lsort -real $sinks]
        set port_sinks [lsort -real $port_sinks]
        set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
        puts $channel [format "%s  top registers %d: mean %.1f ps, earliest %.1f, latest %.1f, skew %.1f" \
            $corner [llength $sinks] $mean [lindex $sinks 0] [lindex $sinks end] [expr {[lindex $sinks end] - [lindex $sinks 0]}]]
        if {[llength $port_sinks]} {
            puts $channel [format "%s  registers on port paths %d: %+.1f to %+.1f ps from the mean" \
                $corner [llength $port_sinks] [expr {[lindex $port_sinks 0] - $mean}] [expr {[lindex $port_sinks end] - $mean}]]
        }
        set errors {}
        set slices [lsort [lmap cell [get_cells -filter "ref_name == $slice_master" *] { get_full_name $cell }]]
        foreach cell $slices {
            set pin [get_pins $cell/clk]
            lassign [clock_arrival $pin $corner] early late
            set arrival [expr {($early + $late) / 2}]
            set slew [get_property $pin slew_max]
            set latency [view_latency [dict get $slice_libs $corner] $slew]
            set error [expr {$arrival + $latency - $mean}]
            lappend errors $error
            puts $channel [format "%s  %-10s pin %6.1f ps + slice %6.1f = %6.1f, %+6.1f from the mean, slew %5.1f" \
                $corner $cell $arrival $latency [expr {$arrival + $latency}] $error $slew]
        }
        puts $channel [format "%s  slice registers against the mean: %+.1f to %+.1f ps" \
            $corner [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
    }
    close $channel
}

# each slice's clock pin plus its own insertion delay, less the mean arrival at
# the top's registers, at one corner
proc slice_clock_errors {corner} {
    upvar #0 slice_libs slice_libs slice_master slice_master
    set sinks {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        lassign [clock_arrival $pin $corner] early late
        lappend sinks [expr {($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    set errors {}
    foreach cell [lsort [lmap cell [get_cells -filter "ref_name == $slice_master" *] { get_full_name $cell }]] {
        set pin [get_pins $cell/clk]
        lassign [clock_arrival $pin $corner] early late
        set latency [view_latency [dict get $slice_libs $corner] [get_property $pin slew_max]]
        dict set errors $cell [expr {($early + $late) / 2 + $latency - $mean}]
    }
    return $errors
}

# The tree builder takes each slice's clock pin as one sink with the view's
# insertion delay, and can leave a pin tens of ps ahead of the others. A slice
# that arrives earlier than the reference by more than the tolerance gets a
# clock buffer ahead of its pin, at the leaf driver in the middle channel, and
# one that arrives later takes its clock from one level further up the tree.
# The reference is the median of the slices (median) or a number of ps after
# the mean of the top's registers. Of the clock buffer sizes that keep the pin's slew within
# that of the other slice pins, the one that brings the slice nearest the
# reference is kept, and the buffer is taken out again if none brings it
# nearer than it was. Wires are estimated from placement (placement) or from
# global routes (global_routing), which are routed again for each try.
# With global routes, the caller has opened an incremental routing session;
# each estimate routes what changed and opens the next one.
proc balance_estimate {estimate} {
    if {$estimate eq "global_routing"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
}

proc balance_slice_clocks {corner tolerance rounds {reference median} {estimate placement}} {
    upvar #0 clock_buffers buffers
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set done {}
    for {set round 0} {$round < $rounds} {incr round} {
        balance_estimate $estimate
        set errors [slice_clock_errors $corner]
        set values [lsort -real [dict values $errors]]
        set count [llength $values]
        set median [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2}]
        if {$reference ne "median"} { set median [expr {double($reference)}] }
        puts [format "slice clocks, %s round %d: %s, reference %+.1f ps" $corner $round \
            [join [lmap {cell error} $errors { format "%s %+.1f" [regsub {^gen_slice\[(\d+)\].*} $cell {lane \1}] $error }] ", "] $median]
        set early [dict keys [dict filter $errors script {cell error} {
            expr {$error < $median - $tolerance && $cell ni $done}
        }]]
        set late [dict keys [dict filter $errors script {cell error} {
            expr {$error > $median + $tolerance && $cell ni $done}
        }]]
        if {![llength $early] && ![llength $late]} break

        # a late slice takes its clock from one level further up the tree,
        # where that brings it nearer the reference
        foreach cell $late {
            set iterm [[$block findInst $cell] findITerm clk]
            set old_net [$iterm getNet]
            set driver [$old_net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                lappend done $cell
                continue
            }
            set up_net [[[$driver getInst] findITerm A] getNet]
            set before [expr {abs([dict get $errors $cell] - $median)}]
            $iterm disconnect
            $iterm connect $up_net
            balance_estimate $estimate
            set distance [expr {abs([dict get [slice_clock_errors $corner] $cell] - $median)}]
            if {$distance < $before} {
                puts [format "%s: clocked from %s, one level up, %.1f ps from the reference, was %.1f" \
                    $cell [$up_net getName] $distance $before]
                incr added
                # the buffer that drove the slice alone goes
                if {![llength [$old_net getITerms]] || [llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy [$driver getInst]
                    odb::dbNet_destroy $old_net
                }
            } else {
                $iterm disconnect
                $iterm connect $old_net
                lappend done $cell
                puts [format "%s: one level up brings it no nearer the reference than %.1f ps" $cell $before]
            }
        }

        # no pin slower than the slowest slice clock pin that the tree built
        set slew_limit [tcl::mathfunc::max {*}[lmap cell [dict keys $errors] { get_property [get_pins $cell/clk] slew_max }]]
        foreach cell $early {
            set iterm [[$block findInst $cell] findITerm clk]
            set old_net [$iterm getNet]
            set driver [$old_net getFirstOutput]
            if {$driver eq "NULL"} { error "no driver on the clock net of $cell" }
            set origin [[$driver getInst] getLocation]
            set name [regsub {^gen_slice\[(\d+)\].*} $cell {slice\1_clock_delay}]
            for {set copy 2} {[$block findInst $name] ne "NULL"} {incr copy} {
                set name [regsub {^gen_slice\[(\d+)\].*} $cell "slice\\1_clock_delay_$copy"]
            }
            set buffer [insert_buffer -load_pins [get_pins $cell/clk] -buffer_cell [lindex $buffers 0] \
                -buffer_name $name -net_name $name \
                -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]]
            set inst [$block findInst [get_full_name $buffer]]
            # the slice clock nets keep to their layers (nets.tcl)
            if {[info procs hold_slice_clocks_high] ne ""} { hold_slice_clocks_high }
            set before [expr {abs([dict get $errors $cell] - $median)}]
            set best {}
            foreach master $buffers {
                $inst swapMaster [$db findMaster $master]
                balance_estimate $estimate
                if {[get_property [get_pins $cell/clk] slew_max] > $slew_limit} continue
                set distance [expr {abs([dict get [slice_clock_errors $corner] $cell] - $median)}]
                if {![llength $best] || $distance < [lindex $best 1]} { set best [list $master $distance] }
            }
            lassign [concat $best {{} 1e30}] master distance
            if {$distance < $before} {
                $inst swapMaster [$db findMaster $master]
                puts [format "%s: %s ahead of its clock pin, %.1f ps from the reference, was %.1f" $cell $master $distance $before]
                incr added
            } else {
                set new_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $old_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $new_net
                lappend done $cell
                puts [format "%s: no buffer brings it nearer the reference than %.1f ps" $cell $before]
            }
        }
        detailed_placement
    }
    puts "slice clocks balanced with $added buffers"
}
