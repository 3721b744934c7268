# Worst setup slack of each path group of a level at the slow corner, for
# the trial and closure records of a speed grade. GROUP_LEVEL is slice or top,
# GROUP_DB the database, GROUP_REPORT the table. From the clock tree on
# (GROUP_PROPAGATED) the clock is propagated, before it ideal.
set level $env(GROUP_LEVEL)
source [file join [file dirname [info script]] $level settings.tcl]

read_db $env(GROUP_DB)
foreach file $lib_files { read_liberty $file }
set built [expr {[info exists env(GROUP_PROPAGATED)] && $env(GROUP_PROPAGATED)}]
if {$built} { set ::clock_tree_built 1 }
read_sdc $sdc
source $platform/setRC.tcl
if {$built} { set_propagated_clock [all_clocks] }
# parasitics: a sign-off run's extracted SPEF (GROUP_SPEF), else placement estimates
if {[info exists env(GROUP_SPEF)]} {
    read_spef $env(GROUP_SPEF)
} else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    estimate_parasitics -placement
}

proc port_lane {port width} {
    if {![regexp {\[(\d+)\]$} [get_name $port] -> bit]} { return 0 }
    expr {$bit / $width}
}

# ports of one lane: data and side bits count by their width
proc lane_ports {patterns lane} {
    set found {}
    foreach {pattern width} $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[port_lane $port $width] == $lane} { lappend found $port }
        }
    }
    return $found
}

set own_registers {}
set blocks {}
foreach cell [all_registers -cells] {
    if {[get_property $cell is_macro]} {
        if {[get_property [get_property $cell liberty_cell] name] ne "fakeram_256x64"} { lappend blocks $cell }
    } else {
        lappend own_registers $cell
    }
}

set groups {}
if {$level eq "top"} {
    lappend groups [list "register port in" -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]]
    lappend groups [list "register port out" -to [get_ports {reg_ack reg_rdata[*]}]]
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend groups [list "ingress lane $lane" -from \
            [lane_ports {ingress_valid[*] 1 ingress_data[*] 256 ingress_side[*] 24} $lane]]
    }
    lappend groups [list "ready out" -to [get_ports {ingress_ready[*]}]]
    lappend groups [list "egress out" -to [get_ports {egress_valid[*] egress_data[*]}]]
    lappend groups [list "credit in" -from [get_ports {egress_credit[*] mask_credit}]]
    lappend groups [list "mask out" -to [get_ports {mask_valid mask_data[*] mask_tag[*]}]]
    lappend groups [list "scan in" -from [get_ports {scan_in[*]}]]
    lappend groups [list "scan out" -to [get_ports {scan_out[*]}]]
    lappend groups [list "top register to register" -from $own_registers -to $own_registers]
    set descriptor_pins {}
    foreach block $blocks {
        foreach pin [get_pins -of_objects $block -filter "direction == input"] {
            if {[string match desc_* [get_property $pin lib_pin_name]]} { lappend descriptor_pins $pin }
        }
    }
    lappend groups [list "descriptor to slices" -from $own_registers -to $descriptor_pins]
    lappend groups [list "slices to top registers" -from $blocks -to $own_registers]
} else {
    lappend groups [list "ingress in" -from [get_ports {ingress_valid ingress_data[*] ingress_side[*]}]]
    lappend groups [list "ready out" -to [get_ports ingress_ready]]
    lappend groups [list "egress out" -to [get_ports {egress_valid egress_data[*]}]]
    lappend groups [list "credit in" -from [get_ports egress_credit]]
    lappend groups [list "descriptor in" -from [get_ports {desc_valid desc_data[*]}]]
    lappend groups [list "descriptor credit and error out" -to [get_ports {desc_credit error}]]
    lappend groups [list "scan in" -from [get_ports {scan_in[*]}]]
    lappend groups [list "scan out" -to [get_ports {scan_out[*]}]]
    lappend groups [list "inside the slice" -from $own_registers -to $own_registers]
}

set table [open $env(GROUP_REPORT) w]
puts $table [format "%-32s %9s  %s" group "slack_ps" "worst path"]
foreach group $groups {
    set name [lindex $group 0]
    set paths [find_timing_paths -path_delay max {*}[lrange $group 1 end] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts $table [format "%-32s %9s  %s" $name none "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $table [format "%-32s %9.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
close $table
puts [read [set channel [open $env(GROUP_REPORT)]]][close $channel]
