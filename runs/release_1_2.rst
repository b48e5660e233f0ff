Release 1.2 runs
================

The runs behind release 1.2: ``make signoff`` in a clean clone, the three
hand-offs, the equivalence proofs of the first netlists, the overflow check
of every layout, and the release runs of sign-off. All on 26 December 2026
on this machine (15 cores), in one clone of commit ``39d4e35``.

make signoff at commit 39d4e35
-------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12"`` in a clean clone of commit
``39d4e35``, started at 15:37 and done at 19:44: all 25 steps passed in 4 h 7 min. The lock
check of the last four recorded runs compared the locked limits, testbench
and model in this clone; the first two compared none (below). The six recorded sign-off runs wrote runs/signoff.csv,
committed from that clone as commit ``ffd7cb5``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views``)
     - PASS
     - 244
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 28 checks (lock not compared, see below); setup +0.167 ns, hold +0.014 ns; 694,500 um2 of cells, 61.96 mW
     - 1,335
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 29 checks (lock not compared); setup +0.667 ns, hold +0.033 ns; 279.07 mW
     - 2,770
   * - ``make reset-check``
     - PASS
     - 19
   * - ``make scan-check``
     - PASS: 20 chains
     - 7
   * - ``make flat-timing``
     - PASS: func setup +0.166 ns at slow, hold +0.018 ns at fast (in a slice), record outputs +0.126 ns; shift setup +5.353 ns
     - 30
   * - ``make check``
     - PASS: the slice's cells fill 65.7% of its rows
     - 14
   * - ``make layout-check``
     - PASS: IR drop 0.32% + 0.83% of VDD summed over the levels
     - 5
   * - ``make clock-check``
     - PASS: register skew 0.131 ns (slice) and 0.135 ns (top), hclk 0.007 ns; insertion 2.466 ns (slice), 3.294 ns flat; memories 0.746 to 0.843 ns and 0.754, 0.760 ns early; slices' mean 0.088 ns before the top's
     - 55
   * - ``make eco``
     - PASS: on its own final extraction, slice setup +0.075 ns and hold +0.032 ns, top +0.292 ns and +0.028 ns
     - 142
   * - ``make eco-budget``
     - PASS: slice 780 of 41,210 (1.89%), top 122 of 37,567 (0.32%), no banned cell left
     - 2
   * - ``make eco-equivalence``
     - PASS: both ECO'd netlists equal to the RTL
     - 18
   * - ``signoff run signoff/eco_cse_slice.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.129 ns, hold +0.025 ns; 697,390 um2 of cells, 62.95 mW
     - 1,260
   * - ``signoff run signoff/eco_uvira_cse.toml --record``
     - SIGNOFF PASS, 31 checks; setup +0.624 ns, hold +0.035 ns; 283.43 mW
     - 3,175
   * - ``make eco-flat-timing``
     - PASS: func setup +0.129 ns at slow, hold +0.028 ns at fast (in a slice), record outputs +0.115 ns
     - 36
   * - ``make eco-clock-check``
     - PASS: register skew 0.145 ns (slice) and 0.120 ns (top), hclk 0.007 ns; insertion 2.596 ns (slice), 3.438 ns flat; memories 0.781 to 0.840 ns and 0.756, 0.769 ns early; slices' mean 0.085 ns before the top's
     - 62
   * - ``make eco-layout-check``
     - PASS: IR drop 0.36% + 0.84% of VDD
     - 7
   * - ``make rate-frozen-check`` (builds ``make rate``)
     - PASS: the functional ECO of both levels (slice 225 added, 8 removed, 12 resized, 5 moved; top 84, 52, 2, none moved); the frozen lists name every removed or moved cell
     - 214
   * - ``make rate-budget``
     - PASS: slice 245 of 41,693 (0.59%), top 138 of 37,689 (0.37%), no banned cell
     - 3
   * - ``make rate-equivalence``
     - PASS: both functional ECO'd netlists equal to the patched RTL
     - 25
   * - ``signoff run signoff/rate_cse_slice.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.115 ns, hold +0.024 ns; 699,435 um2 of cells, 62.95 mW; goals: 225 added, 8 removed, 12 resized
     - 1,650
   * - ``signoff run signoff/rate_uvira_cse.toml --record``
     - SIGNOFF PASS, 31 checks; setup +0.401 ns, hold +0.036 ns; 283.45 mW; goals: 84 added, 52 removed, 2 resized
     - 3,638
   * - ``make rate-flat-timing``
     - PASS: func setup +0.115 ns at slow, hold +0.027 ns at fast (in a slice), record outputs +0.115 ns
     - 34
   * - ``make rate-clock-check``
     - PASS: register skew 0.145 ns (slice) and 0.122 ns (top), hclk 0.007 ns; insertion 2.595 ns (slice), 3.439 ns flat; memories 0.780 to 0.839 ns and 0.759, 0.772 ns early; slices' mean 0.087 ns before the top's
     - 58
   * - ``make rate-layout-check``
     - PASS: IR drop 0.36% + 0.84% of VDD
     - 7

