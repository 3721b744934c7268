set design transposer_slice
set platform $env(FLOW_HOME)/platforms/asap7
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set out [setting SLICE_OUT build/transposer_slice]
set netlist [setting SLICE_NETLIST $out/synth/$design.v]
set sdc [setting SLICE_SDC constraints/$design/func.sdc]
set reports $out/reports
file mkdir $reports
set_thread_count [setting SLICE_THREADS 8]

# libraries
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef]
set lib_files {}
foreach vt {LVT RVT SLVT} {
    lappend lib_files \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend lib_files $platform/lib/NLDM/fakeram_256x64.lib

# flops and clock buffers stay LVT, and DFFHQx4 has no scan twin
set dont_use_cells [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DHL* DLL*]

# floorplan
# The core is sized for 52% in the final layout, counting cells, taps and the
# SRAMs (8 x 702.2 = 5,618 um2). The first placement holds 2,330 um2 of cells
# and taps, with scan flops and port buffers. About 3,000 hold buffers at the
# SRAM inputs (260 um2), the clock tree (40 um2) and repair after it (200 um2)
# bring that to about 2,830 um2, so 52% would need 16,250 um2, 127.5 um a side.
# The array is 102.9 um wide and the rows beside it need 14 um and the halo to
# get taps, which sets the side to 102.9 + 2 x 15 = 132.9 um, rounded up to
# whole rows (0.27 um) and sites (0.054 um). That gives about 48% at the end.
set site asap7sc7p5t
set core_rows 494
set core_sites 2470
set core_margin 1.08
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set target_utilization 52.0
set utilization_band 4.0

# SRAM array
# Each pair is bank b of half 0 (MY, pins east) and bank b of half 1 (R0, pins
# west) across the pin channel. Banks 0 and 1 form the west column, 2 and 3 the
# east one, with the even bank to the north.
set sram_master fakeram_256x64
set sram_width 16.72
set sram_height 42.0
set pin_channel 18.0
set array_width [expr {4 * $sram_width + 2 * $pin_channel}]
set array_height [expr {2 * $sram_height}]
# macro rows sit on a multiple of 2.16 um, where rows (0.27) and M4 tracks (0.048)
# meet, so the SRAM pins land on track
set array_x [expr {round(($die_width - $array_width) / 2 / 0.054) * 0.054}]
set array_y [expr {round(($die_height - $array_height) / 2 / 2.16) * 2.16}]
set macro_halo 1.0

# pins
set north_layer M5
set south_layer M5
set west_layer M4
set pin_pitch 0.432
set pin_length 0.5

# routing layers and the M6 bands kept for the top
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
# bands of 52 tracks every 150 (M6 pitch 0.064 um) keep just over a third of
# the tracks free whatever the die height
set band_period 9.6
set band_height 3.328
set band_offset 3.2

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
# one M6 pair (0.672 um) in the middle of each gap between bands, counted from
# the core as the grid generator does
set m6_strap_offset [expr {$band_offset + $band_height + ($band_period - $band_height) / 2 - 0.336 - $core_margin}]

# scan
set scan_chains 4
set scan_column_width 6.0

# placement
set place_density 0.62
