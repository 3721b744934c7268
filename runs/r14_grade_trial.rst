R14: 1.333 GHz grade, trial
===========================

Both grade levels were synthesized and placed at 750 ps with the released
scripts and settings (the grade's constraint files at 750 ps, the released
budgets of the slice), on a copy of the R11 build at 060faa8. The top read
release 1.1's slice abstract and views, since the grade's slice did not
exist yet. The top was then taken through its clock tree (hold repair
included), because the port groups' shortfall comes from the hold buffers and
the clock, which placement does not show. Paths are at SS on placement
estimates (``flow/path_groups.tcl``).

Synthesis at 750 ps gave the slice 9,322 cells (593 SLVT, 5.8%), and it
placed at 51.4% of its release 1.1 core. Placed, with an ideal clock:

=================================  ===========  ===========  ======================================
Group                              Slice        Top          Worst path
=================================  ===========  ===========  ======================================
inside the level                   -22.3 ps     +34.6 ps     slice: ``input_valid_q`` to the
                                                             queue's ``read_select_q``, 13 stages
register port in                               +163.9 ps
register port out                              +48.3 ps
ingress (slice in; top lanes 4-7)  +90.0 ps     +59.8 ps
ready out                          +59.8 ps     +44.8 ps
egress out                         +93.2 ps     +37.5 ps
credit in                          +116.4 ps    +116.5 ps
mask out                                        +169.8 ps
scan in / out (func)               +232.9 /     +59.8 /
                                   +112.5 ps    +46.5 ps
descriptor to slices                            +217.7 ps
=================================  ===========  ===========  ======================================

After the top's clock tree and hold repair:

=============================  ==========  =============================================================
Group (top)                    Slack       Path
=============================  ==========  =============================================================
egress out                     -47.1 ps    ``gen_slice[2]/egress_data[138]``: the slice's BUFx2 into
                                           24.3 fF (183 ps edge, 106 ps), then the top's BUFx4 120 ps
ready out                      -37.7 ps    ``gen_slice[5]/ingress_ready``: 108 ps in the top
ingress lanes 4 to 7           -10.2 to    ``ingress_data[1757]``: BUFx4 (RVT) 71 ps into 24 fF, and
                               -29.0 ps    the slice's own hold buffers (HB1 + HB3, 113 ps)
scan out (func, 200 ps)        -14.1 ps    ``gen_slice[7]/scan_out[3]`` to ``scan_out[31]``
ingress lanes 0 to 3           +7.9 to +20
register port in               +8.4 ps     ``reg_wdata[22]``: HB3 + HB1, 126 ps of the path
top register to register       +53.6 ps
=============================  ==========  =============================================================

::

    reg_wdata[22] (in)            1.5   1090.8
    input2287/Y (BUFx4)          42.6   1133.4
    hold28003/Y (HB3xp67)        84.1   1217.5
    hold28004/Y (HB1xp67)        42.2   1259.6
    slack (MET)                           8.4

The slice after its own tree read -0.2 ps (setup) and +5.2 ps (hold at FF),
with its ingress path behind HB1 and HB3 at 550 ps of budget.

The top's share of each crossing on that first placement (ideal clock,
``flow/top/crossing_share.tcl``), and on the grade's placement once the port
buffer was sized up (``BUFx6f``, LVT, in place of ``BUFx4``, RVT):

======================  ==============  ===============
Crossing                BUFx4 (RVT)     BUFx6f (LVT)
======================  ==============  ===============
ingress                 94.9 ps         58.8 ps
``ingress_ready``       108.7 ps        65.0 ps
egress                  120.5 ps        68.9 ps
``egress_credit``       170.4 ps        65.5 ps
descriptor (arrival)    392.6 ps        376.6 ps
credit and error out    94.0 ps         96.4 ps
======================  ==============  ===============

The top's drop estimate on the trial placement read 2.72% (VSS) with the
slices at 78.9 mW, against 2.44% for release 1.1's placement at 71.0 mW.
The worst point was a port buffer in the top's rows at the die's south-west
corner (x = 1.6 um, y = 2.2 um), 50 um from the nearest VSS bump. Variants of
the grade's grid, placed with the same scripts:

==========================================  ==========  ==========
Grid                                        VDD         VSS
==========================================  ==========  ==========
release 1.1 (M8, M9 1.5 um at 5 um)         0.98%       2.72%
M8, M9 2.0 um at 6.25 um                    1.19%       3.48%
M7 every four slots in the top's rows       0.95%       1.41%
==========================================  ==========  ==========

Diagnosis: the input port paths pay for hold, not for logic. A register
clocked at the mean that takes a port into D needs about 15 ps at FF for the
port's zero minimum delay, and the kit's hold buffers take three times their
FF delay at SS. The crossings pay for the port buffer's size and for slow
edges out of the slices. The register port's registers are already at its
pins, so an added input stage would face the same buffers: the grade takes
the time from the clock and from sizing, with no RTL change (plan, Release
1.3).
