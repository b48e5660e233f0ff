Sign-off of the kit-update ECO
==============================

Both ECO'd levels (``make eco``, runs/eco_round1.rst) were signed off on the
updated kit with their own configurations, signoff/eco_cse_slice.toml and
signoff/eco_uvira_cse.toml. Each includes the same locked limits as the first
sign-off, points its corners at the updated kit's Liberty and extraction
rules and its platform at the updated LEF, and freezes ports, pins, pin order,
outline and logic against the signed-off layouts. Both runs were made in the
project's checkout at commit 1f1f162 (bench of commit dfcc404), one after the
other, with ``--record -j 8``.

Slice
-----

``signoff run signoff/eco_cse_slice.toml --record -j 8`` at 23:38, SIGNOFF
PASS in 28 minutes, 30 checks passed. Lines of its report:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  slack        30 of 30 items passed, 172 s
    PASS  corners      17 of 17 items passed, 174 s
    PASS  frozen       5 of 5 items passed, 245 s
    PASS  bench        15 of 15 items passed, 377 s
    PASS  coverage     3 of 3 items passed, 682 s
    PASS  lvs          11 of 11 items passed, 741 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  gatesim      24 of 24 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  mutants      2 of 2 items passed, 1660 s
    PASS  goals        2 of 2 items passed, 0 s
    frozen ports, pins, pin_order, outline, logic: 0 changes each
    ir drop/VDD 0.13825 % (at most 1.5), 1.66 mV
    mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    figures: setup_slack_ns=0.13885 hold_slack_ns=0.036723 power_mw=65.819 bench_frame_cycles=549
    SIGNOFF PASS eco_cse_slice: 30 passed; not applicable: rebuilt, levels, faults, record

Against the first sign-off of the same layout on the old kit, setup fell from
+0.278 to +0.139 ns and hold from +0.051 to +0.037 ns, and the drop rose from
0.115% to 0.138%. The bench is that of commit dfcc404, whose four_queued run
catches 29 of the 30 drawn mutants.

Top
---

``signoff run signoff/eco_uvira_cse.toml --record -j 8`` at 00:07, on the
slice's ECO'd views, SIGNOFF PASS in 46 minutes, 31 checks passed, the slice
ECO's report included (levels). Lines of its report:

::

    PASS  slack        45 of 45 items passed, 154 s
    PASS  frozen       5 of 5 items passed, 264 s
    PASS  lvs          11 of 11 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 2565 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    frozen ports, pins, pin_order, outline, logic: 0 changes each
    goals bench_frame_cycles 549 (at most 550); die_area_um2 9.3833e+06 (at most 9.3834e+06)
    ir drop/VDD 0.87733 % (at most 1.5), 10.5 mV
    mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    figures: setup_slack_ns=0.3454 hold_slack_ns=0.087342 power_mw=292.78 synth_cells=31506
    SIGNOFF PASS eco_uvira_cse: 31 passed; not applicable: rebuilt, faults, record

Own checks of the ECO'd layouts
-------------------------------

Run after both sign-offs, in the project's checkout, on the updated kit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-budget``
     - slice: 0 banned left, 398 swapped in place, 779 added and 27 resized,
       806 of the 1,354 allowed (1.78% of 45,164 instances without fill; 1.16%
       of all 69,213); top: 0 left, 31 swapped, 377 added and 1 resized, 378
       of 1,106 (1.02% of 36,897; 0.34% of all 112,046). PASS
   * - ``make eco-flat-timing``
     - func: setup +0.138 ns at slow, hold +0.274 ns at slow and +0.042 ns at
       fast; shift: setup +4.023 ns, hold +0.042 ns at fast. PASS
   * - ``make eco-clock-check``
     - skew 0.124 ns in the slice and 0.126 ns at the top, insertion 3.618 ns
       flat, memories 0.772 to 0.864 ns early, slices' register mean 0.137 ns
       before the top's. PASS
   * - ``make eco-layout-check``
     - no TopMetal2; static drop 0.14% + 0.88% = 1.02% of VDD. PASS

Setup at the top fell from +0.729 to +0.345 ns on the updated kit, and hold
rose from +0.065 to +0.087 ns with the top's 377 hold buffers. ``make
signoff`` now runs these steps after the first sign-off's; it was not run
end to end with them.

Release run of the slice's ECO configuration
--------------------------------------------

``signoff run signoff/eco_cse_slice.toml --release --out
build/signoff_release/eco_cse_slice -j 8`` at 00:54 on commit 99a879a, the
same layout and bench, SIGNOFF PASS in 21 minutes with the release bars,
31 checks passed; the record check compared the run's figures with the
recorded ones:

::

    PASS  lock         1 of 1 items passed, 0 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS eco_cse_slice: 31 passed; not applicable: rebuilt, levels, faults

Release run of the top's ECO configuration
------------------------------------------

``signoff run signoff/eco_uvira_cse.toml --release --out
build/signoff_release/eco_uvira_cse -j 8`` at 01:16 on commit 7602aef, the
same layouts and bench, SIGNOFF PASS in 36 minutes with the release bars, 32
checks passed, the record check within the recorded figures:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eco_uvira_cse: 32 passed; not applicable: rebuilt, faults

Its equivalence check notes that 54 of 16,960 compare points, among them
``u_records.overwritten_count``, rest on 20,000 random cycles rather than a
full proof. The release runs of both first sign-off configurations were not
made.
