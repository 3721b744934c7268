source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set corners {ss tt ff}
source [file join [file dirname [info script]] corners.tcl]
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

set mode [expr {[info exists env(TOP_MODE)] ? $env(TOP_MODE) : "func"}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/parasitics
write_spef $out/parasitics/final.spef
foreach corner $corners { read_spef -corner $corner $out/parasitics/final.spef }

set file $reports/routed_${mode}.txt
set channel [open $file w]
puts $channel "mode $mode, extracted wires"
foreach corner $corners {
    foreach {side name} {max setup min hold} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
            set value [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $value < $worst} { set worst $value }
        }
        puts $channel [format "%-3s %-6s worst slack %8s ps" $corner $name [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    }
    set slews {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        lappend slews [get_property $pin slew_max]
    }
    puts $channel [format "%-3s clock pins, registers and slices: largest slew %.1f ps" $corner [tcl::mathfunc::max {*}$slews]]
}
puts $channel [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $file
clock_balance $reports/routed_${mode}_clock.txt

# worst setup and hold path at the slow and fast corners
set channel [open $reports/routed_${mode}_paths.txt w]
close $channel
foreach corner {ss ff} {
    foreach side {max min} {
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -fields {slew cap fanout} -digits 1 \
            >> $reports/routed_${mode}_paths.txt
    }
}
puts [read [set channel [open $file]]][close $channel]
puts [read [set channel [open $reports/routed_${mode}_clock.txt]]][close $channel]
