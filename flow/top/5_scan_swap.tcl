source [file join [file dirname [info script]] settings.tcl]

read_db $out/4_port_buffers.odb

# scan flops
# Every flop of the top's own logic becomes its scan twin, with its scan
# enable on the buffered scan_en. The reset synchronizer keeps plain flops.
set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable [[$port_buffer findITerm Y] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* $name]} continue
    if {[string match $scan_exclude [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin] || [set master [$db findMaster $twin]] eq "NULL"} {
        error "[$inst getName]: $name has no scan twin"
    }
    # the twin has two more pins, so the flop is made again under its own name
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $enable
    incr swapped
}
if {[llength $kept] != 2} { error "expected the two synchronizer flops outside the chains, found {$kept}" }
puts "swapped $swapped flops, kept [join $kept {, }]"
global_connect

write_db $out/5_scan_swap.odb
write_def $out/5_scan_swap.def
