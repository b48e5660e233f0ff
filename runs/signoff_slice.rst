Whole sign-off of the slice
===========================

First run
---------

The first whole ``signoff run signoff/cse_slice.toml`` ran on the routed slice
built from commit 4589504's RTL (layout of 08:26, RTL unchanged since but for
comments), on 6 cores, in about 45 minutes. It was not recorded. The verdict
was FAIL with 24 checks passing. The lines of its report:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 23 s
    FAIL  structure    5 of 6 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  crossings    2 of 2 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 86 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  electrical   19 of 19 items passed, 154 s
    PASS  corners      12 of 12 items passed, 154 s
    PASS  slack        30 of 30 items passed, 155 s
    ERROR coverage     1 of 2 items passed, 189 s
    PASS  bench        13 of 13 items passed, 196 s
    ERROR mutants      0 of 1 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  clocks       10 of 10 items passed, 298 s
    PASS  constrained  19 of 19 items passed, 298 s
    PASS  sdc          20 of 20 items passed, 299 s
    PASS  routing      6 of 6 items passed, 423 s
    PASS  power        3 of 3 items passed, 602 s
    PASS  lvs          11 of 11 items passed, 629 s
    PASS  macros       11 of 11 items passed, 642 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  rtl          7 of 7 items passed, 722 s
    FAIL  gatesim      0 of 20 items passed, 965 s
    PASS  drc          3 of 3 items passed, 1407 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_frame_cycles=549 synth_cells=36021 die_area_um2=1.9122e+06 core_area_um2=1.6732e+06 cell_area_um2=7.025e+05 wire_length_um=2.58e+06 power_mw=64.003 period_ns=7.692 setup_slack_ns=0.15715 hold_slack_ns=0.059174 timed_endpoints=22652 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL cse_slice (not signed off): 24 passed; failed: coverage, mutants, gatesim, structure, record; not applicable: frozen, rebuilt, levels, goals, faults

Causes and what followed:

- structure: the slice's ``test_mode`` input is read by nothing, because the
  slice's reset is synchronous and comes from the top's pipeline. It is now
  listed under [[allow]] with that reason.
- gatesim: every run failed at 4 ns with "rec_valid high while the core is in
  reset". Gate-level runs start from random flop values, and a reset held
  from time 0 clears the top's asynchronous flops only at the first clock
  edge, where the record monitor judged it. The monitor now judges from the
  second edge of a reset. Not yet rerun.
- coverage and mutants: the long bench at the slice level did not build
  because its file list lacked the top's RTL. Fixed, not yet rerun at the
  slice level. At the top, coverage (lines 97.7%, branches 95.5%) and mutants
  (86.7% of all, 95.0% of control) pass.
- record: no row in runs/signoff.csv yet, because the run was not made with
  ``--record``.

Figures of the run: setup slack +0.157 ns and hold +0.059 ns over both modes
and all three corners, clock skew 156 ps, clock-pin slew 60 ps at typical,
power 64.0 mW on the workload, static IR drop 0.29% (3.4 mV, ideal supplies
at the TopMetal1 pins), DRC and LVS clean, 36,021 synthesized cells.

Second run
----------

``signoff run signoff/cse_slice.toml --record`` at 15:08, commit 409b4dd, on
the same layout of 08:26: FAIL, 27 checks passed, gatesim failed. In every
gate-level run from a random start the dwell sequencer's read-latency
assertion fired at 4 ns, before the reset had acted: the bench drove both
resets low from time 0, so a reset net that started low saw no falling edge
and the asynchronous flops took it only at the first clock edge. The bench
now lets both resets fall 0.1 ns in (commit f3374cf), and ``signoff run
--only bench,gatesim`` then passed. The run's final-netlist build also read
the bench's AHB master while it was being edited; that too passed on the
rerun.

Third run: SIGNOFF PASS
-----------------------

