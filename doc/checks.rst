Project checks
==============

Sign-off does not trace scan chains, simulate from an unknown state, or
measure the descriptor path, the source of ``ingress_ready`` or the threshold
mix. These targets are held by short checks of the project's own. Each is a
make target that prints one line with its figure and exits non-zero on a miss,
or when it cannot run (a missing netlist, record or log line counts as a
miss). Each has a ``-bad`` twin that runs it on a known fault and passes only
if the check fails there.

Checks
------

====================  ==========================================  ===============  ===========================  ==========================================
Check                 Holds                                       Limit            Run                          Seen to fail on
====================  ==========================================  ===============  ===========================  ==========================================
Scan shift            In shift mode at 100 MHz, every chain       the stitching    ``make scan-shift-slice``,   one SI pin moved to the flop's D net
                      shifts a random pattern from its            record, and      ``make scan-shift-top``      (``tests/cases/scan_shift``): the chain
                      ``scan_in`` to its ``scan_out`` with the    every scan flop                               does not shift and 1,103 flops are on no
                      recorded length and polarity, and the       on one chain                                  chain
                      chain lengths add up to the netlist's scan
                      flops
Four-state            From an unknown state and a reset of the    no unknown       ``make four-state``          the reset of the sticky slice error
                      minimum length, no one-bit output, and no   output                                        removed (``tests/cases/four_state``):
                      data output while its valid is high, is                                                   ``error`` unknown in all 603 cycles
                      unknown over about 700 cycles of traffic,
                      for the slice and the top
Descriptor latency    Cycles from the tile mapper's output        4 specified,     ``make descriptor-latency``  one more register stage in the column
                      register to the bank address register of    5 required                                    path (``tests/cases/descriptor_latency``):
                      every slice, with the queue empty                                                         5 cycles
Ready flop            Each ``ingress_ready`` port is driven by    one flop,        ``make ready-flop-slice``,   the ready port buffer turned into an AND
                      exactly one flop through buffers and        buffers and      ``make ready-flop-top``      gate with ``ingress_valid``
                      inverters alone, through the slice          inverters only                                (``tests/cases/ready_flop``)
                      netlists at the top
SLVT share            SLVT cells over the level's own standard    28%              ``make slvt-share-slice``,   every RVT logic cell renamed to SLVT
                      cells, taps, fill and decap cells left out                   ``make slvt-share-top``      (``tests/cases/slvt_share``): 56%
====================  ==========================================  ===============  ===========================  ==========================================

``make checks-slice``, ``make checks-top`` and ``make checks-bad`` run the
groups. The scripts and testbenches are in ``checks/``, and their outputs go
to ``build/checks``.

Netlists
--------

The netlist checks read a Verilog netlist written from a layout's DEF, with
taps, fill and decap cells left out. The placed DEF is the default
(``CHECK_SLICE_DEF``, ``CHECK_TOP_DEF``), so that the checks run without
routing. For sign-off they are given the final layout::

    make checks-slice CHECK_SLICE_DEF=build/transposer_slice/final.def

A netlist can also be named directly (``CHECK_SLICE_NETLIST``,
``CHECK_TOP_NETLIST``), for example the slice's hand-off netlist. At the top
the netlist is read with the slice's netlist inside each instance, so the
scan and ready checks follow the paths through both levels.

Scan shift
----------

The standard cells are simulated from models that Yosys builds from the
slow-corner Liberty at run time. The library gives the clock gate no function,
so the testbench's own model of ``ICGx1_ASAP7_75t_R`` is used, and the SRAM
runs on its model from the testbench. Every input but ``clk``, ``scan_en`` and
``scan_in`` is held low. The flops start unknown and ``scan_in`` stays
unknown until the pattern starts, so the first known bit at a chain's output
gives its length, and the following 256 bits give its polarity.

Each chain is compared with the stitching record of its level. The slice's
chains reach the top's ports unchanged (bits ``[4l+3:4l]`` for lane ``l``),
so at the top they are held to the slice's record. Where a record gives no
polarity, the chain inverts when its length is odd, because every scan flop
(``SDFHx1``) drives the chain from QN. Two chains cannot share a flop, since
each SI pin has one driver, so lengths that add up to the number of scan flops
show that every flop lies on exactly one chain.

Four-state simulation
---------------------

The simulator starts every register unknown. The testbench runs three clock
cycles in that state, then holds ``rst_n`` low for the minimum of four cycles
(the interface specification, section Reset). Checking starts after the last
reset edge, which is ``R3`` at the top and ``R0`` for the slice alone, whose
``rst_n`` is registered once. The traffic is two batches (segments of 20 and
5 tokens in one pass, then 3, 40 and 17 tokens in two passes) on every lane,
with every credit returned in the next cycle. A batch that does not drain, or
an error flag set by the traffic, also fails the check.

Descriptor latency
------------------

The testbench probes ``u_tile_mapper.desc_valid`` at the top and, in each
slice, the aligner's ``leave``, which loads the tile register that serves as
the bank address register. Cycles are counted as in the interface
specification (section Timing of a descriptor): the cycle in which the
descriptor stands in the mapper's output register is cycle 0, and a
descriptor in the bank address register in cycle 3 has taken four cycles. The
first descriptor of each batch is measured, and the batches are drained in
between, so the queue is empty. The requirement allows five cycles, but the
specification fixes four, and the check holds four so that an added stage is
caught while the requirement still holds.

Measured figures
----------------

====================  ===========================================  ==========================================
Check                 Slice                                        Top
====================  ===========================================  ==========================================
Scan shift            4 chains of 1,103, 4,412 flops               36 chains of 736 to 1,103, 38,240 flops
Four-state            0 unknown in 603 cycles (480 beats)          0 unknown in 754 cycles (3,840 beats,
                                                                   33 masks)
Descriptor latency    (measured at the top)                        4 cycles at every slice, lanes 3 and 7
                                                                   the farthest
Ready flop            1 flop through 2 buffers and inverters       8 flops through at most 3
SLVT share            0.0% of 14,507 cells (final layout)          8.3% of 17,550 cells (placed)
====================  ===========================================  ==========================================

The slice figures are from its final layout and the top's from its placed
layout with the slice's final netlist inside, both taken before the top was
routed.
