R10: hold recovery trials
=========================

Trial builds of the flow of 276453d (the hand-off files of ca8fe70 were
written from them), in a working build folder, not a clean checkout. Each
level was checked by ``signoff run --only slack,electrical,clocks,parasitics``
and by the project's flat timing and clock balance on those runs. No whole
sign-off, no clean build and no ``--release`` run has been made of release
1.1 yet.

Hold buffers by class
---------------------

Counted by ``checks/hold_classes.tcl`` in each final layout (``make
hold-classes``; release 1.0 from the clean build of b79bce6, which repeated
R9's figures).

==================  ===============  ===============  ===============  ===============
Class               slice, 1.0       slice, R10       top, 1.0         top, R10
==================  ===============  ===============  ===============  ===============
port paths          958              321              3,329            1,061
SRAM inputs         1,169            180              --               --
scan links          3,509            104              2,848            190
other registers     45               51               67               5
all (area)          5,681 (474 um2)  656 (48 um2)     6,244 (496 um2)  1,256 (81 um2)
==================  ===============  ===============  ===============  ===============

Targets: at most 1,500 in the slice and 2,000 among the top's own cells.

Before repair, release 1.0 (clock tree stage with its hold buffers removed,
placement estimates, FF): slice ports -23.6 ps (324 under 10 ps), SRAM inputs
-25.3 ps (388), scan links -9.7 ps (1,848 under 10 ps, 3,550 under 20 ps);
top ports -36.3 ps (606), scan links -10.8 ps (924 under 10 ps, 2,417 under
20 ps). The repair of release 1.0 padded to 18 ps (slice) and 20 ps (top)
over the 8 ps uncertainty and stopped at its buffer limit after the clock tree
at both levels.

Loss from global routes to sign-off, endpoints within 25 ps of the targets,
largest (release 1.0 / R10): slice port 6.9 / 11.3 ps, SRAM 8.8 / 12.6 ps,
scan 8.2 / 7.2 ps, register 3.1 / 3.8 ps; top port -4.3 / 16.1 ps, scan 6.7
/ 14.0 ps, register 1.7 / 6.3 ps. The targets of doc/plan.rst (Hold targets)
follow from these.

What decided
------------

- Scan chains ordered after the clock tree: links across leaf nets fell from
  660 to 840 a chain to 50 to 146 a chain.
- The SRAMs were clocked after the registers that feed them; one level up the
  tree their inputs took 180 hold buffers instead of 1,169.
- The repair padded ends that met their target narrowly; repairing only ends
  that miss (``-hold_missed_only`` in flow/hold_repair.tcl) took the top from
  about 6,000 to about 1,100 hold buffers on the global routes.
- Setup repair on the global routes resized about 2,400 cells for 2 failing
  endpoints, speeding up paths that then needed hold buffers; the top now
  sizes only the cells of failing paths there.
- The top's slice clocks, balanced on global-route estimates, read up to 25
  ps later at sign-off, and the clock balance check failed (lane 1 +30.6 ps at
  SS); balanced at placement to 10 ps after the top's registers they read
  -18.2 to +13.4 ps (SS) and -11.2 to +17.9 ps (FF).
- Flat timing read reg_rdata[12] at -0.5 ps (hold, FF) and scan_out[15] at
  -0.1 ps (setup, SS, functional mode); the top's own outputs and its scan
  outputs got their own targets in the layout stages.

Figures of the last trial
-------------------------

==========================  ============================  ============================
Figure                      Release 1.0 (R9)              R10 (trial, not signed off)
==========================  ============================  ============================
slice side, die             129.6 um, 16,796 um2          126.36 um, 15,967 um2
slice cell area, util.      2,734 um2, 51.9%              2,304 um2, 51.8%
top die                     558.63 x 287.28 um            555.39 x 281.88 um
slice setup / hold          +53.6 / +12.2 ps              +59.3 / +6.3 ps
top setup / hold            +23.1 / +12.5 ps              +11.2 / +2.7 ps
flat setup / hold           +16.6 / +4.9 ps               +9.1 / +2.7 ps
clock balance, FF           -1.8 to +26.4 ps              -11.2 to +17.9 ps
==========================  ============================  ============================

Power was not run on the R10 layouts. Release 1.0's power on the workload at
TT, as sign-off forms it: slice 71.0 mW = registers 5.3 + logic 5.2 + clock
1.6 + SRAMs 58.9 (each SRAM at its view's power, 3.4 mW, plus the 4 mW that
the limits add); with each SRAM at 4 mW, 44.0 mW. Top 578.7 mW = registers
1.7 + logic 8.1 + clock 1.3 + slices 567.7; with each SRAM at 4 mW, 363.4 mW.
