# Hold repair by endpoint class, for both levels.
#
# Each class of endpoint is repaired to a target of its own, derived in the
# plan (Hold targets) from what routing, fill and extraction took from hold
# slack between the stage that repairs and sign-off:
#   scan links (SI of a scan flop fed by another)           hold_target_scan
#   register inputs, SRAM inputs and port paths             hold_target_data
# The first pass repairs every endpoint but the scan links to the data target,
# with the scan flops' SI checks cut for the pass. The second pass, with them
# back, repairs what still lies under the scan target, which in practice is
# the scan links alone. Both targets are slack over the clock's hold
# uncertainty, which stays as the constraints give it.
#
# Usage: repair_hold_by_class $scan_target $data_target $buffer_percent $report
# Stops with an error where a pass leaves an endpoint under 0 ps at either
# corner, or where it used its whole buffer allowance.

proc hold_worst {corner} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    return $count
}

proc hold_link_source {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return 1 }
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            return [hold_link_source [[$inst findITerm A] getNet]]
        }
        return 0
    }
    return 0
}

proc repair_hold_by_class {scan_target data_target buffer_percent report_file} {
    set block [ord::get_db_block]
    # the scan links: scan flops whose SI another scan flop drives, through
    # repeaters; a chain's first flop, fed from its scan port, is a port path
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[hold_link_source [[$inst findITerm SI] getNet]]} { lappend scan_flops [$inst getName] }
    }
    set report [open $report_file w]
    set limit [expr {int([llength [$block getInsts]] * $buffer_percent / 100.0)}]

    # pass 1: data target, scan links left out
    set before [hold_buffer_count]
    if {[llength $scan_flops]} { set_disable_timing -from CLK -to SI [get_cells $scan_flops] }
    repair_timing -hold -hold_margin $data_target -max_buffer_percent $buffer_percent -hold_missed_only
    set data_added [expr {[hold_buffer_count] - $before}]
    set data_ss [hold_worst ss]
    set data_ff [hold_worst ff]
    if {[llength $scan_flops]} { unset_disable_timing -from CLK -to SI [get_cells $scan_flops] }

    # pass 2: scan target, every endpoint
    set before [hold_buffer_count]
    repair_timing -hold -hold_margin $scan_target -max_buffer_percent $buffer_percent -hold_missed_only
    set scan_added [expr {[hold_buffer_count] - $before}]
    set all_ss [hold_worst ss]
    set all_ff [hold_worst ff]

    puts $report "pass target_ps buffers_added limit worst_ss_ps worst_ff_ps"
    puts $report [format "data %.1f %d %d %.2f %.2f" $data_target $data_added $limit $data_ss $data_ff]
    puts $report [format "scan %.1f %d %d %.2f %.2f" $scan_target $scan_added $limit $all_ss $all_ff]
    close $report
    puts [format "hold repair: data pass %d buffers (worst %.1f ps SS, %.1f ps FF without scan links), scan pass %d buffers (worst %.1f ps SS, %.1f ps FF)" \
        $data_added $data_ss $data_ff $scan_added $all_ss $all_ff]
    foreach added [list $data_added $scan_added] {
        if {$added >= $limit} { error "hold repair used its whole allowance of $limit buffers" }
    }
    foreach slack [list $all_ss $all_ff] {
        if {$slack < 0} { error "hold repair left an endpoint at $slack ps" }
    }
}
