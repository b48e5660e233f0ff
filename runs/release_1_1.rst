Release 1.1 runs
================

The runs behind release 1.1, in the order they ran.

make signoff, end to end
------------------------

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

The run before it
-----------------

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
--

``make ci`` in a clean clone of commit 0a5d500 passed all 9 steps in 28 min
54 s on 6 threads, beside the sign-off run of commit 571388e on 8. The run before it, at
commit 26eb989, failed the equivalence self test (runs/equivalence.rst).

Hand-off views and proofs
-------------------------

The same clone then went forward to commit c21ced9, which adds records and
runs/signoff.csv and changes no input of the flow or of sign-off. There, in
48.7 s, ``make handoff eco-handoff THREADS=4`` wrote both hand-offs under
build/handoff (552 MB) and build/handoff_eco (565 MB), each with a manifest
of its files, sizes and SHA-256 sums. ``make equivalence`` proved both first
netlists equal to the RTL (exit 0, 6.6 and 5.6 s), as ``make
eco-equivalence`` had the ECO'd ones in the run above.

Release runs
------------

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
