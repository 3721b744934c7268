source [file join [file dirname [info script]] settings.tcl]

foreach file $lib_files { read_liberty $file }
read_db $out/4_scan_swap.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

write_db $out/5_global_place.odb
write_def $out/5_global_place.def
