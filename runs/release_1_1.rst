Release 1.1 runs
================

The runs behind release 1.1, in the order they ran.

make signoff, end to end
------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` in a clean clone of commit
571388e, started at 12:07: 15 of 17 steps passed in 142 min 56 s; the top ECO's sign-off failed its slack check (minimum period at each slice's clock pin, -0.005 ns) and the ECO's clock check failed on the ECO'd slice's register skew (0.189 ns against 0.15 ns). The lock check compared the locked
limits, testbench and model in this clone. The four recorded sign-off runs
wrote release 1.1's figures into runs/signoff.csv, which is committed from
that clone.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views``)
     - PASS
     - 228
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 29 checks
     - 1,612
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 30 checks
     - 2,459
   * - ``make reset-check``
     - PASS
     - 14
   * - ``make scan-check``
     - PASS
     - 6
   * - ``make flat-timing``
     - PASS
     - 25
   * - ``make check``
     - PASS
     - 10
   * - ``make layout-check``
     - PASS
     - 4
   * - ``make clock-check``
     - PASS
     - 33
   * - ``make eco``
     - PASS
     - 52
   * - ``make eco-budget``
     - PASS
     - 1
   * - ``make eco-equivalence``
     - PASS
     - 13
   * - ``signoff run signoff/eco_cse_slice.toml --record``
     - SIGNOFF PASS, 30 checks
     - 1,431
   * - ``signoff run signoff/eco_uvira_cse.toml --record``
     - FAIL
     - 2,626
   * - ``make eco-flat-timing``
     - PASS
     - 24
   * - ``make eco-clock-check``
     - FAIL
     - 33
   * - ``make eco-layout-check``
     - PASS
     - 5

An earlier run of the same target in a clean clone of commit 26eb989, whose
slice is the same, passed its first eleven steps, with the slice's and the
top's sign-off at SIGNOFF PASS, but for ``make flat-timing``: flat, the top's
record outputs missed hold by 0.018 ns at the fast corner. Commit 571388e
mended that (runs/area_recovery.rst), and the run was stopped in the slice
ECO's sign-off.

The top ECO's sign-off failed one item of its slack check::

    fail min_period/func/slow_1p08V_125C: -0.00503 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss

The ECO had ended its five rounds on the slice at -0.005 ns of setup on its
own extraction, and wrote the slice's views with a minimum period of
7.69703 ns. Commit fc996e6 repairs towards 0.08 ns while setup stays below
0.02 ns, in up to 8 rounds: in main's build the slice then ended at +0.049 ns
(512 of 40,704 cells added or resized, 1.26%), its views' minimum period at
7.64343 ns, and ``signoff run signoff/eco_uvira_cse.toml --only
slack,electrical`` passed 45 of 45 slack items (+0.580 ns setup, +0.090 ns
hold). The ECO's clock check failed on the ECO'd slice's register skew, 0.189
ns against 0.15 ns, and 0.200 ns after that commit; it is open.

CI
--

``make ci`` in a clean clone of commit 0a5d500 passed all 9 steps in 28 min
54 s on 6 threads, beside the sign-off run above on 8. The run before it, at
commit 26eb989, failed the equivalence self test (runs/equivalence.rst).

Not run yet
-----------

``signoff run --release`` for the four configurations, and the hand-off
views of release 1.1 (``make handoff eco-handoff``).
