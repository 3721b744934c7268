# Slice clock pins brought to the top's registers on the routed wires, at SS
# and FF together. The estimates of the clock tree stage price the long
# slice clock nets on M5, while they are routed on M6 and M7, so a slice that
# was balanced there arrives up to 27 ps early at FF once routed. Each slice
# that misses its target at either corner gets a clock buffer, or a chain of
# two, in front of its clock pin. Candidates are compared on placement
# estimates, as a change against the same estimate without them. The caller
# routes the chosen ones, extracts and measures again.

# a slice's insertion delay in its view, with the registers' mean weighted
# between the earliest and latest clock tree paths
proc view_latency_weighted {file slew weight} {
    upvar #0 view_tables tables
    view_latency $file $slew
    lassign $tables($file) index rows
    set values {}
    foreach row $rows {
        set last [expr {[llength $index] - 1}]
        set position 0
        while {$position < $last - 1 && $slew > [lindex $index [expr {$position + 1}]]} { incr position }
        set x0 [lindex $index $position]
        set x1 [lindex $index [expr {$position + 1}]]
        set y0 [lindex $row $position]
        set y1 [lindex $row [expr {$position + 1}]]
        lappend values [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    lassign $values min_rise min_fall max_rise max_fall
    set early [expr {($min_rise + $min_fall) / 2}]
    set late [expr {($max_rise + $max_fall) / 2}]
    expr {$early + $weight * ($late - $early)}
}

# each slice's registers against the mean of the top's registers, at one
# corner
proc routed_slice_errors {corner} {
    upvar #0 slice_libs slice_libs slice_master slice_master slice_latency_weight weight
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
        set latency [view_latency_weighted [dict get $slice_libs $corner] [get_property $pin slew_max] [dict get $weight $corner]]
        dict set errors $cell [expr {($early + $late) / 2 + $latency - $mean}]
    }
    return $errors
}

proc slice_cost {ss ff} {
    upvar #0 eco_slice_targets targets
    expr {max(abs($ss - [dict get $targets ss]), abs($ff - [dict get $targets ff]))}
}

proc report_slice_errors {channel label ss ff} {
    foreach cell [dict keys $ss] {
        puts $channel [format "%-14s %-22s SS %+6.1f ps, FF %+6.1f ps" $label $cell [dict get $ss $cell] [dict get $ff $cell]]
    }
}

# a chain of buffers in front of a slice's clock pin, placed at the pin's
# driver in the channel, so that the last one drives the net up to the pin;
# the nets keep to M6 and M7 (nets.tcl)
proc insert_slice_chain {cell masters} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set iterm [[$block findInst $cell] findITerm clk]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "no driver on the clock net of $cell" }
    lassign [[$driver getInst] getLocation] x y
    set lane [regsub {^gen_slice\[(\d+)\].*} $cell {\1}]
    set added {}
    foreach master $masters {
        set name slice${lane}_clock_trim
        for {set copy 2} {[$block findInst $name] ne "NULL"} {incr copy} { set name slice${lane}_clock_trim_$copy }
        set buffer [insert_buffer -load_pins [get_pins $cell/clk] -buffer_cell $master \
            -buffer_name $name -net_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        lappend added [$block findInst [get_full_name $buffer]]
    }
    hold_slice_clocks_high
    detailed_placement
    return $added
}

proc remove_slice_chain {cell insts} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $cell] findITerm clk]
    set source [[[lindex $insts 0] findITerm A] getNet]
    $iterm disconnect
    foreach inst $insts {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $iterm connect $source
}

proc balance_routed_slices {report} {
    upvar #0 eco_slice_candidates candidates eco_slice_tolerance tolerance
    set block [ord::get_db_block]
    set ss [routed_slice_errors ss]
    set ff [routed_slice_errors ff]
    report_slice_errors $report "routed" $ss $ff

    set lanes {}
    foreach cell [dict keys $ss] {
        if {[slice_cost [dict get $ss $cell] [dict get $ff $cell]] > $tolerance} { lappend lanes $cell }
    }
    if {![llength $lanes]} { return {} }

    # changes on placement estimates, every lane with the same chain at once;
    # only the chains move when they are legalized
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    estimate_parasitics -placement
    set base_ss [routed_slice_errors ss]
    set base_ff [routed_slice_errors ff]
    set best [dict create]
    foreach cell $lanes {
        dict set best $cell [list {} [slice_cost [dict get $ss $cell] [dict get $ff $cell]] 0.0 0.0]
    }
    foreach chain $candidates {
        set inserted [dict create]
        foreach cell $lanes { dict set inserted $cell [insert_slice_chain $cell $chain] }
        estimate_parasitics -placement
        set try_ss [routed_slice_errors ss]
        set try_ff [routed_slice_errors ff]
        foreach cell $lanes {
            set new_ss [expr {[dict get $ss $cell] + [dict get $try_ss $cell] - [dict get $base_ss $cell]}]
            set new_ff [expr {[dict get $ff $cell] + [dict get $try_ff $cell] - [dict get $base_ff $cell]}]
            set cost [slice_cost $new_ss $new_ff]
            if {$cost < [lindex [dict get $best $cell] 1]} { dict set best $cell [list $chain $cost $new_ss $new_ff] }
            remove_slice_chain $cell [dict get $inserted $cell]
        }
    }

    set added {}
    dict for {cell choice} $best {
        lassign $choice chain cost new_ss new_ff
        if {![llength $chain]} {
            puts $report [format "%-22s no chain brings it nearer its targets" $cell]
            continue
        }
        lappend added {*}[insert_slice_chain $cell $chain]
        puts $report [format "%-22s %s, expected SS %+6.1f ps, FF %+6.1f ps" $cell [join $chain " + "] $new_ss $new_ff]
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return $added
}
