# Hold buffers by endpoint class, and hold slack by endpoint class.
#
# Reads one layout database and writes a table of the hold buffers (cells the
# repair names hold*) by the class of the endpoint that each one pads:
#   port      a path from an input port or to an output port (at the top also
#             to and from a slice pin)
#   sram      an SRAM input
#   scan      a scan link: the scan input (SI) of a scan flop
#   register  any other register input
# With HOLD_TIMING=1 it also writes the worst hold slack of each class at each
# corner and, for every endpoint, its slack on the parasitics given:
#   HOLD_PARASITICS=placement   estimates from placement
#   HOLD_PARASITICS=global_route  estimates from global routes made afresh
#   HOLD_PARASITICS=DIR         SPEF files DIR/SS.spef and DIR/FF.spef
#   HOLD_STRIP=1                hold buffers removed first (slack before repair)
# Every hold buffer must reach an endpoint and every endpoint must get a class;
# anything else stops the script with an error.
#
# Every file that a reading reads is listed in inputs_TAG.csv, with the
# global routes that it made and the nets that the SPEF must cover, for
# checks/hold_inputs.py to digest and check.
#
# Environment: HOLD_LEVEL (slice or top), HOLD_DB, HOLD_OUT (folder),
# HOLD_SDC, HOLD_TIMING, HOLD_PARASITICS, HOLD_STRIP, HOLD_TAG, HOLD_THREADS.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_classes: $name is not set" }
    return $::env($name)
}
proc optional {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set level [need HOLD_LEVEL]
set db_file [need HOLD_DB]
set out [need HOLD_OUT]
set tag [optional HOLD_TAG final]
set timing [optional HOLD_TIMING 0]
set strip [optional HOLD_STRIP 0]
file mkdir $out
set out_dir $out

set inputs {}
proc note_input {role corner value} { lappend ::inputs [list $role $corner $value] }
proc write_inputs {} {
    set file [open $::out_dir/inputs_$::tag.csv w]
    puts $file "role,corner,value"
    foreach row $::inputs { puts $file [join $row ,] }
    close $file
}
rename read_liberty read_liberty_plain
proc read_liberty {args} {
    set index [lsearch -exact $args -corner]
    note_input liberty [expr {$index >= 0 ? [lindex $args $index+1] : "all"}] [lindex $args end]
    read_liberty_plain {*}$args
}

# The settings write the SRAM's corner copies under the level's output
# folder. Point that at this folder, so that a check never rewrites a file
# of the layout.
switch -- $level {
    slice { set ::env(SLICE_OUT) $out_dir; source flow/slice/settings.tcl }
    top { set ::env(TOP_OUT) $out_dir; source flow/top/settings.tcl }
    default { error "hold_classes: HOLD_LEVEL is slice or top, not $level" }
}
set threads [need HOLD_THREADS]
set_thread_count $threads
note_input threads "" $threads
if {$timing} {
    source [file join flow $level corners.tcl]
} else {
    foreach file $lef_files { read_lef $file; note_input lef "" $file }
}
read_db $db_file
note_input database "" $db_file
set block [ord::get_db_block]
set out $out_dir

proc is_hold {inst} { string match hold* [$inst getName] }
proc master_of {inst} { [$inst getMaster] getName }
proc is_macro_inst {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }
proc is_sram {inst} { string match fakeram* [master_of $inst] }
proc is_slice {inst} { expr {[is_macro_inst $inst] && ![is_sram $inst]} }

# class of a load pin at the end of a chain of hold buffers
proc load_class {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_sram $inst]} { return sram }
    if {[is_slice $inst]} { return port }
    if {[string match SDF* [master_of $inst]] && $pin eq "SI"} { return scan }
    if {[string match SDF* [master_of $inst]] || [string match DFF* [master_of $inst]] || [string match DHL* [master_of $inst]] || [string match ICG* [master_of $inst]]} {
        return register
    }
    return ""
}

# the driver at the start of a chain: port, slice pin or anything else
proc source_class {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            return [source_class [[$inst findITerm A] getNet]]
        }
        if {[is_slice $inst]} { return port }
        # port buffers of the flow stand between a port and its logic
        if {[string match input* [$inst getName]]} {
            return [source_class [[$inst findITerm A] getNet]]
        }
        return ""
    }
    return ""
}

