# gatesyn tools/synth.tcl -top NAME -sdc FILE -out DIR [-threads N] [-stages] -- SOURCES..

set options [dict create -threads 8 -stages 0]
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "--"} {
        set sources [lrange $argv [expr {$i + 1}] end]
        break
    }
    if {$word eq "-stages"} {
        dict set options -stages 1
        continue
    }
    incr i
    dict set options $word [lindex $argv $i]
}
foreach required {-top -sdc -out} {
    if {![dict exists $options $required]} { error "synth.tcl: $required is missing" }
}
if {![llength $sources]} { error "synth.tcl: no sources" }
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner, LVT first so that flops and buffers default to it
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and scan and clock gate cells are placed by hand
# or swapped in after the floorplan. The fast-corner views of the RVT XOR2
# and XNOR2 lack an A to Y arc of their slow views, which the router stops at
# once two corners are loaded.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL* \
    XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R]

set_thread_count [dict get $options -threads]

# the scan outputs are tied low in the RTL; a tie cell of their own each lets
# the stitch take it out
set_tie_cells -per_port

# registers pair by name with the RTL for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

if {[dict get $options -stages]} {
    file delete -force $out/stages
    synthesize -stages $out/stages
} else {
    synthesize
}

report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_cell_usage -flat > $out/synth_cells_flat.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
write_netlist $out/synth.v
