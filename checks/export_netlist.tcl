set platform $env(FLOW_HOME)/platforms/asap7
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef]
if {[info exists env(CHECK_BLOCK_LEFS)]} {
    lappend lef_files {*}$env(CHECK_BLOCK_LEFS)
}
foreach file $lef_files {
    if {![file exists $file]} { error "missing LEF $file" }
    read_lef $file
}

set def $env(CHECK_DEF)
if {![file exists $def]} { error "missing DEF $def" }
read_def $def

# taps, fill and decap cells have no function
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $env(CHECK_NETLIST)