Last lines of the step summary::

    build PASS 244 s
    signoff-cse_slice PASS 1335 s SIGNOFF PASS cse_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff-uvira_cse PASS 2770 s SIGNOFF PASS uvira_cse: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    reset-check PASS 19 s
    scan-check PASS 7 s
    flat-timing PASS 30 s
    check PASS 14 s
    layout-check PASS 5 s LAYOUT_CHECK PASS
    clock-check PASS 55 s
    eco PASS 142 s
    eco-budget PASS 2 s
    eco-equivalence PASS 18 s
    signoff-eco_cse_slice PASS 1260 s SIGNOFF PASS eco_cse_slice: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-eco_uvira_cse PASS 3175 s SIGNOFF PASS eco_uvira_cse: 31 passed; not applicable: rebuilt, faults, record
    eco-flat-timing PASS 36 s
    eco-clock-check PASS 62 s
    eco-layout-check PASS 7 s LAYOUT_CHECK PASS
    rate PASS 214 s [the rest of this line, a command line that holds the word FAIL, is cut here]
    rate-budget PASS 3 s
    rate-equivalence PASS 25 s
    signoff-rate_cse_slice PASS 1650 s SIGNOFF PASS rate_cse_slice: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-rate_uvira_cse PASS 3638 s SIGNOFF PASS rate_uvira_cse: 31 passed; not applicable: rebuilt, faults, record
    rate-flat-timing PASS 34 s
    rate-clock-check PASS 58 s
    rate-layout-check PASS 7 s LAYOUT_CHECK PASS
    signoff: 25 of 25 steps passed, 0 failed

The clone stood where sign-off found no lock to compare with during the
first two recorded runs, so their lock check was not applicable (28 and 29
checks passed, lock among the not applicable ones). The lock was put in
place beside the clone while the top's run went on; ``signoff lock`` passed
there, and the other four recorded runs and every release run compared it
(lock PASS).

Repeatability: ``make ci`` in a second clean clone of commit ``39d4e35``
(3 threads, beside this run) built both first layouts with DEF files
identical to this run's, and ``make eco rate THREADS=3`` there, with the
ECO's and functional ECO's own pinned thread counts (6 and 4, as here), gave
identical DEF files for both kit-update ECO'd levels and the functional
ECO'd slice. The functional ECO'd top was not the same: this run's changed
138 cells (84 added, 52 removed, 2 resized; flow setup +0.322 ns, hold
+0.030 ns), the second clone's 139 (86 added, 52 removed, 1 resized; +0.322
ns, +0.031 ns). The two differ already in the cones that the ECO copies
from the patched synthesis (build/rate/uvira_cse/cones.tcl: 82 and 90
lines), which the same patched netlist and changed-endpoint list fed. The
cause is in scripts/rate_cones: it draws each leaf's random patterns in the
order in which it first meets the leaf while walking a set of net names, and
that order follows Python's string hashing, which changes from process to
process. Run by hand on the second clone's inputs, the top's cone copy gave
the same file twice under PYTHONHASHSEED=1 (276 lines) and another under
PYTHONHASHSEED=2 (82 lines). Both builds remove the same 52 cells, so the
frozen lists of signoff/rate_uvira_cse.toml held (``make
rate-frozen-check``). The slice's cones came out the same in both builds.

Functional ECO before and after
-------------------------------

