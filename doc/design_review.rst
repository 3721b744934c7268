Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the level boundary and the corners, the clock and power plans, and the
design's own hazards. Each fault below was shown with a failing case, and the
plan was changed. The last column names the test or run that covers the fix;
the runs are described in the test plan (doc/verification.rst).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A slice closed its write half on a local rule (one tile written, no
       beat waiting, read half idle). Lane 0 pauses after tile 0 and closes
       half 0, while the mapper's next descriptor still names half 0, slot 1,
       so lane 0 writes a tile that is never read. At a batch end a beat of
       the next batch counts as waiting, and the last tiles never drain.
     - Only the mapper ends a half, with a CLOSE bit on slot 15 and on the
       last tile of a batch. The next tile starts at slot 0 of the other
       half. The local rule is gone.
     - slice and top benches: one lane paused after a tile while the others
       run; a batch of 20 tiles followed at once by the next
   * - DR-2
     - high
     - Table writes were refused only while the mapper ran. With one
       512-token segment the mapper is idle after about 384 cycles while the
       masks take 1,024, so a write for the next batch changes masks still to
       be sent, and nothing flags it.
     - Writes and START are refused, with an error flag, while the mapper or
       the mask generator is busy. STATUS shows both busy bits.
     - top bench, register port run: writes and START while each walker is
       busy, checking refusal, flag and unchanged masks
   * - DR-3
     - high
     - Egress credit counters were reset to 16 in a mid-traffic reset while
       the operand buffer still held 16 beats. Its 16 returned credits took
       the count to 32, which wraps in 5 bits and stops the lane, and every
       lane with it through the descriptor credits. The mask credit failed
       alike.
     - The operand buffers and the mask consumer are reset with ``rst_n``.
       Credits in reset are ignored, and a credit past 16 is dropped and
       flagged.
     - reset runs with the bench's buffer models reset alongside; flow
       control runs returning one credit too many
   * - DR-4
     - medium
     - The top's flops reset two edges before the slices' flops and left
       reset two edges early, so a START could be taken while the slices were
       still in reset and its descriptors were lost.
     - The top's own logic takes its reset through two matching stages, so
       both levels enter and leave reset on one edge. The minimum reset
       length is derived from that.
     - reset runs at the minimum length, with a START and an ingress beat in
       the first cycle after reset ends
   * - DR-5
     - medium
     - With six slices and lane ``l`` fixed to elements ``16l`` to ``16l +
       15``, elements 96 to 127 of a 128-element head had no lane.
     - Lanes carry independent 16-element streams chosen by the memory
       system, and the work is cut into passes of the table. Six slices take
       more passes.
     - top bench workload with several passes, the model computing passes
       from STATUS.NUM_SLICES; the slice bench does not depend on it
   * - DR-6
     - medium
     - Mask fill needs a tile's valid-row count 16 to 31 tiles after its
       descriptor left the 8-entry queue, and keeping it in the queue would
       cap the tiles in flight at 8, so a half never fills.
     - A 32-entry valid-row table, one entry per half and slot, written as
       the descriptor leaves the queue and read by the mask fill.
     - workload runs with lengths 1 to 512 checked beat by beat against the
       model
   * - DR-7
     - medium
     - Masks were generated once per segment although data arrives
       head-major, so the second head had none.
     - Masks are sent per pass in the mapper's order, with pass, segment and
       both tile indices in the tag, and the generator loses no cycle at a
       segment or pass change.
     - top bench, multi-pass runs checking every mask and its tag; the
       workload reports the mask stream's idle cycles
   * - DR-8
     - high
     - The slice budgets left the top 90 ps for a crossing port. Lane 4's
       ready through a middle-channel buffer, 145 um of M7 and a port buffer
       takes 94 ps at SS with derate, before any clock-matching error.
     - Slice budgets of 550 ps (ingress input), 505 ps (ready), 465 ps
       (egress output and credit input) leave the top 130 ps. The slice SDC
       states the driving cell and the load.
     - flat timing across both levels at SS and FF in both modes, on a
       south-row and a north-row slice
   * - DR-9
     - medium
     - The slice side came from the synthesized area, but taps, about 3,000
       SRAM hold buffers, scan flops and repair growth take the placed slice
       to 55 to 61% at 131 um.
     - The side is set from the placed area, about 140 um, and the die
       becomes about 620 x 312 um.
     - the project's utilization check on the final slice layout
   * - DR-10
     - medium
     - At about 2.5 W/mm2 over the slices the bump plan gives the top 2.0 to
       2.2% of static drop against a 2% share, while a slice's own drop is
       near 0.2%.
     - The 3% is shared as 0.5% in the slice and 2.5% at the top. The M8 and
       M9 straps are sized for the density, and IR is run on the first top
       grid.
     - the sign-off IR check at both levels, and the sum of both levels'
       drops in the project's own IR script
   * - DR-11
     - medium
     - Rows in a 14 um SRAM pin channel (10 um after the halo) and in the 12
       um top channels get no taps, which fails the placement check for the
       channel registers and hold buffers.
     - SRAM pin channels of 18 um. The top's vertical channels are routing
       only with hard placement blockages, and its column registers and clock
       buffers go in the middle channel.
     - the sign-off placement check on both levels, and the floorplan checks
       in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-12
     - high
     - At a swap the read half's slot 0 holds a one-row tile whose 16 beats
       have only begun. Sixteen one-row tiles fill and close the other half
       in 16 cycles, and the next descriptor (half 0, slot 0, 16 rows) leaves
       the queue at once and overwrites the valid-row count. The old tile's
       remaining beats then carry stale rows instead of zeros, and with
       egress credits withheld ordinary lengths fail too.
     - A descriptor leaves the queue only once its half is the write half.
       The valid-row count is read with the tile's first read and travels
       with its data through the transpose.
     - slice bench, directed run of this case with egress credits withheld
   * - DR-13
     - high
     - With asynchronous clear in the synchronizer, the fall of ``rst_n``
       reached the column registers and the top's matching stage at any
       point in the cycle. One column could enter reset a cycle before
       another, which still took a beat.
     - The synchronizer has no asynchronous clear: ``rst_n`` enters the
       first flop's data input and only the second flop's output is
       distributed. Assertion and release are both synchronous, and the
       minimum reset length is 4 cycles.
     - the sign-off crossing check (``rst_n`` reaches only the synchronizer);
       reset runs checking that every lane's ready falls and rises on one
       edge
   * - DR-14
     - medium
     - After a mid-batch reset a memory controller that is not reset keeps
       offering its old beat. Ready rises before any start, the slice takes
       stale tokens, and they fill rows of the next batch's first tile.
     - The specification requires the ingress streams to be reset by the same
       ``rst_n``, to drop every pending beat and to send nothing of the next
       batch before it is started.
     - reset runs with the bench's sources reset alongside; a stale beat
       sets ERROR.SLICE in the error run
   * - DR-15
     - medium
     - The top's static drop of 2.17% of its 2.5% share was run at one
       assumed bump registration. The chip's bump map can land anywhere on
       the 50 um grid, and a registration that puts fewer pads on a rail
       could raise the drop over the share.
     - The drop is run at the assumed registration and at the farthest one,
       25 um away in x and y. The M8 and M9 straps repeat every 5 um, so
       every registration on the grid finds its rail's straps under its pads.
       Both pass (worst 2.17% and 2.11%), and the integration notes state the
       registrations that were run.
     - ``make ir-registration`` (sign-off drop check on the moved feed
       points), run R9
   * - DR-16
     - low
     - Nothing stopped a later slice change from moving the pins or
       obstructions that the top was routed against, since the top read the
       slice's abstract from the build.
     - The slice's abstract, pin table and budgets are committed; the top
       reads the committed abstract, and the slice's sign-off compares each
       rebuilt file with its committed copy.
     - sign-off rebuilt check of the slice; ``make pin-placement`` on the
       routed top, with a mirrored and a moved slice as its bad input
   * - DR-17
     - medium
     - Release 1.0 held 5,681 hold buffers in the slice and 6,244 among the
       top's own cells, about 51,700 in the chip. Every endpoint was padded
       to 18 ps (slice) or 20 ps (top) over the 8 ps uncertainty, so scan
       links that met hold unbuffered got a buffer for their last
       picosecond; the repair after the tree stopped at its buffer limit at
       both levels; the SRAMs were clocked after the registers that feed
       them; and the don't-use list barred the kit's hold buffers.
     - Hold is repaired by endpoint class to targets derived in the plan
       from the measured losses (plan, Hold targets), only at endpoints that
       miss; scan chains are ordered after the tree by leaf net; the SRAM
       clock pins hang one level up the tree; HB1xp67 to HB4xp67 are
       allowed. The uncertainty, derates and flat hold stay as specified, and
       the slice side and the top's die follow the smaller cell area.
     - ``make hold-classes`` and ``make hold-limits`` (1,500 and 2,000),
       with release 1.0's count as bad input; run R11

