source [file join [file dirname [info script]] settings.tcl]

foreach file $lef_files { read_lef $file }
foreach file $lib_files { read_liberty $file }
read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# die and core
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM array
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {u_half(\d)_bank(\d)} $name -> half bank]} {
        error "SRAM $name does not follow u_half<h>_bank<b>"
    }
    set pair_x [expr {$array_x + ($bank / 2) * ($array_width / 2)}]
    set x [expr {$half == 0 ? $pair_x : $pair_x + $sram_width + $pin_channel}]
    set y [expr {$array_y + (1 - $bank % 2) * ($sram_height + $bank_gap)}]
    set orientation [expr {$half == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} { error "found $placed SRAMs of $sram_master, expected 8" }

# pins
# Every edge takes its ports in one fixed order, centred on the edge, one pin
# every nine tracks.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits [lmap port [get_ports $pattern] { get_name $port }]
        if {![llength $bits]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

proc place_edge {names edge layer start} {
    upvar #0 pin_pitch pitch pin_length length die_width width die_height height
    set position $start
    foreach name $names {
        switch $edge {
            north { set location [list $position $height]; set size [list 0.024 $length] }
            south { set location [list $position 0]; set size [list 0.024 $length] }
            west { set location [list 0 $position]; set size [list $length 0.024] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        set position [expr {$position + ($edge eq "west" ? -$pitch : $pitch)}]
    }
}

set north [port_names {ingress_data[*] ingress_side[*] ingress_valid ingress_ready}]
set south [port_names {egress_data[*] egress_valid egress_credit}]
set west [port_names {desc_valid desc_data[*] desc_credit clk rst_n scan_en scan_in[*] scan_out[*] error}]
place_edge $north north $north_layer [expr {($die_width - ([llength $north] - 1) * $pin_pitch) / 2}]
place_edge $south south $south_layer [expr {($die_width - ([llength $south] - 1) * $pin_pitch) / 2}]
place_edge $west west $west_layer [expr {($die_height + ([llength $west] - 1) * $pin_pitch) / 2}]
if {[llength [get_ports *]] != [llength $north] + [llength $south] + [llength $west]} {
    error "some ports have no edge"
}

# routing layers and the bands of M6 kept for the top
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
for {set y $band_offset} {$y + $band_height <= $die_height} {set y [expr {$y + $band_period}]} {
    odb::dbObstruction_create $block $m6 0 [expr {round($y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round(($y + $band_height) * $dbu)}]
}

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
