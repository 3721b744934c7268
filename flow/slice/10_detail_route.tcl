source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/9_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

detailed_route -output_drc $reports/10_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -verbose 1

write_db $out/10_detail_route.odb
write_def $out/10_detail_route.def
