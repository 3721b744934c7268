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
Flat timing           Setup and hold of the assembled design,     no negative      ``make flat-timing``         the slice's SPEF with every resistance and
                      with the slice's netlist and SPEF in every  slack                                         capacitance tripled
                      instance, in both modes at SS and FF, over                                                (``tests/cases/flat_timing``): -336.6 ps
                      all paths and the paths across each                                                       of setup at SS and -29.2 ps of hold at FF
                      slice's edge and inside it                                                                inside every slice
IR drop sum           The slice's static drop plus the top's, on  3% per rail      ``make ir-sum``              a slice report with 0.62% on VSS and a top
                      each rail                                                                                 at 2.45% (``tests/cases/ir_sum``): 3.07%
Clock balance         Mean clock arrival at each slice's          30 ps a slice,   ``make clock-balance``       four buffers ahead of lane 5's clock pin
                      registers against the mean at the top's     5% of the                                     (``tests/cases/clock_balance``): +79.4 ps
                      own registers, and every register on a top  period at port                                at SS; lane 5's ingress registers listed
                      port path, at SS, TT and FF; registers      registers, no                                 as clocked ahead behind eight buffers
                      that sign-off lists as offset are judged    listed later                                  (``make clock-balance-offset-bad``)
                      apart
IR margin             The top's own drop at both bump             0.1% below the   ``make ir-margin``           a top at 2.45% whose sum with the slice
                      registrations, against its 2.5% share       share                                         stays within 3% (``tests/cases/ir_sum``)
Port groups, flat     Worst setup (SS) and hold (FF) slack of     no negative      ``make flat-timing``         the top's net to lane 4's
                      each slice port group on each of the eight  slack, a path                                 ``ingress_data[40]`` three times slower
                      instances, through the instance's pins      in every group                                (``tests/cases/flat_timing``): -381.6 ps
                                                                                                                at lane 4's ingress
Pin placement         The committed pin table equals the          every pin        ``make pin-placement``       lane 2 mirrored, lane 5 one pin slot east
                      abstract that the top read, every slice                                                   and two table rows swapped
                      instance has its pins at the table's                                                      (``tests/cases/pin_placement``)
                      offsets, and on a routed top the top's
                      wires reach every connected slice pin
Budget table          Every slice port group has a budget in      every group      ``make slice-budget-table``  the egress entries removed from a copy of
                      the sign-off configuration, agreeing with                                                 the configuration
                      the SDC's period                                                                          (``tests/cases/budget_table``)
Bump registration     The committed feed points are those of the  equal            ``make ir-registration``     the first VDD feed point moved by 5 um
                      assumed registration, before the top's                                                    (``tests/cases/ir_registration``)
                      drop is run with the bumps moved
Slice floorplan       Square outline; utilization below 52% at    52% +- 1.5 in    ``make                       an SRAM of half 0 turned, an egress pin
                      placement (53.5% for the 1.333 GHz grade,   the final        slice-floorplan-check``,     moved north, an M6 band removed and a
                      whose outline is fixed) and within 52% +-   layout           and its ``-final`` twin      signal wire in the next, a 10 um row
                      1.5 in the final layout; SRAM                                                             (``tests/cases/floorplan_check``); a
                      orientations, pin channels, halos, tap                                                    third of the cells removed, judged as
                      rows; pin edges and layers; M6 bands free                                                 final: 46.6%
                      of signals; four chains through buffers
                      and hold buffers
Hold buffers          Hold buffers in each final layout,          1,500 slice,     ``make hold-classes``,       release 1.0's slice count of 5,681
                      counted by endpoint class (port, SRAM       2,000 top's      ``make hold-limits``         (``tests/cases/hold_loss``), and a
                      input, scan link, other register), with     own cells                                     summary without its total
                      each class's hold slack before repair, on
                      global routes and at sign-off
Hold inputs           Every file that the hold tables read, with  one final        ``make hold-classes``,       a sign-off run of the layout before its
                      its SHA-256: the readings come from the     layout           ``make hold-limits``         last repair, and a summary of a layout
                      present final layout through its stamped                                                  rebuilt since (``tests/cases/hold_loss``)
                      stages from the global routes on, and from
                      a sign-off run of that layout whose SPEF
                      covers exactly its routed nets
