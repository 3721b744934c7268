Runs
====

One row for each run that decided something, failed ones included. Slack is
at SS with 5% derates and 25 ps of setup uncertainty unless the row says
otherwise. Hold is the worst hold slack at FF. A dash means that the stage
did not produce the figure. Each run has a short record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - deb0988, fe20e57
     - both
     - synthesis
     - met (estimate)
     - 0
     - --
     - --
     - --
     - 7,301 slice, 1,410 top
     - `first synthesis and sizing <r01_sizing.rst>`_
   * - R2
     - 36ef3c8
     - slice
     - detailed placement
     - +58.6
     - 0
     - --
     - --
     - --
     - 2,229 cells, 5,618 SRAM
     - `slice placed timing <r02_slice_placed.rst>`_
   * - R3
     - 5b1daca
     - slice
     - whole sign-off
     - +53.6
     - 0
     - +12.2
     - 0
     - 0
     - 2,734 cells, 51.9%
     - `slice routed and frozen <r03_slice_routed.rst>`_
   * - R4
     - ff4c956
     - both
     - RTL freeze
     - --
     - --
     - --
     - --
     - --
     - --
     - `RTL freeze <r04_rtl_freeze.rst>`_
   * - R5
     - aa4f892
     - top
     - whole sign-off
     - +28.9
     - 0
     - +7.6
     - 0
     - 8
     - 2,696 cells, 558.63 x 287.28 um
     - `top routed <r05_top_routed.rst>`_
   * - R6
     - 79867d5
     - slice abstract
     - views
     - --
     - --
     - --
     - --
     - --
     - --
     - `slice abstract corrected <r06_slice_abstract.rst>`_
   * - R7
     - 79867d5
     - both
     - whole sign-off, flat timing
     - +28.9 top, +14.7 flat
     - 0
     - +7.6
     - 0
     - 0
     - 2,696 top cells, 558.63 x 287.28 um
     - `both levels sign off <r07_top_signoff.rst>`_
   * - R8
     - 1419164
     - both
     - clean build, whole sign-off, own checks
     - +25.4 top, +11.5 flat
     - 0
     - +4.9
     - 0
     - 0
     - 2,759 top cell area; clock balance failed
     - `first clean build <r08_clean_build.rst>`_
   * - R9
     - 476b600
     - both
     - clean build, whole sign-off, own checks, release
     - +23.1 top, +16.6 flat
     - 0
     - +12.5
     - 0
     - 0
     - 2,813 top cell area, 558.63 x 287.28 um
     - `release 1.0 <r09_release.rst>`_
   * - R10
     - 276453d, ca8fe70
     - both
     - trial builds, sign-off slack, electrical and clocks only, flat timing, clock balance
     - +59.3 slice, +11.2 top, +9.1 flat
     - 0
     - +6.3 slice, +2.7 top, +2.7 flat
     - --
     - --
     - slice 126.36 um side, top 555.39 x 281.88 um
     - `hold recovery trials <r10_hold_recovery.rst>`_
   * - R11
     - 00b7407, d1f0bf2
     - both
     - clean build, whole sign-off, own checks, release
     - +59.3 slice, +11.2 top, +9.1 flat
     - 0
     - +6.3 slice, +2.7 top, +2.7 flat
     - 0
     - 0
     - 2,304 slice and 2,406 top cell area, 126.36 um slice, 555.39 x 281.88 um
     - `release 1.1 <r11_release.rst>`_
   * - R12
     - b0671b4 to d33c305
     - top, causal ECO
     - ECO steps on the R11 build, sign-off by groups, own checks, trace of the R10 hold tables
     - +11.1 top, +9.8 flat
     - 0
     - +2.9 top, +2.9 flat
     - 0
     - 0
     - 305 cells added, 2,434 top cell area
     - `causal mask ECO trial <r12_causal_eco.rst>`_
   * - R13
     - 46f5300, 7714b0f
     - both, causal ECO
     - clean build of all three configurations, whole sign-off, own checks on both tops, release
     - +59.3 slice, +11.1 ECO'd top, +9.8 flat
     - 0
     - +6.3 slice, +2.9 ECO'd top, +2.9 flat
     - 0
     - 0
     - 305 cells added, 2,434 top cell area
     - `release 1.2 <r13_release.rst>`_
   * - R14
     - 060faa8
     - both, 1.333 GHz
     - trial: synthesis and placement at 750 ps with the released settings, the top through its tree
     - -22.3 slice (placed), -47.1 top (tree)
     - --
     - --
     - --
     - --
     - 9,322 slice cells (5.8% SLVT)
     - `grade trial <r14_grade_trial.rst>`_
   * - R15
     - 060faa8 to 3cadfe3
     - both, 1.333 GHz
     - closure by groups on the development build
     - +22.2 slice, +9.4 top
     - 0
     - +4.7 slice, +7.4 top
     - 0
     - 0
     - 822 to 2,990 top hold cells by trial
     - `grade closure <r15_grade_closure.rst>`_
   * - R16
     - 3cadfe3
     - all five
     - clean build, whole sign-off, own checks, release runs
     - +22.2 slice, +9.4 top, -24.3 flat (grade)
     - 0
     - +4.7 slice, +7.4 top, +4.7 flat (grade)
     - 0
     - 0
     - 1,110 / 1,700 hold buffers (grade)
     - `clean build of release 1.3 <r16_grade_release.rst>`_
   * - R17
     - ac014bc to 8f77907
     - top, 1.333 GHz
     - timing ECO on R16's routed top, sign-off timing, flat timing and clock balance
     - +10.1 top, +5.5 flat
     - 0
     - +7.0 top, +4.7 flat
     - 0
     - 0
     - 4 clock buffers, 260 setup cells
     - `slice clocks trimmed <r17_slice_clock_trim.rst>`_
   * - R18
     - 6639ba4, dd98ca5
     - all five
     - clean build, whole sign-off (grade top's faults check lost to a full disk), own checks, release runs
     - +22.2 slice, +10.1 top, +5.5 flat (grade)
     - 0
     - +4.7 slice, +7.0 top, +4.7 flat (grade)
     - 0
     - 0
     - 1,110 / 1,698 hold buffers (grade)
     - `clean build with the trimmed grade top <r18_grade_release.rst>`_
   * - R19
     - 38f4dda, 85fabe7, d555c72
     - all five
     - clean build and own checks (grade top's flat timing -6.1 ps on a scan output); grade top rebuilt with SLVT scan output buffers, its sign-off and own checks again; release runs
     - +22.2 slice, +2.1 top, +15.4 flat (grade)
     - 0
     - +4.7 slice, +5.2 top, +4.7 flat (grade)
     - 0
     - 0
     - 1,110 / 1,563 hold buffers (grade); top drop 2.21%
     - `the grade top's drop under the slices <r19_grade_ir.rst>`_
   * - R20
     - ae8a860
     - all five
     - clean build, whole sign-off, own checks (17 of 17 steps), release runs
     - +22.2 slice, +2.1 top, +15.4 flat (grade)
     - 0
     - +4.7 slice, +5.2 top, +4.7 flat (grade)
     - 0
     - 0
     - final DEFs equal R19's; 120 minutes
     - `one clean build of all five, release 1.3 <r20_grade_release.rst>`_
   * - R21
     - f330ee0
     - all five
     - mutant draws of both benches, clean build, whole sign-off, own checks (17 of 17 steps), release runs
     - +22.2 slice, +2.1 top, +15.4 flat (grade)
     - 0
     - +4.7 slice, +5.2 top, +4.7 flat (grade)
     - 0
     - 0
     - final DEFs equal R20's; 121 minutes; 47 survivals of 34 draws answered
     - `testbench closure and one clean build, release 1.4 <r21_bench_closure.rst>`_
   * - R22
     - 52678ef
     - all five
     - release runs from the release's commit on R21's build; port traces of the top's reasoned mutant survivors
     - +22.2 slice, +2.1 top, +15.4 flat (grade)
     - 0
     - +4.7 slice, +5.2 top, +4.7 flat (grade)
     - 0
     - 0
     - R21's build; reason 14 of the mutant answers corrected
     - `release runs from the release's commit, traces <r22_release_check.rst>`_
