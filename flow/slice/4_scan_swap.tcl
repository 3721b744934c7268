source [file join [file dirname [info script]] settings.tcl]

read_db $out/3_power_grid.odb

# Every flop becomes a scan flop of its own threshold. SDFHx1 has the D, CLK
# and QN pins of DFFHQN plus SE and SI, so the nets carry over pin by pin. SI is
# wired by the stitch after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
        error "$master_name ([$inst getName]) has no scan twin"
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "swapped $swapped flops to scan flops"
global_connect

write_db $out/4_scan_swap.odb
write_def $out/4_scan_swap.def