Release 1.2: causal mask ECO
----------------------------

The plan of the causal mask change (plan, Release 1.2) was reviewed in the
same way, for operation, limits and mode changes, and the budgets. The causal
rule held for segments of 1, 16, 17 and 2,048 tokens, for several passes and
for the last partial tile. Each finding below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - medium
     - BATCH.CAUSAL placed with the mask logic at the south end of the west
       column sat about 100 um from the register port's clock gate in the
       middle of it. The new sink got about 40 ps more clock, its scan link
       needed a hold fix of about 48 ps, and 14.5 fF more on the gate's net
       moved the clock of frozen sinks that had been repaired to a few ps
       at FF. A clock buffer for the branch would be a tree cell that the
       frozen table does not list.
     - The register sits beside BATCH's other flops on their clock leaf net
       and in the scan chain that passes there, and adds no clock cell. Its
       output runs south as a data net. Only the compares, the selects and
       the per-bit gates are placed next to the mask generator. The frozen
       sinks of that leaf net are timed again at FF.
     - frozen item clock_tree of the causal configuration (one added sink,
       no clock cell), its hold at FF, and flat hold at FF; run R12
   * - E-2
     - medium
     - The ECO configuration changed only the synthesized netlist and the
       bench, so its design sources stayed the RTL of release 1.1. With
       BATCH = 0x0001_0101 and a 17-token segment, pair q = 0, k = 1 must be
       all zero, but the 1.1 RTL sets bits 16i, so the bench and the
       RTL-equivalence check fail, and coverage and mutants judge the old
       design.
     - The causal configuration's design sources and bench are the patched
       copy that make writes (build/causal_mask/src). rtl/ stays as released
       for the release 1.1 configurations.
     - bench, coverage, mutants and rtl items of the causal configuration,
       in CI and in run R12
   * - E-3
     - low
     - SDFHx1 has only QN, so one flop inserted into a chain of N flops
       makes it N + 1 long with the opposite polarity. A scan shift check
       that reads the old record sees the bit one clock late and inverted.
     - The ECO's fill step traces the top's chains in the ECO'd netlist and
       writes their lengths and polarities (chain 1: 737 flops, inverting),
       and the scan shift check and the hand-off read that record.
     - scan shift simulation through every chain of the ECO'd top
       (``make causal-checks``); run R12

