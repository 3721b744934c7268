# Writes a copy of the placed slice with three floorplan faults, which the
# floorplan check must report: an egress pin moved to the north edge, an SRAM
# of half 0 turned to R0, and the lowest M6 band of the top removed.
# openroad -exit -no_init tests/cases/floorplan_check/break_floorplan.tcl
# GOOD_DEF: the placed slice; BAD_DEF: the copy to write

source flow/slice/settings.tcl
foreach file $lef_files { read_lef $file }
read_def $env(GOOD_DEF)
set block [ord::get_db_block]

set bterm [$block findBTerm "egress_data\[7\]"]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set layer [$box getTechLayer]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set height [[$block getDieArea] yMax]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {$height - 500}] [expr {$x + 12}] $height
$bpin setPlacementStatus PLACED

foreach inst [$block getInsts] {
    if {[string match *u_half0_bank2* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

set m6 [[ord::get_db_tech] findLayer M6]
set lowest ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {$lowest eq "" || [$box yMin] < [[$lowest getBBox] yMin]} { set lowest $obstruction }
}
odb::dbObstruction_destroy $lowest

write_def $env(BAD_DEF)
