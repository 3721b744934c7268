source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

foreach file $lib_files { read_liberty $file }
read_db $out/6_scan_stitch.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# port buffers and electrical repair
# -case_ports builds the buffer tree of scan_en, which functional mode holds at 0
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
global_connect

detailed_placement
optimize_mirroring
check_placement

check_constraints $reports/7_detail_place_constraints.txt
check_macros
check_supplies

write_db $out/7_detail_place.odb
write_def $out/7_detail_place.def
