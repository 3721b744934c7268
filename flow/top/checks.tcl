# Guards that stop the flow: incomplete constraints, slices out of place and
# supply pins or grids left open. A constraint that matches nothing stops the
# router itself.

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} { error "constraints are incomplete, see $report" }
}

proc check_slices {} {
    upvar #0 slice_master master
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master} { error "unexpected macro $name" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "slice $name is not fixed" }
        if {[$inst getOrient] ne "R0"} { error "slice $name is [$inst getOrient], not R0" }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { error "slice $name is off the manufacturing grid" }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "slice $name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "slices $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes] || [llength $boxes] % 2} { error "found [llength $boxes] slices, expected two full rows" }
}

# Before legalization the cells sit off the rails, so only the grid itself is
# traced then.
proc check_supplies {{legal 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are open" }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} { error "no supply net $net" }
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {![check_power_grid -net $net {*}$options]} { error "power grid of $net is broken" }
    }
}
