Interface
=========

The block takes ragged query and key rows from ``NUM_SLICES`` memory
controller streams, stores them in 16-token tiles and sends each tile out
column by column to the attention engine's operand buffers, together with one
validity mask for each query-key tile pair. The host programs a segment table
and a batch size through the register port and starts a batch. Every port is
synchronous to ``clk``, and every input and output is registered inside the
block unless stated otherwise.

``NUM_SLICES`` is 8. The lane index ``l`` runs from 0 to ``NUM_SLICES - 1``.

Top-level ports
---------------

===================  =====  ======================  =====================================
Port                 Dir    Width                   Function
===================  =====  ======================  =====================================
``clk``              in     1                       clock, 833 or 750 ps
``rst_n``            in     1                       reset, active low, asynchronous
``ingress_valid``    in     ``NUM_SLICES``          beat offered on lane ``l``
``ingress_data``     in     256 x ``NUM_SLICES``    16 BF16 elements of one token
``ingress_side``     in     24 x ``NUM_SLICES``     sideband of the beat
``ingress_ready``    out    ``NUM_SLICES``          lane ``l`` takes a beat
``egress_valid``     out    ``NUM_SLICES``          egress beat on lane ``l``
``egress_data``      out    256 x ``NUM_SLICES``    one element of 16 tokens
``egress_credit``    in     ``NUM_SLICES``          one egress credit returned
``mask_valid``       out    1                       mask beat
``mask_data``        out    256                     validity of one tile pair
``mask_tag``         out    32                      identity of the mask
``mask_credit``      in     1                       one mask credit returned
``reg_req``          in     1                       register request
``reg_write``        in     1                       1 for a write
``reg_addr``         in     16                      byte address
``reg_wdata``        in     32                      write data
``reg_ack``          out    1                       request done, one cycle
``reg_rdata``        out    32                      read data, valid with ``reg_ack``
``scan_en``          in     1                       scan shift enable
``scan_in``          in     4 x ``NUM_SLICES`` + 4  scan chain inputs
``scan_out``         out    4 x ``NUM_SLICES`` + 4  scan chain outputs
===================  =====  ======================  =====================================

Lane ``l`` uses bits ``[256l+255:256l]`` of ``ingress_data`` and
``egress_data``, bits ``[24l+23:24l]`` of ``ingress_side`` and bit ``l`` of
the one-bit lane ports. Scan bits ``[4l+3:4l]`` are slice ``l``'s four
chains, and bits ``[4 NUM_SLICES + 3:4 NUM_SLICES]`` are the chains of the
top's own logic. ``scan_en`` must be low in functional operation.

Speed grades
------------

The block is built in two grades with the same function, ports and latencies
in cycles: 1.2 GHz (release 1.2) and 1.333 GHz (release 1.3). Every input is
taken with the requirements' outside delay and every output leaves that much
of the cycle to the outside, in picoseconds in both grades, from the mean
clock arrival at the block's registers:

=============================================  ==========  ===========  ============
Ports                                          Outside     1.2 GHz      1.333 GHz
=============================================  ==========  ===========  ============
``clk`` period                                             833 ps       750 ps
``ingress_valid``, ``ingress_data``,           417 ps      391 ps       308 ps
``ingress_side`` (in)
``ingress_ready`` (out)                        375 ps      433 ps       350 ps
``egress_valid``, ``egress_data``,             333 ps      475 ps       392 ps
``mask_valid``, ``mask_data``, ``mask_tag``
(out)
``egress_credit``, ``mask_credit`` (in)        333 ps      475 ps       392 ps
``reg_req``, ``reg_write``, ``reg_addr``,      458 ps      350 ps       267 ps
``reg_wdata`` (in); ``reg_ack``,
``reg_rdata`` (out)
``scan_in`` (in), ``scan_out`` (out),          200, 100    608 ps       625 ps
functional mode
``scan_in``, ``scan_out``, shift mode at       4,000 ps    5,975 ps     5,975 ps
10 ns
=============================================  ==========  ===========  ============

The last two columns are the time inside the block, the period less the
outside delay and 25 ps of setup uncertainty. Each minimum delay is 0. In
functional mode the chains carry no data, and the chip's test logic beside
the west edge is taken to hold ``scan_in`` from its own registers: 200 ps
outside at 1.2 GHz, 100 ps at 1.333 GHz. The hold uncertainty is 8 ps and the
derates 5% in both grades.

