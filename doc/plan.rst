Ragged-attention tile scheduler and transposer
==============================================

The block sits between the chip's LPDDR5X-9600 memory controllers to the
north and the attention engine's operand buffers to the south. Query and key
rows of a batch arrive head-major, with sequences of 1 to 2,048 tokens packed
back to back, one 256-bit beat (16 BF16 elements of one token and head) per
lane per cycle. The block cuts every sequence into 16-token tiles, stores each
tile by rows and reads it out by columns, so that the engine receives one
element of 16 tokens per beat, with the rows past a sequence's end set to
zero. It also sends one 256-bit validity mask for each query-key tile pair.
The ports, formats, registers and ordering rules are specified in the
interface document of this project (doc/interface.rst). This document gives
the microarchitecture, floorplan, clocking and the sizes and margins behind
them.

The design is implemented in ASAP7 at 1.2 GHz (833 ps) as a top level,
``ragged_transposer``, and one hardened slice, ``transposer_slice``, placed
``NUM_SLICES`` times.

Lanes and passes
----------------

There are eight lanes, one for each 256-bit ingress stream, which together take
2,048 bits per cycle at 1.2 GHz, the full rate of the 256-bit LPDDR5X-9600
system. All lanes run the same sequence of tile shapes, each at its own pace,
because a tile's shape depends only on the segment lengths. In one pass the
mapper walks the whole table once, and each lane carries one 16-element
stream of its own, for example one of the eight element groups of a
128-element head. Which stream a lane carries in a pass is the memory
system's choice. With six slices the same work takes a third more passes, so
the rate falls to 1,536 bits per cycle and no element is lost.

Levels
------

==========================  ==============================================  =====================
Level                       Contains                                        Built as
==========================  ==============================================  =====================
``ragged_transposer``       reset synchronizer and distribution, register   top, flat timing
                            port, segment-offset table, tile mapper, mask   across both levels
                            generator, descriptor column registers, status
                            and error registers, ``NUM_SLICES`` slices
``transposer_slice``        ingress buffer and aligner, write rotator,      hardened partition,
                            bank address generators, eight SRAMs, read      one abstract placed
                            rotator, 4x4 register transpose, mask fill,     at R0
                            egress credit counter, descriptor queue
==========================  ==============================================  =====================

``NUM_SLICES`` is a parameter of the top with the value 8 or 6. It was set
after the first synthesis (see Sizing). The slice has no parameter.

The SRAM is the platform's ``fakeram_256x64`` (256 words of 64 bits, single
port, 16.72 x 42.0 um, pins on its west edge on M4, 218 ps clock to output,
typical view only), always behind the wrapper ``sram_256x64``. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, and the reset synchronizer is
the module ``reset_synchronizer``.

Slice microarchitecture
-----------------------

Storage
~~~~~~~

A tile is 16 tokens by 16 elements, 4,096 bits, or 64 SRAM words. The eight
banks form two halves of four banks. A half holds 16 tile slots of 16 words
per bank. Row ``r`` of a tile holds element groups ``g`` = 0 to 3 (64 bits
each), and group ``g`` of row ``r`` is stored in bank ``(r + g) mod 4`` at
address ``16 * slot + r``. A row write touches all four banks of the write
half at one address. A column read of rows ``4k`` to ``4k + 3`` of one group
reads row ``(b - g) mod 4`` of that quarter from bank ``b``, so it also
touches every bank once, at four different addresses.

Ingress path
~~~~~~~~~~~~

``ingress_valid``, ``ingress_data`` and ``ingress_side`` are registered at the
pins. A two-entry skid buffer follows, so that ``ingress_ready`` can be a flop
computed from the buffer's occupancy alone: one beat can still arrive in the
cycle after ready falls. The aligner counts the rows of the current tile from
the descriptor in the bank address register, starts each tile at row 0 and
moves to the next descriptor after row ROWS - 1. The write rotator turns the
four groups by ``r`` and the write data and address registers, which sit in
the pin channel beside the banks, write one row per cycle into the write
half. The sideband check compares each beat with its descriptor and sets the
sticky ``error``.

