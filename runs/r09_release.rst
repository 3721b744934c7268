R9: clean build, both levels signed off, release 1.0
=====================================================

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` from a clean
checkout of 476b600 with an empty build folder: both levels gave SIGNOFF PASS
and every own check passed. The figures were recorded in runs/signoff.csv
(741d278). The slice's DEF and views are bit for bit those of R8, and its
GDS differs only in the date stamps of its records; the top differs from R8 only by the slice clock balancing and the hold margin
of 476b600. The run took 71 minutes: 11 to the slice's verdict, 57 to the
top's, and 14 more for the own checks and the moved bump registration.

::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record

The lock check is not applicable in a clone without the locked folder, and
the record check is not compared in a --record run. Both passed in the
release runs below, made with ``--release`` on the same build at 741d278,
whose only change from 476b600 is the recorded figures:

::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna

``signoff run --release`` took 16 minutes for the slice and 47 for the top,
side by side.

=====================================  ==============================  ===================
Check                                  R9                              Limit
=====================================  ==============================  ===================
slice setup SS, hold FF                +53.6 ps, +12.2 ps              0
top setup SS, hold FF                  +23.1 ps, +12.5 ps              0
slice static drop                      0.23% (VSS)                     0.5%
top static drop, assumed bumps         2.17% (VSS), 1.91% (VDD)        2.5%
top static drop, bumps moved 25 um     2.11% (VDD), 2.03% (VSS)                         2.5%
drop of both levels added              2.40% (VSS)                     3%
flat setup, func SS                    +16.6 ps                        0
flat hold, func and shift FF           +4.9 ps                         0
flat hold inside a slice, FF           12.2 ps flat, 12.2 alone        0
slice port groups, every instance      +16.6 ps setup, +28.1 ps hold   0
slices against top registers           +1.0 to +9.7 ps SS,             30 ps
                                       -1.8 to +26.4 ps FF
port registers against the mean        -15.6 ps SS, +33.3 ps FF        41.7 ps
scan shift                             36 chains, 38,240 flops         every flop once
four-state after reset                 no unknown output               none
descriptor latency                     4 cycles, every slice           5
ingress ready                          from a flop, 8 of 8             every lane
SLVT share                             slice 0.0%, top 4.0%            28%
pin placement, routed top              4,752 of 4,752 pins reached     every pin
floorplan checks, both levels          pass                            --
power, workload at TT                  slice 71.0 mW, top 578.7 mW     --
=====================================  ==============================  ===================

Bump registration. The top's static drop was run with the bumps at the
assumed registration (a VDD bump 12.5 um in from the south-west corner) and
at the farthest one, every bump moved 25 um in x and y, which puts the VDD
bumps where the VSS bumps were. The moved map has 55 VDD pads and 66 VSS pads
(the assumed one 66 and 55), and its worst rail is VDD at 2.11% (14.8 mV, in lane 1), against VSS at 2.17% (15.2 mV) for the
assumed map. Both
registrations pass the top's 2.5%, so the grid was not changed, and the
integration notes name the two registrations.

DRC windows. The sign-off command checks a die of over 36 windows of 10 um on
36 of them or a fifth, whichever is more. In this run it checked 36 of the
slice's 169 windows and 325 of the top's 1,624. The windows are drawn by
--seed, and no other seed was run.

Worst flat hold. In both modes the worst flat hold at FF is +4.9 ps, from
``u_register_port.read_data[11]`` to the output port ``reg_rdata[11]``. The
flat run takes the output's hold budget from the register nearest the mean
arrival of every register of both levels, which at FF lies later than the
top's own registers (mean 318.2 ps in the slices against 306.8 ps at the top),
while the top's own sign-off reads the same path at +45.7 ps. Register to
register, the worst flat hold at FF is +12.2 ps inside every slice (equal to
the slice alone), on the scan link from ``u_control.u_address.bank_addr[58]``
to ``bank_addr[53]``, and +12.5 ps between the top's own registers.
At SS the worst flat hold is +28.7 ps in both modes, from
``u_mask_generator.u_fetcher.read_segment[0]`` to a scan input of
``u_segment_table.gen_entry[26]``.

Worst slack of each slice port group over the eight instances (the tables
for every lane are in views/flat/ and runs/excerpts/flat_budgets.txt):

============================  ====================  ====================
Port group                    Setup, SS             Hold, FF
============================  ====================  ====================
ingress input                 +16.6 ps (lane 4)     +28.1 ps (lane 2)
ready output                  +141.5 ps (lane 1)    +50.8 ps (lane 4)
egress output                 +70.8 ps (lane 1)     +49.8 ps (lane 6)
credit input                  +84.2 ps (lane 2)     +33.2 ps (lane 7)
descriptor, reset and error   +192.4 ps (lane 7)    +68.8 ps (lane 6)
scan, func mode               +24.2 ps (lane 7)     +36.3 ps (lane 0)
scan, shift mode              +5,391.2 ps (lane 7)  +36.3 ps (lane 0)
============================  ====================  ====================

Not checked: DRC on the windows that the seed did not draw, antenna rules
(ASAP7 has none), and anything inside the SRAMs, whose GDS is a black box
and whose timing view is typical only.