# classes of the endpoints that a net reaches through hold buffers, through
# logic to the next register where a chain ends on a gate
proc sink_classes {net depth} {
    set classes {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend classes port }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst] || [string match output* [$inst getName]]} {
            lappend classes {*}[sink_classes [[$inst findITerm Y] getNet] $depth]
            continue
        }
        set class [load_class $iterm]
        if {$class ne ""} { lappend classes $class; continue }
        # a gate: follow its output to the registers it feeds, a few levels
        if {$depth < 6} {
            foreach out_term [$inst getITerms] {
                if {[$out_term isOutputSignal] && [$out_term getNet] ne "NULL"} {
                    lappend classes {*}[sink_classes [$out_term getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [lsort -unique $classes]
}

set order {port sram scan register}
proc pick {classes} {
    foreach class $::order { if {$class in $classes} { return $class } }
    return ""
}

# hold buffers by class
set counts [dict create]
set area [dict create]
set masters [dict create]
foreach class $order { dict set counts $class 0; dict set area $class 0.0 }
set hold_insts {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    lappend hold_insts $inst
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} { error "hold_classes: [$inst getName] is not connected" }
    set class [expr {[source_class $input] eq "port" ? "port" : ""}]
    if {$class eq ""} { set class [pick [sink_classes $output 0]] }
    if {$class eq ""} { error "hold_classes: [$inst getName] reaches no endpoint" }
    dict incr counts $class
    set master [$inst getMaster]
    dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict incr masters [$master getName]
}

set total [llength $hold_insts]
set total_area 0.0
foreach class $order { set total_area [expr {$total_area + [dict get $area $class]}] }
set report [open $out/hold_buffers_$tag.csv w]
puts $report "class,buffers,area_um2"
foreach class $order {
    puts $report [format "%s,%d,%.1f" $class [dict get $counts $class] [dict get $area $class]]
}
puts $report [format "all,%d,%.1f" $total $total_area]
close $report
set report [open $out/hold_masters_$tag.csv w]
puts $report "master,buffers"
foreach master [lsort [dict keys $masters]] { puts $report "$master,[dict get $masters $master]" }
close $report
puts "hold buffers ($tag): $total, [format %.1f $total_area] um2"
foreach class $order { puts [format "  %-9s %6d %8.1f um2" $class [dict get $counts $class] [dict get $area $class]] }

if {!$timing} { write_inputs; exit }

# hold slack by class
if {$strip && [llength $hold_insts]} {
    # remove_buffers with an empty list would strip every buffer
    set names {}
    foreach inst $hold_insts { lappend names [$inst getName] }
    remove_buffers {*}[get_cells $names]

    # remove_buffers keeps a buffer whose input is a port net: its loads go
    # back onto the port net here
    set rejoined 0
    foreach inst [$block getInsts] {
        if {![is_hold $inst]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {![llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        foreach iterm $loads {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr rejoined
    }
    puts "hold_classes: $rejoined hold buffers after an input port taken out by hand"
    set left 0
    foreach inst [$block getInsts] { if {[is_hold $inst]} { incr left } }
    # the repair keeps a buffer that stands alone between two ports
    if {$left > 0.01 * [llength $hold_insts]} { error "hold_classes: $left hold buffers are left after removal" }
    puts "hold_classes: $left hold buffers could not be removed and stay"
    set report [open $out/hold_kept_$tag.txt w]
    puts $report "$left hold buffers could not be removed and stay in this reading"
    close $report
}
set ::clock_tree_built 1
read_sdc [need HOLD_SDC]
note_input constraints "" [need HOLD_SDC]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set parasitics [need HOLD_PARASITICS]
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route -guide_file $out/global_route_guides.txt
    note_input guides "" $out/global_route_guides.txt
    estimate_parasitics -global_routing
} else {
    foreach {corner file} {ss SS ff FF} {
        if {![file exists $parasitics/$file.spef]} { error "hold_classes: no $parasitics/$file.spef" }
        read_spef -corner $corner $parasitics/$file.spef
        note_input spef $corner $parasitics/$file.spef
    }
    # the routed nets, which the SPEF must cover exactly
    set nets_file [open $out/nets_$tag.txt w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { puts $nets_file [$net getName] }
    }
    close $nets_file
    note_input nets "" $out/nets_$tag.txt
}

# the port budgets pick their reference register when the constraints are read
read_sdc [need HOLD_SDC]

proc endpoint_class {path} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end is_port] || [get_property $start is_port]} { return port }
    foreach pin [list $end $start] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[is_slice $inst]} { return port }
    }
    set iterm [sta::sta_to_db_pin $end]
    set class [load_class $iterm]
    if {$class eq ""} { error "hold_classes: no class for [get_full_name $end]" }
    return $class
}

set slack_file [open $out/hold_slack_$tag.csv w]
puts $slack_file "corner,endpoint,class,slack_ps,startpoint"
set summary [open $out/hold_worst_$tag.csv w]
puts $summary "corner,class,endpoints,worst_ps,under_10ps,under_20ps,worst_endpoint"
foreach corner {ff ss} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 100]
    foreach class $order { set worst($class) ""; set where($class) ""; set number($class) 0; set u10($class) 0; set u20($class) 0 }
    foreach path $paths {
        set class [endpoint_class $path]
        set slack [expr {[get_property $path slack]}]
        set end [get_full_name [get_property $path endpoint]]
        puts $slack_file [format "%s,%s,%s,%.2f,%s" $corner $end $class $slack [get_full_name [get_property $path startpoint]]]
        incr number($class)
        if {$slack < 10} { incr u10($class) }
        if {$slack < 20} { incr u20($class) }
        if {$worst($class) eq "" || $slack < $worst($class)} { set worst($class) $slack; set where($class) $end }
    }
    foreach class $order {
        set value [expr {$worst($class) eq "" ? "" : [format %.2f $worst($class)]}]
        puts $summary "$corner,$class,$number($class),$value,$u10($class),$u20($class),$where($class)"
        puts [format "%s %-9s endpoints under 100 ps %6d, worst %8s ps, under 10 ps %5d, under 20 ps %5d  %s" \
            $corner $class $number($class) $value $u10($class) $u20($class) $where($class)]
    }
}
close $slack_file
close $summary
write_inputs