Release 1.3: 1.333 GHz speed grade
----------------------------------

The plan of the speed grade (plan, Release 1.3) was reviewed with the
requirements and the released plan, for operation, limits, mode changes and
the budgets. The LPDDR5X-10667 rate per clock, the SRAM's minimum period, the
causal path at 750 ps, the spare descriptor cycle and the credit loop held.
Each finding below changed the plan. The grade has no RTL change of its own,
so the table has no row for one.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - high
     - A draft scaled the outside port budgets with the period (417 to 375
       ps and so on) while keeping the top's crossing share and the
       uncertainty in picoseconds. The controllers are across the die, so
       the outside delay is wire too. With the requirements' 417 ps at 750
       ps, lane 7 ingress reads 725 - 417 - 354.7 = -46.7 ps, and
       ``reg_addr[6]`` (+9.8 ps flat at 1.2 GHz) reads about -73 ps. The
       draft's table hid both.
     - The grade holds the requirements' budgets in picoseconds (417, 375,
       333, 333, 458 ps). The trial lists the shortfall per path group. The
       register port's input registers already sit at its pins, and the time
       went to two hold buffers (126 ps at SS) for the port's zero minimum
       delay, so the grade clocks those registers ahead of the mean instead
       of adding an input stage, and sizes the crossing buffers.
     - port budgets in the grade top's sign-off (func, SS) and flat timing
       of lane 7 ingress and the register port; runs R14 and R15
   * - S-2
     - medium
     - The project's own functional outside delay of 200 ps on the scan
       ports, which run from each slice's west pins to the die's west edge
       (about 428 um for lane 7), loses the whole 83 ps: lane 7 scan (+21.3
       ps at 1.2 GHz) reads about -62 ps at 750 ps, and lanes 6, 2, 5 and 3
       -61 to -48 ps.
     - The grade derives the functional scan delay again: the chains carry
       no data in that mode, and the chip's test controller at the west edge
       holds the inputs and leaves the outputs unread, so the outside takes
       100 ps each way. The layout stages repair the scan outputs to that
       budget plus 20 ps, and the timing ECO gives their port buffers the
       SLVT flavour, after flat timing read lane 3's at -6.1 ps behind the
       RVT one.
     - the grade top's sign-off timing in func mode and flat timing of the
       scan port group; runs R15 and R19
   * - S-3
     - medium
     - The plan's 130 ps top share of a crossing port is already exceeded:
       the released slice uses at most 198.7 ps of its ingress path, so flat
       lane 7 (+36.3 ps) leaves the top at least 156 ps. Slice budgets of top
       budget plus 130 ps would be met by the slice alone and missed in flat
       timing on lanes 4 to 7.
     - Each share is taken from the crossing measured on the grade's first
       top placement, with 60 ps for the top's clock. The crossing ports'
       buffers are sized up (BUFx6f, LVT), the slice drives its outputs with a
       sharp edge, the slice's ingress registers sit behind a clock gate two
       levels up the tree, so that their pins need no hold buffers, and the
       top balances the slices' clocks at FF, where the crossings' hold is
       judged. Balanced on placement estimates, the slices came out 12 to
       53 ps early at SS once routed, so the routed top's timing ECO trims
       each slice's clock on its own extraction at SS and FF together.
     - slice budgets per port group on every instance in flat timing of the
       grade; run R15. Flat clock balance of every lane at SS, TT and FF;
       runs R17 and R18
   * - S-4
     - low
     - The draft's IR fallback "widen or double the M8 and M9 straps" cannot
       double 1.5 um straps at a 5 um pitch per pair, and editing the released
       top settings would break the bit-for-bit rebuild of release 1.2. The
       extrapolated 2.47% leaves 0.03% against 2.5%.
     - A setting of the grade only. Widening is not possible either, since
       1.5 um straps already keep the 1 um spacing of wide metal at that
       pitch, and 2 um straps at a 6.25 um pitch raised the estimate from
       2.72 to 3.48%. The worst point lies in the top's rows at the
       south-west corner, so the grade puts the top's M7 straps every four
       slots there, as over the slices (estimate 1.41%). Sign-off read
       2.48% under the slices, since its solver takes each slice's current
       into the middle of every M6 pin, and M7 every two slots over them did
       not route. A VSS strap on each free slot beside the slices' middle
       column brings sign-off to 2.20% (VSS) and 2.21% (VDD), 2.32% with
       the bumps moved.
     - static IR of the grade's top at both bump registrations, and the IR
       sum with its 0.1% margin check (``make grade-checks``); runs R15 and
       R19
