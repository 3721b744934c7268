R12: causal mask ECO, trial on the release 1.1 build
====================================================

The ECO of release 1.2 was run on a copy of the R11 build (the clean build of
00b7407), whose databases make took as up to date: only the patched copy, its
synthesis and the four ECO steps ran (commits b0671b4 to d33c305). The steps
took about a minute together on 8 threads: the netlist edits and the placement
a few seconds, the global routes under a second, and the detailed route 44 s,
with 50 violations after its first pass and none after the third.

::

    eco: 305 cells added, 598 nets touched
    eco: 12681 fillers lifted, 494441 cells locked
    max displacement            2.8 u
    eco: 1029 fillers removed under new cells
    eco: wires of 293 nets taken out
    [INFO DRT-0199]   Number of violations = 0.

A second run of the steps gave the same final DEF, bit for bit.

Sign-off of the causal configuration, by groups (``--only``): logic, timing
and layout all passed (equivalence with the patched synthesis and with the
patched RTL, 2,947 of 2,947 registers; frozen 7 of 7 with the one listed
clock sink; slack 36 of 36), and the decks passed (DRC 3 of 3 in 35 minutes,
LVS 7 of 7). The bench, coverage, faults and lock passed in a run of their
own, and the mutant draws are in the test plan. Own checks on the ECO'd top,
all PASS: scan shift through 36 chains (38,241 flops, chain 1 of the top now
737 flops and inverting), ready flop, SLVT share 3.4%, four-state and
descriptor latency on the patched RTL, flat timing in both modes, IR sum
2.46%, clock balance, pin placement, hold classes and the hold limit.

====================================  ===================  ===================
Figure (top, sign-off)                Release 1.1 (R11)    ECO (R12)
====================================  ===================  ===================
cells added, removed, resized, moved  --                   305, 0, 0, 0
nets rerouted                         --                   656
placed cells, cell area               16,124, 2,406.1 um2  16,429, 2,433.6 um2
setup SS / FF (func)                  +11.2 / +187.9 ps    +11.1 / +187.3 ps
hold SS / FF (func = shift)           +9.2 / +2.7 ps       +9.5 / +2.9 ps
flat setup SS, hold FF                +9.1 / +2.7 ps       +9.8 / +2.9 ps
top's own hold buffers                1,256                1,256
static drop                           2.22%                2.22%
power at TT                           569.0 mW             569.0 mW
====================================  ===================  ===================

The thinnest figures of release 1.1 stay where they were: top setup on
``reg_addr[6]`` into the register port, and top and flat hold on the scan link
``u_segment_table.gen_entry[13].start[7]`` to ``gen_entry[61].start[0]``. The
new paths keep well clear of both: a walk register to a mask register
+178 ps at SS, BATCH.CAUSAL to a mask register +328 ps, read data bit 16
+31.9 ps (the path of release 1.1 with one AO21 added), and the new scan
links +17.4 ps (PASSES bit 1 to CAUSAL) and +54.2 ps (CAUSAL to PASSES bit 2)
at FF, by the project's own extraction.

Hold loss tables of R10
-----------------------

R11 found that the R10 trial tables read a loss of up to 16.1 ps on the top's
port paths where R11 read a gain, on the same final DEF. The databases, the
slice views and the sign-off parasitics of both builds were compared by
SHA-256 and found equal, the tables repeated exactly on the R11 databases at
1 to 8 threads, and each earlier trial sign-off run was read against the
final database in turn. The R10 figures came back only from an earlier trial
layout of the top (1,228 hold buffers), whose global routes and sign-off run
fed the R10 top tables, while the hold buffer counts of the same record came
from the final layout. The build folder held that trial when the tables were
read, and a later trial overwrote it.

============================================  ========  ========  ========
Loss at FF, largest (ps)                      port      scan      register
============================================  ========  ========  ========
R10 record                                    16.1      14.0      6.3
R11 databases, read twice                     -2.3      14.1      2.3
final database, parasitics of other trials    0.5 to    13.1 to   0.6 to
                                              13.8      52.3      18.9
earlier trial layout, its own routes and run  16.1      14.0      6.3
============================================  ========  ========  ========

The hold tables now list every file they read with its SHA-256, and stop
unless the readings come from the present final layout, through the stamped
stages from the global routes on, and from a sign-off run of that layout
whose parasitics cover exactly its routed nets (``checks/hold_inputs.py``).
``make hold-limits`` stops on a summary of another layout. A sign-off run of
an earlier layout is the bad input (``make hold-loss-bad``).