Descriptor queue and half swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors are registered at the pins and enter an 8-entry queue. The head
of the queue moves into the bank address register when the tile before it is
complete and its half is the write half. At that moment the slice returns
``desc_credit`` and writes the tile's valid-row count into a 32-entry table,
one entry for each half and slot. Only the mapper ends a half: a slice closes
its write half when the tile marked CLOSE is complete, and the halves swap
when the write half is closed and the read half has been read out. A
descriptor for the other half therefore waits in the queue until the swap.
Ingress stalls when the beat's tile has no descriptor yet, when the write
half is closed and the read half is not drained, and when the skid buffer is
full.

Egress path
~~~~~~~~~~~

The read side takes the tiles of the read half in slot order. For each group
``g`` of a tile it reads the four banks at one address each in four cycles,
registers the 64-bit outputs in the pin channel, unskews them in the read
rotator, and loads a 4x4 register transpose of 16 rows by one group. Four
reads fill one buffer of the transpose, which then gives four egress beats,
one element of 16 tokens each. The transpose is double buffered, so one read
and one egress beat happen in every cycle. The valid-row count is read from
the table when a tile's first read is issued and travels with the tile's data
through the read registers and the transpose. Mask fill zeroes the rows at or
past that count, and the egress register drives the pins and spends one
credit a beat. Because a tile always leaves as 16 beats, egress sets the
slice's rate: the ingress rate on a segment of length ``L`` is at most
``L / (16 ceil(L / 16))``, 0.97 on average over lengths of 1 to 512.

Top microarchitecture
---------------------

The register port registers its inputs at the pins, executes one request in
the cycle after it is registered and drives ``reg_ack`` and ``reg_rdata`` from
flops. The segment-offset table holds 64 entries of START (17 bits) and
LENGTH (12 bits) in flops, with a clock gate for each entry.

The tile mapper walks the table pass by pass, segment by segment, query tiles
then key tiles, and issues one descriptor per cycle while every slice holds a
descriptor credit. It keeps one credit counter of 8 for each slice. The mask
generator walks the same table in the same order and emits one mask per cycle
while it holds a mask credit. A segment of ``T`` tiles needs ``T * T`` masks
against ``32 T`` egress beats, so up to 512 tokens (``T`` = 32) one mask per
cycle keeps up with the data. Both walkers step from one segment or pass to
the next without an idle cycle.

Table writes and a start are refused with an error flag while either walker
is busy, and STATUS shows both busy bits.

Descriptor path and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  =====  ====================================
Register                          Cycle  Place
================================  =====  ====================================
mapper output register            0      west column
column register                   1      middle channel, at the column
slice input register              2      slice west edge
queue bypass to bank address reg  3      slice
================================  =====  ====================================

A descriptor reaches the bank address register of every slice, the farthest
included, in four cycles when the slice's queue is empty and the tile's half
is the write half, against the limit of five. The credit returns through a
flop in the slice and a flop at the column, so the mapper sees it six cycles
after it issued the descriptor, which 8 credits cover even when a tile takes
one cycle.

Clock, reset and modes
----------------------

One clock, port and SDC name ``clk``, 833 ps (1.2 GHz), the memory
controllers' command clock. Setup uncertainty is 25 ps and hold uncertainty 8
ps, in every mode.

========  ===============  =========  ==================================
Mode      ``clk``          scan_en    Notes
========  ===============  =========  ==================================
func      833 ps           0          all port budgets apply
shift     10 ns (100 MHz)  1          chains shift, clock gates open
========  ===============  =========  ==================================

``rst_n`` enters at the top and is sampled by a two-flop synchronizer without
an asynchronous clear, so that both its assertion and its release are
synchronous. These two flops are the only ones without scan. The synchronized
reset is distributed as a registered synchronous reset: one stage at the top
for each slice column and one inside each slice, and two matching stages for
the top's own logic. Every flop of both levels therefore enters and leaves
reset on the same edge, four edges after the synchronizer first samples the
new level. The minimum reset length of 4 cycles makes sure that ``rst_n`` is
sampled low at least twice, whatever its phase, and every flop sees at least
one reset edge.

Full scan: every flop but the two synchronizer flops is a scan flop
(``SDFHx1_ASAP7_75t_L``, which has only QN and no asynchronous reset). Clock
gates have SE tied to ``scan_en``. The slice has four chains, and the top has
four of its own plus every slice chain brought to its ports unchanged.

Clock trees
~~~~~~~~~~~

