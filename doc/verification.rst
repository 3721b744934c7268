Verification
============

The block is verified at two levels, the hardened ``transposer_slice`` and the
whole ``ragged_transposer``, by self-checking testbenches written from the
Interface specification. Both benches use one reference model as their
scoreboard. Transfers are checked in order and not by cycle, except where the
specification gives a cycle: the register port handshake, the busy bits, the
behaviour of every port during and right after reset, and the descriptor
latency at the slice.

Reference model
---------------

The model is the package ``transposer_model_pkg`` (``model/``). It holds the
register file, the tile mapper and the mask generator as the specification
describes them, and one scoreboard for each lane.

==============================  ==================================================
Input                           What the model gives
==============================  ==================================================
register write, with the busy   new register contents, WRITE_REFUSED and
state in its execution cycle    START_REFUSED, W1C of the ERROR bits, and a START
START                           every descriptor of the batch with all fields, the
                                write pointer and SEQ continuing since reset,
                                every mask with its tag, TABLE_GAP
accepted ingress beat of a      the tile row it lands in and the sideband
lane                            comparison (ERROR.SLICE, or the slice ``error``)
egress beat of a lane           comparison with element ``e`` of every row of the
                                oldest tile, zero past ROWS
mask beat                       comparison of data and tag
reset                           reset values of table, BATCH, pointer and counters
==============================  ==================================================

The model keeps beats that arrive before their descriptor and pairs them when
it exists, so a beat taken before START is still checked. ``passes_for``
gives the number of passes for a number of 16-element streams and the slice
count (three 128-element heads take 3 passes on 8 slices and 4 on 6).

Testbenches
-----------

Each bench models the partners of its device under test, and every partner is
reset by the same ``rst_n``. When ``rst_n`` falls the ingress sources drop
valid and their pending beats, the operand buffers and the mask consumer drop
what they hold and return no credit, and the register master drops its
request. Stimulus comes from a seeded generator of the bench's own, so a run
gives the same traffic in every simulator and from any start state.

===========================  ===============================  ===============================
Partner                      Slice bench                      Top bench
===========================  ===============================  ===============================
ingress source               one lane                         every lane up to NUM_SLICES
operand buffer               16 entries, credit returned in   one per lane, as at the slice
                             the next cycle, or held
mask consumer                none                             16 entries, as above
register master              none                             queued requests, back to back
                                                              every third cycle or spaced
descriptor sender            8 credits, one descriptor per    none, the top's own mapper
                             cycle, SEQ as the mapper's
===========================  ===============================  ===============================

The top bench's port widths are drawn for eight lanes, and the slice count is
read from STATUS.NUM_SLICES after reset. A run ends with ``BENCH PASS`` only
when every check passed and the scoreboard is empty, with no beat, mask,
descriptor or register request left over. Every failure prints ``BENCH FAIL``
with the cycle, and a watchdog of 200,000 cycles ends a hung run.

Checks in every run
~~~~~~~~~~~~~~~~~~~

=============================================================  ===========================
Check                                                          Rule
=============================================================  ===========================
egress beats equal the model's, tile by tile in descriptor     Egress beat
order, rows at or past ROWS zero
masks and tags equal the model's, SEQ continuing since reset   Mask beat
no egress beat or mask arrives with its consumer holding 16    Egress stream
``reg_ack`` only in the second cycle after the first cycle of  Register port
a request, for one cycle, with ``reg_rdata`` zero on a write
STATUS.MASK_BUSY exact in the execution cycle of every read,   Batch operation, Ordering
MAPPER_BUSY busy for the first D cycles after START (D         rules
descriptors) and idle once the last egress beat is out
ERROR bits never set without a cause, set within 40 cycles     ERROR register
(SLICE) or 8 cycles (MASK_CREDIT) of it, TABLE_GAP set at the
end of its batch
no port moves from E4 up to the first cycle after reset        Reset
(slice: from the second edge of its reset input)
no control output unknown once reset has acted                 Reset
slice ``error`` never set without a cause, descriptor credits  Slice ports
never above 8
a descriptor sent to an idle slice returns its credit by       Timing of a descriptor
cycle 4 (mapper output register as cycle 0)
=============================================================  ===========================

