R3: slice to GDS and sign-off, slice frozen
===========================================

The slice went from placement to a routed layout, GDS and views in seven
runs. The table gives the decisive figures. Setup is at SS and hold at FF,
from sign-off where marked, else from the flow's own reports.

===  ===================  =========  ============  ===========  ==========  ===  ==========  =====
Run  Stage reached        Core (um)  Setup (ps)    Hold (ps)    Overflow    DRC  Cells um2   Util
===  ===================  =========  ============  ===========  ==========  ===  ==========  =====
0    detailed placement   133.38     +58.6         --           --          --   2,229       44.7%
1    detailed route       126.09     +80.6 (GR)    +7.1 (GR)    0           4    2,540       52.0%
2    views                126.09     +82.9 s/o     +5.5 s/o     0           0    2,540       51.7%
3    whole sign-off       126.09     +81.5 s/o     +8.4 s/o     0           0    2,605       52.2%
4    whole sign-off       126.09     +73.8 s/o     +4.8 s/o     0           0    2,602       52.2%
5    timing sign-off      126.09     +61.6 s/o     +13.7 s/o    0           0    2,726       53.0%
6    whole sign-off       127.44     +53.6 s/o     +12.2 s/o    0           0    2,734       51.9%
===  ===================  =========  ============  ===========  ==========  ===  ==========  =====

Side. A trial clock tree on the placed 133.38 um core measured the growth
(clock tree, about 2,500 hold buffers), and the side was set from it with the
SRAM array flush with the core's east edge, where the banks' backs face the
edge and no rows are needed. The final side comes from run 5's measured cells:
(2,726 + 5,618) / (0.52 - 0.0048 taps) = 16,196 um2, 127.44 um on whole rows.

Run 1 left four M4 spacing markers, one per column, at the lowest read-data
pin of the upper bank, which lies 0.048 um above the bank's edge and against
the obstruction of the bank below::

    violation type: Metal Spacing  srcs: net:_04413_ inst:u_banks.u_half0_bank1.u_macro
    bbox = (40.9860, 63.6000) - (41.0100, 63.6480) on Layer M4

The banks of a column now stand 1.2 um apart, and run 2 routed clean.

Run 3 failed only the drop (and the record, which had no row yet)::

    FAIL  ir  drop/VDD: 1.0073 % (at most 0.5), 7.05 mV at output1304 (90.909, 1.35)
              drop/VSS: 0.86229 % (at most 0.5), 6.04 mV at output1303 (90.585, 1.08)

The worst points were the egress port buffers along the south edge, 8 um of
M5 from the nearest M6 strap pair. Two M6 pairs in each gap between the
reserved bands and M5 straps at 2.7 um instead of 5.4 um took the drop to
0.36% (VDD) and 0.41% (VSS) in run 4, and to 0.23% in run 6. M6 keeps 33% of
its tracks free in the bands.

Run 4's hold at FF (4.8 ps) was less than the 4 to 6 ps that flat timing at
the top reads worse inside a block, so the hold margin was raised from 12 to
18 ps. The extra hold buffers (5,476 in all, 3,515 of them on scan links)
took utilization to 53.0%, and the side was derived again from that growth.

Run 6 is the frozen slice. Its whole sign-off passed every check but the
record, which is renewed with the next run.

==========================  ===========
Figure (run 6, sign-off)    Value
==========================  ===========
setup slack, SS             +53.6 ps
hold slack, FF              +12.2 ps
clock latency, SS           229 ps
clock skew                  28.7 ps
port skew                   17.6 ps (limit 41.65)
clock slew, TT              30.5 ps (limit 60)
static IR drop              0.23% (limit 0.5%)
DRC, router violations      0, 0
utilization                 51.9%
power (workload)            71.0 mW
==========================  ===========

Freeze. The slice's abstract, Liberty views and budgets were frozen at commit
5b1daca, before the top was routed. The SHA-256 sums of the frozen LEF,
Liberty and GDS are kept beside the views in the build. The SRAM timing rests
on a typical-only view, so those figures are estimates, and the GDS holds the
SRAMs as black boxes because the platform has no layout for them.
