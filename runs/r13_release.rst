R13: clean build of all three configurations, release 1.2
==========================================================

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` from a
clean checkout of 46f5300 with an empty build folder, 85 minutes: the slice,
then the top of release 1.1 and the ECO'd top side by side, each with its
whole sign-off, then the project's own checks on both tops. A first start of
the same command at d33c305 stopped after 11 minutes, because the ECO's port
table was written before its views folder existed; 46f5300 creates the folders
first, and changes nothing else.

::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS ragged_transposer_causal: 31 passed; not applicable: lock, antenna, record

The lock check is not applicable in a clone without the locked folder, and the
record check is not compared in a --record run. The figures were recorded in
runs/signoff.csv (7714b0f); those of both release 1.1 configurations came out
unchanged, and every figure of the ECO'd top equals the trial of R12. The
release runs, made with ``signoff run --release`` on the same build at
7714b0f, whose only change from 46f5300 is the recorded figures, the ECO
picture and the documents:

::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS ragged_transposer_causal: 33 passed; not applicable: antenna

Own checks, all PASS (15 steps for release 1.1's levels and the bad inputs,
and 9 more in ``make causal-checks`` on the ECO'd top):

- scan shift through 36 chains and 38,241 scan flops, the top's chain 1 at
  737 flops and inverting, as the ECO's record gives it
- four-state and descriptor latency (4 cycles) on the patched RTL, ready flop
  on 8 of 8 lanes, SLVT share 3.4% at the top
- flat timing in both modes at SS and FF: setup +9.8 ps (``reg_addr[6]``),
  hold +2.9 ps at FF (the segment table's scan link), inside a slice +7.4 ps;
  the worst slice port group reads +21.3 ps of setup (lane 7 scan) and
  +12.9 ps of hold (lane 0 ingress, 0.7 ps less than on release 1.1's top;
  the ECO rerouted 656 nets, but this path was not traced)
- IR sum 2.46% (VSS) of 3%, and the ECO'd top's drop with the bumps moved
  25 um, 2.08%
- clock balance of the slices against the top's registers, -18.3 to +13.3 ps
  at SS and -11.3 to +17.9 ps at FF (30 ps)
- pin placement (4,752 of 4,752 pins reached), hold classes and the hold
  limit (1,256 of 2,000), read from the ECO's stages

The table of both tops side by side is runs/r13_before_after.rst, generated
from this build by runs/compare_eco.py. Nothing failed, and nothing was
skipped. DRC is checked on the sign-off command's sample of windows, as in
earlier releases.
