Integration notes
=================

The block is handed to chip integration as a routed top level,
``ragged_transposer``, which contains eight copies of the hardened slice
``transposer_slice``. Both are built by ``make`` from this repository, and the
views below are written into the build folder.

Hand-off views
--------------

=========================  =============================================  ==============================================
View                       Slice (build/transposer_slice/)                Top (build/ragged_transposer/)
=========================  =============================================  ==============================================
GDS                        final.gds (SRAMs as black boxes)               final.gds, slices and cells merged
abstract                   views/transposer_slice.lef                     views/ragged_transposer.lef
timing, per corner         views/transposer_slice_{ss,tt,ff}.lib          views/ragged_transposer_{ss,tt,ff}.lib
netlist                    views/transposer_slice.v                       views/ragged_transposer.v
parasitics, per corner     views/transposer_slice_{ss,tt,ff}.spef         views/ragged_transposer_{ss,tt,ff}.spef
constraints                views/transposer_slice.sdc,                    views/ragged_transposer.sdc,
                           constraints/transposer_slice/                  constraints/ragged_transposer/
pin order                  views/transposer_slice_pins.csv                views/ragged_transposer_ports.csv
port budgets               views/transposer_slice_budgets.csv             --
flat timing                --                                             views/flat/
=========================  =============================================  ==============================================

Each Liberty view is written in a session with only its own corner loaded,
from an SDC without a driving cell or derates, so that a fast view never
carries the slow clock-to-output. The SRAM has a typical timing view only,
and every figure that rests on it is an estimate.

The slice's abstract, its pin table and its budget table, and the top's port
table, are also committed in handoff/, as generated files. The top is built
against the committed abstract, and the sign-off of each level fails if a
rebuilt file differs from its committed copy. ``make handoff`` copies the
built files there after a deliberate change. The abstract was first committed
at 1bfa41d, from the slice layout of 79867d5, and changed deliberately at
ca8fe70 for release 1.1, whose slice is 126.36 um on a side (129.6 um in
release 1.0); the pin order and the pin pitch did not change.

Outline, pins and layers
------------------------

The die is 555.39 x 281.88 um (558.63 x 287.28 um in release 1.0). Signals route on M1 to M7, and M8 and M9 carry
only the supply mesh. Ingress ports stand on the north edge above their
lane's column, egress ports on the south edge below it, the mask stream at the
west end of the south edge, and the register port, ``clk``, ``rst_n`` and the
scan ports on the west edge. The top's port table gives every port's edge,
layer and offset from the die origin.

Every slice has the same pins in the same order, on a pitch of 0.432 um (nine
M5 tracks): ingress on its north edge and egress on its south edge on M5, and
the descriptor, clock, reset, error and scan pins at mid-height on its west
edge on M4. The slice's pin table gives each pin's edge, layer and offset from
the slice origin, and all eight instances are placed in orientation N. The
pin placement check (``make pin-placement``) confirms on the routed top that
the table equals the abstract the top read, that every instance has its pins
at the table's offsets, and that the top's wires reach all 4,752 connected
slice pins. A third of every slice's M6 tracks are left free as horizontal
bands for routing over the slice.

Supply
------

The top's grid is fed at its M9 straps under the bumps: VDD and VSS bumps each
on a 50 um grid, offset by 25 um from each other, with 16 um pads. The layout
assumes a VDD bump 12.5 um in from the die's south-west corner in x and y.
The top's static drop was run at that registration and at the one farthest
from it, with every bump moved 25 um in x and y, which puts VDD bumps where
the VSS bumps were (``make ir-registration``). The M8 and M9 straps repeat
every 5 um for each rail, so every registration on the 50 um grid finds the
same straps under its pads. Both pass the top's share of 2.5% (run R11,
release 1.1):

====================================  =====================  =====================
Registration (first VDD bump)         VDD drop               VSS drop
====================================  =====================  =====================
assumed, 12.5 um, 12.5 um             1.98% (13.9 mV)        2.22% (15.5 mV)
moved, 37.5 um, 37.5 um               2.08% (14.5 mV)        2.07% (14.5 mV)
====================================  =====================  =====================

The slice's own drop adds 0.25% (VDD) and 0.24% (VSS), so the sum, at most
2.46%, stays under the 3% per rail of the requirements at either
registration. The chip's bump map must use a 50 um
grid for each rail with the rails 25 um apart; another pitch has not been run.

