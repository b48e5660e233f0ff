Release 1.0 runs
================

The runs behind release 1.0, all in one clean clone, in the order they ran.

make signoff, end to end
------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` in a clean clone of commit
cc68e4d, started at 02:12 and done at 04:38: 16 of 16 steps passed in
144 min 53 s. The lock check compared the locked limits in this clone (2 of
2 items). The four recorded sign-off runs left runs/signoff.csv as committed:
every recorded figure came out equal to the one already there.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views``, both levels to GDS and the slice's views)
     - PASS
     - 141
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.278 ns, hold +0.051 ns; 98.7% of
       lines and 97.0% of branches; 29 of 30 mutants, 19 of 20 control
     - 1,486
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 30 checks, both goals (frame interval 549 cycles, die
       area); setup +0.729 ns, hold +0.065 ns; 97.8% and 95.7%; 28 of 30,
       19 of 20
     - 2,780
   * - ``make reset-check``
     - PASS
     - 14
   * - ``make scan-check``
     - PASS
     - 6
   * - ``make flat-timing``
     - PASS: func setup +0.278 ns at slow, hold +0.030 ns at fast; shift
       setup +4.183 ns, hold +0.030 ns
     - 25
   * - ``make check`` (floorplan)
     - PASS with one listed miss: utilization 68.9% of the slice's rows
       against 64 to 68% (signoff/pending)
     - 10
   * - ``make layout-check``
     - PASS
     - 5
   * - ``make clock-check``
     - PASS with one listed miss: flat, the slices' register mean 0.154 ns
       before the top's, against 0.15 ns (signoff/pending)
     - 37
   * - ``make eco``
     - PASS
     - 49
   * - ``make eco-budget``
     - PASS: slice 806 of 1,354 (1.78%), top 378 of 1,106 (1.02%), no
       banned cell left
     - 3
   * - ``signoff run signoff/eco_cse_slice.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.139 ns, hold +0.037 ns; 29 of 30
     - 1,505
   * - ``signoff run signoff/eco_uvira_cse.toml --record``
     - SIGNOFF PASS, 31 checks; setup +0.345 ns, hold +0.087 ns
     - 2,563
   * - ``make eco-flat-timing``
     - PASS: func setup +0.138 ns, hold +0.042 ns at fast
     - 25
   * - ``make eco-clock-check``
     - PASS
     - 39
   * - ``make eco-layout-check``
     - PASS
     - 5

The same clone then went forward to commit 1653784, which adds the bench run
``rate_word_tb``, the ``eco-equivalence`` target and records, and changes no
input of the flow or of sign-off. There, in 67.5 s, ``make handoff
eco-handoff THREADS=4`` wrote both hand-offs under build/handoff (569 MB) and
build/handoff_eco (584 MB). ``make equivalence`` and ``make
eco-equivalence`` proved all four final netlists equal to the RTL (exit 0,
6.4 to 7.8 s each).

Release runs
------------

In the same clone at commit 1653784, after the hand-offs, ``signoff run
signoff/NAME.toml --release --out build/signoff_release/NAME -j 8`` ran for
each configuration, one after the other, from 04:39 to 05:57. The record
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
     - 17 min 41 s
   * - ``uvira_cse``
     - SIGNOFF PASS, 31 checks
     - 16 of 16
     - 21 min 14 s
   * - ``eco_cse_slice``
     - SIGNOFF PASS, 31 checks
     - 15 of 15
     - 17 min 50 s
   * - ``eco_uvira_cse``
     - SIGNOFF PASS, 32 checks
     - 16 of 16
     - 20 min 45 s

Each top run's logic check rests 54 of 16,960 compare points on 20,000
random cycles, and each slice run's 273 of 18,429; the project's proofs
above cover those points.

Last lines of the ``uvira_cse`` release run:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS uvira_cse: 31 passed; not applicable: frozen, rebuilt, faults
