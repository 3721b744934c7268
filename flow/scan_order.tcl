# Scan chains ordered again after the clock tree, for both levels.
#
# The stitch after global placement orders each chain by location, before any
# clock tree exists, so a link often joins two flops on different leaf nets of
# the tree (or behind different clock gates) and reads their skew as hold. Once
# the tree is built, each chain keeps its flops, its first flop and its last
# flop, and its inner flops are sorted again: flops on one leaf net stand
# together, the leaf nets in the order in which the chain met them (the mean of
# their flops' places in the old order), and the flops of one leaf net in their
# old order. Links then join flops that share their last clock buffer, except
# where the chain passes from one leaf net to the next.
#
# Usage, after clock_tree_synthesis and before timing repair:
#   order_scan_chains $block $ports $report_file
# $ports lists the indices i of the chains' ports scan_in[i] and scan_out[i].

proc scan_is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

proc scan_flop_on {net} {
    # the scan flop whose SI a net reaches, through buffers and the inverter
    # pairs that repair puts in their place
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_is_repeater $inst]} {
            set found [scan_flop_on [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc scan_chain_flops {block chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }
    set flops {}
    set seen [dict create]
    set flop [scan_flop_on [$bterm getNet]]
    while {$flop ne ""} {
        if {[dict exists $seen [$flop getName]]} { error "scan chain $chain loops at [$flop getName]" }
        dict set seen [$flop getName] 1
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
        set flop [scan_flop_on $net]
    }
    if {[llength $flops] < 3} { error "scan chain $chain has [llength $flops] flops" }
    return $flops
}

proc order_scan_chains {block ports report_file} {
    set report [open $report_file w]
    puts $report "chain flops leaf_nets links_across_leaf_nets_before after"
    set moved_total 0
    foreach chain $ports {
        set flops [scan_chain_flops $block $chain]
        set count [llength $flops]
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set inner [lrange $flops 1 end-1]

        # leaf net of each flop and the mean old place of each leaf net
        set sum [dict create]
        set number [dict create]
        set keyed {}
        set index 1
        foreach flop $inner {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            dict incr number $leaf
            dict set sum $leaf [expr {([dict exists $sum $leaf] ? [dict get $sum $leaf] : 0) + $index}]
            lappend keyed [list $flop $leaf $index]
            incr index
        }
        set sorted {}
        foreach item $keyed {
            lassign $item flop leaf index
            lappend sorted [list $flop [expr {double([dict get $sum $leaf]) / [dict get $number $leaf]}] $leaf $index]
        }
        # mean place, then leaf net name for equal means, then old place
        set sorted [lsort -integer -index 3 $sorted]
        set sorted [lsort -index 2 $sorted]
        set sorted [lsort -real -index 1 $sorted]
        set order [list $first]
        foreach item $sorted { lappend order [lindex $item 0] }
        lappend order $last

        set before 0
        set after 0
        foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
            if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr before }
        }
        foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
            if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr after }
        }

        # stitch again: each inner and the last flop takes the QN of the one before
        set moved 0
        set old_nets {}
        foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
            set si [$flop findITerm SI]
            set qn [$previous findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$previous getName]_scan_q"]
                $qn connect $net
            }
            if {[$si getNet] eq $net} continue
            lappend old_nets [$si getNet]
            $si disconnect
            $si connect $net
            incr moved
        }
        # buffers left without loads on the old links go, back to their driver
        foreach net $old_nets { scan_drop_dead_buffers $block $net }
        set moved_total [expr {$moved_total + $moved}]

        # the walk must find the same flops again, first and last unchanged
        set check [scan_chain_flops $block $chain]
        if {[llength $check] != $count || [lindex $check 0] ne $first || [lindex $check end] ne $last} {
            error "scan chain $chain changed its flops in the new order"
        }
        set leaves [llength [dict keys $number]]
        puts $report "$chain $count $leaves $before $after"
        puts "scan chain $chain: $count flops on $leaves leaf nets, links across leaf nets $before before, $after after"
    }
    close $report
    return $moved_total
}

proc scan_drop_dead_buffers {block net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]]} return
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads} return
    if {$driver ne "" && [scan_is_repeater $driver]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        scan_drop_dead_buffers $block $input
    } elseif {$driver eq ""} {
        odb::dbNet_destroy $net
    }
}