Nothing is judged before the first reset has acted, because gate-level runs
start from random states.

Slice runs
----------

====================  ==============================================  ==============================
Run                   Drives and checks                               Covers
====================  ==============================================  ==============================
``+test=workload``    two batches of 20 segments, lengths uniform     throughput, DR-6
                      from 1 to 512, ingress always valid, credits
                      returned in the next cycle, prints
                      ``FIGURE beats_per_cycle``
``+test=resets``      4-cycle reset in mid-traffic, then a            Reset, DR-3, DR-4
                      descriptor and a beat in the first cycle after
                      it, reset with the operand buffer full, a
                      credit in the last reset cycle (ignored), a
                      credit in the first cycle after reset
                      (counted, so one too many), error cleared by
                      reset alone
``+test=shapes``      length 1, length 2,048, 64 segments, segments   DR-1
                      of 1 to 48 tokens back to back, a batch of 20
                      tiles followed at once by two more (one of 3
                      passes), a batch that closes on slot 15, a
                      batch of 32 passes, 64 segments of 1 to 3
                      tokens in 2 passes
``+test=flow``        egress credits held for 2,000 cycles (no more   DR-1, DR-3,
                      than both halves and the input buffers taken),  Slice ports
                      a full descriptor queue with ingress held (one
                      descriptor leaves, 9 sent), lane paused after
                      one tile, random gaps on ingress and credits,
                      one credit too many (error, 16 outstanding at
                      most), then the queue drain cases below
``+test=errors``      one wrong sideband field per case (SEG, TOKEN,  Ingress stream, DR-14
                      PASS, OP, LAST set early, LAST missing), each
                      after a reset, a descriptor out of sequence
                      (error set, beat stored and sent), and an old
                      beat offered after a reset by a source that is
                      not reset (error set, cleared by the next
                      reset)
``+test=swap``        review case below                               DR-12, DR-6
``+test=random``      12 seeded batches of mixed shapes, a quarter    all of the above
                      of them short segments in 4 to 32 passes,
                      with gaps, credit stalls and one reset in
                      mid-traffic
====================  ==============================================  ==============================

The swap case runs two batches of two one-row tiles while the operand buffer
returns only 52 credits, so the counter stands at 4 when the third batch
(half 0, slot 0, one valid row) becomes the read half. Its egress begins and
stops for lack of credit. Eight one-token segments then fill half 1 with 16
one-row tiles and close it, and a 16-row tile for half 0, slot 0 waits in the
queue. The bench checks that no descriptor of that tile returns a credit while
half 0 is still read, then returns the credits and checks every beat of the
old tile, whose rows 1 to 15 must stay zero. The run fails unless all 384
egress beats of the case reached the scoreboard, and an inverted bit in any
of the old tile's beats (``+corrupt_beat=65`` to ``80``) fails it.

In the queue drain cases the descriptor queue runs empty on each of its
eight entries in turn. Each case starts from a reset, which puts both queue
pointers at entry 0. Only the first descriptor of a batch passes an empty
queue and the rest are queued, so the batches before the last one choose the
entry on which the queue runs empty. The last batch closes one half on slot
15 and ends in the other, and the entry after the last one used still holds
an old descriptor when the first half opens again at the swap. A queue that
does not see itself empty lets that descriptor leave a second time, which
returns a ninth credit and fails the credit check.

=====  ================  ===========
Entry  Batches (tokens)  Tiles
=====  ================  ===========
0      130               18
1      80, 130           10, 18
2      150               20
3      17, 130           4, 18
4      170               22
5      33, 130           6, 18
6      17, 17, 130       4, 4, 18
7      49, 130           8, 18
=====  ================  ===========

