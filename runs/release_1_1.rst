Release 1.1 runs
================

The runs behind release 1.1. The release's run, at commit a177de7, is the
first below. The first record of release 1.1, at commit 32ea0b3, whose
layouts ended global routing with overflow, and the runs before it follow.

make signoff at commit a177de7
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` in a clean clone of commit
a177de7, started at 02:10 and done at 04:18 on 26 December 2026: all 17
steps passed in 127 min 37 s. The lock check compared the locked limits,
testbench and model in this clone. The four recorded sign-off runs wrote
runs/signoff.csv, committed from that clone as commit dbbb415. The flow's
logs give global-route overflow: the slice's first route ends with 1 track
over the adjusted capacity of one Metal5 gcell edge (the router reports
free tracks on it), and the hold repair's incremental route stores no
congestion marker; the top's route ends with none.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views``)
     - PASS
     - 181
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.414 ns, hold +0.036 ns; 691,678 um2
       of cells, 62.1 mW
     - 1,273
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 30 checks, both goals; setup +0.898 ns, hold +0.070 ns;
       278.6 mW
     - 2,220
   * - ``make reset-check``
     - PASS
     - 14
   * - ``make scan-check``
     - PASS: 20 chains
     - 5
   * - ``make flat-timing``
     - PASS: func setup +0.414 ns at slow, hold +0.007 ns at fast; shift
       setup +5.150 ns
     - 27
   * - ``make check`` (floorplan)
     - PASS: the slice's cells fill 65.4% of its rows
     - 10
   * - ``make layout-check``
     - PASS: IR drop 0.30% + 0.83% of VDD summed over the levels
     - 4
   * - ``make clock-check``
     - PASS: register skew 0.120 ns (slice) and 0.133 ns (top); flat, the
       slices' register mean 0.046 ns before the top's; insertion delay
       3.357 ns flat
     - 42
   * - ``make eco``
     - PASS: on its own final extraction, slice setup +0.157 ns and hold
       +0.028 ns, top +0.602 ns and +0.088 ns
     - 71
   * - ``make eco-budget``
     - PASS: slice 742 of 40,779 (1.82%), top 130 of 36,809 (0.35%), no
       banned cell left
     - 1
   * - ``make eco-equivalence``
     - PASS
     - 13
   * - ``signoff run signoff/eco_cse_slice.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.258 ns, hold +0.038 ns; 694,768 um2
       of cells, 63.1 mW
     - 1,325
   * - ``signoff run signoff/eco_uvira_cse.toml --record``
     - SIGNOFF PASS, 31 checks; setup +0.606 ns, hold +0.078 ns; 283.1 mW
     - 2,411
   * - ``make eco-flat-timing``
     - PASS: func setup +0.258 ns at slow, hold +0.001 ns at fast
     - 21
   * - ``make eco-clock-check``
     - PASS: register skew 0.130 ns (slice) and 0.138 ns (top); flat, the
       slices' register mean 0.050 ns before the top's; insertion delay
       3.571 ns flat; on the kit's via resistance, which the ECO writes
       into its databases
     - 34
   * - ``make eco-layout-check``
     - PASS: IR drop 0.31% + 0.84% of VDD summed over the levels, no
       TopMetal2
     - 5

Last lines of the step summary::

    signoff-eco_cse_slice PASS 1325 s SIGNOFF PASS eco_cse_slice: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-eco_uvira_cse PASS 2411 s SIGNOFF PASS eco_uvira_cse: 31 passed; not applicable: rebuilt, faults, record
    eco-flat-timing PASS 21 s
    eco-clock-check PASS 34 s
    eco-layout-check PASS 5 s LAYOUT_CHECK PASS
    signoff: 17 of 17 steps passed, 0 failed

In both flat timing runs the tightest hold paths run from the top's record
registers to its ``rec_data`` outputs, against their output budget.

Clock spread on sign-off's parasitics (probe)
---------------------------------------------

The clock check times each level on the flow's nominal extraction (the ECO's
for the ECO'd levels) at both corners. As a probe, after the run above, the
clock check's own timer script (scripts/clock_check.tcl, func mode, slow
corner, run by the timer command of tools/checks.mk) read each level's
database with the parasitics that sign-off had extracted for its slow
corner (build/signoff/LEVEL/parasitics/slow_1p08V_125C.spef; the kit's via
resistance, capacitance times 1.12). The top read the slice's slow view of
the same run. Figures are the registers' earliest and latest clock arrival
and their spread, and how early each memory's clock comes against the
registers' mean:

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers (ns)
     - Spread (ns)
     - Memories early (ns)
   * - slice, first
     - 2.466 to 2.644
     - 0.178
     - 0.741 to 0.844
   * - top, first
     - 3.391 to 3.586
     - 0.195
     - 1.036, 0.935
   * - slice, ECO'd
     - 2.572 to 2.736
     - 0.164
     - 0.797 to 0.912
   * - top, ECO'd
     - 3.534 to 3.714
     - 0.180
     - 0.952, 0.950
   * - slice, first, commit 32ea0b3
     - 2.436 to 2.607
     - 0.171
     - 0.740 to 0.906
   * - top, first, commit 32ea0b3
     - 3.528 to 3.681
     - 0.153
     - 1.015, 1.008

Every spread is over the plan's tree bound of 0.15 ns, and the top's
memories, with one memory of the ECO'd slice and one of the earlier slice,
lie outside the plan's 0.7 to 0.9 ns there, at release 1.1's first record
as now; on the checks' own extraction they pass. In each session one driver had no
parasitics: the ``test_mode`` input, which sign-off's extraction leaves out
and which the func mode holds constant. The ECO'd levels
were read with the installed kit's cell views, since the probe script loads
those. Sign-off's slack group, which times these trees on the same
parasitics at every corner, passed in every run above. The ECO's own
check already reads the kit's via resistance, and its slice spread grows
from 0.130 to 0.164 ns here, so about 0.034 ns of the difference comes from
the capacitance scale and the other extractor; the rest of the first
layouts' difference (0.120 to 0.178 ns in the slice) includes the via
resistance, which was not separated. The probe is not a step of ``make
signoff``, and the balance has not been tried on sign-off's parasitics.

CI
--

``make ci THREADS=4 CI_THREADS=4`` in a clean clone of commit a177de7 passed
all 9 steps in 28 min 42 s, beside the run above on 8 threads.

Hand-off views and proofs at commit dbbb415
-------------------------------------------

The same clone then went forward to commit dbbb415, which adds
runs/signoff.csv and changes no input of the flow or of sign-off. There, in
68.7 s, ``make handoff eco-handoff THREADS=4`` wrote both hand-offs under
build/handoff (534 MB) and build/handoff_eco (547 MB), each with a manifest
of its files, sizes and SHA-256 sums. ``make equivalence THREADS=4`` proved
both first netlists equal to the RTL (exit 0, 7.7 and 6.6 s), as ``make
eco-equivalence`` had the ECO'd ones in the run above.

Release runs at commit dbbb415
------------------------------

In the same clone at commit dbbb415, after the hand-offs, ``signoff run
signoff/NAME.toml --release --out build/signoff_release/NAME -j 8`` ran for
each configuration, one after the other, from 04:25 to 05:43 on 26
December. The record check compared each run's figures with
runs/signoff.csv. Sign-off left out the kit's extra DRC rules in these
runs, as it does for a release of over 10,000 cells; the recorded runs of
``make signoff`` ran them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
     - Time
   * - ``cse_slice``
     - SIGNOFF PASS, 30 checks
     - 15 of 15 figures within the record
     - 18 min 43 s
   * - ``uvira_cse``
     - SIGNOFF PASS, 31 checks
     - 16 of 16
     - 19 min 50 s
   * - ``eco_cse_slice``
     - SIGNOFF PASS, 31 checks
     - 15 of 15
     - 18 min 35 s
   * - ``eco_uvira_cse``
     - SIGNOFF PASS, 32 checks
     - 16 of 16
     - 20 min 21 s

Each top run's logic check rests 54 of 16,960 compare points on 20,000
random cycles, and each slice run's 274 of 18,102; the project's proofs
cover those netlists (``make equivalence``, ``make eco-equivalence``).

Last lines of the ``eco_uvira_cse`` release run::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eco_uvira_cse: 32 passed; not applicable: rebuilt, faults

make signoff at commit 32ea0b3 (first record)
---------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` in a clean clone of commit
32ea0b3, started at 21:03 and done at 23:06 on 25 December 2026: all 17
steps passed in 122 min 56 s. The lock check compared the locked limits,
testbench and model in this clone. The flow rebuilt both first layouts
file for file as at commit b1d2bea (their DEF files are identical), so the
first layouts' sign-off figures and own checks came out as in the run of
b1d2bea below. Commit 32ea0b3 changes the ECO only (runs/eco_skew.rst). The
four recorded sign-off runs wrote runs/signoff.csv, committed from that clone
as commit e4014a6.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views``)
     - PASS
     - 174
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.075 ns, hold +0.044 ns; 691,684 um2
       of cells, 62.3 mW
     - 1,282
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 30 checks, both goals; setup +0.967 ns, hold +0.092 ns;
       279.4 mW
     - 2,144
   * - ``make reset-check``
     - PASS
     - 13
   * - ``make scan-check``
     - PASS
     - 4
   * - ``make flat-timing``
     - PASS: func setup +0.075 ns at slow, hold +0.048 ns at fast; shift
       setup +5.431 ns
     - 20
   * - ``make check`` (floorplan)
     - PASS: the slice's cells fill 65.4% of its rows
     - 10
   * - ``make layout-check``
     - PASS
     - 4
   * - ``make clock-check``
     - PASS: register skew 0.124 ns (slice) and 0.128 ns (top); flat, the
       slices' register mean 0.082 ns before the top's
     - 33
   * - ``make eco``
     - PASS: on its own final extraction, slice setup +0.019 ns and hold
       +0.056 ns, top +0.545 ns and +0.072 ns
     - 97
   * - ``make eco-budget``
     - PASS: slice 920 of 40,704 (2.26%), top 19 of 36,591 (0.05%), no
       banned cell left
     - 2
   * - ``make eco-equivalence``
     - PASS
     - 13
   * - ``signoff run signoff/eco_cse_slice.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.095 ns, hold +0.062 ns; 698,807 um2
       of cells, 63.8 mW
     - 1,252
   * - ``signoff run signoff/eco_uvira_cse.toml --record``
     - SIGNOFF PASS, 31 checks; setup +0.581 ns, hold +0.079 ns; 285.6 mW
     - 2,267
   * - ``make eco-flat-timing``
     - PASS: func setup +0.095 ns at slow, hold +0.016 ns at fast
     - 21
   * - ``make eco-clock-check``
     - PASS: register skew 0.148 ns (slice) and 0.139 ns (top); flat, the
       slices' register mean 0.068 ns before the top's; insertion delay
       3.655 ns flat; on the kit's via resistance, which the ECO writes
       into its databases
     - 36
   * - ``make eco-layout-check``
     - PASS: IR drop 0.12% + 0.85% of VDD summed over the levels, no
       TopMetal2
     - 5

