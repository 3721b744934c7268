# Writes a copy of the placed slice with floorplan faults, which the floorplan
# check must report: an egress pin moved to the north edge, an SRAM of half 0
# turned to R0, the lowest M6 band of the top removed, a signal wire on M6 in
# the next band, and a row of 10 um beside an SRAM.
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

set band ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {$band eq "" || [$box yMin] < [$band yMin]} { set band $box }
}
set net [[$block findBTerm "desc_data\[0\]"] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m6 ROUTED
set y [expr {([$band yMin] + [$band yMax]) / 2}]
$encoder addPoint 20000 $y
$encoder addPoint 40000 $y
$encoder end

set sram [$block findInst u_banks.u_half0_bank0.u_macro]
set row_y [expr {[[$sram getBBox] yMin] + 2700}]
set row_x [expr {[[$sram getBBox] xMin] - 11080}]
odb::dbRow_create $block ROW_SHORT [[lindex [$block getRows] 0] getSite] $row_x $row_y R0 HORIZONTAL 185 54

write_def $env(BAD_DEF)
