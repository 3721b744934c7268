R16: clean build of all five configurations
===========================================

One ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` from
a clean checkout of 3cadfe3 with an empty build folder, 141 minutes. Every
configuration gave SIGNOFF PASS (``lock`` not applicable, since the clone has
no locked copy to compare):

::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS transposer_slice_1333: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS ragged_transposer_causal: 31 passed; not applicable: lock, antenna, record
    SIGNOFF PASS ragged_transposer_1333: 30 passed; not applicable: lock, frozen, antenna, record

The three released configurations rebuilt bit for bit (SHA-256 of the final
DEFs, equal to R13's):

::

    31c0df4d343829271449b0e2660841c43dbfd80c648864cde2a48bcce7467a81  transposer_slice/final.def
    11ac204664ee2ee1a11db454b5893f44d93dc2d962819c4dc44ed84a4cffb548  ragged_transposer/final.def
    2be682e6bc399886973925b10e0fc6f1c72be1aa3941d546a05c05c4710fbeba  causal_mask/final.def

The grade's layouts repeated R15's: the slice's abstract equals the
committed one, and the top's final DEF (3262ce84...) equals that of R15's
last trial.

``signoff run --release`` on this build, from a worktree at 8fe79bb (whose
changes from 3cadfe3 are documents and the recorded figures):

::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS ragged_transposer_causal: 33 passed; not applicable: antenna
    SIGNOFF PASS transposer_slice_1333: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer_1333: 32 passed; not applicable: frozen, antenna

(the last from the worktree at f1d7338, which adds the grade top's recorded
figures). The command's release bars pass on all five; the grade's own checks
below do not, so the grade is not signed off.

Own checks
----------

Release 1.2's own checks passed on both tops (``make causal-checks`` whole),
except the bad inputs of the flat timing and clock balance, which ran without
constraints in the clean build (fixed at ba33c9e; run again on this build,
they pass). On the grade (``make grade-checks``):

=================================  ==========================================================  ======
Check                              Figure                                                      Result
=================================  ==========================================================  ======
scan shift                         4 chains of 1,103 (slice); 36 chains, 38,241 flops (top)    PASS
four-state                         no unknown output after reset, slice and top                PASS
descriptor latency                 4 cycles to the farthest slices                             PASS
ready flop                         a flop on every ``ingress_ready``                           PASS
SLVT share                         slice 5.7%, top 2.6%                                        PASS
slice floorplan, final             52.3%, four chains of 1,103                                 PASS
top floorplan, channels            11.88 um                                                    PASS
pin placement                      596 of 596 pins, 594 of 594 wires                           PASS
IR sum                             0.27% + 2.48% = 2.75% (VSS)                                 PASS
IR, moved bumps                    2.32%                                                       PASS
IR margin                          2.48%, at most 2.4%                                         FAIL
flat timing                        setup -24.3 ps (SS, func, 5 register port outputs),         FAIL
                                   hold +4.7 ps (FF); every slice port group positive
clock balance                      slices -53.3 to -12.2 ps at SS (limit 30), -22.4 to         FAIL
                                   +3.7 ps at FF; offset registers ahead, none late
hold buffers                       slice 1,110 of 1,500; top 1,700 of 2,000 (final count)      --
hold tables, top                   stop: 13 hold buffers cannot be taken out                   FAIL
=================================  ==========================================================  ======

The three timing misses share a cause: balancing the slices at FF removed the
crossings' hold buffers (1,700 in all against 2,800 and more), but leaves the
slices 12 to 53 ps ahead of the top's registers at SS. The flat mean then
lies earlier than the top's own, so the register port's outputs, which meet
their budget by +9.4 ps at the top alone, miss it by 24.3 ps in flat timing.
Each stands in signoff/pending.

Listed miss: ``make clock-balance-offset-bad``, run again on this build after
ba33c9e, judges the 280 listed ingress registers of the delayed lane 5, but
four buffers bring them only to +23.2 ps at SS, inside the 37.5 ps window,
since on the grade they start about 70 ps ahead: the offset item passes and
the bad case fails. It stays in ``make grade-checks`` as it is.

Before and after
----------------

From report.json of each run (release 1.2: the slice of release 1.1 and the
ECO'd top; the grade at 750 ps). ``runs/compare_grade.py`` stops on this
build, since the grade top's hold table is missing.

=================================  ======================  ======================
Figure                             release 1.2 (833 ps)    1.333 GHz (750 ps)
=================================  ======================  ======================
slice setup SS func / shift        +59.3 / +5,729.8 ps     +22.2 / +5,781.6 ps
slice setup FF, hold SS            +165.5, +27.0 ps        +96.3, +27.7 ps
slice hold FF func = shift         +6.3 ps                 +4.7 ps
top setup SS func / shift          +11.1 / +5,406.7 ps     +9.4 / +5,395.2 ps
top setup FF, hold SS              +187.3, +9.5 ps         +125.2, +22.1 ps
top hold FF func = shift           +2.9 ps                 +7.4 ps
setup and hold TNS                 0 at every corner       0 at every corner
flat setup SS / hold FF            +9.8 / +2.9 ps          -24.3 / +4.7 ps
slice port groups, flat            +21.3 ps worst          +4.9 ps worst (scan)
SLVT share slice / top             0.3% / 3.4%             5.7% / 2.6%
cells, slice / top                 11,065 / 16,429         11,699 / 16,272
cell area, slice / top             2,303.8 / 2,433.6 um2   2,381.6 / 2,519.4 um2
hold buffers, slice / top          656 / 1,256             1,110 / 1,700
outline, slice / top               15,967 / 156,553 um2    15,967 / 156,553 um2
static drop, slice / top           0.25% / 2.22%           0.27% / 2.48%
top's drop, moved bumps            2.08%                   2.32%
power at TT, slice / top           69.9 / 569.0 mW         78.1 / 637.3 mW
slice clocks against top's         -18.3..+13.3 ps (SS)    -53.3..-12.2 ps (SS)
=================================  ======================  ======================
