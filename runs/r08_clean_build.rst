R8: first clean build of both levels
====================================

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` from a clean
checkout of 1419164 with an empty build folder. Both levels gave SIGNOFF PASS,
and every own check passed but the clock balance across the levels, so the
run does not close the design. It took 57 minutes to the end of the top's
sign-off and 11 more for the own checks and the moved bump registration
(68 minutes in all).

::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record

The lock check is not applicable in a clone that has no locked folder beside
it. ``signoff lock`` in the working checkout gave LOCK PASS on the same
limits.

A trial build of d356565 before it gave the same layouts, and the top's
sign-off failed its record check, so the own checks were not reached: its
cell area was 2,758.9 um2 against the 2,695.9 um2 recorded from R7. The R7
top had been routed from scripts that were changed before they were
committed, so none of the R5 to R7 top figures can be rebuilt. Every figure
since comes from a clean build. Both levels' DEF and views rebuild bit for bit
(the trial and R8 gave the same files), and the GDS differ only in their date
stamps.

=================================  ===========================  ===================
Check                              R8                           Limit
=================================  ===========================  ===================
slice setup and hold               +53.6 ps, +12.2 ps           0
top setup and hold                 +25.4 ps, +4.9 ps            0
flat setup, func SS                +11.5 ps                     0
flat hold, func and shift FF       +4.9 ps                      0
slices against top registers, SS   -37.4 ps (lane 5) to +4.7    30 ps, **FAIL**
port registers against the mean    -54.1 ps (lane 5), SS        41.7 ps, **FAIL**
top drop, moved registration       2.11% VDD, 2.03% VSS         2.5%
=================================  ===========================  ===================

Cause. The tree builder takes each slice's clock pin as one sink carrying the
insertion delay of the slice's timing view, and it clocked lane 5's pin 45
ps earlier than the other slices' pins (251.2 ps against 270 to 297 ps at
SS). The estimate right after the tree already showed it (lane 5 at -20.0 ps
from the top's registers, the others at +7.9 to +36.2 ps). R7 had passed by
the luck of its placement.

Fix (476b600). After the tree, a slice more than 15 ps ahead of the slices'
median gets a clock buffer at its leaf driver, of the size that brings it
nearest the median without a slower slew at its pin. On the same placement
lane 5 took two BUFx12 and lane 1 one, and the slices lay +1.0 to +9.7 ps from
the top's registers at SS. The same trial read the top's hold at FF as +0.5
ps, on scan links between the fetcher and the segment table that read about
10 ps worse at sign-off than on the global routes, so hold is now repaired to
20 ps at the top (+12.5 ps at sign-off on the trial, setup +23.1 ps).
