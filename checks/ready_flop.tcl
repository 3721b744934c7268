set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/$file
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

set top $env(CHECK_TOP)
foreach file $env(CHECK_NETLISTS) {
    if {![file exists $file]} { error "missing netlist $file" }
    read_verilog $file
}
link_design $top

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# Each ready port must see exactly one register through buffers and
# inverters alone. The fan-in stops at the register's clock pin.
set ports [get_ports ingress_ready*]
if {[llength $ports] == 0} { error "$top has no ingress_ready port" }
set failed 0
set deepest 0
foreach port $ports {
    set name [get_full_name $port]
    set sources {}
    set others {}
    set depth 0
    foreach pin [get_fanin -to $port -flat] {
        if {[get_property $pin is_port]} {
            if {[get_full_name $pin] ne $name} { lappend others "port [get_full_name $pin]" }
            continue
        }
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $registers $cell_name]} {
            lappend sources "$cell_name ($master)"
            continue
        }
        set library_cell [get_lib_cells -of_objects $cell]
        if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            incr depth
            continue
        }
        lappend others "$cell_name ($master)"
    }
    if {[llength $sources] == 1 && [llength $others] == 0} {
        puts "$name: [lindex $sources 0] through $depth buffers and inverters"
        set deepest [expr {max($deepest, $depth)}]
    } else {
        puts "$name: FAIL, registers [llength $sources], other drivers: [join $others {, }]"
        incr failed
    }
}

set count [llength $ports]
puts [format "ready flop %s: %d of %d ingress_ready ports driven by a flop, at most %d buffers and inverters after it, %s" \
    $top [expr {$count - $failed}] $count $deepest [expr {$failed ? "FAIL" : "PASS"}]]
if {$failed} { exit 1 }
