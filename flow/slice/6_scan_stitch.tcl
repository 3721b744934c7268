source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

foreach file $lib_files { read_liberty $file }
read_db $out/5_global_place.odb
read_sdc $sdc

# chains by location
# The flops are cut into four stripes of equal count, south to north. Each chain
# runs east through the south half of its stripe and back west through the
# north half, column by column, so that it starts and ends near the west pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops" }

proc serpentine {flops width direction} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 1] / $width)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} { set keys [lreverse $keys] }
    set order {}
    set upward 1
    foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {!$upward} { set column [lreverse $column] }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [lindex $stripe [expr {[llength $stripe] / 2}] 2]
    set south {}
    set north {}
    foreach flop $stripe {
        if {[lindex $flop 2] < $middle} { lappend south $flop } else { lappend north $flop }
    }
    set order [concat [serpentine $south $scan_column_width east] \
        [serpentine $north $scan_column_width west]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $qn connect $previous
        }
    }

    # the RTL ties the scan output low: drop the tie cell and drive the port
    # from the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        $bterm disconnect
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![string match TIE* [[$driver getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
    }
    $bterm connect $previous
    puts $report "chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report
puts "stitched $count flops into $scan_chains chains"

check_constraints $reports/6_scan_stitch_constraints.txt
check_macros
check_supplies 0

write_db $out/6_scan_stitch.odb
write_def $out/6_scan_stitch.def