Data formats
------------

Ingress beat
~~~~~~~~~~~~

An ingress beat holds one token of one head: element ``e`` (``e`` = 0 to 15)
is ``ingress_data[16e+15:16e]``. The sideband identifies the token.

===========  =====  ================================================
Bits         Name   Meaning
===========  =====  ================================================
``[5:0]``    SEG    segment index in the table
``[16:6]``   TOKEN  token index within its segment, 0 to 2,047
``[21:17]``  PASS   pass number
``[22]``     OP     0 for a query row, 1 for a key row
``[23]``     LAST   last token of the segment for this operand
===========  =====  ================================================

Each lane carries, for every pass in order and every segment in table order,
all query tokens of the segment in token order and then all its key tokens.
Tokens ``16t`` to ``16t+15`` of a segment form tile ``t``, so every segment
starts at row 0 of a new tile, whatever its packed start offset.

Egress beat
~~~~~~~~~~~

Every tile leaves as exactly 16 beats, in the order in which the tile
descriptors were issued. Beat ``e`` of a tile holds element ``e`` of each of
its 16 rows: ``egress_data[16r+15:16r]`` is element ``e`` of row ``r``.
Rows at or past the tile's valid-row count are zero.

Mask beat
~~~~~~~~~

For every pass, every segment in table order, every query tile ``q`` and
every key tile ``k`` of that segment (``k`` runs fastest), the block sends
one mask. Bit ``16i+j`` of ``mask_data`` is 1 when query row ``16q+i`` and
key row ``16k+j`` both lie inside the segment, that is, both are below its
length. A segment of ``T`` tiles gives ``T * T`` masks in each pass.

From release 1.2, BATCH.CAUSAL selects a causal mask for decoder models. With
CAUSAL = 1, bit ``16i+j`` is 1 when query row ``16q+i`` and key row ``16k+j``
both lie inside the segment and ``16k+j <= 16q+i``: a pair with ``k < q`` is
sent as with CAUSAL = 0, the diagonal pair ``k = q`` keeps only the bits with
``j <= i``, and a pair with ``k > q`` is sent all zero. The number, order,
tags and credits of the masks do not depend on CAUSAL. With CAUSAL = 0 (its
reset value) every stream of the block is that of release 1.1, bit for bit.
CAUSAL is taken for a whole batch: it can only be written while the block is
idle, so it cannot change while masks of a batch are being sent.

===========  =========  =================================================
Bits         Name       Meaning
===========  =========  =================================================
``[4:0]``    PASS       pass number
``[10:5]``   SEG        segment index
``[17:11]``  QTILE      query tile index
``[24:18]``  KTILE      key tile index
``[25]``     SEG_LAST   last mask of the segment in this pass
``[26]``     BATCH_END  last mask of the batch
``[31:27]``  SEQ        masks sent since reset before this one,
                        modulo 32 (the first after reset is 0)
===========  =========  =================================================

Tile descriptor
~~~~~~~~~~~~~~~

The tile mapper issues one 40-bit descriptor for each tile, in the order of
the ingress data, and sends it to every slice.

===========  ==========  =======================================================
Bits         Name        Meaning
===========  ==========  =======================================================
``[0]``      OP          0 query, 1 key
``[5:1]``    PASS        pass number
``[11:6]``   SEG         segment index
``[18:12]``  TILE        tile index within the segment
``[23:19]``  ROWS        valid rows, 1 to 16
``[24]``     HALF        storage half of the tile
``[28:25]``  SLOT        slot within the half, 0 to 15
``[29]``     FIRST       first tile of the segment for this operand
``[30]``     LAST        last tile of the segment for this operand
``[31]``     CLOSE       the tile ends its half
``[32]``     BATCH_END   last tile of the batch
``[39:33]``  SEQ         descriptor count since reset, modulo 128
===========  ==========  =======================================================

The mapper keeps a write pointer (half, slot) that starts at half 0, slot 0
after reset and is not reset between batches. Each descriptor takes the
current slot. CLOSE is set when the slot is 15 or the tile is the last of the
batch, and the tile after a close starts at slot 0 of the other half.

Ingress stream
--------------

Lane ``l`` follows the valid/ready rule: a beat is transferred in a cycle in
which both ``ingress_valid[l]`` and ``ingress_ready[l]`` are high. A source
may raise valid at any time, and must then hold valid, data and sideband
unchanged until the beat is transferred. ``ingress_ready`` is driven from a
flop, and is decided from registers alone. It can fall while a beat is
offered, in which case the beat waits.

