source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/8_clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/9_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: they are read again on this
# stage's estimated wires, as sign-off reads them on extracted ones.
read_sdc $sdc
# -case_ports: the scan enable, which functional mode holds at 0, keeps its slew;
# extraction read its slew up to 6% over these estimates (run R10), so 15% is
# kept in hand
repair_design -case_ports -slew_margin 15
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] .. hold_repair.tcl]
repair_hold_by_class $hold_target_scan $hold_target_data $hold_buffer_percent $reports/9_hold_repair.txt

global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/9_congestion_incremental.rpt

estimate_parasitics -global_routing
check_constraints $reports/9_global_route_constraints.txt
check_supplies
report_stage 9_global_route

write_db $out/9_global_route.odb
write_def $out/9_global_route.def
