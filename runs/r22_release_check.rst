R22: release runs from the release's commit, port traces of the top's survivors
================================================================================

Release 1.4 was recorded at 387cd89 and named in the README at 52678ef.
R21's ``--release`` runs had been run from f330ee0, the commit that R21
built. This run repeats them from 52678ef on the same build folder, and
tests the reasons given for the top's own mutant survivors by port traces.
No design input, bench or limit changes.

Release runs
------------

A worktree at 52678ef beside the working tree, with the lock in place
(``signoff lock``: LOCK PASS) and its build folder linked to R21's build
of f330ee0. Each configuration with its own output folder, at 4 cores, the
slices first and at most two tops at a time::

    signoff run --release -j 4 --out build/signoff/release-NAME signoff/NAME.toml

Verdicts::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS ragged_transposer_causal: 33 passed; not applicable: antenna
    SIGNOFF PASS transposer_slice_1333: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer_1333: 32 passed; not applicable: frozen, antenna

They equal R21's. The slices took 11 minutes each and the tops 42 minutes
each, 85 minutes in all.

Port traces of the top's own survivors
--------------------------------------

Four survivals of the causal configuration's draws sit in the top's own
logic and were answered by reasons 13, 14 and 15 on reading the RTL alone
(run R21): bit 0 of the reset value of the mask generator's key tile (seed
13, mutant 90) and of its query tile (seed 9, mutant 106), the lost reset of
the segment fetcher's read valid (seed 15, mutant 105), and a descriptor
credit limit stuck at 0 (seed 14, mutant 6).

For each draw, the draw's own mutated RTL was built with a copy of the
causal bench (from the R21 build's patched sources) that prints every
output port at every rising clock edge, twice: once raw, and once with each
data field set to zero while its valid (``egress_valid`` per lane,
``mask_valid``, ``reg_ack``, ``scan_en`` for ``scan_out``) is low. The copy
is not part of the project. Every one of the 12 runs of the causal bench
ran at seed 1 without the mutant and with it, and the two traces were
compared cycle by cycle:

==================================  =========================================
Mutant                              Result in all 12 runs
==================================  =========================================
seed 15 #105, fetcher read valid    raw traces equal in every cycle
without reset (reason 13)
seed 14 #6, descriptor credit       raw traces equal in every cycle
limit stuck at 0 (reason 15)
seed 13 #90, key tile reset bit 0   traces with data zeroed while its valid
(reason 14)                         is low equal; raw traces differ in
                                    ``mask_tag`` (19 to 1,284 cycles per
                                    run) and ``mask_data`` (7 to 92 cycles
                                    in the four causal runs and the
                                    ``registers`` run), always with
                                    ``mask_valid`` low
seed 9 #106, query tile reset       same as #90, cycle for cycle
bit 0 (reason 14)
==================================  =========================================

Both bench verdicts were BENCH PASS in every run, with and without the
mutant. Reasons 13 and 15 now name this comparison. Reason 14 named
``mask_tag`` alone; in the causal configuration ``mask_data`` follows the
compare of the walk's key and query tiles, so its text now names both
fields. The answers table was generated again by ``make draws-table`` from
R21's draws; only these three answers changed.

Not run
-------

- The same comparison for the top's survivors in the slices' modules,
  which take the slice's reasons that R21 compared in the slice bench.
- Seeds other than 1 for the traced runs.