The slice has one tree for its registers and its SRAM clock pins, balanced
so that the port registers lie within the sign-off window of the mean
arrival. The top's tree drives the top's registers and the slices' clock
pins, and balances each slice pin against the slice's own insertion delay,
taken from its timing views, so that slice and top registers see the clock
together. The tree builder takes each slice pin as a single sink and can leave
one well ahead of the others, so after the tree a slice that is more than 15
ps ahead of the slices' median at SS gets a clock buffer at its leaf driver,
sized to bring it nearest the median. Flops and clock buffers are LVT.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. The top's
limits come from the requirements. The slice budgets are derived from them by
giving the top 130 ps of every port that crosses a slice.

The top's route over a slice is about 155 um of M7 with a buffer at each end,
about 95 ps at SS with derate, and the error in matching the slices' clock
pins to their insertion delay takes most of the rest.

===================  ==============  ==============  ==========  ============
Port                 Top budget      Slice budget    Top share   Slice keeps
===================  ==============  ==============  ==========  ============
ingress input        417 ps          550 ps          133 ps      258 ps
``ingress_ready``    375 ps          505 ps          130 ps      303 ps
egress output        333 ps          465 ps          132 ps      343 ps
``egress_credit``    333 ps          465 ps          132 ps      343 ps
descriptor, reset    (inside)        400 ps          all         408 ps
===================  ==============  ==============  ==========  ============

"Slice keeps" is the period less the budget and the setup uncertainty. The
descriptor, reset and error pins connect to the top's own registers, so the
whole slice budget is the top's. Every
slice input is registered at the pin and every output is driven from a flop,
so each keeps more than the 250 ps that a buffer and a flop need. The slice
SDC drives its inputs with the top's port buffer (``BUFx4_ASAP7_75t_R``) and
loads its outputs with the route over a slice. These budgets must hold in
every placed context, which the flat timing across both levels checks on a
north-row and a south-row slice.

Derates are 5% early and late on cells and nets, and 10% on the SRAM, whose
view is typical only. Figures that rest on that view are estimates.

Hold targets
------------

Both levels keep the 8 ps hold uncertainty and the 5% on-chip variation of the
constraints. Hold is repaired after the clock tree (on placement estimates)
and again on the global routes, in two passes, each only at endpoints that
miss their target (slack over the uncertainty):

==========================================  ======  ====================================================
Endpoint class                              Target  Derived from
==========================================  ======  ====================================================
scan link (SI fed by another scan flop)     10 ps   largest loss from global routes to sign-off of a
                                                    slice link near the target, 8.2 ps (R9), 7.2 ps (R10)
register input, SRAM input, port path       14 ps   largest such loss of an SRAM input, 8.8 ps (R9),
                                                    12.6 ps (R10); the SRAM's view asks 50 ps of hold
top outputs from the top's own registers    21 ps   largest loss of a top port path, 16.1 ps, and flat
                                                    timing 4.1 ps below the top alone (R10)
==========================================  ======  ====================================================

The 16.1 ps loss of a top port path was read in R10 on an earlier trial
layout of the top: its global routes and its sign-off parasitics both came from
that layout, while the hold buffer counts of the same record came from the
final one. On the released layout the top's port paths gain at least 2.3 ps
from global routes to sign-off (R11; traced in R12). The 21 ps target stays,
so the top's outputs keep that much more margin than the loss asks. The
tables now list every file they read with its SHA-256 and stop unless all of
them come from the present final layout and its own sign-off run.

The loss is the hold slack that routing, fill and extraction take from a path
between the global routes and sign-off, read on the same netlist by ``make
hold-classes`` for endpoints within 25 ps of the targets. Flat timing read hold
inside a slice equal to the slice alone (R9), so the slice keeps no margin for
its placed context. A slice's input port paths read at least 9 ps better in
flat timing than alone, where the budget takes the top's share as zero, and
need nothing more. The scan outputs of the top, which cross the die from each
slice's west edge, are repaired to 20 ps over their functional budget of 200
ps, because flat timing read the farthest of them 18.8 ps or more below the
top alone (R10). These tighter constraints stand only in the layout stages;
the constraints of sign-off are unchanged.

Scan chains are stitched by location after global placement and ordered again
after the clock tree, so that flops on one leaf net follow each other and a
link sees the skew of two leaf nets only where a chain passes from one to the
next. The kit's hold buffers (``HB1xp67`` to ``HB4xp67``, all three
thresholds, with views at SS, TT and FF) are allowed to the repair.

