source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/6_global_place.odb
foreach file $lib_files { read_liberty $file }
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $port_buffer]

# chain order
# Flops are taken in bands of scan_band um from south to north, west to east
# and back in turn, and the run is cut into equal chains.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * $dbu))}]
    lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap entry $flops { lindex $entry 2 }]
if {[llength $flops] < $scan_chains} { error "found [llength $flops] scan flops" }

# the top's own chains use the last scan ports
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports $index }
}
set first_port [expr {[tcl::mathfunc::max {*}$ports] - $scan_chains + 1}]

# a port buffer beside its pin, placed later by the legalizer
proc port_buffer {name input output bterm} {
    upvar #0 block block buffer_master master
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], [$pin xMin])}] \
        [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# stitching
# SDFH has only QN, so each flop inverts; a chain of odd length inverts its data.
set report [open $reports/scan_chains.txt w]
set length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set in_net [$scan_in getNet]
    if {[llength [$in_net getITerms]]} { error "scan_in\[$port\] already drives logic" }
    set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
    port_buffer "scan_in${port}_port" $in_net $previous $scan_in

    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set out_net [$scan_out getNet]
    if {[llength [$out_net getBTerms]] != 1} { error "scan_out\[$port\] shares its net with other ports" }
    # the constant that the netlist drives there goes, with its tie or buffer
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            error "scan_out\[$port\] is driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
    }
    port_buffer "scan_out${port}_port" $previous $out_net $scan_out

    set polarity [expr {[llength $members] % 2 ? "inverting" : "non-inverting"}]
    puts $report [format "chain %d  scan_in\[%d\] -> scan_out\[%d\]  %d flops  %s  first %s  last %s" \
        $chain $port $port [llength $members] $polarity [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat $reports/scan_chains.txt]
global_connect

# the first point at which every endpoint has its constraint
check_constraints $reports/7_scan_stitch_constraints.txt
check_supplies 0

write_db $out/7_scan_stitch.odb
write_def $out/7_scan_stitch.def
