source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/7_detail_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers, so their clock pins leave the clock net for the build and
# are driven from the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} { error "[$inst getName]/clk is not on the clock net" }
    $pin disconnect
    lappend srams $inst
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Each SRAM gets a buffer of its own, like the nearest leaf buffer of the
# ungated tree, driven sram_clock_levels_up levels above that leaf (settings),
# so that the SRAM is clocked no later than the registers around it. Gated
# branches are left out.
set dbu [$block getDbUnitsPerMicron]
set ungated [list $clock_net]
set leaves {}
for {set index 0} {$index < [llength $ungated]} {incr index} {
    foreach iterm [[lindex $ungated $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend ungated $output
        foreach load [$output getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
}
if {![llength $leaves]} { error "the clock tree has no ungated leaf buffers" }

set report [open $reports/sram_clock.txt w]
foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] - x y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set name [$sram getName]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_[string map {. _} $name]]
    set net [odb::dbNet_create $block clknet_sram_[string map {. _} $name]]
    $net setSigType CLOCK
    # the buffer hangs sram_clock_levels_up levels above the leaf
    set source_net [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
        set driver ""
        foreach iterm [$source_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set source_net [[$driver findITerm A] getNet]
    }
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    # beside the pin, in the pin channel; legalization finds the row
    $buffer setLocation [expr {$x + ([$sram getOrient] eq "MY" ? 2 : -3) * $dbu}] $y
    $buffer setPlacementStatus PLACED
    puts $report [format "%-40s %s from %s (%.1f um away)" $name [[$nearest getMaster] getName] \
        [$source_net getName] [expr {double($best) / $dbu}]]
}
close $report

# port registers ahead of the mean (settings)
if {[llength $early_clock_sinks]} {
    source [file join [file dirname [info script]] .. early_clock.tcl]
    clock_ahead $early_clock_sinks $early_clock_levels $early_clock_buffer $reports/early_clock.txt
}
global_connect
detailed_placement

# scan chains in the order of the built tree
source [file join [file dirname [info script]] .. scan_order.tcl]
set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chain_ports $chain }
order_scan_chains $block $chain_ports $reports/scan_order.txt

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: they are read again on this
# stage's estimated wires, as sign-off reads them on extracted ones.
read_sdc $sdc

# -case_ports: the scan enable, which functional mode holds at 0, keeps its slew
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] .. hold_repair.tcl]
repair_hold_by_class $hold_target_scan $hold_target_data $hold_buffer_percent $reports/8_hold_repair.txt
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
check_constraints $reports/8_clock_tree_constraints.txt
check_macros
check_supplies
report_stage 8_clock_tree

write_db $out/8_clock_tree.odb
write_def $out/8_clock_tree.def