The slice clocks each SRAM from one level above the nearest leaf buffer. At
the leaf's own depth the SRAMs were clocked about 40 ps after the registers
that feed them, and their inputs took 1,169 hold buffers in release 1.0; their
setup slack at SS is over 300 ps. The top brings each slice's registers to
within 10 ps of a point 10 ps after the mean of its own registers at SS once
the tree is built, delaying an early slice with a clock buffer and clocking a
late one from one level up its branch; from placement to sign-off the slices
moved 1 to 25 ps earlier against the top's registers (R10).

Floorplan
---------

Slice
~~~~~

The slice is square, at 52% utilization (placed cells, taps and macros over
the core) in the final layout. The eight SRAMs take 8 x 16.72 x 42.0 = 5,618
um2. The side is derived from the measured cell area of the final layout. In
release 1.0 that area was 2,734 um2, of which 5,681 hold buffers took 474 um2,
most of them on scan links and at the SRAM inputs. Release 1.1 repairs hold by
endpoint class (Hold targets, below), and the cell area of the final layout
fell to 2,304 um2 with 656 hold buffers (run R10), so the side was derived
again:

=============================  ===============================
Item                           Value
=============================  ===============================
SRAM area                      5,618 um2
cells in the final layout      2,304 um2
taps                           0.47% of the core
core area at 52%               (2,304 + 5,618) / (0.52 - 0.0047) = 15,373 um2
core side                      124.2 um (460 rows of 0.27 um, 2,300 sites)
die side                       126.36 um
utilization, final layout      51.8%
=============================  ===============================

Release 1.0 had a core of 472 rows (127.44 um) and a die side of 129.6 um at
51.9%.

The SRAMs form a 2 x 4 array as four facing pairs. Bank ``b`` of half 0
(mirrored, pins east) faces bank ``b`` of half 1 (pins west) across a shared
pin channel of 18 um, wide enough that its rows get taps after the halo. Banks
0 and 1 stand in the west column and banks 2 and 3 in the east, 1.2 um apart
within a column so that the lowest read-data pin of the upper bank keeps its
spacing to the bank below. The array is 2 x (16.72 + 18 + 16.72) = 103 um wide
and 85 um tall. It lies flush with the core's east edge, where the banks'
backs face the edge and no rows are needed, and leaves 21.3 um of tapped rows
on the west for the descriptor queue. Ingress logic lies in a band along the
north edge and egress logic along the south edge. The descriptor, clock, reset
and scan pins sit at mid-height on the west edge.

The slice routes on M1 to M6. A third of its M6 tracks are kept free for the
top as horizontal bands across the slice, with no M6 signal or strap in them,
and the abstract shows them open.

Top
~~~

The die is rectangular, with the slices in two rows of four at R0 (lanes 0 to
3 in the north row, 4 to 7 in the south row, west to east), separated by plain
channels of at most 12 um.

The slice origins sit on the M5 track grid in x and on a grid of 2.16 um in
y, where rows and M4 tracks meet, so the slices' pins land on the top's
tracks. The column pitch is a whole number of M7 strap periods (4.32 um, ten
pin slots of 0.432 um), so the straps fall between the same pin slots over
every column. Columns and rows of slices stand as close as those grids allow
to the slice side S = 126.36 um plus 12 um:

========================  ==============================================  ================
Item                      Derivation                                      Size
========================  ==============================================  ================
column pitch              floor((126.36 + 12) / 4.32) x 4.32              138.24 um
vertical channel          138.24 - 126.36                                 11.88 um
row pitch                 floor((126.36 + 12) / 2.16) x 2.16              138.24 um
middle channel            138.24 - 126.36                                 11.88 um
west logic column         11 um of rows for about 3,000 flops, and halo   13.2 um
die width                 13.2 + 3 x 138.24 + 126.36, in sites, + 1.08    555.39 um
port buffer strips        28 rows north, 32 rows south                    7.56 um, 8.64 um
die height                8.64 + 138.24 + 126.36 + 7.56 + 1.08            281.88 um
========================  ==============================================  ================

The die is 156,553 um2. Release 1.0, with S = 129.6 um, had a column pitch of
138.24 um, a row pitch of 140.4 um and a die of 558.63 x 287.28 um (160,483
um2).

