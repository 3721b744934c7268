# Clock sinks ahead of the mean, for the speed grade's port registers: a
# register that takes an input port into D, clocked at the mean arrival,
# needs hold buffers for the port's zero minimum delay, and those cost about
# three times their fast-corner delay at the slow corner.
#
# A clock gate's clock pin goes up the tree by the given number of levels
# (or to the clock port), which takes those buffers' delay off every register
# behind it. Registers on a leaf net go in groups: each group gets a buffer of
# its own (the given master, else one like the buffer that many levels above
# the leaf), placed at the
# group's centre and driven from that buffer's input, which takes that many
# levels off with a light load. Moving the registers onto the upper net itself
# loaded it with their wires and clocked them later at the fast corner (grade
# trial). The sign-off configuration lists the registers as offset.
proc clock_ahead {patterns levels master report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $report_file w]
    set groups [dict create]
    foreach pattern $patterns {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            incr found
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL"} { error "[$inst getName] has no CLK pin" }
            set net [$pin getNet]
            set driver [clock_driver $net [$inst getName]]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                # up the tree by the gate's levels, or to the clock port
                set up_net $net
                for {set level 0} {$level < $levels} {incr level} {
                    set up_driver [$up_net getFirstOutput]
                    if {$up_driver eq "NULL"} break
                    set up_net [[[$up_driver getInst] findITerm A] getNet]
                }
                $pin disconnect
                $pin connect $up_net
                puts $report [format "%-50s gate   %s -> %s" [$inst getName] [$net getName] [$up_net getName]]
            } else {
                dict lappend groups [$net getName] $inst
            }
        }
        if {!$found} { error "no instance matches $pattern" }
    }

    set count 0
    dict for {leaf_name members} $groups {
        set leaf_net [$block findNet $leaf_name]
        set upper [clock_driver $leaf_net [[lindex $members 0] getName]]
        for {set level 0} {$level < $levels} {incr level} {
            set upper [clock_driver [[$upper findITerm A] getNet] [$upper getName]]
        }
        set source_net [[$upper findITerm A] getNet]
        set name clkbuf_ahead_$count
        set buffer_master [expr {$master eq "" ? [$upper getMaster] : [[ord::get_db] findMaster $master]}]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block clknet_ahead_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach inst $members {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $net
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        puts $report [format "%-50s %d registers, %s from %s (was %s)" $name [llength $members] \
            [$buffer_master getName] [$source_net getName] $leaf_name]
        incr count
    }
    close $report
    puts "clock sinks ahead of the mean: [dict size $groups] register groups"
}

proc clock_driver {net sink} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "the clock of $sink comes from no clock buffer"
    }
    return [$driver getInst]
}
