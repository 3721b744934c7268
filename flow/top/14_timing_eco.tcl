# Hold repair on the routed top, on its own extracted wires at SS and FF, for
# the endpoints that routing and extraction left under the ECO's target. Every
# cell of the routed top stays where it is: only the new buffers are placed,
# and only the nets that they split are routed again.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/13_fill.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set block [ord::get_db_block]

# extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/parasitics
write_spef $out/parasitics/14_timing_eco_before.spef
foreach corner $corners { read_spef -corner $corner $out/parasitics/14_timing_eco_before.spef }
read_sdc $sdc
source [file join [file dirname [info script]] port_hold.tcl]
tighten_output_hold $register_outputs $output_hold_extra
source [file join [file dirname [info script]] .. hold_repair.tcl]

set report [open $reports/14_timing_eco.txt w]
puts $report [format "before: hold %.1f ps (SS), %.1f ps (FF)" [hold_worst ss] [hold_worst ff]]

# room for new cells only: fillers out, every placed cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

repair_timing -hold -hold_margin $eco_hold_target -max_buffer_percent $hold_buffer_percent -hold_missed_only
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# the nets of the new cells lose their wires and are routed again
set added 0
set nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
set rerouted 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts $report "added $added cells, wires of $rerouted nets taken out"
puts "timing eco: $added cells added, wires of $rerouted nets taken out"
global_connect

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/14_congestion.rpt
detailed_route -output_drc $reports/14_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -verbose 1

filler_placement $fill_cells
global_connect
check_placement
check_slices
check_supplies

# the result on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/parasitics/14_timing_eco.spef
foreach corner $corners { read_spef -corner $corner $out/parasitics/14_timing_eco.spef }
puts $report [format "after: hold %.1f ps (SS), %.1f ps (FF), setup %.1f ps (SS)" \
    [hold_worst ss] [hold_worst ff] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $report
puts [read [set channel [open $reports/14_timing_eco.txt]]][close $channel]

write_db $out/14_timing_eco.odb
write_def $out/14_timing_eco.def