The vertical channels are routing only, with hard placement blockages, because
rows that short get no taps. The middle channel's rows run the whole die width
and hold the column registers and clock buffers. The slices' west-edge pins
sit at mid-height, about 70 um from the middle channel in either row. The
top's own logic is a column at the west edge, with the register port in its
middle and the mask generator at its south end. The ingress of a south-row
slice and the egress of a north-row slice cross the other slice of their
column on M7, with the reserved M6 tracks for jogs. The descriptor runs east
along the middle channel, with its column registers at the channel crossings.
Top routing reaches M7, and M8 and M9 carry only power.

Power
-----

The slice grid has M1 and M2 rails, M5 straps that also cross the SRAMs' M4
pins, and M6 straps outside the reserved bands, with its supply pins on M6.
The top grid is an M8 and M9 mesh over the whole die, joined to the slices'
M6 pins by via stacks and down to the rails of the top's own rows. The top is
fed from the chip's bumps: VDD and VSS each on a 50 um grid, offset by 25 um,
16 um pads, with feed points on the M9 straps under each pad.

The static drop limit of 3% per rail is shared as 0.5% inside a slice and
2.5% at the top, since the drops of the two levels add. Each SRAM is counted
as active at 4 mW, 32 mW per slice and 256 mW for the die. The plan took the
slices to draw about 2.5 W/mm2. At sign-off a slice draws 71 mW, 4.2 W/mm2
over its area, so the top's grid was made denser than first planned: M8 and
M9 straps of 1.5 um every 5 um for each rail, and M7 straps in every fourth
gap between the slices' pin slots over the slices and every tenth elsewhere.
The slice's own grid has M5 straps every 2.7 um and two M6 pairs in each gap
between the reserved bands.

Threshold voltages
------------------

Flops and clock buffers are LVT. SLVT is used only where a path needs it, at
most 28% of the cells at each level.

Sizing
------

The requirements estimate about 22,000 cells and eight macros per slice and
15,000 cells at the top, 191,000 in all with eight slices. ``NUM_SLICES`` is
chosen after the first synthesis as the value, 8 or 6, that brings the total
nearest 191,000 cells.

==========================  ==========  ==========  ==========
Item                        Estimate    Synthesis   Registers
==========================  ==========  ==========  ==========
slice                       22,000      9,122       4,412
top's own logic             15,000      7,881       2,946
total, 8 slices             191,000     80,857
total, 6 slices             147,000     62,613
==========================  ==========  ==========  ==========

The first synthesis (at SS, 833 ps, before scan) gives the counts above.
Eight slices bring the total nearest 191,000 cells, so ``NUM_SLICES`` is 8.
The design is still well below the estimate with the parameter set, because
the slice's datapath is mostly registers and 4:1 multiplexers of 64-bit
groups, and the top's table is plain flops. The planned size is therefore
about 81,000 cells after synthesis, about 9,100 for each slice and 7,900 for
the top's own logic, and the sizes of the floorplan are derived from these
counts. Taps, hold buffers at the SRAM inputs, the clock trees and repair add
to them in the layout.

Release 1.2: causal mask ECO
----------------------------

Release 1.2 adds BATCH.CAUSAL (interface, Register map and Mask beat) as an
ECO on the routed top of release 1.1. The slices, their abstract, pin order
and budgets are not touched, and rtl/, constraints/ and the flow stay as
released, so make rebuilds the release 1.1 top exactly and starts the ECO
from it.

In the mask generator, ``key_tile < query_tile`` and ``key_tile <=
query_tile`` are formed from the walk registers, which have both polarities
(QN and the inverter behind it). Mask bit ``16i+j`` gets one AND ahead of its
output register: with the lower select for ``j <= i`` (136 bits) and with the
upper select for the other 120. The lower select is ``!CAUSAL || k <= q`` and
the upper ``!CAUSAL || k < q``. BATCH.CAUSAL is a scan flop whose next state
takes the enable, reset and hold terms from the gate in front of PASSES bit
1, which also resets to 0, and its read-back joins read data bit 16 through
BATCH's read select.

=======================================  ============================================  =====
Cells                                    Derivation                                    Count
=======================================  ============================================  =====
mask gates                               one AND2 for each of the 256 bits             256
select buffers                           ceil(136 / 17) + ceil(120 / 17), BUFx4        16
selects                                  OR2 of !CAUSAL and each compare               2
compares                                 2 for bit 0, 4 for each of bits 1 to 6        26
register                                 flop, next-state gate, two inverters,         5
                                         read-back gate
total                                                                                  305
=======================================  ============================================  =====

