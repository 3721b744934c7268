R18: clean build of all five configurations with the trimmed grade top
======================================================================

One ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` from
a clean checkout of 6639ba4 with an empty build folder, 87 minutes up to the
grade top's sign-off:

::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS transposer_slice_1333: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS ragged_transposer_causal: 31 passed; not applicable: lock, antenna, record
    SIGNOFF FAIL ragged_transposer_1333 (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, record

The grade top's ``faults`` check failed because the disk filled while it
copied the project (``[Errno 28] No space left on device``); every other
check of that run passed, and its figures were recorded
(``setup_slack_ns=0.010149 hold_slack_ns=0.006957 cell_area_um2=2535.3
power_mw=637.29``). The make stopped there, so the own checks did not run
in it. Old build folders were removed, and on the same build folder the
released own checks ran with the make's own command (all 16 steps passed),
``signoff run --release`` ran on all five configurations from a worktree at
dd98ca5 (whose changes from 6639ba4 are documents and the recorded figures),
and ``make grade-checks`` ran on the grade top's release run. A second
recording run of the grade top was killed (exit 137) while three top runs
shared the machine, and was replaced by that release run.

The three released configurations rebuilt bit for bit (SHA-256 of the final
DEFs, equal to R13's and R16's):

::

    31c0df4d343829271449b0e2660841c43dbfd80c648864cde2a48bcce7467a81  transposer_slice/final.def
    11ac204664ee2ee1a11db454b5893f44d93dc2d962819c4dc44ed84a4cffb548  ragged_transposer/final.def
    2be682e6bc399886973925b10e0fc6f1c72be1aa3941d546a05c05c4710fbeba  causal_mask/final.def

The grade top's stages up to the fill equal R16's (13_fill.def 8b337f21...),
and its final DEF equals R17's last trial (d7d83f99...).

``signoff run --release``:

::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS ragged_transposer_causal: 33 passed; not applicable: antenna
    SIGNOFF PASS transposer_slice_1333: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer_1333: 32 passed; not applicable: frozen, antenna

(the two slices from the worktree at a5d41d6, which differs from dd98ca5 in
the grade top's recorded figures only). The grade top's release run also
read the same figures as the recording run::

    figures: setup_slack_ns=0.010149 hold_slack_ns=0.006957 cell_area_um2=2535.3 power_mw=637.29

Own checks of the grade
-----------------------

``make grade-checks`` on the grade top's release run (12 of 13 steps pass):

=================================  ==========================================================  ======
Check                              Figure                                                      Result
=================================  ==========================================================  ======
scan shift                         4 chains of 1,103 (slice); 36 chains, 38,241 flops (top)    PASS
four-state                         no unknown output after reset, slice and top                PASS
descriptor latency                 4 cycles to the farthest slices                             PASS
ready flop                         a flop on every ``ingress_ready``                           PASS
SLVT share                         slice 5.7%, top 3.9%                                        PASS
slice floorplan, final             52.3%, four chains of 1,103                                 PASS
top floorplan, channels            11.88 um                                                    PASS
pin placement                      596 of 596 pins, 594 of 594 wires on every instance         PASS
IR sum                             0.27% + 2.48% = 2.75% (VSS)                                 PASS
IR, moved bumps                    2.32%                                                       PASS
IR margin                          2.482%, at most 2.4%                                        FAIL
flat timing                        setup +5.5 ps (SS, func), hold +4.7 ps (FF); slice port     PASS
                                   groups +5.5 ps setup (lane 2 egress), +15.5 ps hold
clock balance                      slices -24.7 to -11.7 ps at SS, -7.2 to +3.5 ps at FF;      PASS
                                   port registers within 37.5 ps; offset registers ahead
hold buffers                       slice 1,110 of 1,500; top 1,698 of 2,000                    PASS
hold tables                        before repair, global routes and sign-off, both levels      PASS
offset registers' bad input        lane 5's listed registers at +105.4 ps at SS, item fails    PASS
=================================  ==========================================================  ======

The before-and-after table from release 1.2 is runs/r18_before_after.rst,
written by ``runs/compare_grade.py`` from this build (the grade top's
figures from its release run, under the name of the whole run).

Only the IR margin stays open (signoff/pending): the drop under the slices
is R16's, since the trim and the ECO's cells change the grid nowhere.
