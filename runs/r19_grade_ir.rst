R19: the grade top's drop under the slices, and a clean build of all five
=========================================================================

The 1.333 GHz top read 2.48% of VSS drop at sign-off in R16 and R18, always
at the middle of a slice, where the flow's own estimate read well under 1%.
The sign-off run's branch currents show why. Along every VSS pin of a slice
(M6, 0.288 um wide, the whole width of the slice) the current runs from both
sides into one node, the one at the slice's middle column (gen_slice[1] in
R18)::

    M6,212.0520,206.0080,M6,213.7800,206.0080,1.254e-03
    M6,213.7800,206.0080,M6,214.6200,206.0080,2.383e-03
    M6,214.6200,206.0080,M6,215.5080,206.0080,2.376e-03
    M6,215.5080,206.0080,M6,217.2360,206.0080,1.274e-03

Sign-off's drop solver thus takes each slice's whole current into the
middle of every M6 pin, and the drop there was mostly the run along the pin
to the two VSS straps 0.84 um away, on either side of the column. VDD, whose
strap stands on the column, read 2.21%. The slices nearest a VSS bump column
read lowest (gen_slice[3], 3.9 um from it, 12.6 mV; gen_slice[1], 22.6 um
from it, 17.4 mV).

M7 every two slots over the whole slice had left 32,540 routing violations
(R16). The grade now adds only a VSS strap on each of the two free slots
beside every slice's middle column (``m7_slice_middle_nets``, a setting of
the grade; 16 M7 tracks in all). Read with the same solver and the sign-off
run's instance powers on R18's layout, the VSS drop fell from 16.5 to
14.6 mV. The top routes with no violation.

A trial of the changed top showed one more fault. The timing ECO's setup
repair ran because the worst path after the clock trim stood at +2.0 ps,
under its 3 ps target. It kept no change, but took the wires off the 99 nets
that it tried, and their new routes made ``scan_out[8]`` 40 ps later
(-17.7 ps). The repair now runs only on a failing path. Both changes are in
38f4dda.

Clean build of 38f4dda
----------------------

One ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record``
from a clean checkout of 38f4dda with an empty build folder, 147 minutes
with the own checks::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS transposer_slice_1333: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS ragged_transposer_causal: 31 passed; not applicable: lock, antenna, record
    SIGNOFF PASS ragged_transposer_1333: 30 passed; not applicable: lock, frozen, antenna, record

