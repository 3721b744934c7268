source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

source [file join [file dirname [info script]] corners.tcl]
read_db $out/7_detail_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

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
# ungated tree and driven from the same net, so it sees the clock at the depth
# of the registers around it. Gated branches are left out.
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
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    # beside the pin, in the pin channel; legalization finds the row
    $buffer setLocation [expr {$x + ([$sram getOrient] eq "MY" ? 2 : -3) * $dbu}] $y
    $buffer setPlacementStatus PLACED
    puts $report [format "%-40s %s from %s (%.1f um away)" $name [[$nearest getMaster] getName] \
        [[[$nearest findITerm A] getNet] getName] [expr {double($best) / $dbu}]]
}
close $report
global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