In the stale beat case the operand buffer holds its credits until ingress
stalls with a beat offered. The source then keeps that beat through a 4-cycle
reset, as a memory controller would that is not reset with ``rst_n``. The
slice takes it once ready rises and pairs it with row 0 of the next batch's
first tile, so ``error`` must be set. The last beat of that batch is left
without a tile, and the next reset removes it.

Top runs
--------

=====================  ============================================  ==========================
Run                    Drives and checks                             Covers
=====================  ============================================  ==========================
``+test=workload``     10 segments, lengths uniform from 1 to        throughput, DR-5, DR-6,
                       512, 3 passes (24 streams on 8 slices),       DR-7
                       packed from a random start, every stream
                       valid and every credit returned in the
                       next cycle, prints ``FIGURE
                       beats_per_cycle`` (lowest lane) and
                       ``FIGURE mask_idle_cycles``, fails on an
                       idle mask cycle at a segment or pass change
``+test=resets``       asynchronous 4-cycle reset in mid-traffic,    Reset, DR-3, DR-4,
                       then START, the first beat of every lane      DR-13
                       and credits in the first cycle after reset
                       (egress credit of the last lane and a mask
                       credit counted as extra, a credit in the
                       last reset cycle ignored), table and BATCH
                       back to reset values, reset with every
                       buffer full, reset during a register
                       request, six resets of the idle block
                       (below)
``+test=shapes``       length 1, length 2,048, 64 segments,          DR-1, DR-7
                       back-to-back segments with packed starts
                       off the tile grid and 2 passes, a batch of
                       20 tiles followed by the next as soon as
                       STATUS shows both walkers idle, a batch of
                       32 passes
``+test=flow``         egress and mask credits held for 2,000        DR-1, DR-3
                       cycles (each lane takes at least the 512
                       beats of both halves and at most 3 more),
                       lane 3 paused after one tile for 2,500
                       cycles (MAPPER_BUSY stays set, the other
                       lanes go on), random gaps, one extra egress
                       credit and one extra mask credit (16
                       outstanding at most, SLICE bit and
                       MASK_CREDIT set, only MASK_CREDIT cleared
                       by W1C)
``+test=limits``       every SEGMENT bit written as 0 and as 1 and   Register map, ERROR
                       read back twice, each out-of-range LENGTH     register, Batch operation
                       (0, 2,049 to 4,095) written alone with the
                       entry read back and WRITE_REFUSED read and
                       cleared after each, TABLE_GAP for tables
                       packed across each START bit (none) and
                       for tables that differ from packed in that
                       bit alone (set), a segment that ends past
                       17 bits (set), one extra egress credit on
                       every lane (every SLICE bit set)
``+test=registers``    reset values, unmapped reads and writes,      Register port, DR-2
                       ``reg_addr[1:0]`` ignored, all 64 entries
                       written and read back, out-of-range BATCH
                       and LENGTH refused, W1C, writes and START
                       refused while only the mapper is busy and
                       while only the mask generator is busy,
                       SEGMENT read while busy, STATUS polled back
                       to back across the fall of MASK_BUSY, a
                       W1C write against an extra mask credit at
                       offsets -6 to +1, TABLE_GAP and no flag for
                       a gap past SEGMENTS
``+test=errors``       a wrong sideband field on each of lanes 0     Ingress stream, ERROR,
                       to 5, ERROR.SLICE exactly those lanes,        DR-14
                       beats stored and sent, SLICE bits read
                       only, the last lane's source not reset
                       (below)
``+test=random``       8 seeded tables with 1 or 2 passes, gaps,     all of the above
                       credit stalls, batches started as soon as
                       STATUS shows idle, one reset at a random
                       phase
=====================  ============================================  ==========================