A slice accepts one beat per cycle while it has a descriptor for the beat's
tile and room to store it. Its ingress stalls when:

* the tile of the oldest waiting beat has no descriptor in the slice yet,
* that tile belongs to a half that is closed, and the other half has not
  been read out yet, or
* its two-entry input buffer is full.

Each beat is written at the row given by its position in the tile: the
first beat after a tile's last row is row 0 of the next descriptor's tile.
The slice compares every beat's sideband with its tile's descriptor. Beat
``i`` of a tile with descriptor ``D`` is expected to carry SEG = D.SEG,
TOKEN = 16 D.TILE + ``i``, PASS = D.PASS, OP = D.OP and LAST = 1 exactly when
D.LAST is set and ``i`` = D.ROWS - 1. A beat that disagrees is stored all the
same and sets the slice's sticky error (ERROR.SLICE, below). The slice never
drops or reorders a beat.

Egress stream
-------------

Egress is credit based. Each lane has a credit counter that resets to 16,
the depth of one lane's operand buffer. The slice sends a beat (one cycle of
``egress_valid``) only when its counter is above zero, and the counter falls
by one for each beat. The operand buffer returns a credit as a one-cycle pulse
on ``egress_credit``, and the counter rises by one two cycles later. A credit
that would take the counter past 16 is dropped and sets the slice's sticky
error. The consumer must take every beat that is sent.

A slice sends the four beats of one transpose buffer in four consecutive
cycles, and reserves their four credits before it reads the SRAM for them.
The reservation is kept apart from the counter, which falls only as beats are
sent, so a credit is extra whenever every beat sent has been credited. The
slice can therefore wait while fewer than four credits are unreserved.

The mask stream works alike with ``mask_valid``, ``mask_credit`` and its own
counter of 16. An extra mask credit is dropped and sets ERROR.MASK_CREDIT.

Register port
-------------

The host holds ``reg_req`` high, with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, until it samples ``reg_ack`` high. ``reg_ack`` is high
for exactly one cycle, two cycles after the first cycle of the request, and
``reg_rdata`` is valid in that cycle (zero for a write). The host may present
the next request in the cycle after the one in which ``reg_ack`` is high, so
requests can follow every third cycle. The block executes each request once,
in the cycle before ``reg_ack``, and requests are executed in order.

Addresses are byte addresses of 32-bit registers. ``reg_addr[1:0]`` is
ignored. A read of an address that is not in the map returns zero, and a
write to it is acknowledged and has no effect. Bits not listed read as zero
and ignore writes. CONTROL reads as zero, and a write to STATUS has no
effect. A write to BATCH with either field out of range is refused whole:
none of its fields, CAUSAL included, changes.

Register map
~~~~~~~~~~~~

============  ============  =======  ============================================
Address       Name          Access   Contents
============  ============  =======  ============================================
``0x0000``    CONTROL       W        bit 0 START: write 1 to start a batch
``0x0004``    STATUS        R        bit 0 MAPPER_BUSY, bit 1 MASK_BUSY,
                                     bits [19:16] NUM_SLICES
``0x0008``    ERROR         R/W1C    see below
``0x000C``    BATCH         R/W      bits [6:0] SEGMENTS (1 to 64),
                                     bits [13:8] PASSES (1 to 32),
                                     bit 16 CAUSAL (from release 1.2;
                                     reads as zero before it)
``0x0400``    SEGMENT[0]    R/W      bits [11:0] LENGTH (1 to 2,048),
                                     bits [28:12] START (packed offset in tokens)
...           ...           ...      ...
``0x04FC``    SEGMENT[63]   R/W      as SEGMENT[0]
============  ============  =======  ============================================

SEGMENT[i] is at ``0x0400 + 4i``. After reset, BATCH holds one segment, one
pass and CAUSAL = 0, every SEGMENT entry holds LENGTH 1 and START 0, and
ERROR and STATUS read zero but for STATUS.NUM_SLICES.

ERROR register
~~~~~~~~~~~~~~

Each bit but SLICE is set by its event and cleared by writing 1 to it. An
event in the same cycle as the clearing write leaves the bit set.

===========  ==============  ==============================================
Bits         Name            Set when
===========  ==============  ==============================================
``[7:0]``    SLICE           bit ``l``: slice ``l`` has seen a sideband that
                             disagrees with its descriptor, a descriptor out
                             of sequence, or an extra egress credit (read
                             only, cleared by reset alone)
