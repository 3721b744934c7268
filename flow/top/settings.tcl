set design ragged_transposer
set platform $env(FLOW_HOME)/platforms/asap7
set netlist $env(TOP_NETLIST)
set sdc $env(TOP_SDC)
set out $env(TOP_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count [expr {[info exists env(TOP_THREADS)] ? $env(TOP_THREADS) : 4}]

# libraries
set slice_master transposer_slice
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $env(TOP_SLICE_LEF)]
set lib_files {}
foreach vt {LVT RVT SLVT} {
    lappend lib_files \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend lib_files $platform/lib/NLDM/fakeram_256x64.lib $env(TOP_SLICE_LIB)

# libraries by corner for the stages from the clock tree on; the top holds no
# SRAM of its own, so only the cells and the slice's view of each corner
set corners {ss ff}
set slice_libs [dict create ss $env(TOP_SLICE_LIB) tt $env(TOP_SLICE_LIB_TT) ff $env(TOP_SLICE_LIB_FF)]
set corner_libs [dict create]
foreach {corner suffix} {ss SS tt TT ff FF} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    lappend files [dict get $slice_libs $corner]
    dict set corner_libs $corner $files
}

# flops and clock buffers stay LVT, DFFHQx4 has no scan twin, and the fast
# views of the RVT XOR2 and XNOR2 miss an arc of their slow views
set dont_use_cells [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DHL* DLL* \
    XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R]

# floorplan
# The die follows from the slice side S in the abstract, now 129.6 um. Slice
# origins sit on the M5 track grid (0.048 um) in x and on a grid of 2.16 um in
# y, where rows and M4 tracks meet, so the slices' pins land on the top's
# tracks. The column pitch is a whole number of ten-slot periods (4.32 um),
# so the M7 straps (below) fall between the same pin slots over every column.
# Columns and rows of slices are as close as those grids allow to S + 12 um:
#   column pitch  floor((129.6 + 12) / 4.32) x 4.32 = 138.24, channel 8.64
#   row pitch     floor((129.6 + 12) / 2.16) x 2.16 = 140.4, channel 10.8
# The west column gets 11 um of rows for about 3,000 flops and their logic, so
# with the row halo the first column of slices starts at 13.2. The strips along
# the north and south edges are 7.56 um (28 rows) inside a core margin of 1.08.
#   width   13.2 + 3 x 138.24 + 129.6 = 557.52, whole sites to 557.55, + 1.08 = 558.63
#   height  8.64 + 140.4 + 129.6 + 7.56 + 1.08 = 287.28
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set column_width 11.0
set strip_height 7.56
set channel_limit 12.0
set column_slots 10
set slice_grid_x 0.048
set slice_grid_y 2.16
set slice_halo_x 1.08
set slice_halo_y 0.54

# pins
set direct_layer M5
set crossing_layer M7
set west_layer M4
set west_pitch 0.48
set mask_layers {M5 M7}
set mask_start 1.5
set pin_length 0.5

# routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set long_net_span 50.0
set long_net_layers M6-M7