Last lines of the step summary::

    signoff-eco_cse_slice PASS 1252 s SIGNOFF PASS eco_cse_slice: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-eco_uvira_cse PASS 2267 s SIGNOFF PASS eco_uvira_cse: 31 passed; not applicable: rebuilt, faults, record
    eco-flat-timing PASS 21 s
    eco-clock-check PASS 36 s
    eco-layout-check PASS 5 s LAYOUT_CHECK PASS
    signoff: 17 of 17 steps passed, 0 failed

Hand-off views and proofs at commit e4014a6
-------------------------------------------

The same clone then went forward to commit e4014a6, which adds
runs/signoff.csv and changes no input of the flow or of sign-off. There, in
52.3 s, ``make handoff eco-handoff THREADS=4`` wrote both hand-offs under
build/handoff (552 MB) and build/handoff_eco (566 MB), each with a manifest
of its files, sizes and SHA-256 sums. ``make equivalence THREADS=4`` proved
both first netlists equal to the RTL (exit 0, 5.7 and 4.8 s), as ``make
eco-equivalence`` had the ECO'd ones in the run above.

Release runs at commit e4014a6
------------------------------

In the same clone at commit e4014a6, after the hand-offs, ``signoff run
signoff/NAME.toml --release --out build/signoff_release/NAME -j 8`` ran for
each configuration, one after the other, from 23:13 on 25 December to 00:26 on 26 December. The record
check compared each run's figures with runs/signoff.csv. Sign-off left out
the kit's extra DRC rules in these runs, as it does for a release of over
10,000 cells; the recorded runs of ``make signoff`` ran them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
     - Time
   * - ``cse_slice``
     - SIGNOFF PASS, 30 checks
     - 15 of 15 figures within the record
     - 18 min 25 s
   * - ``uvira_cse``
     - SIGNOFF PASS, 31 checks
     - 16 of 16
     - 18 min 59 s
   * - ``eco_cse_slice``
     - SIGNOFF PASS, 31 checks
     - 15 of 15
     - 16 min 27 s
   * - ``eco_uvira_cse``
     - SIGNOFF PASS, 32 checks
     - 16 of 16
     - 19 min 22 s

