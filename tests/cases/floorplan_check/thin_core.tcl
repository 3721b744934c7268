# Writes a copy of the placed slice with every third standard cell removed
# (taps and SRAMs kept), so that its utilization lies well below the final
# target; the floorplan check, judging it as a final layout, must fail it.
# openroad -exit -no_init tests/cases/floorplan_check/thin_core.tcl
# GOOD_DEF: the placed slice; BAD_DEF: the copy to write

source flow/slice/settings.tcl
foreach file $lef_files { read_lef $file }
read_def $env(GOOD_DEF)
set block [ord::get_db_block]

set count 0
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr count
    if {$count % 3 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed of $count standard cells"
if {$removed == 0} { error "no standard cell removed" }
write_def $env(BAD_DEF)