The 305 cells stay below the goal of 600, and no clock cell is added: the
register joins the clock leaf net of BATCH's other flops
(``clknet_leaf_88_clk``, at x = 4.3 um, y = 126.4 um, in the middle of the
west column), and the scan chain that passes there, right after PASSES bit 1
(chain 1 becomes 737 flops long and inverting). Its output runs south to the
selects as an ordinary data net, since it cannot change during a batch.

The mask gates are placed beside their output registers at the south end of
the west column (x = 1 to 11 um, y = 5 to 23 um), and the compares and selects
beside the walk registers (y = 26 to 31 um). In the 10 um bands of the west
column from y = 0 to 40 um, the routed top of release 1.1 holds 200 um2 of
filler, and the new cells take 27.5 um2 of it. Legalization with every start
cell locked moves a new cell at most 2.8 um (run R12).

The longest new path is a walk register to a mask register: clock to output,
an inverter, the AOI22 of bit 1, six AO21 of the compare, the select, a
buffer and the mask gate, 11 stages of about 35 ps at SS, or about 500 ps with
the clock to output and the setup time, against 833 ps less 25 ps of
uncertainty. The routed ECO reads 594 ps for it, a slack of +178 ps at SS, and
the path from BATCH.CAUSAL to the mask registers +328 ps (run R12). The worst
setup and hold of the top stay on the paths of release 1.1.

Release 1.3: a 1.333 GHz speed grade
------------------------------------

LPDDR5X-10667 systems run the command clock at 1.333 GHz (750 ps) and still
move 2,048 bits per clock, so the grade keeps release 1.2's function, the
causal mask included, its slice count, widths, ports and rates per cycle. It
is a second implementation beside release 1.2, which stays as released: make
rebuilds the three released configurations bit for bit (final DEFs equal to
those of R13). The grade's levels are ``transposer_slice_1333`` (module
``transposer_slice``) and ``ragged_transposer_1333`` (module
``ragged_transposer``), built into ``build/transposer_slice_1333/`` and
``build/ragged_transposer_1333/`` by the released stage scripts with the
grade's constraint files (``constraints/LEVEL/MODE_1333.sdc``) and settings
(``flow/LEVEL/grade_1333.tcl``). The top is synthesized from the copy of the
RTL with the causal mask patch, so CAUSAL is ordinary logic there. The grade
needed no RTL change of its own (below), so its RTL is release 1.2's.

Clocking and budgets
~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 750 ps in functional mode and 10 ns in shift mode. The setup
and hold uncertainty (25 ps, 8 ps) and the 5% derates stay in picoseconds,
since jitter and variation do not shrink with the period. The outside delays
at the top's ports are wire across the die and the neighbours' own timing, so
the requirements' port budgets stand in picoseconds until chip integration
states others (S-1):

===================  =========  =============  =============  ============
Port                 Budget     Inside, 833    Inside, 750    Difference
===================  =========  =============  =============  ============
ingress input        417 ps     391 ps         308 ps         -83 ps
``ingress_ready``    375 ps     433 ps         350 ps         -83 ps
egress, mask out     333 ps     475 ps         392 ps         -83 ps
credit input         333 ps     475 ps         392 ps         -83 ps
register port        458 ps     350 ps         267 ps         -83 ps
===================  =========  =============  =============  ============

"Inside" is the period less the budget and the setup uncertainty.