The functional ECO on the kit-update ECO'd layouts of this run. Cells are
``make rate-budget``'s counts against the kit-update ECO'd database; WNS,
TNS and hold are sign-off's, of the kit-update ECO'd configuration (before)
and the functional one (after); power is sign-off's workload figure at the
typical corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Added
     - Removed
     - Resized
     - Of the instances
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Power (mW)
   * - Slice
     - 225
     - 8
     - 12
     - 245 of 41,693 (0.59%)
     - +0.129 / +0.115
     - 0 / 0
     - +0.025 / +0.024
     - 62.95 / 62.95
   * - Top
     - 84
     - 52
     - 2
     - 138 of 37,689 (0.37%)
     - +0.624 / +0.401
     - 0 / 0
     - +0.035 / +0.036
     - 283.43 / 283.45

The flow's figures against sign-off's
-------------------------------------

Design review R5.1 asks that the flow, its clock balance and the clock
check read parasitics that match sign-off's at the slow corner. For each
layout of this run: the flow's setup and hold (the last timing report of
the level's final stage, on the kit's via resistance and sign-off's
capacitance spread), the clock check's register skew and mean insertion
delay (slow copy of the flow's extraction), and sign-off's slack and clock
figures of the recorded run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, flow / sign-off (ns)
     - Hold, flow / sign-off (ns)
     - Skew, clock check / sign-off (ns)
     - Insertion, clock check mean / sign-off (ns)
   * - Slice, first
     - +0.050 / +0.167
     - +0.022 / +0.014
     - 0.131 / 0.130
     - 2.400 / 2.386
   * - Top, first
     - +0.580 / +0.667
     - +0.028 / +0.033
     - 0.135 / 0.139
     - 3.230 / 3.210
   * - Slice, ECO
     - +0.075 / +0.129
     - +0.032 / +0.025
     - 0.145 / 0.148
     - 2.510 / 2.499
   * - Top, ECO
     - +0.292 / +0.624
     - +0.028 / +0.035
     - 0.120 / 0.126
     - 3.371 / 3.349
   * - Slice, functional
     - +0.039 / +0.115
     - +0.034 / +0.024
     - 0.145 / 0.148
     - 2.509 / 2.498
   * - Top, functional
     - +0.322 / +0.401
     - +0.030 / +0.036
     - 0.122 / 0.125
     - 3.374 / 3.352

On every layout sign-off's register skew lies within 0.006 ns of the clock
check's, and its mean clock latency within 0.022 ns of the clock check's
mean insertion delay, both at the slow corner: the flow's slow copy of its
extraction reads the trees as sign-off does. The flow's setup lies below
sign-off's on every layout (0.05 to 0.33 ns), so its repair errs on the safe
side; its hold lies within 0.010 ns of sign-off's. The plan's skew bound
of 0.15 ns holds in both readings on all six layouts; the memory window and
the insertion bound are the clock check's alone, since sign-off reports
neither.

Global-route overflow
---------------------

``make route-overflow eco-route-overflow rate-route-overflow
ROUTE_OVERFLOW_ROOT=build`` in the same clone after the run (the check of
runs/route_overflow.rst), which reads the router's overflow report of every
route that detailed routing follows::

    ROUTE_OVERFLOW layout=cse_slice stage=detail_route route=1 kind=full line=84 edges=1 tracks=1 held=0 left=- carried=-
    ROUTE_OVERFLOW layout=cse_slice verdict=FAIL routes=11 over_capacity=1 routes_over=1 log=build/flow/cse_slice/logs/detail_route.log
    ROUTE_OVERFLOW layout=uvira_cse stage=detail_route route=1 kind=full line=1025 edges=2 tracks=2 held=0 left=- carried=-
    ROUTE_OVERFLOW layout=uvira_cse verdict=FAIL routes=18 over_capacity=1 routes_over=1 log=build/flow/uvira_cse/logs/detail_route.log
    ROUTE_OVERFLOW layout=eco_cse_slice verdict=PASS routes=18 over_capacity=0 routes_over=none log=build/eco/cse_slice/logs/eco.log
    ROUTE_OVERFLOW layout=eco_uvira_cse stage=eco route=1 kind=update line=92 edges=2 tracks=4 held=0 left=13 carried=-
    ROUTE_OVERFLOW layout=eco_uvira_cse verdict=FAIL routes=11 over_capacity=1 routes_over=1 log=build/eco/uvira_cse/logs/eco.log
    ROUTE_OVERFLOW layout=rate_cse_slice stage=rate route=1 kind=update line=132 edges=1 tracks=1 held=2 left=- carried=-
    ROUTE_OVERFLOW layout=rate_cse_slice verdict=FAIL routes=2 over_capacity=1 routes_over=1 log=build/rate/cse_slice/logs/rate.log
    ROUTE_OVERFLOW layout=rate_uvira_cse stage=rate route=1 kind=update line=181 edges=1 tracks=1 held=4 left=- carried=-
    ROUTE_OVERFLOW layout=rate_uvira_cse verdict=FAIL routes=2 over_capacity=1 routes_over=1 log=build/rate/uvira_cse/logs/rate.log

Every other route of these logs, each incremental update that detailed
routing follows, reports no edge over capacity; ``make route-overflow``
lists them all. The three targets exit with an error, as signoff/pending
says.

Hand-offs and proofs
--------------------

In the same clone at commit ``39d4e35``, beside the sign-off runs of ``make
signoff``: ``make handoff THREADS=2`` after the first layouts' sign-off runs
(61 s; build/handoff, 566 MB), ``make eco-handoff THREADS=2`` after ``make
eco`` (55 s; build/handoff_eco, 580 MB) and ``make rate-handoff THREADS=2``
after ``make rate`` (48 s; build/handoff_rate, 584 MB). Each manifest names
commit ``39d4e35`` and the databases it was written from, and lists every
view with its size and SHA-256 sum. ``make equivalence THREADS=2`` proved
both first netlists equal to the RTL (EQUIVALENT, exit 0) in 19 s.

Release runs at commit ffd7cb5
------------------------------

Before the release runs, a second ``make rate-handoff THREADS=4`` in the
clone, right after the record's commit, went back to the slice's
resynthesis: its inner make runs with FLOW_HOME on the updated kit, so the
synthesis stamp listed the kit copy's slow library and technology LEF, and
the patched slice was synthesized again on the updated kit's Liberty into
build/rate/cse_slice/cse_slice.v before the cone copy stopped (its proof
could not run; exit 2). The first call, at 18:15, had rebuilt nothing, and
why the second reached the synthesis is not found. The hand-off of 18:16
was not touched. The release run that had started was stopped within a
minute, and the inputs of all six recorded runs were checked against the
SHA-256 sums in their reports: only build/rate/cse_slice/cse_slice.v
differed, and the copy from the second clone, whose sum equals the recorded
one, was put back before the release runs started again.

In the same clone at commit ``ffd7cb5``, the record's commit, ``signoff run
signoff/NAME.toml --release --out build/signoff_release/NAME -j 14`` ran
for each configuration, one after the other from 19:47, the functional ECO's
first: the release bars, the lock, and the record check, which compares each
run's figures with runs/signoff.csv. Sign-off leaves out the kit's extra DRC
rules in a release run of over 10,000 cells; the recorded runs of ``make
signoff`` ran them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
     - Time
   * - ``rate_cse_slice``
     - SIGNOFF PASS, 31 checks
     - 16 of 16 figures within the record
     - 18 min 54 s
   * - ``rate_uvira_cse``
     - SIGNOFF PASS, 32 checks
     - 17 of 17 figures within the record
     - 18 min 52 s
   * - ``eco_cse_slice``
     - SIGNOFF PASS, 31 checks
     - 15 of 15 figures within the record
     - 13 min 30 s
   * - ``eco_uvira_cse``
     - SIGNOFF PASS, 32 checks
     - 16 of 16 figures within the record
     - 18 min 9 s
   * - ``cse_slice``
     - SIGNOFF PASS, 30 checks
     - 15 of 15 figures within the record
     - 16 min 47 s
   * - ``uvira_cse``
     - SIGNOFF PASS, 31 checks
     - 16 of 16 figures within the record
     - 18 min 13 s

Last lines of the ``rate_uvira_cse`` release run::

    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rate_uvira_cse: 32 passed; not applicable: rebuilt, faults
