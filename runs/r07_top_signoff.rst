R7: both levels sign off, checks across the levels
==================================================

On the corrected slice abstract (R6), the whole sign-off of the top passed
every check, with its figures recorded in runs/signoff.csv. The slice's whole
run had passed before (R3). The project's own checks then ran on the final
layouts and on both levels' final runs.

::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: frozen, antenna, rebuilt, record

=================================  =========================  ===================
Check                              Figure                     Limit
=================================  =========================  ===================
top setup slack, func SS           +28.9 ps                   0
top hold slack, func FF            +7.6 ps                    0
top static drop                    2.17% (VSS), 1.91% (VDD)   2.5%
slice static drop                  0.23%                      0.5%
drop of both levels added          2.40% (VSS)                3%
flat setup, func SS                +14.7 ps                   0
flat hold, func FF                 +7.6 ps                    0
flat hold inside a slice, FF       12.2 ps flat, 12.2 alone   0
slices against top registers, SS   -12.0 to +5.7 ps           30 ps
port registers against the mean    -28.7 ps worst, SS         41.7 ps
scan shift                         36 chains, 38,240 flops    every flop once
four-state after reset             no unknown output          none
descriptor latency                 4 cycles, every slice      5
ingress ready                      from a flop, 8 of 8        every lane
SLVT share                         slice 0.0%, top 3.3%       28%
top power, workload                578.3 mW                   --
=================================  =========================  ===================

The worst flat setup path runs from ``ingress_data[1064]`` to the input
register of lane 4, a south-row slice whose ingress crosses lane 0's slice on
M7, with 14.7 ps to spare at SS. The flat timing covers both modes at SS and
FF with each slice's SPEF read by its instance path, and reads the same hold
inside a slice as the slice alone. Short excerpts are in runs/excerpts/.

Not checked: DRC at the top ran on 325 of its 1,624 windows, as the sign-off
command samples a die of this size. ASAP7 has no antenna rules. Every figure
through the SRAMs rests on their typical-only view and is an estimate. The
drop at the top depends on the bump registration assumed in the integration
notes.