The three released configurations rebuilt bit for bit (SHA-256 of the final
DEFs, equal to R13's, R16's and R18's)::

    31c0df4d343829271449b0e2660841c43dbfd80c648864cde2a48bcce7467a81  transposer_slice/final.def
    11ac204664ee2ee1a11db454b5893f44d93dc2d962819c4dc44ed84a4cffb548  ragged_transposer/final.def
    2be682e6bc399886973925b10e0fc6f1c72be1aa3941d546a05c05c4710fbeba  causal_mask/final.def

The grade's slice equals R18's (56f798b2...). Every own check of release
1.2 passed (16 steps). The grade top's drop and timing at sign-off::

    drop/VDD  2.2114 % (at most 2.5), 15.5 mV at gen_slice[3].u_slice (491.1, 209.392)
    drop/VSS  2.202 % (at most 2.5), 15.4 mV at gen_slice[1].u_slice (214.62, 209.008)
    setup/func/SS 0.002069 ns (at least 0), reg_wdata[24] to u_register_port.write_data[24]$_DFF_P_/D
    hold/func/FF 0.005176 ns (at least 0), u_segment_table.gen_entry[48].start[13]$_DFF_P_/QN to u_segment_table.gen_entry[58].start[9]$_DFF_P_/SI

The IR margin passed (2.21% of at most 2.4%), and so did every other own
check of the grade except flat timing (11 of 13 steps; the flat reports fail
with it)::

    func SS   setup lane 3 north scan pins   -6.1 ps   2 of 8 failing
              gen_slice[3].u_slice/u_control.u_queue.input_slot_q[1]$_DFF_P_/QN -> scan_out[14]  FAIL

The scan chains of the east slices cross the die to its west edge through
seven stages (INVx2 and BUFx2 on 95 to 115 um of M6 each). In R18 the ECO's
setup repair had run on this path and split two of its nets with buffers;
in R19 nothing failed in the router's view of the top alone, where the
ECO's constraints leave out the 20 ps that the earlier stages add to the
scan outputs for flat timing. Two fixes were tried on the trial layout:

- the scan outputs' 20 ps margin in the ECO as well: the setup repair then
  ran, resized seven cells, took the wires off 66 nets, and their new routes
  left ``scan_out[8]`` at -50.3 ps;
- 40 ps in place of 20 at the clock tree and global routes: the worst scan
  output still read -13.5 ps with the 20 ps margin after the ECO.

The grade's ECO now gives the scan outputs' port buffers the SLVT flavour,
as it does the read data outputs' (85fabe7). The footprint and pins are the
same, so the wires stay, and with the 20 ps margin the router's view reads
``scan_out[14]`` at +15.0 ps, where it read -13.6 ps.

Grade top rebuilt from 85fabe7
------------------------------

In the build folder of the clean make, ``make -j2 signoff`` at 85fabe7
rebuilt the grade top (its stages up to the fill equal the clean build's
13_fill.def; the final DEF, daa058ce..., equals the trial's). That make was
stopped once the layout was done, since it starts every sign-off again, and
its start of the released slice's sign-off had emptied that run's folder.
``make signoff-grade-top`` with ``SIGNOFF_RECORD=--record`` then ran the
sign-off of both grade levels, ``make signoff-slice`` ran the released
slice's again (verdict and figures as in the clean build), and ``make
grade-checks`` ran every own check of the grade::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS transposer_slice_1333: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer_1333: 30 passed; not applicable: lock, frozen, antenna, record

Every own check of the grade passed (13 of 13 steps):

=================================  ==========================================================  ======
Check                              Figure                                                      Result
=================================  ==========================================================  ======
scan shift                         4 chains of 1,103 (slice); 36 chains, 38,241 flops (top)    PASS
four-state                         no unknown output after reset, slice and top                PASS
descriptor latency                 4 cycles to the farthest slices                             PASS
ready flop                         a flop on every ``ingress_ready``                           PASS
SLVT share                         slice 5.7%, top 3.1%                                        PASS
slice floorplan, final             52.3%, four chains of 1,103                                 PASS
top floorplan, channels            11.88 um                                                    PASS
pin placement                      4,752 of 4,752 pins reached by the top's wires              PASS
IR sum                             0.27% + 2.21% = 2.48% (VDD)                                 PASS
IR, moved bumps                    2.32% (VDD); sum 2.59%                                      PASS
IR margin                          2.21% and 2.32%, at most 2.4%                               PASS
flat timing                        setup +15.4 ps (SS, func), hold +4.7 ps (FF); slice port    PASS
                                   groups +22.7 ps setup (lane 3 scan), +13.4 ps hold
                                   (lane 0 ingress); ``scan_out[14]`` +22.7 ps (was -6.1)
clock balance                      slices -22.4 to -9.7 ps at SS, -4.7 to +5.7 ps at FF;       PASS
                                   offset registers ahead, none later than 37.5 ps
hold buffers                       slice 1,110 of 1,500; top 1,563 of 2,000                    PASS
hold tables                        before repair, global routes and sign-off, both levels      PASS
offset registers' bad input        lane 5's listed registers at +107.7 ps at SS, item fails    PASS
=================================  ==========================================================  ======

``signoff run --release`` passed on all five configurations: the grade top
from a worktree at d555c72 (85fabe7, the recorded figures and the removed
pending list), the other
four from a worktree at 0e38362, which lacks only 85fabe7's setting of the
grade top's ECO::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS ragged_transposer_causal: 33 passed; not applicable: antenna
    SIGNOFF PASS transposer_slice_1333: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer_1333: 32 passed; not applicable: frozen, antenna

The before-and-after table from release 1.2 is runs/r19_before_after.rst,
written by ``runs/compare_grade.py`` from this build folder.

Not done in R19: one clean ``make signoff`` of all five configurations at
85fabe7 or later from an empty build folder. The CI steps passed on a clean
clone of 85fabe7 with an empty HOME (31 of 31, under 19 minutes).
