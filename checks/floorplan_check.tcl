# openroad -exit -no_init checks/floorplan_check.tcl
# CHECK_DEF: the placed (or final) slice; CHECK_SETTINGS: the flow's settings;
# CHECK_STAGE: placed (default) or final

source $env(CHECK_SETTINGS)
set stage [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "placed"}]

foreach file $lef_files { read_lef $file }
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set failures 0
proc verdict {item ok text} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failures }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
verdict outline [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# utilization: cells, taps and macros over the core, without fill
set used 0.0
set macros {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
    if {[$master getType] eq "CORE_WELLTAP"} { lappend taps $inst }
}
set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "final"} {
    verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% in the final layout, target %.1f%% +- %.1f" $utilization $target_utilization $utilization_tolerance]
} else {
    verdict utilization [expr {$utilization < $placed_utilization_limit}] \
        [format "%.1f%% at placement, below %.1f%% (final target %.1f%%)" $utilization $placed_utilization_limit \
            $target_utilization]
}

# SRAM array: count, orientation, columns, pin channels
set ok [expr {[llength $macros] == 8}]
set text "[llength $macros] SRAMs"
set origin {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_master || ![regexp {u_half(\d)_bank(\d)} $name -> half bank]} {
        set ok 0
        append text ", unexpected $name"
        continue
    }
    set box [$inst getBBox]
    dict set origin $half,$bank [list [um [$box xMin]] [um [$box yMin]]]
    set expected [expr {$half == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        set ok 0
        append text ", $name is [$inst getOrient] not $expected"
    }
}
if {$ok} {
    for {set bank 0} {$bank < 4} {incr bank} {
        lassign [dict get $origin 0,$bank] x0 y0
        lassign [dict get $origin 1,$bank] x1 y1
        set channel [expr {$x1 - $x0 - $sram_width}]
        if {abs($channel - $pin_channel) > 0.001 || abs($y1 - $y0) > 0.001} {
            set ok 0
            append text [format ", bank %d channel %.3f um" $bank $channel]
        }
    }
    lassign [dict get $origin 0,0] west_x north_y
    lassign [dict get $origin 0,2] east_x
    lassign [dict get $origin 0,1] - south_y
    if {!($west_x < $east_x && $north_y > $south_y)} {
        set ok 0
        append text ", banks 0 and 1 are not the west column with bank 0 north"
    }
}
verdict macros $ok "$text, half 0 MY with pins east, half 1 R0 with pins west, $pin_channel um channels"

# keep-outs: no row or cell within the halo of an SRAM, and a tap in every row
set ok 1
set text ""
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
            set ok 0
            append text " row [$row getName] enters the halo of [$inst getName];"
            break
        }
    }
}
set tapped [dict create]
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend tapped $y $x
}
set bare 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    set found 0
    if {[dict exists $tapped [$rbox yMin]]} {
        foreach x [dict get $tapped [$rbox yMin]] {
            if {$x >= [$rbox xMin] && $x < [$rbox xMax]} { set found 1; break }
        }
    }
    if {!$found} { incr bare }
}
if {$bare} {
    set ok 0
    append text " $bare rows without a tap;"
}
set short 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $min_row_length} { incr short }
}
if {$short} {
    set ok 0
    append text " $short rows shorter than $min_row_length um;"
}
verdict keep-outs $ok "halo $macro_halo um round every SRAM, [llength [$block getRows]] rows of $min_row_length um or more, [llength $taps] taps;$text"

# pins: edge, layer and the west group at mid-height
proc pin_side {bterm} {
    upvar #0 die die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMax] == [$die yMax]} { return [list north $layer $x] }
            if {[$box yMin] == [$die yMin]} { return [list south $layer $x] }
            if {[$box xMin] == [$die xMin]} { return [list west $layer $y] }
            if {[$box xMax] == [$die xMax]} { return [list east $layer $y] }
        }
    }
    return [list none none 0]
}
set ok 1
set text ""
set west_positions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        ingress_* { set want [list north $north_layer] }
        egress_* { set want [list south $south_layer] }
        default { set want [list west $west_layer] }
    }
    lassign [pin_side $bterm] side layer position
    if {[list $side $layer] ne $want} {
        set ok 0
        append text " $name on $side $layer;"
    }
    if {$side eq "west"} { lappend west_positions $position }
}
if {[llength $west_positions]} {
    set middle [expr {([tcl::mathfunc::min {*}$west_positions] + [tcl::mathfunc::max {*}$west_positions]) / 2.0}]
    set offset [expr {abs([um $middle] - [um [$die dy]] / 2)}]
    if {$offset > 0.05 * [um [$die dy]]} {
        set ok 0
        append text [format " west group centred %.1f um off mid-height;" $offset]
    }
}
verdict pins $ok "ingress_* north on $north_layer, egress_* south on $south_layer, others west on $west_layer at mid-height;$text"

