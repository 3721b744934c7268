source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/5_scan_swap.odb
foreach file $lib_files { read_liberty $file }
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# column registers
# The registers on a slice's west pins serve one column each. They meet the
# pin directly, through a buffer or inverter before a slice input, or through
# a gate of at most two inputs after a slice output.
proc column_cells {iterm} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$other eq $iterm || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
            continue
        }
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
        if {[$other isInputSignal] && [llength $inputs] <= 2} {
            set next $outputs
        } elseif {[$other isOutputSignal] && [llength $inputs] == 1} {
            set next $inputs
        } else {
            continue
        }
        foreach pin $next {
            if {[$pin getNet] eq "NULL"} continue
            foreach far [[$pin getNet] getITerms] {
                set master [[$far getInst] getMaster]
                if {$far ne $pin && [$master isSequential] && ![$master isBlock]} { lappend found $inst [$far getInst] }
            }
        }
    }
    return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_x {}
set slice_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    lassign [$inst getLocation] x y
    lappend slice_x $x
    lappend slice_y $y
}
set slice_x [lsort -integer -unique $slice_x]
lassign [lsort -integer -unique $slice_y] south_y north_y
set master [[ord::get_db] findMaster $slice_master]
set channel_bottom [expr {$south_y + [$master getHeight]}]
set channel_width [expr {[lindex $slice_x 1] - [lindex $slice_x 0] - [$master getWidth]}]

set column [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set index [lsearch -exact $slice_x [lindex [$inst getLocation] 0]]
    foreach iterm [$inst getITerms] {
        if {![regexp {^(desc_|rst_n$|error$)} [[$iterm getMTerm] getName]]} continue
        foreach cell [column_cells $iterm] { dict set column [$cell getName] $index }
    }
}

# crossing fences
# Column c's registers stand where the middle channel meets the channel west
# of column c; for the first column that is the east end of the west column.
set groups {}
foreach x $slice_x {
    set index [llength $groups]
    set region [odb::dbRegion_create $block crossing_$index]
    odb::dbBox_create $region [expr {$x - $channel_width}] $channel_bottom $x $north_y
    lappend groups [odb::dbGroup_create $region crossing_$index]
}

# west column fence
# All other logic of the top is held to the west column, above and below the
# first crossing. Only port buffers, which are already in place, and taps stay
# out of it.
set core [$block getCoreArea]
set column_east [expr {[lindex $slice_x 0] - round($slice_halo_x * $dbu)}]
set region [odb::dbRegion_create $block west_column]
odb::dbBox_create $region [$core xMin] [$core yMin] $column_east $channel_bottom
odb::dbBox_create $region [$core xMin] $north_y $column_east [$core yMax]
set west [odb::dbGroup_create $region west_column]

set fenced 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[dict exists $column [$inst getName]]} {
        [lindex $groups [dict get $column [$inst getName]]] addInst $inst
    } else {
        $west addInst $inst
        incr fenced
    }
}
puts "[dict size $column] cells at the crossings, $fenced in the west column"

# The placer buffers nothing here: its buffers would join no fence and be
# placed as west column logic, which took the crossings to the slices of the
# far columns on a detour through the west column.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

check_slices
check_supplies 0

write_db $out/6_global_place.odb
write_def $out/6_global_place.def