Each top run's logic check rests 54 of 16,960 compare points on 20,000
random cycles, and each slice run's 274 of 18,102; the project's proofs
cover those netlists (``make equivalence``, ``make eco-equivalence``).

Last lines of the ``eco_uvira_cse`` release run::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eco_uvira_cse: 32 passed; not applicable: rebuilt, faults

The earlier run, at commit b1d2bea
----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` in a clean clone of commit
b1d2bea, started at 15:32 and done at 17:51: 16 of 17 steps passed in
138 min 14 s. Every sign-off run ended SIGNOFF PASS; the one failure is the
ECO's clock check, on the ECO'd slice's register skew (runs/eco_skew.rst).
The lock check compared the locked limits, testbench and model in this
clone. The four recorded sign-off runs wrote runs/signoff.csv, committed
from that clone: the first layouts' figures came out as in the run of commit
571388e below, and the ECO'd levels', now from the ECO of commit fc996e6,
moved by less than 2 ps of slack.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views``)
     - PASS
     - 220
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.075 ns, hold +0.044 ns; 691,684 um2
       of cells, 62.3 mW
     - 1,587
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 30 checks, both goals; setup +0.967 ns, hold +0.092 ns;
       279.4 mW
     - 2,561
   * - ``make reset-check``
     - PASS
     - 14
   * - ``make scan-check``
     - PASS
     - 5
   * - ``make flat-timing``
     - PASS: func setup +0.075 ns at slow, hold +0.048 ns at fast; shift
       setup +5.431 ns
     - 22
   * - ``make check`` (floorplan)
     - PASS: the slice's cells fill 65.4% of its rows
     - 10
   * - ``make layout-check``
     - PASS
     - 4
   * - ``make clock-check``
     - PASS: register skew 0.124 ns (slice) and 0.128 ns (top); flat, the
       slices' register mean 0.082 ns before the top's
     - 36
   * - ``make eco``
     - PASS
     - 64
   * - ``make eco-budget``
     - PASS: slice 512 of 40,704 (1.26%), top 282 of 36,591 (0.77%), no
       banned cell left
     - 2
   * - ``make eco-equivalence``
     - PASS
     - 13
   * - ``signoff run signoff/eco_cse_slice.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.053 ns, hold +0.050 ns; 63.3 mW
     - 1,400
   * - ``signoff run signoff/eco_uvira_cse.toml --record``
     - SIGNOFF PASS, 31 checks; setup +0.580 ns, hold +0.090 ns; 283.5 mW
     - 2,297
   * - ``make eco-flat-timing``
     - PASS: func setup +0.051 ns, hold +0.017 ns at fast
     - 20
   * - ``make eco-clock-check``
     - FAIL: the ECO'd slice's register skew is 0.200 ns against 0.15 ns;
       the top's is 0.140 ns, and the flat register mean -0.108 ns passes
     - 34
   * - ``make eco-layout-check``
     - PASS
     - 5

Last lines of the step summary::

    signoff-eco_cse_slice PASS 1400 s SIGNOFF PASS eco_cse_slice: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-eco_uvira_cse PASS 2297 s SIGNOFF PASS eco_uvira_cse: 31 passed; not applicable: rebuilt, faults, record
    eco-flat-timing PASS 20 s
    eco-clock-check FAIL 34 s clock_check: FAIL a target missed or a session failed (logs in build/checks/eco_clock)
    eco-layout-check PASS 5 s LAYOUT_CHECK PASS
    signoff: 16 of 17 steps passed, 1 failed

The run before that
~~~~~~~~~~~~~~~~~~~

The same target in a clean clone of commit 571388e, whose layouts are the
same, passed 15 of 17 steps in 142 min 56 s. Its top ECO's sign-off failed
one item of its slack check::

    fail min_period/func/slow_1p08V_125C: -0.00503 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss

The ECO had ended its five rounds on the slice at -0.005 ns of setup on its
own extraction and wrote the slice's views with a minimum period of
7.69703 ns. Commit fc996e6 repairs towards 0.08 ns while setup stays below
0.02 ns, in up to 8 rounds; the slice then ends at +0.049 ns, and the run
above passed the top ECO's sign-off with it. The ECO's clock check failed
there too, on the ECO'd slice's skew of 0.189 ns. An earlier run, at commit
26eb989, was stopped in the slice ECO's sign-off after flat timing missed
hold by 0.018 ns, which commit 571388e mended (runs/area_recovery.rst).

CI
~~

``make ci`` in a clean clone of commit 0a5d500 passed all 9 steps in 28 min
54 s on 6 threads, beside the sign-off run of commit 571388e on 8. The run before it, at
commit 26eb989, failed the equivalence self test (runs/equivalence.rst).

Hand-off views and proofs at commit c21ced9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone then went forward to commit c21ced9, which adds records and
runs/signoff.csv and changes no input of the flow or of sign-off. There, in
48.7 s, ``make handoff eco-handoff THREADS=4`` wrote both hand-offs under
build/handoff (552 MB) and build/handoff_eco (565 MB), each with a manifest
of its files, sizes and SHA-256 sums. ``make equivalence`` proved both first
netlists equal to the RTL (exit 0, 6.6 and 5.6 s), as ``make
eco-equivalence`` had the ECO'd ones in the run above.

Release runs at commit c21ced9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone at commit c21ced9, after the hand-offs, ``signoff run
signoff/NAME.toml --release --out build/signoff_release/NAME -j 8`` ran for
each configuration, one after the other, from 17:52 to 19:04. The record
check compared each run's figures with runs/signoff.csv. Sign-off left out
the kit's extra DRC rules in these runs, as it does for a release of over
10,000 cells; the recorded runs of ``make signoff`` ran them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
     - Time
   * - ``cse_slice``
     - SIGNOFF PASS, 30 checks
     - 15 of 15 figures within the record
     - 16 min 58 s
   * - ``uvira_cse``
     - SIGNOFF PASS, 31 checks
     - 16 of 16
     - 19 min 7 s
   * - ``eco_cse_slice``
     - SIGNOFF PASS, 31 checks
     - 15 of 15
     - 16 min 56 s
   * - ``eco_uvira_cse``
     - SIGNOFF PASS, 32 checks
     - 16 of 16
     - 18 min 24 s

Each top run's logic check rests 54 of 16,960 compare points on 20,000
random cycles, and each slice run's 274 of 18,102; the project's proofs
cover those netlists (``make equivalence``, ``make eco-equivalence``).

Last lines of the ``uvira_cse`` release run::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS uvira_cse: 31 passed; not applicable: frozen, rebuilt, faults
