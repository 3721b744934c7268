R21: testbench closure and one clean build, release 1.4
========================================================

Release 1.4 answers every mutant that survived a draw of the bench of
release 1.3, with no change to the design. The mutant check of the sign-off
command was run with the default draw and seeds 2 to 17 on
``transposer_slice`` and ``ragged_transposer_causal``, first on the bench of
release 1.3 (31dffa6) and then on the bench of release 1.4 (f330ee0), with
``make -j3 mutant-draws THREADS=4`` and its equivalent commands. One clean
``make signoff`` of f330ee0 then rebuilt and signed off all five
configurations.

Survivors and answers
---------------------

The bench of release 1.3 let 47 mutants survive in the 34 draws, 43 of them
distinct. Most of them sit in paths that the runs never drove: a LENGTH
above 2,048 written and read back alone, a refused SEGMENT write whose flag
was read before a refused BATCH write set it too, table bits that the random
write-back never set or cleared, a table entry disturbed by a second read, a
START that carries into bit 15, and an extra egress credit on a lane other
than lane 2. At the top, CLOSE stuck at 1 (or decided from a wrong slot
compare) gives every tile its own half, which keeps the full rate while
credits flow, so only a lane's storage with egress credits held shows it. At
the slice, the descriptor queue's empty and enqueue terms show only when
the queue runs empty on an entry other than the first after a reset.

The fixes are checks of the bench only. The top bench has a new run,
``limits``, and its ``flow`` run checks that every lane takes at least the
512 beats of both halves with egress credits held. The slice's ``flow`` run
ends with eight queue drain cases. Each new check caught its mutant in the
same draw of the bench of release 1.4, as the command's repeat of that
mutant's run shows (``mutants/runs/N.log`` of the draw)::

    slice seed 4 #27    flow    descriptor credit beyond the 8 held by the slice
    slice seed 12 #0    flow    descriptor credit beyond the 8 held by the slice
    top seed 2 #10      limits  read of 0494 returned 1ffff5ff, expected 1ffff7ff
    top seed 5 #4       limits  ERROR bit 12 is 1 in cycle 4623, expected 0
    top seed 6 #4       flow    lane 0 took 50 beats with egress credits held, fewer than both halves hold
    top seed 6 #10      limits  ERROR bit 12 is 1 in cycle 4623, expected 0
    top seed 6 #15      limits  ERROR bit 5 is 0 in cycle 5151, expected 1 since cycle 5100
    top seed 6 #94      limits  read of 0424 returned 15a5a000, expected 0a5a5123
    top seed 8 #15      limits  read of 0444 returned 062e0e82, expected 1ffff7ff
    top seed 11 #17     limits  ERROR bit 8 is 0 in cycle 1183, expected 1 since cycle 1178
    top seed 14 #26     limits  read of 049c returned 17fff7ff, expected 1ffff7ff
    top seed 14 #97     flow    lane 0 took 50 beats with egress credits held, fewer than both halves hold
    top seed 14 #101    flow    lane 0 took 50 beats with egress credits held, fewer than both halves hold

The case of a segment that ends past 17 bits was reached by no draw. A fault
patch whose gap check adds in 17 bits (tests/cases/bench/table_gap_wrap.patch)
fails the ``limits`` run with "ERROR.TABLE_GAP is 0 after the batch,
expected 1" (``make bench-faults``, which also runs the two older fault
patches, in 4 minutes). Every new check passes on the released RTL, so no
fault of the design was found and nothing is pending.