# layers of straps and pins, and the M6 bands
set ok 1
set text ""
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M6"} {
    set ok 0
    append text " the flow routes up to $max_routing_layer;"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                set ok 0
                append text " [$net getName] has metal on [$layer getName];"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                set ok 0
                append text " pin [$bterm getName] on [$layer getName];"
            }
            if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
                set ok 0
                append text " supply pin [$bterm getName] on [$layer getName];"
            }
        }
    }
}
verdict layers $ok "routing up to $max_routing_layer, straps and pins on M6 at most, supply pins on M6;$text"

set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    lappend bands [list [$box yMin] [$box yMax]]
}
set pitch [$m6 getPitchY]
set tracks 0
set reserved 0
for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    incr tracks
    foreach band $bands {
        if {$y >= [lindex $band 0] && $y < [lindex $band 1]} { incr reserved; break }
    }
}
set ok [expr {$tracks > 0 && 3 * $reserved >= $tracks}]
set text_bands ""
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $m6 || [$wire isVia]} continue
            foreach band $bands {
                if {[$wire yMin] < [lindex $band 1] && [lindex $band 0] < [$wire yMax]} {
                    set ok 0
                    append text_bands " [$net getName] strap at [format %.3f [um [$wire yMin]]] um lies in a band;"
                    break
                }
            }
        }
    }
}
# signal wires and vias on M6, read from the DEF's routing
set channel [open $env(CHECK_DEF)]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set signal 0
if {$start >= 0} {
    foreach line [split [string range $text $start $end] "\n"] {
        if {![regexp {(?:ROUTED|NEW) (M\d+) (.*)$} $line -> layer rest]} continue
        set via [regexp {VIA56} $rest]
        if {$layer ne "M6" && !$via} continue
        set ys {}
        set y ""
        foreach {- point_y} [regexp -all -inline {\( \S+ (\S+)(?: \S+)? \)} $rest] {
            if {$point_y ne "*"} { set y $point_y }
            lappend ys $y
        }
        if {$via && $layer ne "M6"} { set ys [lrange $ys end end] }
        set half [expr {[$m6 getWidth] / 2}]
        foreach y $ys {
            foreach band $bands {
                if {$y - $half < [lindex $band 1] && [lindex $band 0] < $y + $half} { incr signal; break }
            }
        }
    }
}
if {$signal} {
    set ok 0
    append text_bands " $signal signal wires or vias on M6 lie in a band;"
}
verdict m6-bands $ok [format "%d bands across the die keep %d of %d M6 tracks (%.1f%%) free of signals and straps;%s" \
    [llength $bands] $reserved $tracks [expr {$tracks ? 100.0 * $reserved / $tracks : 0}] $text_bands]

# scan: every flop a scan flop, four chains from scan_in to scan_out
proc chain_next {net} {
    # the next scan input behind buffers, hold buffers and inverters, else the
    # scan output
    set flops {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { lappend flops $inst }
                if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend further $output }
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
            }
        }
        set nets $further
    }
    if {[llength $flops] == 1} { return [list flop [lindex $flops 0]] }
    if {[llength $flops] == 0 && [llength $ports] == 1} { return [list port [lindex $ports 0]] }
    return [list none {}]
}
set ok 1
set text ""
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} { incr plain }
}
if {$plain} {
    set ok 0
    append text " $plain flops without scan;"
}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        set ok 0
        append text " scan_in\[$chain\] is open;"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
        lassign [chain_next $net] kind object
        if {$kind eq "flop"} {
            if {[dict exists $visited [$object getName]]} {
                set ok 0
                append text " chain $chain loops at [$object getName];"
                break
            }
            dict set visited [$object getName] $chain
            incr length
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} { set kind none }
        }
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set ok 0
                append text " chain $chain ends at $object;"
            }
            break
        }
        if {$kind eq "none"} {
            set ok 0
            append text " chain $chain breaks after $length flops;"
            break
        }
    }
    lappend lengths $length
}
if {[dict size $visited] != $scan_flops} {
    set ok 0
    append text " [expr {$scan_flops - [dict size $visited]}] scan flops on no chain;"
}
verdict scan $ok "$scan_chains chains of [join $lengths {, }] flops, $scan_flops scan flops;$text"

if {$failures} {
    puts "floorplan check: $failures item(s) failed"
    exit 1
}
puts "floorplan check: all items passed"
