source [file join [file dirname [info script]] settings.tcl]

foreach file $lib_files { read_liberty $file }
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set views $out/views
file mkdir $views

# netlist without taps and fill, and the constraints as built
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $views/$design.v
write_sdc -no_timestamp $views/$design.sdc

# The abstract must show the M6 bands open to the top, so their blockages are
# taken out of this session, which writes no database.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $views/$design.lef