The grade's trial (R14) synthesized and placed both levels at 750 ps with the
released scripts and settings, and took the top through its clock tree. At
placement the top met timing (+34.6 ps between its own registers), and the
slice missed by 22.3 ps between its own registers
(``input_valid_q`` to the descriptor queue's read select, 13 stages). After
the top's clock tree the port groups read (SS, placement estimates):

=============================  ==========  ===============================================
Group                          Slack       Cause
=============================  ==========  ===============================================
egress out (north row)         -47.1 ps    the slice's BUFx2 drives 24 fF of top wire with a
                                           183 ps edge; the top's BUFx4 then takes 120 ps
``ingress_ready`` (south row)  -37.7 ps    the same on the ready pin
ingress, lanes 4 to 7          -10 to -29  BUFx4 (RVT) into 24 fF, 71 ps, and the slice's hold
                                           buffers on its ingress pins (113 ps at SS)
scan out (func, 200 ps)        -14.1 ps    the route from the slice's west edge to the die's
                                           west edge, against the project's own 200 ps
register port in               +8.4 ps     two hold buffers, 126 ps at SS, for the port's
                                           zero minimum delay at FF
top register to register       +53.6 ps
=============================  ==========  ===============================================

The hold buffers are the common cause on the input paths. A register that
takes a port into D and is clocked at the mean arrival needs about 15 ps of
hold delay at FF for the port's zero minimum delay, and the kit's hold
buffers take about three times their FF delay at SS.

Levers, in the order of the requirements (R15 gives the runs):

* SLVT: the repair may use it where a path needs it; no cell is forced.
* Sizing of the crossing buffers: the ports whose route crosses the other
  row of slices (ingress and ready of the south row, egress and credit of the
  north row) and the register port's inputs take ``BUFx6f`` (LVT) in place of
  ``BUFx4`` (RVT). On the grade's first placement the top's share of the
  crossings fell from 95 to 59 ps (ingress), 109 to 65 (ready), 121 to 69
  (egress) and 170 to 66 ps (credit). The other ports keep ``BUFx4``, since
  the short egress and mask paths became fast enough at FF behind ``BUFx6f``
  to need 760 hold buffers. The slice drives its outputs with an edge of at
  most 60 ps (``set_max_transition`` on its outputs), so that the top's port
  buffer is not slowed by the route over the other row.
* The clock of the port registers: a register that takes an input port
  and is clocked at the mean needs about 15 ps of hold delay at FF, which
  the kit's hold buffers take three times over at SS. The slice's ingress
  clock gate goes two levels up the tree, onto the clock port's net, and its
  valid and credit registers and the top's register port input registers get
  a clock buffer of their own one level above their leaf (``BUFx12`` at the
  top; ``flow/early_clock.tcl``). Sign-off lists them under
  ``[[timing.offset]]``, and the flat clock balance judges them apart.
* The slices' clock: the top brings each slice's registers to the mean of
  its own registers at FF, where the crossings' hold is judged, in place of
  10 ps after it at SS. Set at SS, the slices stood -2 to +27 ps from the mean
  at FF, and the crossings took 2,000 hold buffers or more (ingress when a
  slice is late, egress when it is early).
* The slices' clock once routed: the tree stage prices the slices' long clock
  nets on M5 while they are routed on M6 and M7, so the slices balanced there
  arrived 12 to 53 ps early at SS and up to 22 ps early at FF (R16). The top's
  path to a slice's clock pin has more wire than its own registers' paths, so
  a slice on the mean at FF is 7 to 25 ps early at SS. The timing ECO of the
  routed top (``flow/top/slice_clock_eco.tcl``) measures each slice on the
  extracted wires at both corners and puts one clock buffer at the pin's
  driver where a slice misses 18 ps before the mean at SS or 5 ps before it
  at FF by more than 10 ps. It then repairs the setup paths that a later
  slice shortens (its scan outputs) and hold, in place.
* No RTL change. The register port's input registers already sit at the pins
  (``register_port`` registers request, write, address and write data
  there), so an input stage added in front of them would face the same hold
  buffers; the time came from the clock instead. The descriptor path kept its
  spare cycle (four of five cycles).

Slice budgets
~~~~~~~~~~~~~

The top's share of each crossing is taken from the grade's first top
placement (SS, ideal clock, ``flow/top/crossing_share.tcl``), with 60 ps for
the top's clock: the slices are clocked 10 ps after the mean of the top's
registers, and each crossing sees 5% of the top's 400 ps to a slice pin on
both launch and capture, with 10 ps for routing. The slice keeps the rest
(S-3):

==================  ===========  =============  ============  ============
Port                Top budget   Top's share    Slice budget  Slice keeps
==================  ===========  =============  ============  ============
ingress input       417 ps       59 + 60 ps     540 ps        185 ps
``ingress_ready``   375 ps       65 + 60 ps     500 ps        225 ps
egress output       333 ps       69 + 60 ps     465 ps        260 ps
``egress_credit``   333 ps       66 + 60 ps     460 ps        265 ps
descriptor, reset   (inside)     377 + 60 ps    440 ps        285 ps
credit, error out   (inside)     96 + 60 ps     160 ps        565 ps
scan (func)         100 ps       240 + 60 ps    400 ps        325 ps
==================  ===========  =============  ============  ============

The scan route's share is that of the first tree (240 ps), since the
placement's figure (446 ps) is an unbuffered wire that the repair splits. The
slice meets these budgets with its ingress registers behind a clock gate two
levels up the tree, and flat timing checks every instance (R16).

Functional scan delay
~~~~~~~~~~~~~~~~~~~~~

The chains carry no data in functional mode. There the chip's test controller
beside the west edge holds ``scan_in`` from its own registers and leaves
``scan_out`` unread, so the outside gets that controller's share, a register's
clock-to-output and the wire to the edge: 100 ps each way, in place of 200 ps
(S-2). The layout stages repair the scan outputs to that budget plus 20 ps, as
at 1.2 GHz. Shift mode keeps 4,000 ps at 10 ns.

Thresholds, hold, floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops and clock buffers stay LVT. Synthesis at 750 ps takes SLVT for 5.8% of
the slice's cells, and the repair adds it only on failing paths, so both
levels stay well under 28% (``make grade-checks``, SLVT share). Hold targets
do not depend on the period and stay at 10 ps (scan links), 14 ps (data) and
21 ps (top outputs), except the top's scan links, which lost up to 10 ps from
the global routes to sign-off and are repaired to 14 ps. The grade's top ends
with a timing ECO on its routed layout (``14_timing_eco``), on its own
extraction at SS and FF. The slices' clocks are trimmed (above). The port
buffers of the read data and scan outputs take their SLVT flavour, whose
footprint and pins are the same, since the flat mean leaves those outputs
short. The scan chains of the east slices cross the die to its west edge,
and flat timing read one at -6.1 ps behind the RVT buffer (R19). Setup is
repaired to 3 ps where the trim left a path failing, and hold to 6 ps. The
setup repair runs only on a failing path, because a repair that keeps no
change still takes the wires off every net that it tried, and their new
routes can be longer (R19). New and resized cells are placed in the fill,
every other cell stays, and only their nets are routed again. The hold
buffers stay under the plan's limits of 1,500 and 2,000 (1,110 and 1,563,
R19).
The slice keeps release 1.1's side (126.36 um, 15,967 um2 within 16,800) and
pin table, and the top its die (555.39 x 281.88 um, 156,553 um2 within
160,500), two rows of four slices and channels of 11.88 um.

