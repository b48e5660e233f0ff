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