The other 30 distinct mutants have a reason each in
checks/mutant_answers.csv, shown with every survivor in doc/verification.rst.
The reasons of the slice's survivors were checked by comparing every port in
every cycle of each mutant's runs (the seven runs, the random run with seeds
2 to 6 and two more seeds) against the released RTL, in a copy of the slice
bench that is not part of the project: the equivalent ones gave identical
traces, and the three timing ones differed only in the cycle of a credit or
of ready, with the slice's workload run at 0.9567 and 0.9596 beats per cycle.
The top's survivors in the slice's modules take the same reasons. The top's
own (two reset values of the mask generator's walk, the lost reset of its
fetcher's read valid and the descriptor credit limit) rest on reading the RTL
alone; no trace comparison was run for them.

Draws
-----

Counts written by ``checks/mutant_draws.py counts``. Proved means that the
command's proof showed the mutant to change no output, and set aside that the
command's own rules replaced it.

Bench of release 1.3 (31dffa6), 1,471 s for the 34 draws, three at a time at
4 threads each:

================================  =======  ======  ======  =========  ==========  =========
Level                             Seed     Drawn   Caught  Proved     Set aside   Surviving
================================  =======  ======  ======  =========  ==========  =========
``transposer_slice``              default  52      49      0          2           1
``transposer_slice``              2        50      50      0          0           0
``transposer_slice``              3        50      47      0          0           3
``transposer_slice``              4        50      48      0          0           2
``transposer_slice``              5        51      50      1          0           0
``transposer_slice``              6        52      47      1          1           3
``transposer_slice``              7        52      50      1          1           0
``transposer_slice``              8        50      49      0          0           1
``transposer_slice``              9        53      50      1          2           0
``transposer_slice``              10       54      47      2          2           3
``transposer_slice``              11       51      50      0          1           0
``transposer_slice``              12       51      48      0          1           2
``transposer_slice``              13       52      50      1          1           0
``transposer_slice``              14       52      49      0          2           1
``transposer_slice``              15       51      48      0          1           2
``transposer_slice``              16       51      47      0          1           3
``transposer_slice``              17       51      49      0          1           1
``transposer_slice``              all      873     828     7          16          22
``ragged_transposer_causal``      default  51      49      0          1           1
``ragged_transposer_causal``      2        51      49      0          1           1
``ragged_transposer_causal``      3        52      50      1          1           0
``ragged_transposer_causal``      4        52      49      1          1           1
``ragged_transposer_causal``      5        51      48      1          0           2
``ragged_transposer_causal``      6        50      45      0          0           5
``ragged_transposer_causal``      7        51      50      1          0           0
``ragged_transposer_causal``      8        50      48      0          0           2
``ragged_transposer_causal``      9        51      49      1          0           1
``ragged_transposer_causal``      10       52      50      1          1           0
``ragged_transposer_causal``      11       50      49      0          0           1
``ragged_transposer_causal``      12       50      49      0          0           1
``ragged_transposer_causal``      13       52      48      0          2           2
``ragged_transposer_causal``      14       51      46      0          1           4
``ragged_transposer_causal``      15       51      48      0          1           2
``ragged_transposer_causal``      16       50      49      0          0           1
``ragged_transposer_causal``      17       50      49      0          0           1
``ragged_transposer_causal``      all      865     825     6          9           25
================================  =======  ======  ======  =========  ==========  =========

Bench of release 1.4 (f330ee0), the slice's draws two at a time at 3 threads
(694 s of draw time) and the top's three at a time at 4 threads (1,343 s for
the 17, beside the clean build below):

================================  =======  ======  ======  =========  ==========  =========
Level                             Seed     Drawn   Caught  Proved     Set aside   Surviving
================================  =======  ======  ======  =========  ==========  =========
``transposer_slice``              default  52      49      0          2           1
``transposer_slice``              2        50      50      0          0           0
``transposer_slice``              3        50      47      0          0           3
``transposer_slice``              4        50      49      0          0           1
``transposer_slice``              5        51      50      1          0           0
``transposer_slice``              6        52      47      1          1           3
``transposer_slice``              7        52      50      1          1           0
``transposer_slice``              8        50      49      0          0           1
``transposer_slice``              9        53      50      1          2           0
``transposer_slice``              10       54      47      2          2           3
``transposer_slice``              11       51      50      0          1           0
``transposer_slice``              12       51      49      0          1           1
``transposer_slice``              13       52      50      1          1           0
``transposer_slice``              14       52      49      0          2           1
``transposer_slice``              15       51      48      0          1           2
``transposer_slice``              16       51      47      0          1           3
``transposer_slice``              17       51      49      0          1           1
``transposer_slice``              all      873     830     7          16          20
``ragged_transposer_causal``      default  51      49      0          1           1
``ragged_transposer_causal``      2        51      50      0          1           0
``ragged_transposer_causal``      3        52      50      1          1           0
``ragged_transposer_causal``      4        52      49      1          1           1
``ragged_transposer_causal``      5        51      49      1          0           1
``ragged_transposer_causal``      6        50      49      0          0           1
``ragged_transposer_causal``      7        51      50      1          0           0
``ragged_transposer_causal``      8        50      49      0          0           1
``ragged_transposer_causal``      9        51      49      1          0           1
``ragged_transposer_causal``      10       52      50      1          1           0
``ragged_transposer_causal``      11       50      50      0          0           0
``ragged_transposer_causal``      12       50      49      0          0           1
``ragged_transposer_causal``      13       52      48      0          2           2
``ragged_transposer_causal``      14       51      49      0          1           1
``ragged_transposer_causal``      15       51      48      0          1           2
``ragged_transposer_causal``      16       50      49      0          0           1
``ragged_transposer_causal``      17       50      49      0          0           1
``ragged_transposer_causal``      all      865     836     6          9           14
================================  =======  ======  ======  =========  ==========  =========

