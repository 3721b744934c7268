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
=========================  =============================================  ==============================================

Each Liberty view is written in a session with only its own corner loaded,
from an SDC without a driving cell or derates, so that a fast view never
carries the slow clock-to-output. The SRAM has a typical timing view only,
and every figure that rests on it is an estimate.

Outline, pins and layers
------------------------

The die is 558.63 x 287.28 um. Signals route on M1 to M7, and M8 and M9 carry
only the supply mesh. Ingress ports stand on the north edge above their
lane's column, egress ports on the south edge below it, the mask stream at the
west end of the south edge, and the register port, ``clk``, ``rst_n`` and the
scan ports on the west edge. Every slice has the same pins in the same order,
on a pitch of 0.432 um (nine M5 tracks): ingress on its north edge and egress
on its south edge on M5, and the descriptor, clock, reset, error and scan pins
at mid-height on its west edge on M4. A third of every slice's M6 tracks are
left free as horizontal bands for routing over the slice.

Supply
------

The top's grid is fed at its M9 straps under the bumps. The layout assumes
VDD and VSS bumps each on a 50 um grid, offset by 25 um, 16 um pads, with a
VDD bump 12.5 um in from the die's south-west corner in x and y. The chip's
bump map must confirm that registration, because the drop at the top depends
on it. Each slice draws about 71 mW on the workload, 32 mW of it in its
SRAMs.

Timing
------

The port budgets are those of the specification, counted from the mean clock
arrival at the block's registers. The clock tree of the top balances each
slice's clock pin against the slice's own insertion delay, which is about 230
ps at SS, and the mean arrival at the registers is about 510 ps at SS. The
slice budgets (ingress input 550 ps, ready output 505 ps, egress output and
credit input 465 ps, descriptor and reset 400 ps) hold in every placed
context, which the flat timing across both levels checks on every slice.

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
