# New cells into free rows beside their loads. Every start cell is locked,
# and only fillers where a new cell lands are removed.
source flow/top/settings.tcl
source [file join [file dirname [info script]] common.tcl]

foreach file $lef_files { read_lef $file }
read_db $out/1_netlist.odb
set block [ord::get_db_block]
set new_cells [lmap name [read_names $out/reports/eco_cells.txt] { find_inst $name }]

# fillers within 5 to 10 um of a new cell make room
set near [dict create]
foreach inst $new_cells {
    lassign [bin_of {*}[$inst getLocation]] bin_x bin_y
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} { dict set near [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]] 1 }
    }
}
set removed {}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} { continue }
    if {[is_filler $inst] && [dict exists $near [bin_of {*}[$inst getLocation]]]} {
        lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        continue
    }
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
puts "eco: [llength $removed] fillers lifted, [llength $locked] cells locked"

detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

# fillers back wherever no new cell overlaps them
set occupied [dict create]
foreach inst $new_cells {
    dict lappend occupied [bin_of {*}[$inst getLocation]] $inst
}
set dropped {}
foreach entry $removed {
    lassign $entry name master location orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    lassign $location x y
    set overlap 0
    lassign [bin_of $x $y] bin_x bin_y
    foreach dx {-1 0 1} {
        if {![dict exists $occupied [list [expr {$bin_x + $dx}] $bin_y]]} { continue }
        foreach inst [dict get $occupied [list [expr {$bin_x + $dx}] $bin_y]] {
            set box [$inst getBBox]
            if {[$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} { set overlap 1 }
        }
    }
    if {$overlap} {
        lappend dropped $name
        continue
    }
    set filler [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
}
write_names $out/reports/fillers_removed.txt $dropped
puts "eco: [llength $dropped] fillers removed under new cells"

check_placement -verbose
write_db $out/2_place.odb
write_def $out/2_place.def
