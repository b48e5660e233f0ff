Whole sign-off of the slice
===========================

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
