# Long nets at a slice pin (the crossings over the other slice of a column,
# and the scan and descriptor nets to the far columns) are held to M6 and M7.
# Their low resistance is what the port budgets were derived for, and the
# estimates before global routing would otherwise price them on the average
# layer and buffer them far more than they need.
proc hold_long_nets_high {} {
    upvar #0 long_net_span span long_net_layers layers
    set block [ord::get_db_block]
    set limit [expr {$span * [$block getDbUnitsPerMicron]}]
    set held 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set on_slice 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set on_slice 1 }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {!$on_slice || [llength $xs] < 2} continue
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length < $limit} continue
        set_net_routing -layers $layers [$net getName]
        incr held
    }
    puts "held $held long nets at the slices to $layers"
}

# The leaf nets to the slices' clock pins run up the vertical channels to a
# pin of about 7 fF. On M6 and M7 their slew stays under the clock limit.
# Other clock nets keep the full range: holding the trunks high as well put
# 450 gcell edges of the strips over their adjusted capacity.
proc hold_slice_clocks_high {} {
    upvar #0 long_net_layers layers
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm clk] getNet]
        if {$net ne "NULL"} { set_net_routing -layers $layers [$net getName] }
    }
}
