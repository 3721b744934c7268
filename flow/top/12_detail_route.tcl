source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/11_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Over the slices only M7 and the open M6 bands are free; the abstract's
# obstructions close the rest.
detailed_route -output_drc $reports/12_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations -verbose 1

# The kit's LEF holds no antenna rule, so no antenna check or repair runs here.
check_slices

write_db $out/12_detail_route.odb
write_def $out/12_detail_route.def