``[8]``      WRITE_REFUSED   a write to BATCH or SEGMENT was refused
``[9]``      START_REFUSED   a START was refused
``[10]``     MASK_CREDIT     an extra mask credit was dropped
``[11]``     DESC_CREDIT     an extra descriptor credit was dropped
``[12]``     TABLE_GAP       a segment does not start where the one before
                             it ends
===========  ==============  ==============================================

A read executed two cycles after an extra mask credit shows MASK_CREDIT, and
one executed three cycles after an extra egress credit shows the lane's SLICE
bit. A sideband mismatch sets its SLICE bit before the first egress beat of
its tile, and TABLE_GAP is set before the first egress beat of the segment
that does not start where the one before it ends.

Batch operation
~~~~~~~~~~~~~~~

A START, when the block is idle, makes both the tile mapper and the mask
generator busy from the same clock edge that raises its ``reg_ack``. A read
of STATUS executed after that acknowledgement shows them busy. The mapper
walks the table once per pass, segment 0 to SEGMENTS - 1, issuing the query
tiles of the segment and then its key tiles. For a segment of length ``L`` it
issues ``T = ceil(L / 16)`` tiles for each operand, tile ``t`` having
``min(16, L - 16t)`` valid rows. In pass 0 it also checks that each segment
after the first has START equal to the START plus the LENGTH of the segment
before it, and sets ERROR.TABLE_GAP where it does not. The batch goes on.

MAPPER_BUSY falls on the clock edge after the last descriptor of the batch is
issued, and MASK_BUSY on the edge after the last mask is sent. The mask
generator sends at most one mask per cycle and loses no cycle at a segment or
pass change. The mapper issues at most one descriptor a cycle, and only while
every slice holds a descriptor credit, so MAPPER_BUSY stays set for at least
one cycle per tile of the batch and falls before the first egress beat of the
batch's last tile. Within these bounds its cycle is free.

Ordering rules
~~~~~~~~~~~~~~

================================================  ============================================
Requests that meet                                Outcome
================================================  ============================================
write to BATCH or SEGMENT while MAPPER_BUSY or    refused: the register keeps its value,
MASK_BUSY                                         ERROR.WRITE_REFUSED is set, ``reg_ack`` as
                                                  usual
write of SEGMENTS or PASSES outside its range,    refused as above
or LENGTH of 0 or over 2,048
write to BATCH that sets or clears CAUSAL while   refused: CAUSAL, SEGMENTS and PASSES keep
MAPPER_BUSY or MASK_BUSY (release 1.2)            their values, ERROR.WRITE_REFUSED is set,
                                                  the masks of the running batch keep the
                                                  CAUSAL value that the batch started with
write of CAUSAL together with SEGMENTS or         refused whole: CAUSAL keeps its value too
PASSES outside its range (release 1.2)
reset while a batch with CAUSAL = 1 runs          CAUSAL returns to 0; the first batch after
(release 1.2)                                     reset is not causal unless BATCH is written
read of BATCH presented in the first cycle after  executed normally (one cycle later, as any
reset                                             request), returns SEGMENTS 1, PASSES 1,
                                                  CAUSAL 0
START while MAPPER_BUSY or MASK_BUSY              refused, ERROR.START_REFUSED is set, the
                                                  running batch is not disturbed
read of STATUS in the cycle in which a busy bit   the read returns the value before the edge
falls                                             (either order is allowed to software)
START, or write to BATCH or SEGMENT, executed in  refused as while busy, since the bit is set
the cycle in which a busy bit falls               until the edge that ends that cycle
write of 1 to an ERROR bit in the cycle of a new  the bit stays set
event
read of SEGMENT while busy                        allowed, returns the stored value
credit pulse at the limit (16 egress or mask, 8   dropped, the matching error is set
descriptor)
sideband that disagrees with its descriptor       beat stored as if it agreed, slice error set
================================================  ============================================

Reset
-----

