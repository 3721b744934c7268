source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/10_clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/11_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/11_congestion_incremental.rpt

estimate_parasitics -global_routing
check_constraints $reports/11_global_route_constraints.txt
check_slices
check_supplies
report_stage 11_global_route

write_db $out/11_global_route.odb
write_def $out/11_global_route.def
