R20: one clean build of all five configurations, release 1.3
=============================================================

R19 closed every target of the 1.333 GHz grade, but its grade top was
rebuilt from 85fabe7 in the build folder of a clean make of an earlier
commit. R20 is the one ``make signoff`` of all five configurations at a
single commit that the release asks for.

Clean build of ae8a860
----------------------

A clean checkout of ae8a860 (main; its only changes from 85fabe7 are run
records and documents) with an empty build folder::

    make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record

It ended with exit status 0 after 7,182 s (120 minutes), sign-off and the
project's own checks included. Sign-off's verdicts::

    SIGNOFF PASS transposer_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS transposer_slice_1333: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS ragged_transposer: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS ragged_transposer_causal: 31 passed; not applicable: lock, antenna, record
    SIGNOFF PASS ragged_transposer_1333: 30 passed; not applicable: lock, frozen, antenna, record

The lock is not applicable in a clone outside the working tree, and the
record is not compared in a ``--record`` run; both are judged by the
``--release`` runs below. The record that the run wrote, runs/signoff.csv,
equals the committed one.

Every own check passed, 17 of 17 steps of the make's final checks: the
release 1.2 checks (scan shift, four-state, descriptor latency, ready flop,
SLVT share, flat timing in both modes at SS and FF, port groups on every
instance, IR sum, clock balance, floorplan, pin placement and its bad input,
IR at the moved bump registration and its bad input, hold classes, hold
limits and their bad inputs), ``causal-checks`` (498 s) and
``grade-checks`` (551 s, 13 of 13 steps)::

    PASS checks-slice (8 s)
    PASS checks-top (13 s)
    PASS checks-levels (49 s)
    PASS flat-reports (0 s)
    PASS slice-floorplan-check-final (6 s)
    PASS top-floorplan-check (5 s)
    PASS pin-placement (1 s)
    PASS ir-registration (436 s)
    PASS ir-margin (1 s)
    PASS ir-margin-bad (0 s)
    PASS hold-classes (11 s)
    PASS hold-limits (1 s)
    PASS clock-balance-offset-bad (20 s)

Final DEFs (SHA-256). The three released configurations equal R13's, R16's
and R19's, and both grade levels equal R19's (the grade top the one rebuilt
from 85fabe7)::

    31c0df4d343829271449b0e2660841c43dbfd80c648864cde2a48bcce7467a81  transposer_slice/final.def
    11ac204664ee2ee1a11db454b5893f44d93dc2d962819c4dc44ed84a4cffb548  ragged_transposer/final.def
    2be682e6bc399886973925b10e0fc6f1c72be1aa3941d546a05c05c4710fbeba  causal_mask/final.def
    56f798b2a4e2081ab3709c7e20076164897759f60f5044a8e17a2aae434daf93  transposer_slice_1333/final.def
    daa058cede012caaa1668d5c41d5173dd922f6f03f7c270e42f609dc08bf6432  ragged_transposer_1333/final.def

Since the layouts are the same, every figure of R19's table of own checks
comes out again: grade slice setup +22.2 ps and hold +4.7 ps, grade top
setup +2.1 ps (``reg_wdata[24]``) and hold +5.2 ps, flat setup +15.4 ps and
hold +4.7 ps, slice port groups +22.7 ps setup and +13.4 ps hold, static
drop 2.21% (VDD) at the assumed registration and 2.32% with the bumps moved,
clock balance -22.4 to -9.7 ps at SS and -4.7 to +5.7 ps at FF, hold
buffers 1,110 and 1,563, SLVT 5.7% and 3.1%. The before-and-after table
from release 1.2 is runs/r20_before_after.rst, written by
``runs/compare_grade.py`` from this build folder; it equals R19's line for
line but for the run's name.

Release runs
------------

``signoff run --release`` of each configuration, on this build folder, from
a worktree at 814bf2d, the commit that adds this record (its changes from
ae8a860 are this record, the before-and-after table and the runs table),
with the lock in place; the three tops' runs took 37 to 41 minutes each::

    SIGNOFF PASS transposer_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS ragged_transposer_causal: 33 passed; not applicable: antenna
    SIGNOFF PASS transposer_slice_1333: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ragged_transposer_1333: 32 passed; not applicable: frozen, antenna

The lock and the record are judged here and pass on all five. Nothing is
pending, and this build is release 1.3's.
