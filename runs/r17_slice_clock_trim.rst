R17: 1.333 GHz top, slice clocks trimmed on the routed wires
============================================================

Closure of the grade's clock balance and flat timing, on R16's routed top
(stages 1 to 13 unchanged, the timing ECO run again from ``13_fill``), with
R16's slice and its sign-off run. Each trial was judged by ``signoff run
--only timing`` of the top, then the flat timing and clock balance checks on
that run's parasitics.

Cause
-----

The clock tree stage estimates the slices' clock nets on M5, while they are
routed on M6 and M7. On R16's extracted top the slice clock pins arrived 27 to
52 ps earlier at FF than the tree stage had estimated, against 25 ps for the
top's own registers, so the slices that the stage had brought to the mean at
FF stood up to 22 ps early there and 12 to 53 ps early at SS. The top's path
to a slice's clock pin has more wire than its own registers' paths, so even a
slice on the mean at FF is 7 to 25 ps early at SS.

The routed top's own view of each slice (pin arrival plus the view's
insertion delay) must match the flat check. The middle of the view's earliest
and latest tree paths read 17 to 27 ps early at SS and 8 to 17 ps at FF against
flat clock balance. The registers' mean lies nearer the latest path, since
the slice's ingress registers are clocked two levels up: with 70% of the way
from earliest to latest, the top's view matched R16's flat figures within
6 ps on every lane at both corners::

    lane         0      1      2      3      4      5      6      7
    flat SS  -15.7  -47.1  -53.3  -38.6  -12.2  -18.9  -48.1  -16.0
    70% SS    -9.9  -41.6  -52.5  -36.0   -6.5  -22.4  -47.6  -17.8
    flat FF   -5.3  -22.1  -22.4  -17.4   -1.7   +3.7  -18.0   +3.3
    70% FF    +0.3  -17.5  -21.2  -15.2   +4.0   +0.4  -17.0   +2.0

Trials
------

``flow/top/slice_clock_eco.tcl`` compares clock buffers in front of each
slice's pin on placement estimates, as a change against the same estimate
without them, and the timing ECO routes the chosen ones and measures again.

1. Targets 8 ps before the mean at SS and 2 ps after it at FF, one
   ``BUFx4`` at the pin: the placer moved each buffer 57 um into the middle
   channel, and its new net added 45 to 80 ps at SS, against the 10 to 35
   ps expected. Rejected.
2. The buffer at the pin's driver in the channel, so that it drives the long
   net: the routed figures came within 2 ps of the expected ones, but lane 3
   went 28 ps after the mean at SS and its scan outputs missed their
   functional budget by 32 ps (setup -31.9 ps). Rejected.
3. Targets 18 ps before the mean at SS and 5 ps before it at FF, with
   ``BUFx12``, ``BUFx8``, ``BUFx6f`` and ``BUFx4`` to choose from: lanes 1,
   2, 3 and 6 took one buffer each. The ECO then repairs setup in place
   (260 cells resized or added on the scan outputs' paths, -4.0 to +0.4 ps)
   before hold. Sign-off timing passed (+4.3 / +5.3 ps) and so did flat clock
   balance on every lane, but flat setup read -11.9 ps on ``reg_rdata[26]``:
   the flat mean counts the slices' registers, now about 18 ps before the
   top's own at SS, and the read data registers sit 40 ps late on the tree,
   behind an RVT ``BUFx4`` port buffer of 86 ps.
4. ``BUFx6f`` on the read data ports from the port buffer stage on: the
   whole top changed, its slices came out of the tree stage at -59 to +3 ps
   (SS), and the trim left lane 2 at -34 ps. Rejected. The same buffer
   swapped in the ECO left 84 routing violations, since the wider cell moved
   onto other nets' wires. Rejected.
5. The ECO swaps the read data port buffers for the LVT ``BUFx4``, whose
   footprint and pins are the RVT one's, so that the wires stay: flat setup
   -3.3 ps (69 ps in the buffer). With the SLVT flavour the figures below.

Result
------

Trial 5 with the SLVT port buffer (8f77907), whose final DEF (d7d83f99...)
the clean build of R18 repeated::

    figures: period_ns=0.75 setup_slack_ns=0.010149 hold_slack_ns=0.006957

=====================================  =====================  =====================
Figure                                 R16                    R17
=====================================  =====================  =====================
top setup SS / hold FF (sign-off)      +9.4 / +7.4 ps         +10.1 / +7.0 ps
flat setup SS func                     -24.3 ps (5 ports)     +5.5 ps
flat hold FF                           +4.7 ps                +4.7 ps
slices against the top's, SS           -53.3..-12.2 ps        -24.7..-11.7 ps
slices against the top's, FF           -22.4..+3.7 ps         -7.2..+3.5 ps
port registers, SS (37.5 ps)           -57.7 ps, FAIL         -29.1 ps
=====================================  =====================  =====================

Checks
------

The hold tables of the grade top stopped on 13 hold buffers that
``remove_buffers`` keeps, each between an input port and its port buffer;
``checks/hold_classes.tcl`` now puts their loads back on the port net, and
the before-repair reading of R16's top completed. The offset registers' bad
input delays lane 5 behind eight buffers instead of four; on R16's top it
brought the listed ingress registers to +105.6 ps at SS and the offset item
failed at every corner, where four buffers left them at +23.2 ps.

Not run in R17: the rest of sign-off, the IR drop, and the hold limits on the
trimmed top; R18 runs them.