Mutant answers        Every mutant that survived a draw of the    an answer for    ``make draws-table``         a survivor whose answer row is missing
                      released bench is caught by a run of the    every survivor                                (``tests/cases/mutant_draws``,
                      present bench in the same draw or has a                                                   ``make mutant-draws-bad``)
                      reason row, every reason matches a
                      survivor, and both benches drew the same
                      mutants
====================  ==========================================  ===============  ===========================  ==========================================

``make causal-checks`` runs the top's checks above (scan shift, ready flop,
SLVT share, four-state, descriptor latency, flat timing, IR sum, clock
balance, pin placement, the moved bump registration, hold classes and the
hold limit) on the ECO'd top of release 1.2, its scan chain record and the
patched RTL. Their bad inputs are those of the top's checks.

The offset registers' bad input delays lane 5 behind eight buffers, since on
the 1.333 GHz grade its listed ingress registers start about 70 ps ahead of
the top's: four buffers brought them only to +23.2 ps at SS, inside the
window (run R16), and eight bring them to +105.6 ps, where the offset item
fails at every corner (runs R17 and R18).

``make grade-checks`` runs them on both levels of the 1.333 GHz grade, with
its patched RTL, its scan chain records and its own sign-off runs, and adds
the final slice's floorplan check, the top's floorplan check, the IR margin
and the offset registers' bad input.

The hold tables' before-repair reading takes every hold buffer out of the
layout after the clock tree. ``remove_buffers`` keeps a buffer whose input is
a port net, so the reading puts the loads of those buffers back on the port
net itself; on the 1.333 GHz top, 13 hold buffers stand between a register
port input and its port buffer, and the reading stopped on them until then
(run R16).

The final slice's floorplan check stopped at the first hold buffer on a chain
until the grade was built, so its scan item failed on every routed slice; the
released sign-off did not run it on the final layout, and CI runs it on the
placed slice, which has no hold buffers.

The port group rows of the flat timing are seen to fail on setup only. No bad
input slows a hold path through a slice pin, so a hold miss there rests on the
same code as the setup rows and on the overall hold figure, which the tripled
parasitics make fail.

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

Checks across the levels
------------------------

Flat timing, the IR drop sum and the clock balance read the final layouts of
both levels from their whole sign-off runs (``build/signoff/full-transposer_slice``
and ``build/signoff/full-ragged_transposer``): each level's netlist
(``layout/final.v``), its SPEF for each corner (``parasitics/SS.spef`` and so
on) and its ``report.json``. ``make checks-levels`` runs the three checks and
``make checks-levels-bad`` their faults, with outputs in ``build/flat``.
Other runs can be named with ``FLAT_SLICE_RUN`` and ``FLAT_TOP_RUN``. The
Tcl scripts use OpenROAD commands only, and the ``timing_check`` macro of
``tools/tools.mk`` runs them in the router's timer, one session for each
corner and mode.

Until the top is routed, ``make checks-levels-estimate`` runs them on the
placed top and marks the figures as estimates. The top's netlist is then
written from its placed DEF, its nets have no parasitics, its clock is ideal,
and its IR drop is the estimate on the placed grid
(``build/ragged_transposer/reports/ir_estimate.txt``). The top's part of the
clock balance needs the top's clock tree, so the estimate gives the slice's
figures only.

Flat timing
~~~~~~~~~~~

The slice's netlist is read once and linked into the eight instances
``gen_slice[l].u_slice`` of the top's netlist. The slice's SPEF is read under
each instance path (``read_spef -path``), and the top's SPEF over the whole.
Each mode is timed with the top's own SDC and propagated clocks, at SS and at
FF. Only one corner is loaded in a session, because with several corners
loaded the fast corner can get the slow corner's delays.

Port budgets count from the mean clock arrival at the registers, which the SDC
measures as it is read. In the assembled design that mean includes the
slices' registers, and the clock balance check holds it to the top's own mean.

For every slice, the worst setup and hold paths of five groups are reported:

==========================  ==========================================================
Group                       Paths
==========================  ==========================================================
ports to slice              from the top's inputs through the slice's input pins
slice to ports              through the slice's output pins to the top's outputs
top registers to slice      from the top's registers through the slice's input pins,
                            the descriptor column registers and reset stage among them
