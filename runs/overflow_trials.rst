Global-route overflow trials
============================

Release 1.1's first layouts end global routing with 45 tracks of overflow in
the slice and 13 at the top, against the release's target of none; detailed
routing is clean. These trials, on 25 December 2026, look for the cause on
the layouts of commit 571388e. Each was a commit on the branch
``gr-overflow``, built in a working copy of its own with 4 threads. Figures
are the flow's: overflow from the global route stage's log (first route, and
after the hold repair at global route), cell area and utilization from
``make check``, setup and hold from the flow's final timing. The trial
commits, with the routed balance below, were merged into the main line as
commit a177de7, whose layouts are release 1.1's (last section).

Cause
-----

- Rows that no cell may use still reserved tracks for pin access. The strips
  in front of the macros' pin edges (30 um) and the mouth corners (48 x
  60 um) are placement blockages with a density limit. The legalizer treats
  them as full: one corner held 37 cells after global placement and none
  after detailed placement. Global routing still took 0.5 of Metal3 and 0.65
  of Metal2 there. 30 of the slice's 45 tracks were on Metal3 in the
  accumulator band's east corner under bank 1 (x 850 to 871 um, y 1,065 to
  1,130 um), where the channel's wires turn into the band. These empty rows
  are 131,594 um2, 12.4% of the slice's rows, so the rows left are about 75%
  full at 65.4% utilization.
- Nearly every overflowed edge at both levels lay in a TopMetal1 strap's
  column: each strap meets the Metal1 rails with 12-cut via stacks, 5 um
  wide on Metal2 to Metal5, at every rail, which took about 8 of 15 tracks of
  Metal2 and Metal4 under each strap.
- At the top, Metal3 and Metal5 ran 86 to 93% full in the middle of the band
  above the slices (x 1,296 to 1,872 um), around the register file.

Trials
------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Overflow, slice (first / after repair)
     - Overflow, top
   * - 8dbf157
     - rows under any placement blockage routed as wire-only, like the mouths
     - 9 / 14
     -
   * - 5d86c6a
     - via stacks from the straps to the rails at most four cuts a layer
     - 2 / 2
     - 3 / 5
   * - c6b826f
     - two cuts a layer
     - 1 / 0
     - 7
   * - b95206b
     - at the top only, placement spreads cells until the routes' demand
       reaches 70% of their capacity instead of 90%
     - 1 / 0
     - 0 / 0

At commit b95206b both levels were routed in detail once: no router
violation and no unrouted net at either level. The slice's cells came to
694,104 um2, 65.6% of its rows (691,684 um2 and 65.4% before), with setup
+0.239 ns and hold +0.031 ns in the flow's final timing; the top's setup is
+0.931 ns and hold +0.099 ns. The hold repair at global route placed 674
buffers in the slice where it had placed 308, most of the added area.

Also tried, and dropped: 100 rounds of the router instead of 50 (no change;
it stops at round 26), density-limited blockages made full before placement
(194 tracks), density limits taken off before detailed placement (58
tracks), routing without timing weights (5 tracks, setup -0.119 ns), one
site of padding round every top cell (221 tracks), and a top placement
density of 0.45 or 0.55 (33 and 14 tracks).

Sign-off groups run on both levels
----------------------------------

On the slice of commit b95206b, in that working copy, sign-off ran some of
its groups (``--only``), not its whole set:

- slack and electrical: 30 of 30 and 19 of 19 items passed; setup
  +0.341 ns, hold +0.050 ns (first layout of release 1.1: +0.075 and
  +0.044 ns);
- ir: passed, with a drop of 0.29% of VDD (3.5 mV), against 0.11% with the
  release's via stacks and the slice's share of 1.5%;
- drc, lvs and antenna: passed (drc with the kit's extra rules; density was
  not checked, as in every slice run).

On the top of that commit, with that slice's views, the same groups
passed: slack 45 of 45 and electrical 19 of 19 (setup +1.015 ns, hold
+0.089 ns), ir with a drop of 0.18% of VDD (0.83% on release 1.1's top),
drc (34 minutes), lvs and antenna. The other sign-off groups, the whole
sign-off of either level and the project's own checks have not been run on
these layouts.

Clock check and ECO on the trial layouts
----------------------------------------

Merged with the ECO of commit 32ea0b3 in a working copy of its own, the
layouts of commit b95206b were put through ``make clock-check``, ``make
eco``, ``make eco-clock-check`` and ``make eco-budget``. All four runs
failed:

- The first layouts miss the clock check's targets: the slice's registers are
  0.153 ns apart, the top's 0.155 ns (both 0.150 at most), and the slices'
  register mean comes 0.209 ns before the top's in the flat check (0.150 at
  most). Release 1.1's layouts read 0.124 ns, 0.128 ns and 0.082 ns.
- The ECO'd slice's registers are 0.203 ns apart, and the ECO'd top's are
  0.546 ns apart. The top's budget fails at 1,267 cells added or resized,
  3.46% of 36,654 (3% at most).

The cause at the first layouts is the routed register balance of the detail
route stage (flow/clock_balance.tcl). It counts each trim buffer as 0.12 ns
and lets a branch be trimmed only where that leaves it before the latest
register. On the trial slice the trims measure 0.100 to 0.170 ns (median
0.119, 90th percentile 0.134). Trimmed branches then moved 0.143 to
0.148 ns, since the trim's weaker drive also slows the leaf behind it. In
each round a trimmed branch overshot the latest register, so the slice's
latest register moved from 2.501 ns to 2.522, 2.544 and 2.574 ns over the
three rounds, and its earliest followed it. At the top the same balance
ended at 0.155 ns, and the top's registers finished later than the slice
clock pins' one trim covers.

