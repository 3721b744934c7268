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

# flops and clock buffers stay LVT, and DFFHQx4 has no scan twin
set dont_use_cells [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DHL* DLL*]

# floorplan
# The die follows from the slice side S in the abstract, now 128.25 um. Slice
# origins sit on the M5 track grid (0.048 um) in x and on a grid of 2.16 um in
# y, where rows and M4 tracks meet, so the slices' pins land on the top's
# tracks. The column pitch is a whole number of M7 strap periods (4.8 um,
# below), so straps and M7 tracks fall alike over every column. Columns and
# rows of slices are as close as those grids allow to S + 12 um:
#   column pitch  floor((128.25 + 12) / 4.8) x 4.8 = 139.2, channel 10.95
#   row pitch     floor((128.25 + 12) / 2.16) x 2.16 = 138.24, channel 9.99
# The west column gets 11 um of rows for about 3,000 flops and their logic, so
# with the row halo the first column of slices starts at 13.2. The strips along
# the north and south edges are 7.56 um (28 rows) inside a core margin of 1.08.
#   width   13.2 + 3 x 139.2 + 128.25 = 559.05, whole sites to 559.062, + 1.08 = 560.142
#   height  8.64 + 138.24 + 128.25 + 7.56 + 1.08 = 283.77
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set column_width 11.0
set strip_height 7.56
set channel_limit 12.0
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

# port buffers
set port_buffer BUFx4_ASAP7_75t_R

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
# Straps above M7 follow the bumps, which stand on a 50 um grid for each rail
# with VSS offset by 25 um in x and y from VDD. Each rail has its M8 and M9
# straps every 10 um, so every pad has a strap of its own rail through its
# middle, and the two rails alternate every 5 um. The die is taken to sit with
# a VDD bump 12.5 um in from its south-west corner in x and y, which the chip's
# bump map must confirm.
set bump_pitch 50.0
set bump_offset {VDD {12.5 12.5} VSS {37.5 37.5}}
set bump_pad 16.0
set supply_voltage 0.7
set slice_power_density 2.5
set rail_width 0.018
set upper_strap_pitch 10.0
set m8_strap_width 1.5
set m8_straps 2
set m9_strap_width 4.0
# M7 straps sit halfway between two of the slices' pin slots (0.48 um), one
# pair in every ten slots, where no bus to a slice needs the track. They run
# over the whole die and feed both the slices' M6 pins and the rails.
set m7_strap_width 0.16
set m7_strap_slots 10
set slice_pin_pitch 0.48
# cut pitches that keep the V6 and V8 arrays to the layout rules
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch {0.114 0.114}

# scan
set scan_chains 4
set scan_exclude {u_reset_sync[./]*}
set scan_band 5.4

# placement
set place_density 0.60