slice to top registers      ``desc_credit`` and ``error`` into the column registers
inside slice                between the slice's own registers
==========================  ==========================================================

Lanes 0 to 3 form the north row and lanes 4 to 7 the south row. The excerpt
(``excerpt.txt``) gives the worst lane of each row in each group, and the hold
inside the slices against the same figure for the slice alone, which is timed
in a session of its own with the slice's SDC. The difference shows what the
top's drive of the slices' clock pins costs. For each mode and corner,
``paths.rpt`` holds the ten worst paths each way and ``crossing.rpt`` the
worst path of every group and lane.

Before timing, every driver must have parasitics. The only exceptions are tie
cells, outputs without a load and, until the top's SPEF is read, nets that
cross a slice edge, so a SPEF that does not match its netlist stops the check.
In the estimate, the crossing paths and the top's own paths are timed with an
ideal clock, and the insides of the slices afterwards with their own trees.

IR drop sum
~~~~~~~~~~~

The slice's static drop from its own supply pins and the drop of the top's
grid add on each rail. Both are read from the IR items of the levels' sign-off
reports (``drop/VDD``, ``drop/VSS``). A report that gives only
``ir_drop_pct`` is counted on every rail, with a note. Each level's drop is
printed against its share, which is the ``ir_drop_pct`` of its limits file
(0.5% for the slice and 2.5% for the top), and the check fails when the sum on
a rail exceeds the 3% of the requirements. The slice's drop rests on its
workload power at the typical corner, with 4 mW for each SRAM, and the top's
estimate on the planned 2.5 W/mm2 over the slices.

Clock balance
~~~~~~~~~~~~~

The arrival at a pin is taken midway between its early and late arrival, as
for the port budgets, in the functional mode at SS, TT and FF. Shift mode has
the same tree and a window of 500 ps, so it is not measured.

The slice alone gives its insertion delay (the mean arrival at its
registers), the range and spread of its register arrivals, the arrival at its
SRAM clock pins, and how far its registers on port paths lie from the mean.
These figures are reported and not judged, because sign-off holds the slice's
own port registers.

In the assembled design, the check measures the mean arrival at the top's own
registers and, for each slice, the arrival at its clock pin and the mean
arrival at its registers. It fails when:

- the mean arrival at a slice's registers lies more than 30 ps from the mean
  at the top's registers
- a register of either level on a path from or to a top port lies further from
  the mean at the top's registers than the sign-off window, 5% of the period
  or 30 ps, whichever is larger (41.65 ps in the functional mode)

The ``rst_n`` synchronizer is left out of the second rule, because the bound
on ``rst_n`` ignores clock latency.

The 30 ps limit comes from the budgets in the plan (section Timing budgets).
The top's share of a port that crosses a slice is 130 ps, and the route over
the slice with a buffer at each end takes about 95 ps of it at SS with derate.
That leaves about 35 ps for the error in matching the slices' clock pins to
their insertion delay, of which the limit takes 30 ps and keeps 5 ps in hand.
The report also gives each slice's insertion delay in place beside the one
measured alone, since the top's drive of the clock pin changes it.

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
Flat timing           hold inside the slice 35.9 ps at SS, 12.2    estimate: setup 139.1 ps at SS, hold 6.0
                      ps at FF (alone)                             ps at FF, hold inside the slices 1.1 ps
                                                                   below the slice alone
IR drop sum           0.228% on VDD, 0.229% on VSS                 estimate: 1.19% on VDD, 2.39% on VSS, so
                                                                   2.62% in all on VSS
Clock balance         insertion 229.3 ps at SS (211.7 to 240.4     not run, the top has no clock tree yet
                      ps), skew 28.6 ps, SRAMs 15.1 ps later,
                      port registers within 17.5 ps
====================  ===========================================  ==========================================

The slice figures are from its final layout and the top's from its placed
layout with the slice's final netlist inside, both taken before the top was
routed.

The flat timing and IR drop figures of the top are estimates on the placed
top, and the top's part of the clock balance has not run. The faults of flat
timing were seen on the placed top. The fault of the clock balance was seen on
a trial clock tree of the placed top, built outside the flow, on which the
check passed with every slice within 24.7 ps.
