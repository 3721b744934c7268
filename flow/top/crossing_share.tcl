# The top's share of every port that crosses into or out of a slice, on the
# placed top at the slow corner with an ideal clock: the worst over the eight
# slices of the time that the top takes between its port (or register) and
# the slice's pin. The slice's budgets are derived from it (doc/plan.rst).
source [file join [file dirname [info script]] settings.tcl]

read_db $out/8_detail_place.odb
foreach file $lib_files { read_liberty $file }
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set period [expr {[get_property [get_clocks clk] period]}]
set uncertainty 25.0

proc pin_arrival {pin} {
    set worst -1e30
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {$value ne "" && $value > $worst} { set worst $value }
    }
    return $worst
}

# slice pin groups: name, pins, direction, the top's budget at its port (none
# where the top's own registers launch or capture)
set groups {
    "ingress input" {ingress_valid ingress_data[*] ingress_side[*]} input 417
    "ready output" {ingress_ready} output 375
    "egress output" {egress_valid egress_data[*]} output 333
    "credit input" {egress_credit} input 333
    "descriptor input" {desc_valid desc_data[*]} input none
    "descriptor credit and error output" {desc_credit error} output none
    "scan input" {scan_in[*]} input scan
    "scan output" {scan_out[*]} output scan
}
set scan_budget $scan_output_budget

set slices [get_cells -filter "ref_name == $slice_master" *]
set report $reports/placed_crossing_share.txt
set table [open $report w]
puts $table [format "%-36s %-6s %9s %9s %9s  %s" group dir budget_ps top_ps slice_sees instance]
foreach {name patterns direction port_budget} $groups {
    if {$port_budget eq "scan"} { set port_budget $scan_budget }
    set worst -1e30
    set where ""
    foreach slice $slices {
        set pins {}
        foreach pattern $patterns { lappend pins {*}[get_pins -quiet [get_full_name $slice]/$pattern] }
        if {$direction eq "input"} {
            foreach pin $pins {
                set value [pin_arrival $pin]
                if {$value > $worst} { set worst $value; set where [get_full_name $pin] }
            }
        } else {
            foreach path_end [find_timing_paths -path_delay max -through $pins -group_path_count [llength $pins] \
                                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set from ""
                foreach pin [[$path_end path] pins] {
                    if {[lsearch -exact $pins $pin] >= 0} { set from $pin }
                }
                if {$from eq ""} continue
                set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                set required [sta::time_sta_ui [$path_end data_required_time]]
                set value [expr {$period - $uncertainty - $required + $arrival - [pin_arrival $from]}]
                if {$value > $worst} { set worst $value; set where [get_full_name $from] }
            }
        }
    }
    set top [expr {$port_budget eq "none" ? "inside" : [format %.1f [expr {$worst - $port_budget}]]}]
    puts $table [format "%-36s %-6s %9s %9s %9.1f  %s" $name $direction $port_budget $top $worst $where]
}
close $table
puts [read [set channel [open $report]]][close $channel]
