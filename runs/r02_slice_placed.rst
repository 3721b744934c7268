R2: slice placed timing
=======================

The slice was placed on a 133.4 um square core (floor set by the SRAM array
of 102.9 um plus a tapped row on each side) with scan flops swapped in, four
chains stitched by location, clock gates and the 5% and 10% derates.

An earlier RTL missed by 28.9 ps on a 15-cell path from the aligner's row
counter to the descriptor queue's count. Several logic levels were taken out
of the queue's leave decision in the RTL, and the run on the committed RTL
met.

::

    core 133.38 x 133.38 um, 17790.2 um2
    cells 2229.4 um2, taps 97.7 um2, macros 5617.9 um2
    utilization 44.7% (target 52.0% in the final layout)
    cells by threshold: LVT 4417, RVT 5228, SLVT 589, SLVT share 5.8%
    worst setup slack 58.6 ps

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
worst setup slack at SS         -28.9 ps     +58.6 ps
logic depth of the worst path   15 cells     14 cells
==============================  ===========  ===========

The clock was ideal, so hold, pulse width and the clock tree's skew were not
judged. The utilization projected to the final layout was about 48%, below
the 52% target, which the next floorplan corrects.
