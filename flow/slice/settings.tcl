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

# libraries by corner for the stages from the clock tree on; the SRAM has a
# typical view only, which every corner takes
set corners {ss ff}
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
    lappend files $platform/lib/NLDM/fakeram_256x64.lib
    dict set corner_libs $corner $files
}

# flops and clock buffers stay LVT, DFFHQx4 has no scan twin, and the fast
# views of the RVT XOR2 and XNOR2 miss an arc of their slow views
set dont_use_cells [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DHL* DLL* \
    XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R]

# floorplan
# The side is set for 52% in the final layout (cells, taps and SRAMs over the
# core). Release 1.1 repairs hold by endpoint class, and its final layout
# measured 2,304 um2 of cells with 656 hold buffers (run R10), against 2,734
# um2 with 5,681 hold buffers in release 1.0. With 5,618 um2 of SRAM and taps
# at 0.47% of the core, 52% needs (2,304 + 5,618) / (0.52 - 0.0047) = 15,373
# um2. The core is 460 rows (0.27 um) by 2,300 sites (0.054 um), 124.2 um
# square, at 51.8% in the final layout (doc/plan.rst, Floorplan).
set site asap7sc7p5t
set core_rows 460
set core_sites 2300
set core_margin 1.08
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set target_utilization 52.0
set utilization_tolerance 1.5
# the placed slice leaves the repair room to reach the target
set placed_utilization_limit $target_utilization
set min_row_length 14.0

# SRAM array
# Each pair is bank b of half 0 (MY, pins east) and bank b of half 1 (R0, pins
# west) across the pin channel. Banks 0 and 1 form the west column, 2 and 3 the
# east one, with the even bank to the north. The array is flush with the east
# edge of the core, where the backs of the east banks need no rows, and leaves
# 21.3 um of rows on the west for the descriptor queue.
set sram_master fakeram_256x64
set sram_width 16.72
set sram_height 42.0
set pin_channel 18.0
# The lowest read data pin lies 0.048 um above a bank's south edge, too near
# the metal of an abutting bank, so the banks of a column stand 1.2 um apart.
# That also puts the north banks on the grid of 2.16 um below.
set bank_gap 1.2
set array_width [expr {4 * $sram_width + 2 * $pin_channel}]
set array_height [expr {2 * $sram_height + $bank_gap}]
set array_x [expr {$core_margin + $core_width - $array_width}]
# the banks sit on a multiple of 2.16 um, where rows (0.27) and M4 tracks
# (0.048) meet, so the SRAM pins land on track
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
# The M6 straps are the supply pins, so the drop inside the slice is that of
# M5 and the rails below them. A single M6 pair in each gap between bands and
# M5 every 5.4 um gave 1.0% at the south edge, 8 um from the nearest M6 pair
# under the egress port buffers, and 0.66% beside the SRAMs, against 0.5%.
# Two pairs in each gap, 1 um in from the bands, put the lowest pair under
# the south rows, and M5 every 2.7 um halves the run of the rails.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_clearance 1.0
set m6_pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
# offsets count from the core, as the grid generator does
set m6_gap_start [expr {$band_offset + $band_height - $core_margin}]
set m6_strap_offsets [list \
    [expr {fmod($m6_gap_start + $m6_strap_clearance, $band_period)}] \
    [expr {fmod($m6_gap_start + $band_period - $band_height - $m6_strap_clearance - $m6_pair, $band_period)}]]

# scan
set scan_chains 4
set scan_column_width 6.0

# placement
set place_density 0.62

# clock tree
# M5 is the clock layer: the platform's estimate for clock wires is 51 ohm/um
# and M5 has 19
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 30
# Each SRAM's clock buffer hangs one level above the nearest leaf buffer. At
# the leaf's depth the SRAMs were clocked about 40 ps after the registers that
# drive them (SS), and their inputs, which ask 50 ps of hold, took 1,169 hold
# buffers in release 1.0; their setup slack at SS is over 300 ps.
set sram_clock_levels_up 1
# registers and clock gates clocked ahead of the mean, and the levels of the
# tree that they skip (flow/early_clock.tcl)
set early_clock_sinks {}
set early_clock_levels 1
# the registers' own clock buffer, if not one like the buffer it replaces
set early_clock_buffer ""

# timing repair
# Hold is repaired at both corners by endpoint class (flow/hold_repair.tcl),
# to targets over the 8 ps hold uncertainty that cover what routing, fill and
# extraction took from paths near them between the global routes and sign-off
# (doc/plan.rst, Hold targets): scan links 10 ps, and register inputs, SRAM
# inputs (50 ps of hold in their view) and port paths 14 ps. Flat timing read
# hold inside a slice equal to the slice alone (run R9), so no more is kept.
set setup_margin 10
set hold_target_scan 10
set hold_target_data 14
set hold_buffer_percent 20
# the kit's hold buffers, which the don't-use list above bars with the other
# *xp* cells; their views are complete at SS, TT and FF
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set routing_adjustment 0.25
set route_iterations 64

# fill
# every threshold has its own implant, so gaps take fillers of their neighbours'
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# hand-off views
set view_sdc [setting SLICE_VIEW_SDC constraints/$design/views.sdc]

# speed grade: its own settings replace those above
set grade [setting SLICE_GRADE ""]
if {$grade ne ""} { source [file join [file dirname [info script]] grade_$grade.tcl] }
