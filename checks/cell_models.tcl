set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
        yosys read_liberty -ignore_miss_func $lib_dir/$file
    }
}
# The clock gates have no function in the library and are skipped, so the
# simulation brings its own model of ICGx1_ASAP7_75t_R. A netlist with any
# other gate fails to elaborate.
yosys write_verilog -noattr $::env(CHECK_CELL_MODELS)
