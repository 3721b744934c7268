# Slice clocks and hold on the routed top, on its own extracted wires at SS
# and FF. Every cell of the routed top stays where it is: only new cells are
# placed, and only the nets that they split are routed again.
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

# cells that are new or resized since BEFORE (each name with its master),
# placed around the locked others, and their nets routed again
proc unchanged {inst before} {
    expr {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]}
}
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

proc route_new_cells {report before} {
    upvar #0 fill_cells fill_cells min_routing_layer min_layer max_routing_layer max_layer \
        min_clock_layer min_clock_layer routing_adjustment adjustment route_iterations iterations \
        reports reports
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $before]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set added 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[unchanged $inst $before]} continue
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
    puts $report "$added cells added or resized, wires of $rerouted nets taken out"
    puts "timing eco: $added cells added or resized, wires of $rerouted nets taken out"
    global_connect

    set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer $adjustment
    global_route -congestion_report_file $reports/14_congestion.rpt
    detailed_route -output_drc $reports/14_route_drc.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -droute_end_iter $iterations -verbose 1
}

set report [open $reports/14_timing_eco.txt w]
puts $report [format "before: hold %.1f ps (SS), %.1f ps (FF)" [hold_worst ss] [hold_worst ff]]

# port buffers swapped for another flavour (settings): the footprint and
# pins stay, so the routed wires do
foreach pattern $eco_port_buffer_ports {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $port_buffer} {
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster $eco_port_buffer]
                $inst setDoNotTouch 1
            }
        }
    }
}

# room for new cells only
remove_fillers
set before [cell_masters]

# slice clocks first, so that hold is repaired against where they end
if {$eco_slice_clocks} {
    source [file join [file dirname [info script]] reports.tcl]
    source [file join [file dirname [info script]] nets.tcl]
    source [file join [file dirname [info script]] slice_clock_eco.tcl]
    set chains [balance_routed_slices $report]
    if {[llength $chains]} {
        route_new_cells $report $before
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/parasitics/14_timing_eco_slices.spef
        foreach corner $corners { read_spef -corner $corner $out/parasitics/14_timing_eco_slices.spef }
        read_sdc $sdc
        tighten_output_hold $register_outputs $output_hold_extra
        report_slice_errors $report "trimmed" [routed_slice_errors ss] [routed_slice_errors ff]
        puts $report [format "trimmed: hold %.1f ps (SS), %.1f ps (FF), setup %.1f ps (SS)" \
            [hold_worst ss] [hold_worst ff] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        set before [cell_masters]
    }
}

# A later slice launches its outputs later: paths that the trim left failing
# are repaired in place to the setup target, and only the changed cells move.
# A repair that keeps no change still takes the wires off every net that it
# tried, and their new routes can be longer, so it runs only on a failing path.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
    repair_timing -setup -setup_margin $eco_setup_target
    route_new_cells $report $before
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/parasitics/14_timing_eco_setup.spef
    foreach corner $corners { read_spef -corner $corner $out/parasitics/14_timing_eco_setup.spef }
    read_sdc $sdc
    tighten_output_hold $register_outputs $output_hold_extra
    puts $report [format "setup repair: hold %.1f ps (SS), %.1f ps (FF), setup %.1f ps (SS)" \
        [hold_worst ss] [hold_worst ff] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set before [cell_masters]
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_timing -hold -hold_margin $eco_hold_target -max_buffer_percent $hold_buffer_percent -hold_missed_only
foreach inst $locked { $inst setPlacementStatus PLACED }
route_new_cells $report $before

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
