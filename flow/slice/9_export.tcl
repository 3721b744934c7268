source [file join [file dirname [info script]] settings.tcl]

read_db $out/7_detail_place.odb

write_verilog -remove_cells [list $tap_master] $out/$design.placed.v
write_db $out/9_export.odb
write_def $out/9_export.def

# The abstract must show the M6 bands open to the top, so their blockages are
# taken out of this session, after the database is written.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $out/$design.lef