Power on the workload (the top testbench's sustained run, TT), as sign-off
forms it, for release 1.0 (run R9) and release 1.1 (run R11). Sign-off takes
each SRAM at its view's power on the workload (3.4 mW) plus the 4 mW that the
limits add to every instance; the last column takes each SRAM at 4 mW alone
(the slice's power without its SRAMs, plus 32 mW; the top's own power, plus
eight slices so taken):

==========================  =========  =====  =====  ================  ========  =============
Level, release              Registers  Logic  Clock  SRAMs or slices   Total     SRAMs at 4 mW
==========================  =========  =====  =====  ================  ========  =============
``transposer_slice``, 1.0   5.3 mW     5.2    1.6    58.9 (8 SRAMs)    71.0 mW   44.0 mW
``transposer_slice``, 1.1   5.3 mW     4.0    1.6    58.9 (8 SRAMs)    69.9 mW   42.9 mW
``ragged_transposer``, 1.0  1.7 mW     8.1    1.3    567.7 (8 slices)  578.7 mW  363.3 mW
``ragged_transposer``, 1.1  1.7 mW     6.9    1.5    559.0 (8 slices)  569.0 mW  353.6 mW
==========================  =========  =====  =====  ================  ========  =============

Timing
------

The port budgets are those of the specification, counted from the mean clock
arrival at the block's registers. The slice's budgets by port group, with the
top's share of each and the load and driver that they assume, are in the
budget table:

=========================  ===========  ============  ===========  ===========  ==============
Port group                 Slice        Top's share   Slice keeps  Load         Driver
=========================  ===========  ============  ===========  ===========  ==============
ingress input              550 ps       133 ps        258 ps       --           BUFx4 (RVT)
ready output               505 ps       130 ps        303 ps       23.3 fF      --
egress output              465 ps       132 ps        343 ps       23.3 fF      --
credit input               465 ps       132 ps        343 ps       --           BUFx4 (RVT)
descriptor, reset, error   400 ps       all           408 ps       23.3 fF      BUFx4 (RVT)
scan, func mode            400 ps       200 ps        408 ps       23.3 fF      BUFx4 (RVT)
scan, shift mode           4,000 ps     0 ps          5,975 ps     23.3 fF      BUFx4 (RVT)
=========================  ===========  ============  ===========  ===========  ==============

The flat timing of the final layouts gives each group's worst slack on each of
the eight instances (views/flat/func_budgets_setup_SS.rpt and
func_budgets_hold_FF.rpt). Every group has positive slack on every instance;
the worst are listed in the run record of R11.

Clock insertion delay from the ``clk`` port, without derates, for the chip's
own balancing (``make clock-balance``, run R11):

======  ======================  ======================  ======================
Corner  Slice alone             Top's registers         Slices' registers
                                                        at the top
======  ======================  ======================  ======================
SS      177.7 to 220.4 ps       525.1 to 587.1 ps       513.7 to 588.0 ps
TT      128.5 to 160.8 ps       398.3 to 441.4 ps       387.4 to 450.2 ps
FF      101.2 to 127.6 ps       322.3 to 359.2 ps       314.4 to 369.8 ps
======  ======================  ======================  ======================

The slice figures include its eight SRAM clock pins, which are clocked one
level up the slice's tree, 20.0 ps (SS) to 10.7 ps (FF) before its registers.
The top's tree balances each slice's clock pin at placement to 10 ps after
the top's registers, so that the mean arrival at each slice's registers lies
-18.2 to +13.4 ps from the mean at the top's registers at SS, and -11.2 to
+17.9 ps at FF.

Reset and neighbours
--------------------

``rst_n`` is asynchronous at the port and must be low for at least 4 cycles
of a running ``clk``. The memory controllers' ingress streams, the operand
buffers and the mask consumer must be reset by the same ``rst_n``, as the
interface specification states, since a stream that keeps offering a beat
from before a reset would be taken into the next batch.

Scan
----

Full scan in 36 chains: bits ``[4l+3:4l]`` of ``scan_in`` and ``scan_out``
are slice ``l``'s four chains of 1,103 flops, and bits ``[35:32]`` are the
top's own four chains of 736 flops. Shift at 100 MHz with ``scan_en`` high.
The chain lengths and polarities are written by the stitching stage of each
level into its reports.

Release 1.2: causal mask
------------------------

Release 1.2 is the hand-off. Its top is the routed top of release 1.1 with
the causal mask change made as an ECO (plan, Release 1.2), built by ``make``
into build/causal_mask/: final.gds, and in views/ the abstract, the netlist,
the SDC, and Liberty and SPEF at SS, TT and FF, written by the same scripts
as the top's views. The slices are those of release 1.1, unchanged.

For the integrator, one register bit and the mask content change:

- BATCH bit 16, CAUSAL, reads and writes as the interface specification
  gives it, and is 0 after reset. Software that never sets it sees release
  1.1 on every stream, bit for bit.
- With CAUSAL = 1 the masks follow the causal rule. Their number, order,
  tags and credits do not change.
- The top's own scan chain on ``scan_in[33]`` to ``scan_out[33]`` is one flop
  longer, 737 flops, and inverting. Test patterns must be made from the ECO's
  chain record (build/causal_mask/reports/scan_chains.txt), which the scan
  shift check reads.

Nothing else moves: ports, pins, pin order and outline are those of release
1.1 (the frozen check of the causal configuration compares them, and the
committed port table is checked against the ECO's own), and so are the
slice's abstract, pin table and budgets, the port budgets of the top, the
bump registrations and the clock tree, which gains one sink and no clock
cell. Timing, power and drop stay within rounding of release 1.1 (run R13).

Release 1.3: the 1.333 GHz grade
--------------------------------

The grade is a second part with release 1.2's function, the causal mask
included, for a 750 ps clock. ``make`` builds it beside release 1.2: the
slice into build/transposer_slice_1333/ and the top into
build/ragged_transposer_1333/, each with the views of the table above under
the same file names. Its committed hand-off files are in
handoff/transposer_slice_1333/ (abstract and budget table) and
handoff/ragged_transposer_1333/ (port table); the slice's pin table is
release 1.1's, which the grade's sign-off compares.

For the integrator, against release 1.2:

- ``clk`` runs at 750 ps. Every port budget is the specification's in
  picoseconds (interface specification, Speed grades), so the time inside
  the block is 83 ps shorter on every port.
- In functional mode the scan ports take 100 ps outside, not 200 ps: the
  chip's test logic beside the west edge must hold ``scan_in`` from its own
  registers and leave ``scan_out`` unread there.
- Ports, pins, pin order and the outline are release 1.2's, except that 141
  mask pins on M7 stand 0.3 to 13.1 um further east, clear of the grade's
  denser M7 straps (handoff/ragged_transposer_1333/ragged_transposer_ports.csv).
- Every latency in cycles is release 1.2's, the register port's acknowledge
  included, since the grade has no RTL change.
- Inside the block, the register port's input registers, and each slice's
  ingress, valid and credit registers, are clocked ahead of the mean on
  purpose; the chip's own timing sees them only through the port budgets.
- Each slice draws 78.1 mW at sign-off (SRAMs at 4.45 mW) against 69.9 mW in
  release 1.2. The slices' registers stand 9.7 to 22.4 ps before the top's
  at SS and within 5.7 ps of them at FF (flat clock balance, R20), since the
  top's path to a slice's clock pin has more wire than its own registers'.
- The top's static drop is 2.21% (VDD) and 2.20% (VSS) at the assumed bump
  registration (R19 and R20), with a VSS strap on M7 beside the middle column of
  every slice. The bump map and its feed points are release 1.2's.

The routed layouts of the grade below are drawn by the flow's picture
scripts (``make grade-slice-image-routed`` and ``make grade-top-image-routed``)
from the release build of run R21, whose layouts are R20's.

.. image:: images/transposer_slice_1333_routed.png
   :width: 45%
   :alt: routed transposer_slice_1333

.. image:: images/ragged_transposer_1333_routed.png
   :width: 100%
   :alt: routed ragged_transposer_1333

Estimates
---------

These figures rest on the SRAM's typical-only timing view or on its missing
layout, and are estimates until the memory's own views are delivered:

- every setup and hold figure on a path into or out of an SRAM, which the
  constraints derate by 10% instead of the cells' 5%
- the SRAMs' power, taken as 4 mW each, and the static drop that follows from
  it
- DRC and LVS inside the SRAM outline, which the GDS leaves as a black box
- the top's drop at a bump map other than the two registrations above
