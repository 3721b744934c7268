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

# slice clock pins brought to the median of the slices
balance_slice_clocks $slow_corner $slice_clock_tolerance $slice_clock_rounds
hold_slice_clocks_high
estimate_parasitics -placement
clock_balance $reports/10_clock_tree_balanced.txt
puts [read [set channel [open $reports/10_clock_tree_balanced.txt]]][close $channel]

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
