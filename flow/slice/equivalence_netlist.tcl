source [file join [file dirname [info script]] settings.tcl]

read_db $out/7_detail_place.odb
write_db $out/equivalence_netlist.odb
write_def $out/equivalence_netlist.def

# The RTL ties the scan outputs low and the chains drive them here, so they
# leave the netlist for the equivalence check. Taps have no function.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}
write_verilog -remove_cells [list $tap_master] $out/equivalence_netlist.v