Clean build of f330ee0
----------------------

A clean checkout of f330ee0 (main) with an empty build folder::

    make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record

It ended with exit status 0 after 7,267 s (121 minutes), sign-off and the
project's own checks included, while the top's draws above ran beside it for
the first 22 minutes. Sign-off's verdicts::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS transposer_slice_1333: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS ragged_transposer_causal: 31 passed; not applicable: lock, antenna, record
    SIGNOFF PASS ragged_transposer_1333: 30 passed; not applicable: lock, frozen, antenna, record

The lock is not applicable in a clone outside the working tree, and the
record is not compared in a ``--record`` run; the ``--release`` runs below
judge both. The record that the run wrote, runs/signoff.csv, equals the
committed one. Every bench run passed on the RTL and, in the gate-level
simulation, on the synthesized and the final netlists, the new ``limits``
run included (16 items at the top, 24 in the causal configuration). The
bench figures repeat: 0.9603 beats per cycle at the slice, 0.9776 at the
top with no idle mask cycle, 0.9828 with CAUSAL = 1. All runs of a bench take
0.28 s together on the RTL at the slice (7 runs), 1.3 s at the top (8 runs)
and 2.2 s in the causal configuration (12 runs), against the command's 40 s
(``rtl_simulation_s`` of the three sign-off runs). Coverage is 237 of 237
lines and 69 of 69 branches at the slice, 489 and 158 at the top, 495 and
161 in the causal configuration. The default draws catch 29 of 30 and 20 of
20 at the slice and 30 of 30 and 19 of 20 at both tops, as before.

Every own check passed, 17 of 17 steps of the make's final checks, with
``causal-checks`` (9 of 9 steps, 501 s) and ``grade-checks`` (13 of 13
steps, 580 s).

Final DEFs (SHA-256), equal to R20's at every level, since no design input
changed::

    31c0df4d343829271449b0e2660841c43dbfd80c648864cde2a48bcce7467a81  transposer_slice/final.def
    11ac204664ee2ee1a11db454b5893f44d93dc2d962819c4dc44ed84a4cffb548  ragged_transposer/final.def
    2be682e6bc399886973925b10e0fc6f1c72be1aa3941d546a05c05c4710fbeba  causal_mask/final.def
    56f798b2a4e2081ab3709c7e20076164897759f60f5044a8e17a2aae434daf93  transposer_slice_1333/final.def
    daa058cede012caaa1668d5c41d5173dd922f6f03f7c270e42f609dc08bf6432  ragged_transposer_1333/final.def

So every figure of the design is R20's and R13's, as runs/signoff.csv shows.

Release runs
------------

``signoff run --release`` of each configuration, on this build folder, from
a worktree at f330ee0 with the lock in place (``signoff lock``: LOCK PASS).
The slices' and ``ragged_transposer``'s runs started once the make had
finished their levels, while it went on with the grade's top, and no run
started before the files that it reads were final. The slices took 10
minutes each and the tops 37 to 40 minutes::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS ragged_transposer_causal: 33 passed; not applicable: antenna
    SIGNOFF PASS transposer_slice_1333: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer_1333: 32 passed; not applicable: frozen, antenna

Not run
-------

- Draws on ``ragged_transposer`` and on the grade's configurations, whose
  RTL is that of the causal configuration or a part of it, beyond the
  default draws that their sign-off runs.
- A trace comparison for the top's own reasoned survivors (reset values of
  the mask generator's walk, the lost reset of its fetcher's read valid, the
  descriptor credit limit), which rest on reading the RTL.
- ``make bench-faults`` in CI; it ran here on f330ee0's sources.
- Layout, timing and power were not run again beyond this clean build, since
  no design input changed.
