source $env(TOP_CHECK_SETTINGS)

foreach file $lef_files { read_lef $file }
read_def $env(TOP_CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    upvar #0 failures failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}

proc um {value} {
    upvar #0 dbu dbu
    format %.3f [expr {$value / double($dbu)}]
}

# the port behind a net, directly or through a chain of buffers and inverters
proc port_of {net {depth 0}} {
    if {$net eq "NULL" || $depth > 8} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set signals [lmap pin [$inst getITerms] { expr {[$pin getSigType] in {POWER GROUND} ? [continue] : $pin} }]
        if {[llength $signals] != 2} continue
        foreach other $signals {
            if {$other eq $iterm} continue
            set port [port_of [$other getNet] [expr {$depth + 1}]]
            if {$port ne ""} { return $port }
        }
    }
    return ""
}

# slices
set slices {}
set masters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend slices $inst
    lappend masters [[$inst getMaster] getName]
}
set masters [lsort -unique $masters]
result "slice abstract" [expr {$masters eq [list $slice_master]}] "masters {$masters}"

set orients [lsort -unique [lmap inst $slices { $inst getOrient }]]
result "slice orientation" [expr {$orients eq "R0"}] "orientations {$orients}"

set xs [lsort -integer -unique [lmap inst $slices { lindex [$inst getLocation] 0 }]]
set ys [lsort -integer -unique [lmap inst $slices { lindex [$inst getLocation] 1 }]]
set columns [llength $xs]
result "slice rows" [expr {[llength $ys] == 2 && [llength $slices] == 2 * $columns && $columns == 4}] \
    "[llength $slices] slices in [llength $ys] rows and $columns columns"

set master [[ord::get_db] findMaster $slice_master]
set width [$master getWidth]
set height [$master getHeight]

# lanes by connectivity: 0 to 3 in the north row, 4 to 7 in the south row, west to east
set lane_ok 1
set lanes [dict create]
foreach inst $slices {
    set port [port_of [[$inst findITerm ingress_valid] getNet]]
    if {![regexp {^ingress_valid\[(\d+)\]$} $port -> lane]} {
        set lane_ok 0
        continue
    }
    dict set lanes $lane $inst
    lassign [$inst getLocation] x y
    set want_y [expr {$lane < $columns ? [lindex $ys end] : [lindex $ys 0]}]
    set want_x [lindex $xs [expr {$lane % $columns}]]
    if {$x != $want_x || $y != $want_y} { set lane_ok 0 }
}
result "lane order" [expr {$lane_ok && $columns > 0 && [dict size $lanes] == 2 * $columns}] \
    "lanes 0 to [expr {$columns - 1}] north, the rest south, west to east"

# channels
set grid_ok [expr {[llength $ys] == 2 && $columns >= 2}]
if {!$grid_ok} {
    result "channel widths" 0 "no grid of slices to measure"
    result "vertical channels" 0 "no grid of slices to measure"
} else {
    set gaps {}
    for {set index 1} {$index < [llength $xs]} {incr index} {
        lappend gaps [expr {[lindex $xs $index] - [lindex $xs [expr {$index - 1}]] - $width}]
    }
    set row_gap [expr {[lindex $ys 1] - [lindex $ys 0] - $height}]
    set limit [expr {round($channel_limit * $dbu)}]
    set widths [lmap gap [concat $gaps $row_gap] { um $gap }]
    set plain [expr {[llength [lsort -unique $gaps]] == 1}]
    result "channel widths" [expr {$plain && [tcl::mathfunc::max {*}$gaps $row_gap] <= $limit &&
        [tcl::mathfunc::min {*}$gaps $row_gap] > 0}] "{$widths} um, at most $channel_limit, columns alike"

    # vertical channels: a hard placement blockage over each, and no cell in it
    set blocked_ok 1
    set intruders 0
    foreach y $ys {
        for {set index 1} {$index < [llength $xs]} {incr index} {
            set x1 [expr {[lindex $xs [expr {$index - 1}]] + $width}]
            set x2 [lindex $xs $index]
            set y2 [expr {$y + $height}]
            set covered 0
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 &&
                    [$box yMin] <= $y && [$box yMax] >= $y2} { set covered 1 }
            }
            if {!$covered} { set blocked_ok 0 }
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y && [$box yMin] < $y2} { incr intruders }
            }
        }
    }
    result "vertical channels" [expr {$blocked_ok && !$intruders}] \
        "[expr {$blocked_ok ? "all" : "not all"}] under hard blockages, $intruders cells in them"
}

# pins on their edges
set die [$block getDieArea]
set edge_ok 0
set edge_bad {}
set lane_bad {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set edges {}
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    switch -glob $name {
        ingress_* { set want north }
        egress_* - mask_* { set want south }
        default { set want west }
    }
    if {$edges ne $want} {
        lappend edge_bad $name
        continue
    }
    incr edge_ok
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(ingress|egress)_(data|side|valid|ready|credit)\[(\d+)\]$} $name -> side kind bit]} {
        set lane [expr {$kind eq "data" ? $bit / 256 : ($kind eq "side" ? $bit / 24 : $bit)}]
        if {![dict exists $lanes $lane]} continue
        set x [lindex [[dict get $lanes $lane] getLocation] 0]
        if {$center < $x || $center > $x + $width} { lappend lane_bad $name }
    } elseif {[string match mask_* $name] && $center > [lindex $xs 0] + $width / 2} {
        lappend lane_bad $name
    }
}
result "pin edges" [expr {$edge_ok > 0 && ![llength $edge_bad]}] \
    "$edge_ok on their edge[expr {[llength $edge_bad] ? ", off: [lrange $edge_bad 0 4]" : ""}]"
result "pin columns" [expr {$edge_ok > 0 && ![llength $lane_bad]}] \
    "lane pins over their column, mask pins at the west end[expr {[llength $lane_bad] ? ", off: [lrange $lane_bad 0 4]" : ""}]"

# one pin order: bit k of every slice bus meets bit k of its lane's port bus
set order_bad 0
dict for {lane inst} $lanes {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(ingress_data|ingress_side|egress_data)\[(\d+)\]$} $pin -> bus bit]} continue
        set size [expr {$bus eq "ingress_side" ? 24 : 256}]
        if {[port_of [$iterm getNet]] ne "$bus\[[expr {$size * $lane + $bit}]\]"} { incr order_bad }
    }
}
result "slice pin order" [expr {!$order_bad && [dict size $lanes]}] "$order_bad slice pins off their lane's bit"

# layers: signals up to M7, M8 and M9 for supplies alone
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
        }
    }
}
# routed signal wires, read from the NETS section of the DEF itself
set file [open $env(TOP_CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {!$in_nets} continue
    if {[regexp {^END NETS} $line]} break
    foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level > $top_level} { incr high_wires }
    }
}
close $file
set supply_levels {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend supply_levels [[$box getTechLayer] getName] }
        }
    }
}
set supply_levels [lsort -unique $supply_levels]
result "routing layers" [expr {$max_routing_layer eq "M7" && ![llength $high_pins] && !$high_wires &&
    "M8" in $supply_levels && "M9" in $supply_levels}] \
    "signals to $max_routing_layer, [llength $high_pins] pins and $high_wires signal shapes above it, supply on {$supply_levels}"

if {$failures} {
    puts "top floorplan check: $failures failed"
    exit 1
}
puts "top floorplan check: all passed"
