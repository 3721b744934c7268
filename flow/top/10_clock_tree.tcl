source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] nets.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/8_detail_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_slew_limit
hold_slice_clocks_high
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
clock_balance $reports/10_clock_tree_built.txt

# slice clock pins brought to the top's registers, with the offset that the
# step from placement to sign-off takes from them
balance_slice_clocks $slice_clock_corner $slice_clock_tolerance $slice_clock_rounds $slice_clock_offset placement
hold_slice_clocks_high

# port registers ahead of the mean (settings)
if {[llength $early_clock_sinks]} {
    source [file join [file dirname [info script]] .. early_clock.tcl]
    clock_ahead $early_clock_sinks $early_clock_levels $early_clock_buffer $reports/early_clock.txt
}
estimate_parasitics -placement
clock_balance $reports/10_clock_tree_balanced.txt
puts [read [set channel [open $reports/10_clock_tree_balanced.txt]]][close $channel]

# the top's own scan chains in the order of the built tree; they use the last
# scan ports
source [file join [file dirname [info script]] .. scan_order.tcl]
set block [ord::get_db_block]
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend chain_ports $index }
}
set chain_ports [lrange [lsort -integer $chain_ports] end-[expr {$scan_chains - 1}] end]
order_scan_chains $block $chain_ports $reports/scan_order.txt
detailed_placement
estimate_parasitics -placement
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: they are read again on this
# stage's estimated wires, as sign-off reads them on extracted ones.
read_sdc $sdc
source [file join [file dirname [info script]] port_hold.tcl]
tighten_output_hold $register_outputs $output_hold_extra
tighten_output_setup $scan_outputs $scan_output_budget $scan_output_setup_extra

repair_design
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] .. hold_repair.tcl]
repair_hold_by_class $hold_target_scan $hold_target_data $hold_buffer_percent $reports/10_hold_repair.txt
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
check_constraints $reports/10_clock_tree_constraints.txt
check_slices
check_supplies
report_stage 10_clock_tree

write_db $out/10_clock_tree.odb
write_def $out/10_clock_tree.def
