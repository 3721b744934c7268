source $env(TOP_CHECK_SETTINGS)

foreach file $lef_files { read_lef $file }
read_def $env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]

# the easternmost slice moves 5 um east, which widens its channel past 12 um
set moved [lindex $slices end]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 5 * $dbu}] $y
$moved setPlacementStatus FIRM

# the westernmost slice is mirrored
set mirrored [lindex $slices 0]
$mirrored setPlacementStatus PLACED
$mirrored setOrient MY
$mirrored setPlacementStatus FIRM

# one vertical channel loses its blockage
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]

# an ingress pin goes to the south edge, and a register pin up to M8
set pin [lindex [[$block findBTerm {ingress_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] 0 [expr {$x + 12}] 500

set pin [lindex [[$block findBTerm reg_req] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M8] {*}$area

# a signal net gets a wire on M8
set net [[$block findBTerm reg_write] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 2000 20000
$encoder addPoint 12000 20000
$encoder end

write_def $env(BAD_DEF)
