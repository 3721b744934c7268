source [file join [file dirname [info script]] settings.tcl]

read_db $out/3_power_grid.odb
foreach file $lib_files { read_liberty $file }
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# buffers
# buffer_ports leaves out the clock and the scan enable, which the constraints
# hold constant; the scan enable gets its buffer by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port -net_name scan_en_buffered

# ports whose route crosses the other row of slices take their own buffer
# (settings): ingress and ready of the south row, egress and credit of the
# north row, and the ports named in the settings
set port_buffers [list $port_buffer]
if {$crossing_port_buffer ne ""} {
    lappend port_buffers $crossing_port_buffer
    set crossing_master [[ord::get_db] findMaster $crossing_port_buffer]
    set crossing 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set named 0
        foreach pattern $crossing_buffer_ports {
            if {[string match $pattern [$bterm getName]]} { set named 1 }
        }
        if {!$named} {
            if {![regexp {^(ingress_valid|ingress_ready|ingress_data|ingress_side|egress_valid|egress_data|egress_credit)\[(\d+)\]$} \
                      [$bterm getName] -> port bit]} continue
            set lane [expr {$port in {ingress_data egress_data} ? $bit / 256 : ($port eq "ingress_side" ? $bit / 24 : $bit)}]
            set south [expr {$lane >= $slices_per_row}]
            if {[string match ingress_* $port] != $south} continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $port_buffer} {
                $inst swapMaster $crossing_master
                incr crossing
            }
        }
    }
    puts "crossing port buffers: $crossing"
}

# placement in the strips and the west column
# Each buffer takes the free sites nearest to the point where its pin meets
# the core, rows nearest that point first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set rows [$block getRows]
set site_step [[lindex $rows 0] getSpacing]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row $rows {
        set area [$row getBBox]
        if {[$area yMin] != [$box yMin] || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} continue
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_step} {
            set used($row,[expr {($x - [$area xMin]) / $site_step}]) 1
        }
    }
}

proc free_site {row first width} {
    upvar #0 used used
    for {set site $first} {$site < $first + $width} {incr site} {
        if {[info exists used($row,$site)]} { return 0 }
    }
    return 1
}

proc nearest_site {row want_x width} {
    upvar #0 site_step step
    set area [$row getBBox]
    set sites [$row getSiteCount]
    set start [expr {round(($want_x - [$area xMin]) / double($step) - $width / 2.0)}]
    set start [expr {max(0, min($sites - $width, $start))}]
    for {set distance 0} {$distance < $sites} {incr distance} {
        foreach site [list [expr {$start - $distance}] [expr {$start + $distance}]] {
            if {$site < 0 || $site + $width > $sites} continue
            if {[free_site $row $site $width]} { return $site }
        }
        if {$start - $distance < 0 && $start + $distance + $width > $sites} break
    }
    return -1
}

set levels [dict create]
foreach row $rows { dict lappend levels [[$row getBBox] yMin] $row }
set heights [lsort -integer [dict keys $levels]]

set placed 0
foreach bterm [$block getBTerms] {
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $port_buffers} { set buffer $inst }
    }
    if {$buffer eq ""} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set want_x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
    set want_y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]
    set width [expr {[[$buffer getMaster] getWidth] / $site_step}]
    set below [lsearch -bisect -integer $heights $want_y]
    set above [expr {$below + 1}]
    set best {}
    while {$below >= 0 || $above < [llength $heights]} {
        set y_below [expr {$below >= 0 ? abs([lindex $heights $below] - $want_y) : inf}]
        set y_above [expr {$above < [llength $heights] ? abs([lindex $heights $above] - $want_y) : inf}]
        if {$y_below <= $y_above} {
            set height [lindex $heights $below]
            incr below -1
        } else {
            set height [lindex $heights $above]
            incr above
        }
        set distance_y [expr {abs($height - $want_y)}]
        if {[llength $best] && $distance_y >= [lindex $best 0]} break
        foreach row [dict get $levels $height] {
            set area [$row getBBox]
            if {[$area xMax] <= $want_x - 50 * $dbu || [$area xMin] >= $want_x + 50 * $dbu} continue
            set site [nearest_site $row $want_x $width]
            if {$site < 0} continue
            set x [expr {[$area xMin] + $site * $site_step}]
            set cost [expr {abs($x + $width * $site_step / 2 - $want_x) + $distance_y}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $site] }
        }
    }
    if {![llength $best]} { error "no room for the buffer of [$bterm getName]" }
    lassign $best cost row site
    for {set index $site} {$index < $site + $width} {incr index} { set used($row,$index) 1 }
    $buffer setPlacementStatus PLACED
    $buffer setOrient [$row getOrient]
    $buffer setLocation [expr {[[$row getBBox] xMin] + $site * $site_step}] [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
    incr placed
}
puts "placed $placed port buffers"
global_connect

write_db $out/4_port_buffers.odb
write_def $out/4_port_buffers.def
