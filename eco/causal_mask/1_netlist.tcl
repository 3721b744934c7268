# BATCH.CAUSAL and the causal mask term, added to the routed top of
# release 1.1. Every net that gains or loses a pin is written to
# eco_nets.txt for the routing step.
source flow/top/settings.tcl
source [file join [file dirname [info script]] common.tcl]

foreach file $lef_files { read_lef $file }
read_db $env(CAUSAL_START)
set block [ord::get_db_block]

# batch register
# The enable, reset and hold terms come from the gate in front of PASSES
# bit 1, which resets to 0 as CAUSAL does: D = enable & reset_n & data |
# q & !enable.
set passes_gate [driver_of {u_status.passes[1]$_DFFE_PP_} D AO32x1_ASAP7_75t_R]
set enable [pin_net $passes_gate A1]
set reset_n [pin_net $passes_gate A2]
set enable_n [pin_net $passes_gate B2]
set passes_flop [find_inst {u_status.passes[1]$_DFFE_PP_}]

set write_data_n [pin_net [find_inst {u_register_port.write_data[16]$_DFF_P_}] QN]
set write_data [new_net causal_write_data]
add_cell INVx1_ASAP7_75t_R eco_causal_write_data_inv [list A $write_data_n Y $write_data]

set causal [new_net causal]
set causal_n [new_net causal_n]
set causal_next [new_net causal_next]
add_cell AO32x1_ASAP7_75t_R eco_causal_next_gate \
    [list A1 $enable A2 $reset_n A3 $write_data B1 $causal B2 $enable_n Y $causal_next]
add_cell INVx1_ASAP7_75t_R eco_causal_inv [list A $causal_n Y $causal]

# the flop joins the clock leaf, scan enable and scan chain of PASSES bit 1,
# right after it in the chain
set next_link [chain_load [pin_net $passes_flop QN]]
set causal_flop [add_cell SDFHx1_ASAP7_75t_L {u_status.causal$_DFFE_PP_} \
    [list CLK [pin_net $passes_flop CLK] SE [pin_net $passes_flop SE] \
         SI [pin_net $passes_flop QN] D $causal_next QN $causal_n]]
reconnect $next_link $causal_n
foreach name {eco_causal_write_data_inv eco_causal_next_gate eco_causal_inv u_status.causal$_DFFE_PP_} {
    place_on [find_inst $name] $passes_flop
}

# read-back: BATCH's read select is the term in front of read data bit 9
# that carries PASSES bit 1
set read_gate [driver_of {u_register_port.read_data[9]$_DFF_P_} D AO332x1_ASAP7_75t_SL]
set read_select [pin_net $read_gate B1]
set read_flop [find_inst {u_register_port.read_data[16]$_DFF_P_}]
set read_old [pin_net $read_flop D]
set read_new [new_net causal_read_data]
add_cell AO21x1_ASAP7_75t_R eco_causal_read_gate [list A1 $read_select A2 $causal B $read_old Y $read_new]
reconnect [$read_flop findITerm D] $read_new
place_on [find_inst eco_causal_read_gate] $read_flop

# walk compares
# Each tile register has QN and an inverter behind it, so both polarities
# exist. From bit 0 up: below = k < q and below_or_equal = k <= q so far.
set tiles {}
foreach bit {0 1 2 3 4 5 6} {
    set key_n [pin_net [find_inst "u_mask_generator.key_tile\[$bit\]\$_DFFE_PP_"] QN]
    set query_n [pin_net [find_inst "u_mask_generator.query_tile\[$bit\]\$_DFFE_PP_"] QN]
    lappend tiles [list $key_n [inverted $key_n] $query_n [inverted $query_n]]
}

lassign [lindex $tiles 0] key_n key query_n query
set below [new_net causal_below_0]
set below_or_equal [new_net causal_below_or_equal_0]
add_cell AND2x2_ASAP7_75t_R eco_causal_below_0 [list A $key_n B $query Y $below]
add_cell NAND2x1_ASAP7_75t_R eco_causal_below_or_equal_0 [list A $key B $query_n Y $below_or_equal]
foreach bit {1 2 3 4 5 6} {
    lassign [lindex $tiles $bit] key_n key query_n query
    set less [new_net causal_less_$bit]
    set equal [new_net causal_equal_$bit]
    add_cell AND2x2_ASAP7_75t_R eco_causal_less_$bit [list A $key_n B $query Y $less]
    add_cell AOI22x1_ASAP7_75t_R eco_causal_equal_$bit [list A1 $key A2 $query_n B1 $key_n B2 $query Y $equal]
    set below_next [new_net causal_below_$bit]
    set below_or_equal_next [new_net causal_below_or_equal_$bit]
    add_cell AO21x1_ASAP7_75t_R eco_causal_below_$bit [list A1 $equal A2 $below B $less Y $below_next]
    add_cell AO21x1_ASAP7_75t_R eco_causal_below_or_equal_$bit \
        [list A1 $equal A2 $below_or_equal B $less Y $below_or_equal_next]
    set below $below_next
    set below_or_equal $below_or_equal_next
}

# selects: bits with column <= row pass for k <= q, the others for k < q
set lower_select [new_net causal_lower_select]
set upper_select [new_net causal_upper_select]
add_cell OR2x2_ASAP7_75t_R eco_causal_lower_select [list A $causal_n B $below_or_equal Y $lower_select]
add_cell OR2x2_ASAP7_75t_R eco_causal_upper_select [list A $causal_n B $below Y $upper_select]

# compares and selects sit by the walk registers
set walk [find_inst {u_mask_generator.key_tile[3]$_DFFE_PP_}]
foreach inst $::eco_cells {
    if {![$inst isPlaced]} { place_on $inst $walk }
}

# mask term: one AND in front of each output register
set lower_gates {}
set upper_gates {}
for {set row 0} {$row < 16} {incr row} {
    for {set column 0} {$column < 16} {incr column} {
        set bit [expr {16 * $row + $column}]
        set flop [find_inst "u_mask_generator.mask_data\[$bit\]\$_DFF_P_"]
        set old [pin_net $flop D]
        set new [new_net causal_mask_$bit]
        set gate [add_cell AND2x2_ASAP7_75t_R eco_causal_mask_$bit [list A $old Y $new]]
        reconnect [$flop findITerm D] $new
        place_on $gate $flop
        if {$column <= $row} { lappend lower_gates [$gate findITerm B] } else { lappend upper_gates [$gate findITerm B] }
    }
}

# each select reaches its gates through a buffer for every group of about
# 17 gates, grouped by place
buffer_tree $lower_select $lower_gates 17 eco_causal_lower_buffer
buffer_tree $upper_select $upper_gates 17 eco_causal_upper_buffer

write_names $out/reports/eco_nets.txt [array names ::eco_nets]
write_names $out/reports/eco_cells.txt [lmap inst $::eco_cells { $inst getName }]
puts "eco: [llength $::eco_cells] cells added, [llength [array names ::eco_nets]] nets touched"
write_db $out/1_netlist.odb
write_def $out/1_netlist.def