# port buffers
set port_buffer BUFx4_ASAP7_75t_R
# the buffer of the ports whose route crosses the other row of slices, if
# not the port buffer
set crossing_port_buffer ""
set slices_per_row 4
# other ports that take the crossing ports' buffer
set crossing_buffer_ports {}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
# Straps above M7 follow the bumps, which stand on a 50 um grid for each rail
# with VSS offset by 25 um in x and y from VDD. Each rail has its M8 and M9
# straps every 5 um, so the two rails alternate every 2.5 um and three straps
# of its own rail lie under every 16 um pad. The die is taken to sit with a VDD
# bump 12.5 um in from its south-west corner in x and y, which the chip's bump
# map must confirm.
# A slice draws 71 mW at sign-off, 4.2 W/mm2 over its area against the 2.5 of
# the plan. With straps every 10 um (M8 in pairs of 1.5 um, M9 4 um wide) and
# M7 every ten pin slots, the static drop at sign-off was 3.7% (VDD) and 3.8%
# (VSS) at the slices, against 2.5%. The finer M8 and M9 pitch and M7 every
# four slots over the slices halve the drop in the top's own estimate.
set bump_pitch 50.0
set bump_offset {VDD {12.5 12.5} VSS {37.5 37.5}}
set bump_pad 16.0
set supply_voltage 0.7
# each slice's power at sign-off, SRAMs at 4 mW included
set slice_power_mw 71.0
set kit_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set rail_width 0.018
set upper_strap_pitch 5.0
# the grid generator asks 1 um between straps this long, which caps M8 and M9 at 1.5 um
set m8_strap_width 1.5
set m8_strap_pitch 5.0
set m9_strap_width 1.5
# M7 straps sit halfway between two of the slices' pin slots (0.432 um, nine
# M5 tracks), where no bus to a slice needs the track: a pair in every four
# slots over the slices, which they feed, and in every ten elsewhere, where
# each strap takes a via stack at every rail of the top's rows. The grid
# generator cuts the straps of the top's grid at the slices. A crossing pin
# lies within half an M7 pitch of its slot, which leaves 0.088 um to the strap
# against the 0.072 that the layout rules ask.
set m7_strap_width 0.16
set m7_strap_slots 10
set m7_slice_strap_slots 4
# nets with an extra M7 strap on each side of the slices' middle column
set m7_slice_middle_nets {}
# The slice's edges fall next to the middle between slots 10 before and 290
# after its first slot. A strap there straddles the edge, and the grid
# generator moves it into the channel, so the straps away from the slices
# start two slots in, which no edge meets.
set m7_strap_phase 2
set slice_pin_pitch 0.432
set m7_strap_clearance 0.072
# cut pitches that keep the V6 and V8 arrays to the layout rules
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch {0.114 0.114}

# scan
set scan_chains 4
set scan_exclude {u_reset_sync[./]*}
set scan_band 5.4

# placement
set place_density 0.60

# clock tree
# One tree drives the top's registers and the slices' clock pins. The tree
# builder takes each slice's insertion delay from its timing view, so a slice
# pin is clocked that much ahead of the top's registers.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 25
set clock_slew_limit 60
# After the tree, each slice's registers are brought within 10 ps of a point
# 10 ps after the mean of the top's registers at SS, up to three rounds: from
# placement to sign-off the slices moved 1 to 25 ps (mean 10) earlier against
# the top's registers (run R10), and the clock balance check allows 30 ps.
set slice_clock_corner ss
set slice_clock_offset 10.0
set slice_clock_tolerance 10.0
set slice_clock_rounds 3
# registers and clock gates clocked ahead of the mean, and the levels of the
# tree that they skip (flow/early_clock.tcl)
set early_clock_sinks {}
set early_clock_levels 1
# the registers' own clock buffer, if not one like the buffer it replaces
set early_clock_buffer ""

# timing repair
set setup_margin 10
set hold_target_scan 10
set hold_target_data 14
# outputs driven from the top's own registers (port_hold.tcl): the largest
# loss of a port path from global routes to sign-off (16.1 ps) and the flat
# reading below the top alone (4.1 ps) ask 21 ps, 7 over the data target
set register_outputs {reg_ack reg_rdata[*] mask_valid mask_data[*] mask_tag[*]}
set output_hold_extra 7
# the scan outputs' functional budget in func.sdc, and what flat timing read
# below the top alone on the farthest of them (port_hold.tcl)
set scan_outputs {scan_out[*]}
set scan_output_budget 200
set scan_output_setup_extra 20
set hold_buffer_percent 20
# hold target of the timing ECO on the routed top (14_timing_eco), for a level
# whose last stage it is
set eco_hold_target 6
# the timing ECO brings the slices' clocks to the top's registers on the
# routed wires first (grade settings)
set eco_slice_clocks 0
# ports whose buffer the timing ECO swaps for another flavour (grade
# settings)
set eco_port_buffer_ports {}
set eco_port_buffer BUFx4_ASAP7_75t_L
# setup target of the timing ECO, for paths that its changes left short
set eco_setup_target 3
# the kit's hold buffers, which the don't-use list above bars with the other
# *xp* cells; their views are complete at SS, TT and FF
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set routing_adjustment 0.25
set route_iterations 64

# fill
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# speed grade: its own settings replace those above
set grade [expr {[info exists env(TOP_GRADE)] ? $env(TOP_GRADE) : ""}]
if {$grade ne ""} { source [file join [file dirname [info script]] grade_$grade.tcl] }
