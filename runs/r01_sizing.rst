R1: first synthesis and sizing
==============================

Both levels were synthesized at SS for 833 ps with the slow-corner Liberty of
all three thresholds, LVT first, before scan. The top was synthesized with the
slice as a black box.

=====================  ==========  ==========  ============  ===========
Level                  Estimate    Cells       Registers     Area (um2)
=====================  ==========  ==========  ============  ===========
``transposer_slice``   22,000      9,122       4,412         7,301
``ragged_transposer``  15,000      7,873       2,946         1,410
=====================  ==========  ==========  ============  ===========

The slice area includes its eight SRAMs (5,504 um2 by their Liberty view), so
its logic is about 1,800 um2. By module, the transpose (3,355 cells), the
ingress buffer (1,713), the read rotator (1,092) and the write rotator (1,024)
are the largest. At the top the segment table (1,856 flops and its read
multiplexer) is about half the cells.

With eight slices the total is 80,857 cells, and with six 62,613. Eight is
nearer the requirements' 191,000, so ``NUM_SLICES`` stays 8. The design is
well below its estimate with the parameter set, and nothing was padded or cut.
The planned size was corrected in the plan (Sizing), and the floorplan sizes
follow the measured counts.

Both levels met the period by the synthesis tool's layout estimate. The
slice's internal paths were within 9 ps of the period with ideal wires, on the
path from the queue's empty flag through the leave decision to the queue
pointers.
