R4: RTL freeze
==============

The RTL of both levels was frozen once the slice had signed off and the top
had reached global routing with its timing met, since neither run called for
an RTL change. The RTL is the one of commits deb0988 (slice and wrappers) and
fe20e57 (top), unchanged since. From the freeze on, the RTL changes only for a
reason from a report, a review or a failing test, and CI checks coverage at
both levels.

==========================  ===========  ===========  =========================
Level                       Lines        Branches     Mutants caught
==========================  ===========  ===========  =========================
``transposer_slice``        237 of 237   69 of 69     29 of 30, 20 of 20 control
``ragged_transposer``       489 of 489   158 of 158   30 of 30, 19 of 20 control
==========================  ===========  ===========  =========================

Two mutants survive. In the slice, the reset value of the read pipeline's
valid flag stuck at 1 shows only if the quad index still holds 3 when reset
ends, which takes a reset shorter than the specified 4 cycles. At the top, the
write half's ``closed`` term stuck at 1 would let a descriptor for a closed
half leave before the swap, which the mapper never sends, so no port can show
it. Both are listed in the test plan. Coverage and mutants come from the
sign-off runs in build/signoff/verif-slice and verif-top at commit 1b2f075.