``rst_n`` is asynchronous at the port. It is sampled by a two-flop
synchronizer with no asynchronous clear, and the synchronized reset passes
through two more register stages to every flop of both levels (one at the top
for each slice column and one inside the slice, and two matching stages for
the top's own logic). All flops use it as a synchronous reset, so every flop
of the block enters and leaves reset on the same clock edge.

Counting ``E0`` as the first rising edge that samples ``rst_n`` low, every
flop is reset at edges ``E4`` onwards. Counting ``R0`` as the first rising edge
that samples ``rst_n`` high again, the last reset edge is ``R3``, and the
flops run freely from ``R4``. The cycle that ends at ``R4`` is the first cycle
after reset. ``rst_n`` must stay low for at least 4 cycles of ``clk``, with
the clock running, so that it is sampled low on at least two edges whatever
its phase, and every flop is reset on at least one edge.

While the block is in reset, ``ingress_ready``, ``egress_valid``,
``mask_valid`` and ``reg_ack`` are low, so no port accepts or sends a
transfer. Inputs in the first cycle after reset are taken normally: a
credit pulse is counted and a register request is accepted.
``ingress_ready`` is low in that cycle and rises at the earliest one cycle
later. Until ``E4`` the block runs on, so transfers in the four cycles after
``rst_n`` falls may still take place.

A reset clears every control register, queue and counter. The write pointer
returns to half 0, slot 0, the descriptor sequence to 0, the credit counters to
16 (egress and mask) and 8 (descriptors), and the table and BATCH to their
reset values. Beats held in the slices' buffers are discarded, and SRAM
contents are kept but are never read before being written again.

STATUS does not cover the slices, which still hold tiles after both busy bits
fall. A reset loses no data once both busy bits are clear and every lane has
sent the last egress beat of the batch.

The memory controllers' ingress streams, the operand buffers and the mask
consumer must be reset by the same ``rst_n``. When ``rst_n`` falls they
drop ``ingress_valid`` and every pending beat, drop the beats they hold, and
return no credit, and they send nothing of the next batch before it is
started. A stream that keeps offering a beat from before the reset would be
taken as the first beat of the next batch, and would set ERROR.SLICE.

Slice ports
-----------

The slice ``transposer_slice`` is the lane. Its ports carry the lane's
streams unchanged, plus the descriptor broadcast.

===================  =====  =====  =============================================
Port                 Dir    Width  Function
===================  =====  =====  =============================================
``clk``              in     1      clock
``rst_n``            in     1      synchronous reset, active low, from the top's
                                   column register
``ingress_valid``    in     1      as at the top
``ingress_data``     in     256
``ingress_side``     in     24
``ingress_ready``    out    1
``egress_valid``     out    1      as at the top
``egress_data``      out    256
``egress_credit``    in     1
``desc_valid``       in     1      one descriptor, one cycle
``desc_data``        in     40     the descriptor
``desc_credit``      out    1      one-cycle pulse as a descriptor leaves the
                                   slice's queue
``error``            out    1      sticky slice error
``scan_en``          in     1      scan shift enable
``scan_in``          in     4      chain inputs
``scan_out``         out    4      chain outputs
===================  =====  =====  =============================================

The slice's ``rst_n`` is synchronous. It is registered once at the pin and
then resets every flop of the slice, and it must be low for at least 4 cycles,
as the top's column register gives it.

The slice keeps up to 8 descriptors in a queue. The top sends a descriptor to
a slice only while it holds one of that slice's 8 credits. A descriptor
leaves the queue for the bank address register when the tile before it is
complete and its half is the slice's write half, and at that moment it
returns its credit and writes its valid-row count into the slice's valid-row
table. Each descriptor's SEQ must follow the one before it (the first after
reset is 0). A descriptor out of sequence sets ``error`` and is used all the
same.

A slice closes its write half when the tile marked CLOSE is complete, and
never on a rule of its own. The halves swap when the write half is closed and
the read half has been read out. A half's tiles are read out in slot order,
each as 16 egress beats.

Timing of a descriptor
~~~~~~~~~~~~~~~~~~~~~~

Counting the cycle in which a descriptor stands in the mapper's output
register as cycle 0, it is in the column register in cycle 1, in the slice's
input register in cycle 2, and in the bank address register in cycle 3 when
the queue is empty and its half is the write half. That is four cycles to
every slice, against the limit of five.

Scan
----

Every flop but the two flops of the reset synchronizer is a scan flop. In
shift mode (``scan_en`` high, ``clk`` at 100 MHz) every clock gate is open and
each chain shifts one bit per cycle from its ``scan_in`` to its ``scan_out``.
The cells have only an inverted output, so a chain may invert; the length and
polarity of each chain are given in the implementation's records. The
contents of the block after shifting are not defined, and the block must be
reset before functional use.
