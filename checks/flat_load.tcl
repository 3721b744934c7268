set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set scope $env(FLAT_SCOPE)
set out $env(FLAT_OUT)
file mkdir $out
suppress_message STA 1212

proc pattern {name} { string map {[ \\[ ] \\]} $name }
proc ps {value} { format %.1f $value }

foreach file $env(FLAT_LIBS) {
    if {![file exists $file]} { error "missing Liberty $file" }
    read_liberty $file
}

# netlists and parasitics
# At the top, each slice instance gets the slice's own SPEF under its path.
# Without the top's SPEF the top's nets have pin loads only, and the top has
# no clock tree yet, so the figures are an estimate with an ideal clock.
foreach name {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
    if {![file exists $env($name)]} { error "missing $name: $env($name)" }
}
read_verilog $env(FLAT_SLICE_NETLIST)
set estimate 0
set slices {}
if {$scope eq "flat"} {
    if {![file exists $env(FLAT_TOP_NETLIST)]} { error "missing top netlist $env(FLAT_TOP_NETLIST)" }
    read_verilog $env(FLAT_TOP_NETLIST)
    link_design ragged_transposer

    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ne "transposer_slice"} continue
        if {![regexp {^gen_slice\[(\d+)\]\.u_slice$} [get_full_name $cell] -> lane]} {
            error "slice instance [get_full_name $cell] is not named gen_slice\[l\].u_slice"
        }
        dict set slices $lane [get_full_name $cell]
    }
    if {[dict size $slices] != 8} { error "found [dict size $slices] slice instances, not 8" }
    foreach lane [lsort -integer [dict keys $slices]] {
        set path [dict get $slices $lane]
        if {[llength [get_cells [pattern $path]/*]] < 1000} { error "$path holds no slice netlist" }
        read_spef -path $path $env(FLAT_SLICE_SPEF)
    }

    if {$env(FLAT_TOP_SPEF) eq ""} {
        set estimate 1
    } else {
        if {![file exists $env(FLAT_TOP_SPEF)]} { error "missing top SPEF $env(FLAT_TOP_SPEF)" }
        read_spef $env(FLAT_TOP_SPEF)
    }
} else {
    link_design transposer_slice
    read_spef $env(FLAT_SLICE_SPEF)
}

# nets without parasitics
# Tie cells and unloaded outputs have none, and a net that crosses a slice
# edge is annotated on the slice's side only until the top's SPEF is read.
# Any other gap means a SPEF that does not match its netlist.
set slice_ports {}
if {$scope eq "flat"} {
    foreach pin [get_pins [pattern [dict get $slices 0]]/*] { dict set slice_ports [get_property $pin name] 1 }
} else {
    foreach port [concat [all_inputs] [all_outputs]] { dict set slice_ports [get_full_name $port] 1 }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set partial 0
foreach line [split $annotation \n] {
    if {[string match "Found * partially unannotated*" $line]} { set partial 1 }
    if {$partial || ![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$estimate && ![string match {gen_slice*} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        if {$pin eq ""} { error "no pin or port $name" }
    } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    regsub {^gen_slice\[\d+\]\.u_slice/} [get_full_name $net] {} local
    if {[dict exists $slice_ports $local]} continue
    lappend missing $name
}
if {[llength $missing]} {
    error "[llength $missing] drivers have no parasitics, first [lrange $missing 0 4]"
}

# constraints
# With a tree, the port budgets of the SDC count from the mean register
# arrival, which the sourced helper measures once the tree is marked as built.
if {!$estimate} { set ::clock_tree_built 1 }
read_sdc $env(FLAT_SDC)
if {!$estimate} { set_propagated_clock [all_clocks] }

