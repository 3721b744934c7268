source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] nets.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/10_clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/11_congestion.rpt

estimate_parasitics -global_routing
clock_balance $reports/11_clock_tree_routed.txt
# the tree, built on placement estimates, evened out on the global routes
global_route -start_incremental
repair_clock_tree -max_skew $clock_max_skew
global_route -end_incremental
estimate_parasitics -global_routing
clock_balance $reports/11_clock_tree_repaired.txt
puts [read [set channel [open $reports/11_clock_tree_repaired.txt]]][close $channel]

# repair on the global routes
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: they are read again on this
# stage's estimated wires, as sign-off reads them on extracted ones.
read_sdc $sdc
source [file join [file dirname [info script]] port_hold.tcl]
tighten_output_hold $register_outputs $output_hold_extra
tighten_output_setup $scan_outputs $scan_output_budget $scan_output_setup_extra
repair_design
# only the cells of failing paths: sizing every cell at once speeds up paths
# that met, and hold then pays for it
repair_timing -setup -setup_margin $setup_margin -few_cells -skip_buffer_removal
source [file join [file dirname [info script]] .. hold_repair.tcl]
repair_hold_by_class $hold_target_scan $hold_target_data $hold_buffer_percent $reports/11_hold_repair.txt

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
