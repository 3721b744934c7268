source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/10_detail_route.odb

filler_placement $fill_cells
global_connect
check_placement
check_supplies

write_db $out/11_fill.odb
write_def $out/11_fill.def
