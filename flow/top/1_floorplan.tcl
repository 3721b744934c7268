source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

foreach file $lef_files { read_lef $file }
foreach file $lib_files { read_liberty $file }
read_verilog $netlist
link_design $design
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# slices by lane
# A slice's lane is the index of the ingress_valid port that drives it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set net [[$inst findITerm ingress_valid] getNet]
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $ports] != 1 || ![regexp {^ingress_valid\[(\d+)\]$} [lindex $ports 0] -> lane]} {
        error "[$inst getName]: ingress_valid is not on one ingress_valid port"
    }
    dict set slices $lane $inst
}
set lanes [lsort -integer [dict keys $slices]]
set columns [expr {[llength $lanes] / 2}]
if {![llength $lanes] || [llength $lanes] % 2 || [lindex $lanes end] != 2 * $columns - 1} {
    error "slices found for lanes {$lanes}, expected two full rows"
}

# die and core
set master [[ord::get_db] findMaster $slice_master]
set side_x [expr {[$master getWidth] / double($dbu)}]
set side_y [expr {[$master getHeight] / double($dbu)}]

# the slice's pin slots along its north and south edges, which the M7 straps
# fall between
set slots {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[$box yMax] == [$master getHeight] || [$box yMin] == 0} {
        lappend slots [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set slots [lsort -integer -unique $slots]
foreach left [lrange $slots 0 end-1] right [lrange $slots 1 end] {
    if {abs(($right - $left) - $slice_pin_pitch * $dbu) > 1} {
        error "the slice's pin slots stand [expr {($right - $left) / double($dbu)}] um apart, not $slice_pin_pitch"
    }
}
set first_slot [expr {[lindex $slots 0] / double($dbu)}]
set strap_period [expr {$m7_strap_slots * $slice_pin_pitch}]
set column_pitch [snap_down [expr {$side_x + $channel_limit}] [expr {$column_slots * $slice_pin_pitch}]]
set row_pitch [snap_down [expr {$side_y + $channel_limit}] $slice_grid_y]
set first_x [snap_up [expr {$core_margin + $column_width + $slice_halo_x}] $slice_grid_x]
set south_y [snap_up [expr {$core_margin + $strip_height}] $slice_grid_y]
set north_y [expr {$south_y + $row_pitch}]
set core_sites [expr {int(ceil(($first_x + ($columns - 1) * $column_pitch + $side_x - $core_margin) / $site_width - 1e-6))}]
set core_rows [expr {round(($north_y + $side_y + $strip_height - $core_margin) / $row_height)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice %.3f x %.3f, channels %.3f (columns) and %.3f (rows)" \
    $die_width $die_height $side_x $side_y [expr {$column_pitch - $side_x}] [expr {$row_pitch - $side_y}]]

# slice placement
# Lanes 0 to 3 form the north row and 4 to 7 the south row, west to east, all R0.
dict for {lane inst} $slices {
    set column [expr {$lane % $columns}]
    set x [expr {$first_x + $column * $column_pitch}]
    set y [expr {$lane < $columns ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
}
check_slices

# blockages
# Rows in the vertical channels are too short for taps, so the channels carry
# routing only.
for {set column 1} {$column < $columns} {incr column} {
    set x1 [expr {$first_x + ($column - 1) * $column_pitch + $side_x}]
    set x2 [expr {$first_x + $column * $column_pitch}]
    foreach y [list $south_y $north_y] {
        odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round(($y + $side_y) * $dbu)}]
    }
}

# pins
# A lane's ingress and egress pins stand straight above or below the slice pin
# that they feed. The row next to the edge takes them on M5, like the slice's
# own pins; the far row's cross the near slice on M7, on the track nearest to
# the slice pin.
proc pin_center {inst mterm} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] origin_x origin_y
    list [expr {$origin_x + $x}] [expr {$origin_y + $y}] [expr {$y > [[$inst getMaster] getHeight] / 2}]
}

# the nearest track of a layer, from the track grids that make_tracks wrote
proc on_track {layer value direction} {
    upvar #0 block block dbu dbu
    set grid [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $grid]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    expr {(round(($value * $dbu - $origin) / double($step)) * $step + $origin) / double($dbu)}
}

set layer_width {M4 0.024 M5 0.024 M7 0.032}
proc put_pin {name layer edge position} {
    upvar #0 layer_width width pin_length length die_width die_x die_height die_y
    set size [dict get $width $layer]
    switch $edge {
        north { set location [list $position $die_y]; set shape [list $size $length] }
        south { set location [list $position 0]; set shape [list $size $length] }
        west { set location [list 0 $position]; set shape [list $length $size] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $shape \
        -force_to_die_boundary -placed_status
}

set west_names {}
set mask_names {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match mask_* $name]} {
        lappend mask_names $name
        continue
    }
    set slice_pin {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $slice_master} { set slice_pin $iterm }
    }
    if {$slice_pin eq ""} {
        lappend west_names $name
        continue
    }
    set inst [$slice_pin getInst]
    lassign [pin_center $inst [$slice_pin getMTerm]] x y north_edge
    if {abs($x - [lindex [$inst getLocation] 0]) < $dbu} {
        lappend west_names $name
        continue
    }
    set north_row [expr {[lindex [$inst getLocation] 1] == round($north_y * $dbu)}]
    set edge [expr {$north_edge ? "north" : "south"}]
    set x [expr {$x / double($dbu)}]
    if {$north_edge == $north_row} {
        put_pin $name $direct_layer $edge $x
    } else {
        put_pin $name $crossing_layer $edge [on_track $crossing_layer $x x]
    }
    incr placed
}

# mask pins take M5 and M7 in turn at the west end of the south edge, on every
# second track of each, and on M7 clear of the straps, which stand every half
# strap period from the middle between the first two pin slots
set strap_first [expr {$first_x + $first_slot + $slice_pin_pitch / 2}]
set strap_keep [expr {$m7_strap_width / 2 + [dict get $layer_width M7] / 2 + $m7_strap_clearance}]
proc clear_of_straps {x} {
    upvar #0 strap_first first strap_period period strap_keep keep
    set half [expr {$period / 2}]
    set offset [expr {fmod($x - $first, $half)}]
    if {$offset < 0} { set offset [expr {$offset + $half}] }
    # a nanometre below the clearance is rounding: positions come from database units
    expr {min($offset, $half - $offset) >= $keep - 1e-3}
}

# south-edge pins already placed, by layer, which the mask pins keep a track from
set taken [dict create]
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} continue
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMin] != 0} continue
    dict lappend taken [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
proc clear_of_pins {layer x step} {
    upvar #0 taken taken
    if {![dict exists $taken $layer]} { return 1 }
    foreach other [dict get $taken $layer] {
        if {abs($other - $x) < $step - 1e-3} { return 0 }
    }
    return 1
}

set next [dict create]
foreach layer $mask_layers { dict set next $layer $mask_start }
set index 0
foreach name [lsort -dictionary $mask_names] {
    set layer [lindex $mask_layers [expr {$index % [llength $mask_layers]}]]
    set step [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
    set x [on_track $layer [dict get $next $layer] x]
    while {($layer eq $crossing_layer && ![clear_of_straps $x]) || ![clear_of_pins $layer $x $step]} {
        set x [expr {$x + $step}]
    }
    put_pin $name $layer south $x
    dict set next $layer [expr {$x + 2 * $step}]
    incr index
}

# every M7 pin must stand clear of the straps
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} continue
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne $crossing_layer} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {![clear_of_straps $x]} {
        set offset [expr {fmod($x - $strap_first, $strap_period / 2)}]
        error "[$bterm getName] at x = $x um stands on an M7 strap (offset $offset um, clearance $strap_keep um)"
    }
}
if {[tcl::mathfunc::max {*}[dict values $next]] > $first_x + $side_x / 2} {
    error "mask pins run past the middle of the first column"
}

# west edge, centred on the middle channel: test and clock above, register port, scan outputs below
set west_order {}
foreach pattern {scan_en scan_in* reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* clk rst_n scan_out*} {
    set group [lsort -dictionary [lsearch -all -inline -glob $west_names $pattern]]
    if {![llength $group]} { error "no west port matches $pattern" }
    lappend west_order {*}$group
}
if {[llength $west_order] != [llength $west_names]} { error "some west ports have no place in the order" }
set middle [expr {$south_y + $side_y + ($row_pitch - $side_y) / 2}]
set y [on_track $west_layer [expr {$middle + ([llength $west_order] - 1) * $west_pitch / 2}] y]
foreach name $west_order {
    put_pin $name $west_layer west $y
    set y [expr {$y - $west_pitch}]
}
incr placed [expr {[llength $west_order] + [llength $mask_names]}]
if {$placed != [llength [$block getBTerms]]} { error "placed $placed of [llength [$block getBTerms]] pins" }

# routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
