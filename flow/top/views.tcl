source [file join [file dirname [info script]] settings.tcl]

foreach file $lib_files { read_liberty $file }
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set views $out/views
file mkdir $views

# netlist without taps and fill, the slices as instances, and the constraints as built
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $views/$design.v
write_sdc -no_timestamp $views/$design.sdc

# The grid leaves the supply pins as slivers where the M9 straps meet the die
# edge. The chip's bumps land on the straps, so the abstract takes every M9
# strap as a pin. This session writes no database.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $pin_layer} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $pin_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $bpin setPlacementStatus FIRM
        }
    }
    if {![llength [$bterm getBPins]]} { error "$name has no M9 strap for a pin" }
}

# every layer from M1 to M9 carries the top's cells, wires or grid, so each is
# blocked over the whole die
write_abstract_lef -bloat_occupied_layers $views/$design.lef