Power and IR drop
~~~~~~~~~~~~~~~~~

At 750 ps the switching current rises by 11%. Each SRAM draws 4.45 mW, and a
slice reads 78.0 mW at sign-off (71.0 at 1.2 GHz); the top's drop estimate
takes 78.9 mW (the logic of release 1.1 scaled with the clock and the SRAMs
at 4.45 mW). On the grade's first placement the top's estimate read 2.72% (VSS),
against the 2.4% that a 0.1% margin on the top's 2.5% share allows. The worst
point lies in the top's rows at the die's south-west corner, 50 um from the
nearest VSS bump, where M7 straps stood every ten pin slots. The M8 and M9
straps cannot be widened at their 5 um pitch (1.5 um straps already keep the
1 um spacing that wide metal needs), and 2 um straps at 6.25 um read 3.48%,
with fewer feed points under each pad. The grade therefore puts the top's M7
straps every four slots in its own rows, as over the slices, which read
1.41% (S-4). Sign-off read 2.48% (R16, R18), at a different point: under the
middle of a slice. Sign-off's drop solver takes each slice's whole current
into the middle of every one of its M6 pins, where the flow's estimate spreads
it along the pins. The VSS drop at that column was therefore mostly the run
along the pins to the two VSS straps 0.84 um away, while VDD, whose strap
stands on the column, read 2.21%. M7 every two slots over the whole slice left
32,540 routing violations, so the grade adds only a VSS strap on each of the
two free slots beside the middle column of every slice. That takes 16 of the
M7 tracks over the slices, and the top routes with no violation. Sign-off
reads 2.20% (VSS) and 2.21% (VDD), and 2.32% (VDD) with the bumps moved,
so the top stays 0.18% below its 2.5% share at the worse registration, where
0.1% is asked (R19).

Verification and sign-off
-------------------------

A self-checking testbench for each level, written from the interface
specification, uses the SystemVerilog reference model as its scoreboard. The
test plan (doc/verification.rst) lists the runs. The sign-off command
``signoff`` checks both levels. The project's own scripts cover utilization,
channel widths, pin edges, the reserved M6 bands, the SLVT share, descriptor
latency, the ready flop, scan shift through every chain, a four-state
simulation with no unknown control output after reset, skew and insertion
delay, and flat timing across both levels.
