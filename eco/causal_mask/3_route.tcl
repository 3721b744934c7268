# Global routes for the whole netlist, then the wires of every net that
# gained or lost a pin are taken out and routed again; all other wires stay.
source flow/top/settings.tcl
source [file join [file dirname [info script]] common.tcl]

source flow/top/corners.tcl
read_db $out/2_place.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
global_connect

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out/reports/3_congestion.rpt

set rerouted 0
foreach name [read_names $out/reports/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets taken out"

detailed_route -output_drc $out/reports/3_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -verbose 1

write_db $out/3_route.odb
write_def $out/3_route.def
