R11: clean build, both levels signed off, release 1.1
=====================================================

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` from a clean
checkout of 00b7407 with an empty build folder: both levels gave SIGNOFF PASS
and all 14 of the project's own checks passed, among them the hold buffer
limits (``make hold-limits``). The run took 77 minutes: 13 to the slice's
verdict, 50 more to the top's (its DRC windows took 48 of them, beside the
other checks), and 14 more for the own checks and the moved bump
registration. The figures were
recorded in runs/signoff.csv (d1f0bf2). The hold buffer counts, the sign-off
slacks and the clock balance repeat those of the R10 trials; the losses
from global routes to sign-off below differ from R10's by up to 1 ps in
the slice and at the top's scan links, but at the top's port paths R10 read a
loss of up to 16.1 ps and R11 a gain of at least 2.3 ps, and at its other
registers 6.3 against 2.3 ps. The final DEF of each level is bit for bit
that of the R10 trial build, so the difference lies in what the R10 tables
were read against. It was traced in R12: the R10 top tables were read on an
earlier trial layout, whose databases the build folder no longer held.

::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record

The lock check is not applicable in a clone without the locked folder, and
the record check is not compared in a --record run. Both were run in the
release runs, made with ``signoff run --release`` on the same build at
d1f0bf2, whose only change from 00b7407 is the recorded figures:

::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna

``signoff run --release`` took 11 minutes for the slice and 46 for the top,
side by side.
The sign-off excerpts, flat timing, clock balance and hold tables of this run
are in runs/excerpts/r11/. The before-and-after tables, generated from the
build folders of R9 and R11, are in `r11_before_after.rst
<r11_before_after.rst>`_.

=====================================  ==============================  ===================
Check                                  R11                             Limit
=====================================  ==============================  ===================
slice setup SS, hold FF                +59.3 ps, +6.3 ps               0
top setup SS, hold FF                  +11.2 ps, +2.7 ps               0
hold buffers, slice                    656                             1,500
hold buffers, top's own cells          1,256                           2,000
slice static drop                      0.25% (VDD), 0.24% (VSS)        0.5%
top static drop, assumed bumps         2.22% (VSS), 1.98% (VDD)        2.5%
top static drop, bumps moved 25 um     2.08% (VDD), 2.07% (VSS)        2.5%
drop of both levels added              2.46% (VSS), 2.23% (VDD)        3%
flat setup, func SS                    +9.1 ps                         0
flat hold, func and shift FF           +2.7 ps                         0
flat hold inside a slice, FF           7.4 ps flat, 6.3 alone          0
slice port groups, every instance      +20.7 ps setup, +13.6 ps hold   0
slices against top registers           -18.2 to +13.4 ps SS,           30 ps
                                       -11.2 to +17.9 ps FF
port registers against the top's       -35.0 ps SS, +25.0 ps FF        41.7 ps
scan shift                             36 chains, 38,240 flops         every flop once
four-state after reset                 no unknown output               none
descriptor latency                     4 cycles, every slice           5
ingress ready                          from a flop, 8 of 8             every lane
SLVT share                             slice 0.3%, top 3.4%            28%
pin placement, routed top              4,752 of 4,752 pins reached     every pin
floorplan checks, both levels          pass                            --
power, workload at TT                  slice 69.9 mW, top 569.0 mW     --
=====================================  ==============================  ===================

Hold by class. ``make hold-classes`` on the final layouts (excerpt in
runs/excerpts/r11/hold_classes.txt):

==================  ===============  ===============  ===============  ===============
Class               slice, R9        slice, R11       top, R9          top, R11
==================  ===============  ===============  ===============  ===============
port paths          958              321              3,329            1,061
SRAM inputs         1,169            180              --               --
scan links          3,509            104              2,848            190
other registers     45               51               67               5
all (area)          5,681 (474 um2)  656 (48 um2)     6,244 (496 um2)  1,256 (81 um2)
==================  ===============  ===============  ===============  ===============

Worst hold slack of each class at sign-off, FF (R11): slice ports +6.3 ps,
SRAM inputs +7.4 ps, scan links +8.5 ps, other registers +14.5 ps; top ports
+18.2 ps, scan links +2.7 ps, other registers +14.7 ps. The top's worst is
the scan link from ``u_segment_table.gen_entry[13].start[7]`` to
``gen_entry[61].start[0]``, which flat timing reads the same in both modes.
The largest loss from global routes to sign-off among endpoints within 25 ps
of the targets: slice ports 10.7 ps, SRAM 11.6 ps, scan 7.4 ps, registers
3.9 ps; top scan 14.1 ps, registers 2.3 ps (port paths at the top gained).

Bump registration. At the assumed registration (a VDD bump 12.5 um in from
the south-west corner) the map has 66 VDD and 55 VSS pads, and the top's
worst rail is VSS at 2.22% (15.5 mV, in lane 1). With every bump moved 25 um
in x and y the map has 55 VDD and 66 VSS pads, and VDD reads 2.08% (14.5 mV,
in lane 1) and VSS 2.07%. Both pass the top's 2.5%; with the slice's 0.25%
(VDD) and 0.24% (VSS) the sum is at most 2.46%.

Power on the workload at TT, as sign-off forms it: slice 69.9 mW = registers
5.3 + logic 4.0 + clock 1.6 + SRAMs 58.9; with each SRAM at 4 mW, 42.9 mW
(44.0 in release 1.0). Top 569.0 mW = registers 1.7 + logic 6.9 + clock 1.5 +
slices 559.0; with each SRAM at 4 mW, 353.6 mW (363.3 in release 1.0). Logic
power fell by 1.1 mW at each level, with the hold buffers taken out.

DRC windows. The sign-off command checked 36 of the slice's 169 windows and
325 of the top's 1,624, drawn by --seed; no other seed was run.

Margins. The top's hold at FF (+2.7 ps) and the flat hold (+2.7 ps) are the
thinnest figures of the release; both are the one scan link above, which read
+12.6 ps on the global routes (the scan target is 10 ps) and lost 9.8 ps to
sign-off. Top setup is +11.2 ps, from the input ``reg_addr[6]`` into the
register port, against the port's input budget.

Not checked: DRC on the windows that the seed did not draw, antenna rules
(ASAP7 has none), and anything inside the SRAMs, whose GDS is a black box
and whose timing view is typical only.
