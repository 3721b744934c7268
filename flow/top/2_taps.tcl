source [file join [file dirname [info script]] settings.tcl]

read_db $out/1_floorplan.odb

# rows end a halo away from the slices
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

# The vertical channels keep no rows, so that no tap stands under their
# placement blockages.
set block [ord::get_db_block]
proc inside {box area} {
    expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
          [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}
}
set removed 0
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[inside [$inst getBBox] $area]} { odb::dbInst_destroy $inst }
    }
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $area]} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
}
puts "removed $removed rows in the vertical channels"

write_db $out/2_taps.odb
write_def $out/2_taps.def