The idle resets of the reset run move ``rst_n`` between clock edges, at
phases of 0.10 to 0.90 of the period after a falling edge, and hold it low
for 4.0 to 4.6 cycles, with STATUS reads queued around each reset. With every
lane idle, each lane's ``ingress_ready`` must be high in the cycle that ends
at ``E4``, low from ``E4`` on, and high again on one edge for all lanes, no
earlier than the edge that ends the first cycle after reset (``R4``). The
quiet check of every run holds ``egress_valid``, ``mask_valid`` and
``reg_ack`` low over the same edges. A top whose columns entered reset one
edge apart fails both checks.

In the stale beat case every operand buffer and the mask consumer hold their
credits until the last lane stalls with a beat offered. That lane's source
then keeps its beat through a reset in mid-batch, while every other partner
is reset. After the next START, ERROR.SLICE must be set for the last lane
alone, and a further reset must clear it.

The throughput figure of both workload runs is the number of beats a lane
accepts, divided by the cycles from its first accepted beat of the measured
batches to its last, taken at the lowest lane. The target is 0.94.
``FIGURE mask_idle_cycles`` counts the cycles between the first and last mask
of the batch in which no mask is sent although masks remain and the consumer
has at least four credits.

Refusals depend on the busy state in the execution cycle, which the bench
knows only where the run makes it certain: ingress held on every lane with
more descriptors than the queues take (mapper busy), mask credits held after
the last egress beat (mask generator busy alone), or a STATUS read that showed
both walkers idle. A write whose outcome the bench cannot predict fails the
run as a fault of the bench.

Between them the runs of each bench drive every PASS value from 0 to 31,
segment indices 0 to 63 and token indices 0 to 2,047.

Readings of the specification
-----------------------------

Where the specification is silent, the benches take the reading below. The
SEQ of the first mask after reset (Mask beat), waiting with fewer than four
unreserved egress credits (Egress stream) and the cycles in which the ERROR
bits show (ERROR register) are given by the interface specification and are
not readings.

=========================================  =========================================
Case                                       Reading
=========================================  =========================================
read of CONTROL, write of STATUS           reads zero, write has no effect
BATCH write with one field out of range    the whole write is refused
cycle of an extra mask credit's event      a pulse in cycle p is the event of cycle
                                           p + 1, in which the pin register shows it
                                           (its counter rises two cycles after the
                                           pulse, Egress stream), so a W1C write
                                           executed in cycle p + 1 meets the event
descriptor latency seen at the slice       credit pulse no later than 3 cycles
                                           after ``desc_valid``
beat in the first cycle after reset        offered with the START request of the
                                           same cycle, taken once ready rises
slice reset length                         4 cycles, as seen from a 4-cycle reset at
                                           the top
buffers with egress credits held           at most 32 tiles and 3 beats taken (two
                                           halves, skid buffer, input register)
