source [file join [file dirname [info script]] settings.tcl]

foreach file $lef_files { read_lef $file }
read_def $env(TOP_PICTURE_DEF)

# Placed: outlines of the cells and slices alone, since the slices' own
# wiring and the supply straps would hide the top's cells. Routed: the top's
# signal and clock wires too, still without the supply straps.
set routed [expr {[info exists env(TOP_PICTURE_ROUTED)] && $env(TOP_PICTURE_ROUTED)}]
gui::set_display_controls "Layers/*" visible $routed
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible $routed
gui::set_display_controls "Nets/Clock" visible $routed
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.2 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double($dbu)}
}] $env(TOP_PICTURE)