``signoff run signoff/cse_slice.toml -j 8 --record`` at 16:19, commit
11bfafb, on the slice rebuilt at that commit (the memory branch trimmed on
extracted wires, the hold buffers' slew repaired), in 24 minutes. A run at
16:14 on the layout one commit earlier had failed electrical (two memory data
inputs at 1 ns against 0.595 ns, from a hold buffer 380 um away) and was
stopped; the flow now repairs slew after hold.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  bench        13 of 13 items passed, 121 s
    PASS  crossings    2 of 2 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  electrical   19 of 19 items passed, 154 s
    PASS  corners      12 of 12 items passed, 154 s
    PASS  slack        30 of 30 items passed, 155 s
    PASS  macros       11 of 11 items passed, 184 s
    PASS  constrained  19 of 19 items passed, 238 s
    PASS  exceptions   3 of 3 items passed, 238 s
    PASS  clocks       10 of 10 items passed, 238 s
    PASS  sdc          20 of 20 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 452 s
    PASS  routing      6 of 6 items passed, 458 s
    PASS  lvs          11 of 11 items passed, 634 s
    PASS  rtl          7 of 7 items passed, 747 s
    PASS  power        3 of 3 items passed, 785 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  gatesim      20 of 20 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 1431 s
    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Key lines of its items:

::

    slack setup/func/slow_1p08V_125C 0.13756 ns (at least 0), g_lane[1].u_lane.u_butterfly.tag_valid[4]$_SDFF_PP0_/Q to g_lane[1].u_lane.u_butterfly.u_multiplier.common_right[13]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C 0.047556 ns (at least 0), g_lane[1].u_lane.mem_b_wdata[23]$_DFF_P_/Q to g_lane[1].u_lane.u_mem_b.u_macro/A_DIN[23]
    electrical slew/func/slow_1p08V_125C 0 pins over; worst g_lane[1].u_lane.u_mem_a.u_macro/A_DIN[3] 0.351 ns (at most 0.5952)
    clocks port_skew/func/slow_1p08V_125C/clk 0.073045 ns (at most 0.5)
    clocks slew/func/typ_1p20V_25C 59.878 ps (at most 150)
    ir drop/VDD 0.28558 % (at most 1.5), 3.43 mV
    ir drop/VSS 0.054167 % (at most 1.5), 0.65 mV
    power total 64.04 mW on the run test=workload, mode func, corner typ_1p20V_25C
    coverage lines 98.703 % (at least 90), 1294 of 1311 covered
    coverage branches 96.893 % (at least 90), 499 of 515 covered
    mutants all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    drc deck ran 862 KLayout rules
    lvs opens 0 opens

The run's figures are in runs/signoff.csv.


Fourth run: SIGNOFF PASS with the full-range bench run
------------------------------------------------------

``signoff run signoff/cse_slice.toml -j 8 --record`` at 17:58, commit
556f1e1, which adds the bench's ``full_range`` run; the layout is that of the
third run. SIGNOFF PASS in 24 minutes, 28 checks passed; the layout, timing,
power and drop figures are those of the third run. What changed:

::

    PASS  bench        14 of 14 items passed, 122 s
    PASS  gatesim      22 of 22 items passed, 1006 s
    coverage lines 98.856 % (at least 90), 1296 of 1311 covered
    coverage branches 97.282 % (at least 90), 501 of 515 covered
    mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS cse_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record


Fifth run: SIGNOFF PASS on commit c84daed, with the new peak search
--------------------------------------------------------------------

``make signoff`` in a clean clone of commit c84daed, which rebuilt both
levels from their sources and ran ``signoff run signoff/cse_slice.toml
--record -j 8`` at 22:25. The RTL holds the peak search's rank of lines 2 to
4 and the bin-127 background, and the sequencer's copy of the \|x\|^2 line 2;
the flow balances the register tree on extracted wires and repairs setup with
margin; the outline is the frozen one. SIGNOFF PASS in 28 minutes, 28 checks
passed. The clone lies outside the project's folder, so the lock check found
no lock to compare and was not applicable; ``signoff run --only lock`` in the
project passed on the same files. Lines of its report:

::

    PASS  bench        15 of 15 items passed, 181 s
    PASS  slack        30 of 30 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 511 s
    PASS  lvs          11 of 11 items passed, 961 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  mutants      2 of 2 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 1657 s
    PASS  goals        1 of 1 items passed, 0 s
    goals die_area_um2 1.9122e+06 (at most 1.9122e+06)
    ir drop/VDD 0.115 % (at most 1.5), 1.38 mV
    ir drop/VSS 0.0585 % (at most 1.5), 0.702 mV
    power total 64.91 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drc deck ran 862 KLayout rules
    figures: bench_frame_cycles=549 synth_cells=37591 setup_slack_ns=0.2781 hold_slack_ns=0.050738
    SIGNOFF PASS cse_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Coverage by the design's own bench is 98.7% of lines and 97.1% of branches,
and it catches 27 of 30 drawn mutants and 19 of 20 control mutants. Setup is
+0.278 ns at the slow corner and hold +0.051 ns at the fast corner, both in
the functional mode.
