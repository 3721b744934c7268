set ::eco_cells {}
array set ::eco_nets {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: net [$net getName] has no driving cell"
}

# the gate in front of a register pin, which must be of the expected cell
proc driver_of {name pin master} {
    set gate [[driver [pin_net [find_inst $name] $pin]] getInst]
    if {[[$gate getMaster] getName] ne $master} {
        error "eco: $name/$pin is driven by [[$gate getMaster] getName], not $master"
    }
    return $gate
}

proc touch {net} { set ::eco_nets([$net getName]) 1 }

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    $net setSigType SIGNAL
    touch $net
    return $net
}

# a new cell with its pins on the nets given, placed on the first instance
# that it connects to for now
proc add_cell {master name connections} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect $net
        touch $net
    }
    lappend ::eco_cells $inst
    return $inst
}

proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# the scan input that a register output feeds directly
proc chain_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { error "eco: [$net getName] feeds [llength $loads] scan inputs" }
    return [lindex $loads 0]
}

# the output of an inverter that the net already feeds
proc inverted {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match INV* [$master getName]] && [$iterm isInputSignal]} {
            return [pin_net [$iterm getInst] Y]
        }
    }
    error "eco: [$net getName] feeds no inverter"
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc place_on {inst reference} {
    set box [$reference getBBox]
    place_at $inst [$box xMin] [$box yMin]
}

proc center_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# loads sorted by y, then x, and cut into groups of at most size, each
# behind a buffer at the group's center
proc buffer_tree {root loads size prefix} {
    set keyed {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend keyed [list [$box yMin] [$box xMin] $iterm]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $keyed] + $size - 1) / $size}]
    set per [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
        set net [new_net [string map {eco_causal_ causal_} $prefix]_$group]
        set buffer [add_cell BUFx4_ASAP7_75t_R ${prefix}_$group [list A $root Y $net]]
        set insts {}
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm connect $net
            lappend insts [$iterm getInst]
        }
        place_at $buffer {*}[center_of $insts]
    }
}

proc write_names {file names} {
    file mkdir [file dirname $file]
    set channel [open $file w]
    foreach name [lsort $names] { puts $channel $name }
    close $channel
}

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $names] == 0} { error "eco: $file lists nothing" }
    return $names
}

proc is_filler {inst} { string match FILLER* [[$inst getMaster] getName] }

# 5 um bins around a point, for quick neighbourhood tests
proc bin_of {x y} { list [expr {$x / 5000}] [expr {$y / 5000}] }