``egress_data``, ``mask_data`` and         not specified and not checked (the RTL
``mask_tag`` while their valid is low      keeps the last egress beat, and the mask
                                           outputs follow the generator's walk)
slice reset shorter than 4 cycles          not specified and never driven
=========================================  =========================================

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs of a
bench, and draws mutants of the RTL (30 over all modules and 20 more in
control logic) that some run must catch. At the top the draw also takes in
the slices' RTL.

=====================  ==========  ==========  ===============  ===============
Level                  Lines       Branches    Mutants caught   Control mutants
                                                                caught
=====================  ==========  ==========  ===============  ===============
``transposer_slice``   237 of 237  69 of 69    29 of 30         20 of 20
``ragged_transposer``  489 of 489  158 of 158  30 of 30         19 of 20
=====================  ==========  ==========  ===============  ===============

The batch of 32 passes catches two mutants that need a large PASS: bit 3 of
the slice's registered PASS stuck at 0 (PASS 8 and above), and bit 2 of PASS
stuck at 0 in the descriptor queue's output multiplexer of a slice at the top
(PASS 4 and above). The default draw leaves one survivor at each level, the
read data valid of the slice's read rotator reset to 1, and ``~closed`` stuck
at 1 in a slice's half control at the top. Both are answered below, with
every survivor of sixteen more draws. Three further mutants of the default
draws are set aside by the command's own rules: a clock gate's test enable
stuck at 0 and the load enable of the slice's close slot register stuck at 1,
which show only with ``scan_en`` high, and a read enable of the idle half
stuck at 1, which changes only reads that no output uses.

Mutant draws
~~~~~~~~~~~~

``make mutant-draws`` runs the command's mutant check with the default draw
and with seeds 2 to 17 on ``transposer_slice`` and on
``ragged_transposer_causal``, whose RTL holds release 1.1's top and the
causal logic (the 1.333 GHz grade has the same RTL). Each draw has its own
output folder under build/signoff/draws, and ``make -j3 mutant-draws
THREADS=4`` runs them three at a time. The 34 draws take about 25 minutes on
15 cores (run R21). They run outside CI, which keeps the default draw.

Every mutant that survived a draw of the bench of release 1.3 is answered
below, by the run that now catches it in the same draw, or, only where no
input sequence within the specification can show it, by a reason that cites
the interface specification. ``make draws-table`` writes the table from the
draws of both benches and checks/mutant_answers.csv, and fails on a survivor
without an answer, on an answer that matches no survivor and on a draw that
differs between the two benches. The same mutant in two draws is one row.
No new check fails on the released RTL, so no fault of the design was found.

=============================  ===========================================  =========
Level                          Draws with the bench of release 1.3 and      Surviving
                               of release 1.4 (run R21)
=============================  ===========================================  =========
``transposer_slice``           release 1.3: 873 drawn, 828 caught, 7        22
                               proved, 16 set aside
``transposer_slice``           release 1.4: 873 drawn, 830 caught, 7        20
                               proved, 16 set aside
``ragged_transposer_causal``   release 1.3: 865 drawn, 825 caught, 6        25
                               proved, 9 set aside
``ragged_transposer_causal``   release 1.4: 865 drawn, 836 caught, 6        14
                               proved, 9 set aside
=============================  ===========================================  =========

The 34 survivors that remain are 30 distinct mutants with a reason each.
Most are equivalent at the ports for any input within the specification,
which the command's proof cannot show, because it cuts out the SRAMs and
stops on the clock gates' latches or its time limit. Three change only the cycle of a swap or of ready after
a stall, which the specification leaves free, and lower the slice's rate to
no less than 0.9567 beats per cycle.

The reasons were tested by comparing every output port in every cycle of a
mutant's runs against the released RTL, in a copy of the bench with a port
trace that is not part of the project: for the slice's survivors in the
slice bench (run R21), and for the top's own survivors (the walk's two reset
values, the fetcher's read valid and the descriptor credit limit) in all 12
runs of the causal bench (run R22). Equivalent mutants gave identical
traces. The walk's reset values changed ``mask_tag``, and in the causal
configuration ``mask_data``, only in cycles with ``mask_valid`` low, which
corrected reason 14: release 1.4 named ``mask_tag`` alone.

.. include:: mutant_survivors.rst

The checks added for these survivors are in the runs tables above: the
``limits`` run of the top bench, the lower bound of beats taken with egress
credits held in the top's ``flow`` run, and the queue drain cases of the
slice's ``flow`` run. Each fails on the mutant that called for it, as the
command's own repeat of that mutant's run shows (run R21). The case of a
segment that ends past 17 bits, which no draw reached, fails on the fault
patch below.

Two weaknesses of the bench were seen on seeds that no run uses, with the
released RTL. ``+test=flow +seed=5`` of the slice bench fails its extra
credit check, because the operand buffer still holds 9 beats when the extra
credit is sent, so the counter passes 16 only after the check has looked.
``+test=random +seed=43`` of the slice bench stops at its wait limit of
60,000 cycles, with about 26,000 beats at 45% ingress gaps and 60% credit
delay, while the slice still takes beats. Both are faults of the bench and
not of the design, and the runs of the bench keep seed 1.

Not covered
-----------

* Scan shift, and the four-state simulation after reset, which have scripts
  of their own.
* The five-cycle descriptor latency at the top, which the ports do not show.
  The slice run bounds the latency through ``desc_credit``.
* Timings that the interface specification gives and the benches check only
  within wider windows. MAPPER_BUSY is checked to stay set for the first
  ``D`` cycles of a batch of ``D`` descriptors and to be clear once the last
  egress beat is out, not to fall before the first egress beat of the
  batch's last tile (Batch operation). ERROR.MASK_CREDIT is checked to show
  within 8 cycles of an extra mask credit, not two cycles after it; a lane's
  SLICE bit within 40 cycles of an extra egress credit or a sideband
  mismatch, not three cycles after the credit or before the tile's first
  egress beat; and TABLE_GAP by the end of its batch, not before the first
  egress beat of its segment (ERROR register). The W1C case of the registers
  run places an extra mask credit at eight offsets around the clearing write
  and judges four of them, cleared for the two earliest and kept for the two
  latest; the four between are printed, not judged.
* The four beats of a transpose buffer in four consecutive cycles (Egress
  stream): the benches check the order of the beats and the 16-credit limit,
  not their cycles.
* ERROR.DESC_CREDIT, which no port can provoke. It is only checked to stay
  clear.
* Six slices. The bench reads the count and the model computes the passes
  from it, but its port widths are drawn for eight.
* Ready decided from registers alone, which is a structural property.
* Resets shorter than the specified 4 cycles, and the values of
  ``egress_data``, ``mask_data`` and ``mask_tag`` while their valid is low.

Release 1.2: causal mask
------------------------

The causal configuration (``signoff/ragged_transposer_causal.toml``) runs
the top bench on the patched copy that ``make causal-src`` writes from the
three patches in ``eco/causal_mask``. The model patch gives the model
BATCH.CAUSAL (reset value, read-back, kept on a refused write) and the causal
rule, taken for each batch at START. The bench patch leaves the runs of the
released bench unchanged, and all of them pass on the patched design, and
adds a check and four runs. ``make causal-tb-patch`` writes it again with new
line numbers when a change of the released bench moves its context. The check counts the 1 bits of every segment's masks
in each pass and compares the total with ``L * L``, or ``L (L + 1) / 2`` with
CAUSAL set, which rests on the rule alone and not on the model.

======================== ============================================  ==========================
Run                      Drives and checks                             Covers
======================== ============================================  ==========================
``+test=causal_pairs``   segments of 1, 15, 16, 17, 2,048, 31, 32      causal rule, every tile
                         and 33 tokens in one table, one pass, first   pair, E-2
                         with CAUSAL 1, then with CAUSAL 0, every
                         mask's data and tag against the model
``+test=causal_random``  six segments of 1 to 512 tokens, 3 passes,    throughput with CAUSAL 1
                         CAUSAL 1, every stream valid, prints
                         ``FIGURE causal_beats_per_cycle`` and
                         ``FIGURE causal_mask_idle_cycles``, then a
                         short batch of 2 to 5 passes with gaps and
                         credit stalls
``+test=causal_refused`` read-back of BATCH with CAUSAL set and        ordering rules of BATCH
                         cleared (bits 7, 14, 15 and 17 to 31          and CAUSAL
                         ignored), writes that flip CAUSAL while
                         both walkers, the mapper alone and the
                         mask generator alone are busy (refused,
                         WRITE_REFUSED set, the running batch keeps
                         its value, a START without a new write
                         keeps it too), and CAUSAL with SEGMENTS 0,
                         65, 127 or PASSES 0, 33, 63 (refused whole)
``+test=causal_reset``   reset during a causal batch with both         reset of CAUSAL
                         walkers busy and with the mask generator
                         alone busy, a BATCH read presented in the
                         first cycle after reset (``0x0000_0101``),
                         the next batch not causal, then a causal
                         batch again
======================== ============================================  ==========================

The eleven runs took 2.3 s together on the RTL (the four new ones 0.8 s).
Line and branch coverage of the patched design is 495 of 495 and 161 of
161. The default mutant draw catches 30 of 30 and 19 of 20 in control logic,
the survivor being the slice's ``~closed`` mutant above. Because that draw
reached the new logic only once, 16 more draws (seeds 2 to 17) were run, and
every mutant of the new logic that they drew was caught: both compares, the
lost reset of CAUSAL, and the write-accept terms. The four new runs fail at
once on the RTL of release 1.1. A fault of the configuration, a patch that
drops the diagonal bits of the diagonal pair, must fail the bench, and does.

The extra draws also found mutants of release 1.1's logic that the bench of
release 1.2 did not catch. Release 1.4 answers every one of them (Mutant
draws, above).

The scan shift simulation, the four-state simulation, the descriptor latency
and the other own checks run on the ECO'd top with ``make causal-checks``,
which points the top's check targets at the ECO's layout, its scan chain
record (chain 1: 737 flops, inverting) and the patched RTL (E-3).


1.333 GHz grade
---------------

The grade runs the same benches at 750 ps, since its RTL is
release 1.2's: ``transposer_slice_1333`` runs the slice bench on rtl/, and
``ragged_transposer_1333`` the top bench with the causal mask patch on the
copy that ``make grade-src`` writes (the causal patches, then any patch in
grade_1333/, of which there is none). The design files set the period to
0.750 ns, which the benches apply. Rates are counted per cycle, so the
slice's sustained rate is that of release 1.1, 0.9603 beats per cycle on the
workload (at least 0.94), and every latency in cycles is unchanged. The
descriptor latency check runs on the grade's top as on the released ones.

The grade's RTL differs from the causal configuration's in nothing, so its
coverage and mutant draws are those of the causal configuration: the grade's
sign-off runs them again and reads the same figures (slice: 237 of 237
lines, 69 of 69 branches, 29 of 30 mutants caught with 20 of 20 in control
logic; the top in R15). CI runs the lock, design, bench and coverage checks
of both grade configurations.

Running the benches
-------------------

Both benches run in Verilator with ``--binary --timing`` from the project's
root, once per plusargs entry, with ``+period_ns=0.833``. The slice bench
has seven runs and the top bench eight, twelve with the causal runs. Leaving
out the build, the runs of the slice bench take 0.34 s together, those of the
top bench 2.0 s and those of the causal configuration 2.9 s, against the
command's 40 s (run R21, three benches side by side).

========================  ====================================================
Bench                     Files, after the RTL
========================  ====================================================
``transposer_slice_tb``   ``tb/models/*.sv``, ``model/transposer_model_pkg.sv``,
                          ``tb/common/transposer_tb_pkg.sv``,
                          ``tb/slice/transposer_slice_tb.sv``
``ragged_transposer_tb``  ``tb/models/*.sv``, ``model/transposer_model_pkg.sv``,
                          ``tb/common/transposer_tb_pkg.sv``,
                          ``tb/top/ragged_transposer_tb.sv``
========================  ====================================================

Three faults are kept as patches in ``tests/cases/bench/``, and ``make
bench-faults`` applies each to a copy of the sources, builds the bench on it
and passes only if the run named for the fault fails. With
``late_column_reset.patch`` the slices of one column enter and leave reset an
edge late, and the top's reset run fails on both the idle resets and the
quiet check. With ``no_sideband_check.patch`` a slice ignores every sideband
mismatch, and the error runs of both benches fail, on the stale beat as on
the wrong fields. With ``table_gap_wrap.patch`` the gap check adds START and
LENGTH in 17 bits, and the top's ``limits`` run fails on the segment that
ends past 17 bits. The target takes about 4 minutes and runs outside CI.

``+seed=N`` changes the traffic. ``+corrupt_beat=N`` inverts one bit of the
Nth egress beat before it reaches the scoreboard. It is not one of the runs,
and serves only to show that the scoreboard fails: any run with it must end in
``BENCH FAIL`` with the beat's tile and both values printed.
