source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/12_detail_route.odb

filler_placement $fill_cells
global_connect
check_placement
check_slices
check_supplies

write_db $out/13_fill.odb
write_def $out/13_fill.def
