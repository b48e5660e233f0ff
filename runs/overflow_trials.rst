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
