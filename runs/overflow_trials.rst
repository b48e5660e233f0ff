Global-route overflow trials
============================

Release 1.1's first layouts end global routing with 45 tracks of overflow in
the slice and 13 at the top, against the release's target of none; detailed
routing is clean. These trials, on 25 December 2026, look for the cause on
the layouts of commit 571388e. Each is a commit on the unmerged branch
``gr-overflow``, built in a working copy of its own with 4 threads. Figures
are the flow's: overflow from the global route stage's log (first route, and
after the hold repair at global route), cell area and utilization from
``make check``, setup and hold from the flow's final timing. No trial has
been through sign-off, and none is in release 1.1.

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
---------------------------------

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
