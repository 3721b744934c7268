R5: top to GDS and its first whole sign-off
===========================================

The top went from its placed database to a routed, filled layout with the
slices' GDS merged, on the frozen slice views. Setup is at SS and hold at FF,
from the flow's own extraction unless marked as sign-off.

=====  ======================  ============  ===========  ===================  ==========
Run    Stage reached           Setup (ps)    Hold (ps)    Overflow             DRC
=====  ======================  ============  ===========  ===================  ==========
T1     clock tree              -69.5         --           --                   --
T2     clock tree              +172          +10.0        --                   --
G1     global route            -56.7         --           1,080 edges          --
G2     global route            +33.4         +10.4        none real            --
D1     detailed route          --            --           none real            206
D2     detailed route          +29.8         +7.9         none real            0
S1     whole sign-off on D2    met           met          --                   8 (routing)
D3     detailed route          +27.6         +6.8         none real            0
S2     whole sign-off on D3    +28.9 s/o     +7.6 s/o     --                   8 (routing)
=====  ======================  ============  ===========  ===================  ==========

T1. The crossing paths into the south-row slices ran through the west column::

    ingress_data[1163] -> gen_slice[4].u_slice/ingress_data[139]  -114.5 ps

Timing-driven global placement had inserted 7,574 buffers, and the west
column's fence took them, so the crossings detoured through it. The placer now
adds no buffers, and the nets at a slice pin that span over 50 um are held to
M6 and M7, whose resistance the placement estimate otherwise overstates.

G1. Repair at global routing put 4,331 buffers on 4,036 nets into and over
the slices against crosstalk, which no limit asks for, and setup fell to
-56.7 ps. With those cures off, repair added 4 buffers and setup was +33.4 ps.

D1. 206 markers stood on M7 along the south edge, pins against the supply
straps (``srcs: net:mask_data[24] net:VDD``). The straps were placed for pin
slots of 0.48 um while the slice's pins stand 0.432 um apart. Slots, straps
(every 4.32 um), the column pitch (138.24 um) and the mask pins now follow
the abstract's real pitch, and the floorplan stage stops on any M7 pin near a
strap. The die became 558.63 x 287.28 um, with channels of 8.64 um
(vertical) and 10.8 um (middle).

S1 failed the drop and the routing check::

    FAIL ir: drop/VDD 3.674 % (at most 2.5), 25.7 mV at gen_slice[3]
             drop/VSS 3.7943 %, 26.6 mV at gen_slice[1]
    FAIL routing: rules/Lef58EolKeepOut/M5, 8 (one per slice, ingress_data[153])

Each slice draws 71 mW, 4.2 W/mm2 against the plan's 2.5, and the current ran
from the slices' M6 pins through thin M7 straps to M8 pairs 10 um apart. M8
and M9 now run every 5 um at 1.5 um, and M7 every four slots over the slices
and every ten elsewhere, since dense M7 over the west column cost 40 ps of
setup through its via stacks. S2 read 2.17% (VSS) and 1.91% (VDD).

S2 passed every check but routing and the record. The eight routing markers
come from the slice's abstract, which record R6 describes.

==============================  ====================
Figure (S2, sign-off)           Value
==============================  ====================
setup slack, func SS            +28.9 ps
hold slack, func FF             +7.6 ps
clock latency, SS               511 ps
clock skew                      38.4 ps
port skew                       15.0 ps (limit 41.65)
clock slew, TT                  40.2 ps (limit 60)
static IR drop                  2.17% (limit 2.5%)
power (workload)                578.3 mW, 567.7 mW in the SRAMs
drc                             0 beyond stock rules (325 of 1,624 windows)
==============================  ====================

DRC samples about a fifth of the die's windows, as the sign-off command does
at this size. ASAP7 has no antenna rules, so nothing was checked or repaired
for antennas.
