# Fill where the new cells left single sites, then the scan chain record of
# the ECO'd netlist: the new register makes its chain one longer and turns
# its polarity.
source flow/top/settings.tcl
source flow/top/checks.tcl
source [file join [file dirname [info script]] common.tcl]

foreach file $lef_files { read_lef $file }
read_db $out/3_route.odb
set block [ord::get_db_block]

filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
check_slices
check_supplies

# chains of the top's own scan ports: flops as the stitching found them,
# polarity from the flops and the inverters on their links
source flow/scan_order.tcl
proc link_inversions {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return 0 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![scan_is_repeater $inst]} { continue }
        set count [link_inversions [pin_net $inst Y]]
        if {$count >= 0} { return [expr {$count + [string match INV* [[$inst getMaster] getName]]}] }
    }
    return -1
}

set channel [open $out/reports/scan_chains.txt w]
foreach port {32 33 34 35} {
    set flops [scan_chain_flops $block $port]
    set inversions [link_inversions [[$block findBTerm "scan_in\[$port\]"] getNet]]
    foreach flop $flops {
        set count [link_inversions [pin_net $flop QN]]
        if {$count < 0} { error "eco: no scan link from [$flop getName]" }
        incr inversions [expr {$count + 1}]
    }
    set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
    puts $channel [format "chain %d  scan_in\[%d\] -> scan_out\[%d\]  %d flops  %s  first %s  last %s" \
        [expr {$port - 32}] $port $port [llength $flops] $polarity [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $channel
puts [read [set channel [open $out/reports/scan_chains.txt]]][close $channel]

write_db $out/4_fill.odb
write_def $out/4_fill.def
