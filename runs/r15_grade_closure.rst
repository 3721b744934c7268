R15: 1.333 GHz grade, closure
=============================

Closure ran on the development build, one change at a time from R14, with
each level signed off by groups (``--only timing``) and the top's hold
buffers counted by class (``checks/hold_classes.tcl``). The released
configurations were rebuilt along the way and their final DEFs stayed equal
to R13's.

First pass (060faa8)
--------------------

The top's port buffer became ``BUFx6f`` (LVT) on every port, the slice
budgets of the plan went in with a 60 ps edge on the slice's outputs, the
functional scan delay became 100 ps, the top's M7 straps stood every four
slots, and the port registers were moved onto the net above their leaf
buffer. The slice met timing (+3.7 ps setup, +6.0 ps hold). The top did not::

    fail setup/func/SS: -0.032317 ns, reg_wdata[0] to u_register_port.write_data[0]$_DFF_P_/D;
         12 of 8556 endpoints miss, by 0.3013 ns in all
    fail hold/func/FF: -0.000338 ns, u_segment_table.gen_entry[44].length[11] to gen_entry[34].length[6]/SI
    fail slew/func/TT: 77.779 ps (at most 60), u_register_port.write$_DFF_P_/CLK; 40 of 2947 pins over

The moved registers loaded the upper net with their wires: at FF they were
clocked 20 ps after the mean, so the register port still took HB4 and HB1
(147 ps at SS), and their clock pins were slow.

Registers on a buffer of their own (a1f51e4)
--------------------------------------------

Each group of port registers on a leaf got a buffer of its own, one level
above the leaf. The slice signed off whole (30 checks, setup +6.1 ps, hold
+4.4 ps, 78.0 mW, drop 0.27%). The top met timing (setup +2.5 ps on lane 6
ingress, hold +5.9 ps), but the register port was only 13 ps ahead of the
mean at FF and still carried HB1 and HB3 (111 ps at SS), and the slice's
ingress registers, 2 ps ahead at FF, carried three hold buffers (93 ps at SS)
on every ingress bit. The top held about 2,990 hold cells, against the plan's
2,000.

Two levels, and where the top's hold buffers go
-----------------------------------------------

The slice's ingress gate went two levels up, onto the clock port's net: the
slice then needs no hold buffer on its ingress pins and reads +16.9 ps at its
global routes (was -0.1 ps) and +22.2 ps at sign-off. Two levels for the
register port clocked it 204 ps ahead at SS and missed setup by 24 ps at the
global routes, so the top stays at one level. With that slice the top met
timing (+8.7 ps, +8.0 ps) but held 2,813 hold cells: 1,400 on ingress pins,
511 on the egress ports of lanes 5 and 6, 252 on the mask ports and 368 on
the segment table.

Those follow the slices' clock at FF. The top balanced each slice to 10 ps
after its mean at SS, which left the slices -2 to +27 ps from the mean at FF:
late slices make the ingress crossings hold-critical and early ones the
egress crossings. Moving the slices to 10 ps before the mean at SS raised the
count to 3,648 (1,710 on egress); keeping ``BUFx6f`` on the crossings only
removed the mask ports' buffers but left 2,300 on the crossings and put the
register port behind BUFx4 at -31 ps. Balancing the slices to the mean at FF
instead brought them to -10 to +14 ps there (-53 to -20 ps at SS) and the
top's hold buffers to 822::

    class,buffers,area_um2
    port,550,38.3
    scan,237,15.2
    register,35,2.2
    all,822,55.7

That top met timing by +1.5 ps (register port, with an HB3 of 89 ps at SS)
and +0.25 ps (a scan link at FF).

Last changes
------------

The register port's group buffers became ``BUFx12`` (the group of 22
registers had waited 60 ps on a BUFx4 at SS), and the top's scan links are
repaired to 14 ps (they lost up to 10 ps from the global routes to
sign-off). Setup rose to +9.5 ps, and one hold path fell to -1.1 ps at FF,
from a register port register, now further ahead, into the segment table.
The last stage of the grade's top, ``14_timing_eco``, repairs hold on the
routed top with its own extraction to 6 ps, placing only new buffers and
routing only their nets: it added 5 buffers, and sign-off then read::

    figures: setup +9.4 ps (SS), hold +7.4 ps (FF)

Release 1.2 kept its figures throughout: the released final DEFs, rebuilt
with every flow change of the grade in place, equal R13's.

The figures of the grade as released come from the clean build of R16.