The cause in the ECO is its leaf loads. A load on a leaf's output also
slows the buffer that drives the leaf, and with it the leaf's siblings. At
the top it put the latest register later, from 3.764 to 3.851 ns. The
register spread grew from 0.199 to 0.259 ns on the old wires, the memory
branch was then trimmed on the wider spread, and the hold repair that
followed added 520 buffers. On release 1.1's layouts the same loads
narrowed the slice from 0.165 to 0.148 ns, with 2 ps of margin
(runs/eco_skew.rst); that margin depends on the layout.

So the placement and grid changes of this branch need, before they can be
merged, a routed balance that measures its trims (or steps finer than the
window), a slice clock pin trim matched to the top's final register mean,
and an ECO spread repair that never slows the latest branch.

One probe looked for a balance that could stand in for the flow's own. The
layout program's repair of routed clock trees, run once on the trial
slice's final layout with a skew bound of 0.12 ns and without timing, read
the clock's skew as 0.920 ns, since it counts the memories' clock pins,
which the plan clocks about 0.8 ns before the registers. It took back its
only round, and the register spread stayed at 0.153 ns. Its trials, which
take a change back with its wiring, would let the flow's balance undo a trim
that overshoots. That has not been tried.

A routed balance that checks its trims
--------------------------------------

The branch ``balance-trial`` took the overflow trial's layouts and mended
both causes above, in two commits, merged into the main line as commits
e29203f and 5419892 (their trial hashes ad7ce73 and 0743e6d are given
below):

- ad7ce73: after each round of the routed balance, the round's trims are
  judged on the next extraction. A trim whose branch now ends more than 5 ps
  past the round's latest register takes the next stronger cell (buf_2,
  then buf_8, then buf_16); at the strongest it is taken out and its branch
  is not trimmed again. On the trial slice the first round's one overshoot
  (six registers behind one buf_16, moved 0.155 ns by a buf_2) came back
  within the window as a buf_8.
- 0743e6d: the ECO runs the same balance after its first route, on the
  nominal extraction at the kit's via resistance, and trims a memory that the
  balance left past the window; the leaf loads stay off.

In its working copy, with 8 threads (4 threads gave the same files), at
commit 0743e6d:

- The flow: overflow at global route 1 track in the slice at the first
  route and none after the hold repair, none at the top; the slice's cells
  fill 65.4% of its rows (691,678 um2); flow timing slice +0.309 ns setup
  and +0.025 ns hold, top +0.808 and +0.082 ns.
- ``make clock-check`` passes: register skew 0.120 ns in the slice and
  0.133 ns at the top, insertion delay 3.357 ns flat, the slices' register
  mean 0.046 ns before the top's.
- ``make check``, ``make flow-check``, ``make reset-check``, ``make
  scan-check``, ``make equivalence`` and ``make eco-equivalence`` pass.
- ``make eco``: the ECO's own final timing is slice +0.157 ns setup and
  +0.028 ns hold, top +0.602 and +0.088 ns. ``make eco-budget`` passes
  (slice 742 of 40,779 cells, 1.82%; top 130 of 36,809, 0.35%), and ``make
  eco-clock-check`` passes (slice 0.130 ns, top 0.138 ns on the kit's via
  resistance, the slices' register mean 0.050 ns before the top's, the top's
  memories 0.818 and 0.820 ns early).

In the same working copy, sign-off ran whole on the first layouts of commit
0743e6d, without ``--record``, each with its own ``--out`` (``-j 8``):

- ``cse_slice``: 28 checks passed, setup +0.414 ns, hold +0.036 ns,
  691,680 um2 of cells, 62.1 mW. The record check failed, since the run's
  setup slack lies 0.339 ns from the release's recorded +0.075 ns (0.154 ns
  allowed); SIGNOFF FAIL on that item alone.
- ``uvira_cse``: 28 checks passed, setup +0.898 ns, hold +0.070 ns,
  278.6 mW. The record check failed on wire length (2,862,200 um against the
  recorded 3,041,700 um), and the levels check on the slice's run above;
  SIGNOFF FAIL on those two items.

The record check compares a run with runs/signoff.csv, which then held the
layouts of release 1.1's first record, so it fails on any other layout until
a recorded run (``make signoff``) writes the new figures.

In the release
--------------

The branch was merged into the main line as commit a177de7. ``make
signoff`` in a clean clone of that commit rebuilt the same layouts (the same
overflow, utilization and flow timing as above) and passed all 17 steps, and
its recorded runs wrote runs/signoff.csv (runs/release_1_1.rst). The first
layouts' slack and power at sign-off equal those of the working copy above
(slice +0.414 ns, +0.036 ns, 62.1 mW; top +0.898 ns, +0.070 ns, 278.6 mW),
and its slice has 691,678 um2 of cells (691,680 above). The ECO'd levels,
signed off there for the first time, read slice +0.258 ns and +0.038 ns, top
+0.606 ns and +0.078 ns. Global-route
overflow, from that run's flow logs: the slice's first route ends with 1
track over the adjusted capacity of one Metal5 gcell edge at (813.6,
1490.4) um, on which the router reports free tracks, and the hold repair's
incremental route stores no congestion marker; the top's route ends with
none. Detailed routing follows the routing after the hold repair.
