Global-route overflow after the clock work
==========================================

Release 1.1 ended global routing without overflow at both levels. After the
clock work of runs/clock_parasitics.rst the slice's route after the hold
repair leaves one gcell edge 2 tracks over its adjusted capacity, and the
route that the detail route stage rebuilds leaves one edge in the slice and
two at the top. The specification's target for release 1.2 is no overflow
at either level, on the first and the kit-update ECO'd layouts, in the
routing that detailed routing follows, with the slice's cells at most 66.5%
of its rows. This record holds the edges, their cause, the fix and what is
still open. All runs were made on 26 December 2026 in one working copy with
4 threads unless a line says otherwise.

Which routes count
------------------

The detail route stage (flow/detail_route.tcl) does not reuse the global
routes of the global route stage. It routes the saved database again from
scratch, with the same capacity, and every later edit of that stage (the
register balance rounds, the memory retrim, the record output buffers and
the repair on extracted wires) updates those routes incrementally before
the next detailed route. The ECO updates the routes of the final database
incrementally. So the routing that detailed routing follows is:

- the detail route stage's full route and each of its incremental updates;
- each incremental update of the ECO.

The router writes a congestion report only where the script names one, so
the global route stage's report (``8_congestion.rpt``) holds its last route
alone. Release 1.1's figure of no overflow came from the global route
stage's log. The logs of the build of commit 0743e6d that
runs/overflow_trials.rst describes (the layouts of release 1.1) show that
the detail route stage did leave overflow there too: the slice's memory
retrim update ended with one gcell edge 2 tracks over its adjusted capacity
and the top's full route with one edge 1 track over.

Edges before
------------

Commit 5724329, ``make gds views THREADS=4`` and ``make eco
ECO_THREADS=4``. Where a stage's log gives counts only, the edges were found
by routing the stage's input database again with the flow's capacity
(flow/route_capacity.tcl) and a congestion report; each such route gave the
log's counts exactly. A strap column is the gcell that holds a TopMetal1
strap's rail via stacks, or its neighbour across the edge.

.. list-table::
   :header-rows: 1

   * - Route
     - Edges over (tracks)
     - Edge (um), direction, capacity / usage
     - In a strap column
   * - slice, first route
     - 2 (2)
     - (590.4, 1497.6) east-west 14 / 15; (885.6, 1065.6) north-south 13 / 13
     - yes (VDD at 595.9); no
   * - slice, after the hold repair
     - 1 (2)
     - (496.8, 1497.6) east-west 14 / 16
     - yes (VDD at 507.5)
   * - slice, detail route stage's route
     - 1 (1)
     - (720.0, 1094.4) east-west, Metal3, 16 / 17
     - yes (VSS at 728.3)
   * - top, first route and after the hold repair
     - 0
     -
     -
   * - top, detail route stage's route
     - 2 (2)
     - (1857.6, 2246.4) and (2311.2, 2275.2) east-west, Metal3, 25 / 23 and 23 / 24
     - no (VSS at 1876.5); yes (VSS at 2318.1)
   * - ECO'd slice, first update
     - 0 (the overflow of 13 it made is cleared)
     - the detail route stage's edge stays as a marker
     -
   * - ECO'd top, first update
     - 2 (4)
     - not reported by the router
     -

Detailed routing ended with no violation at every level and step.

What lies there
---------------

Each edge holds a dozen to two dozen nets, mostly logic, with a clock net on
three of the six edges and a tie net on three. The slice's edges in the row at
y = 1,497.6 um carry lane 1's butterfly read data (``read_b[27]``,
``read_b[59]``, ``read_b[61]``) through a block of AOI and NAND cells. The
slice's edge of the detail route stage lies on the lower edge of bank 1's pin
strip (y = 1,100.4 um), beside the root buffers of two gated clocks
(``clkbuf_0__00386_`` and ``clkbuf_0__00396_``). The top's edge at x = 2,311
um lies 22 um below the result table's pins, between three hold buffers of the
memory's write data. These routes come before the register balance trims and
the slice clock pin trims, which the detail route stage adds after its own
route.

What the edges share is their column. The TopMetal1 straps stand every
44.16 um (VDD and VSS alternating), and each meets every rail of its supply
with a two-cut via stack, so a strap column holds a stack at every second
rail, about one in each 7.2 um gcell. A stack's landing pads are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pad (um)
     - East-west tracks taken (pitch 0.42 um)
   * - Metal5 (under the TopVia1 pair)
     - 1.46 x 0.62
     - 3
   * - Metal3
     - 0.70 x 0.20
     - 1
   * - Metal2, Metal4
     - 0.61 x 0.29
     - none (north-south layers)

The router's congestion reports give the same loss. With a report written
at every round of the slice's first route (``-congestion_report_iter_step
1``), the east-west edges over capacity in strap columns had a capacity of
17 tracks (median of 51), the others 21 (median of 25). At the top it was 22
against 25. As the rounds go on, the east-west edges left over capacity
gather in the strap columns, where 33% would be by chance:

.. list-table::
   :header-rows: 1

   * - Route, round
     - East-west edges over capacity
     - In a strap column
     - North-south edges over capacity
     - In a strap column
   * - slice first route, 1
     - 76
     - 51 (67%)
     - 242
     - 57 (24%)
   * - slice first route, 2
     - 29
     - 24 (83%)
     - 15
     - 4 (27%)
   * - slice first route, 3
     - 14
     - 14 (100%)
     - 6
     - 2 (33%)
   * - top at commit 6ec939d (below), full route of the repaired database, 1
     - 36
     - 28 (78%)
     - 1
     - 0
   * - top, same, 2
     - 15
     - 13 (87%)
     - 1
     - 1

The clock work did not change the grid. It changed every stage's timing, so
that placement, the tree, the repairs and so the routes differ, and it added
incremental updates after the routed balance, the memory retrim and the
slice clock pin trims. The kit's via resistance also moves a little demand
from the upper layers to the lower ones: the slice's first route, repeated
on the same placement with the platform's via resistance, used 3,691 more
vias, 944 and 381 fewer tracks of Metal2 and Metal3 and 765 and 639 more of
Metal4 and Metal5, and left 1 edge over instead of 2. Release 1.1's one
edge after its first route, on Metal5 at (813.6, 1490.4) um, lay in a strap
column too (VSS at 816.7).

Cause
-----

- In each strap column the rail via stacks take about 4 of the 21 east-west
  tracks of a gcell edge (3 on Metal5, 1 on Metal3), so every east-west wire
  crosses a narrower edge every 44 um. The router ends its rounds with the
  last one or two edges over capacity there, where it still counts free
  tracks.
- The incremental updates after cell edits often get 3 rounds of rerouting
  where the full route gets up to 50, and the router warns that they can't
  remove overflow that the routes already hold. The clock work added such
  updates. On
  release 1.1's layouts the slice's memory retrim update had left an edge
  2 tracks over in this way.

Fix
---

Each rail now keeps the stacks at every second strap of its supply, the
other half from one rail of that supply to the next (flow/power_grid.tcl,
after the grid is generated). A strap column then holds a stack at every
fourth rail, a rail across the band meets a strap of its supply every
176.64 um instead of 88.32 um, and the grid check finds every shape of both
supplies connected at both levels. In the slice 1,622 of 3,245 stacks are
taken out, at the top 2,299 of 4,598.

The first version (commit aaab2e6) also took out every TopMetal1 strap piece
whose centre fell on a dropped stack. Its grid check still passed, but
detailed routing then failed: 668 minimum-width violations on TopMetal1
via enclosures left without their strap piece and 6 undrawn pin shapes in
the slice, 22 undrawn VSS pin shapes at the top. ``make flow-check`` caught
it. Commit 99ef638 takes out vias and Metal2 to Metal5 pads only.

After
-----

First layouts: ``make gds views THREADS=4`` at commit 99ef638 (built from
its files just before they were committed). ECO'd layouts: ``make eco
ECO_THREADS=4`` on them.

.. list-table::
   :header-rows: 1

   * - Route
     - Before (edges, tracks)
     - After (edges, tracks)
   * - slice, first route
     - 2, 2
     - 0
   * - slice, after the hold repair
     - 1, 2
     - 1, 1 (north-south at (900.0, 1065.6), 13 / 13, VSS column)
   * - slice, detail route stage's route
     - 1, 1
     - 0
   * - slice, detail route stage's updates
     - 0
     - 0 (the memory retrim's update of 1,068 nets cleared its overflow of 60)
   * - top, first route and after the hold repair
     - 0
     - 0
   * - top, detail route stage's route and updates
     - 2, 2
     - 0
   * - ECO'd slice
     - 0 new, 1 carried
     - 0 new, 1 carried
   * - ECO'd top
     - 2, 4
     - 6, 6 after its first update (663 nets); 4, 5 after its first
       balance round, which later updates kept

A carried edge is the router's marker from an earlier route, which stays
in the database and which the router names as such; in the slice it is the global route stage's edge
after the hold repair, which the detail route stage does not follow.

So on the first layouts the routing that detailed routing follows ends
without overflow at both levels, and every full route at either level ends
without overflow. The ECO'd top does not: the ECO's incremental updates
left 4 edges 5 tracks over, which the ECO does not report by place.

Clock, timing and area
----------------------

From ``make clock-check`` and ``make eco-clock-check`` (slow copy of the
extraction), the flow's and the ECO's own final timing (``final.figures``
and ``TIMING eco_final``) and ``make check``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Figure
     - Before
     - After
     - Target
   * - slice
     - register spread (ns)
     - 0.131
     - 0.127
     - <= 0.15
   * - slice
     - memories early (ns)
     - 0.746 to 0.843
     - 0.752 to 0.844
     - 0.7 to 0.9
   * - slice
     - setup / hold (ns)
     - +0.050 / +0.022
     - +0.098 / +0.023
     - >= 0
   * - slice
     - cells in the rows
     - 65.7% (runs/clock_parasitics.rst)
     - 65.3% (690,610 um2)
     - <= 66.5%
   * - top
     - register spread (ns)
     - 0.135
     - 0.116
     - <= 0.15
   * - top
     - memories early (ns)
     - 0.754, 0.760
     - 0.832, 0.833
     - 0.7 to 0.9
   * - top
     - setup / hold (ns)
     - +0.580 / +0.028
     - +0.610 / +0.024
     - >= 0
   * - flat
     - insertion delay (ns)
     - 3.294
     - 4.108 (FAIL)
     - <= 3.846
   * - flat
     - slices' mean less the top's (ns)
     - -0.088
     - -0.111
     - within 0.15
   * - ECO'd slice
     - register spread (ns)
     - 0.145
     - 0.137
     - <= 0.15
   * - ECO'd slice
     - memories early (ns)
     - 0.781 to 0.840
     - 0.760 to 0.863
     - 0.7 to 0.9
   * - ECO'd slice
     - setup / hold (ns)
     - +0.075 / +0.032
     - -0.128 / +0.034 (FAIL)
     - >= 0
   * - ECO'd top
     - register spread (ns)
     - 0.120
     - 0.118
     - <= 0.15
   * - ECO'd top
     - memories early (ns)
     - 0.756, 0.769
     - 0.857, 0.845
     - 0.7 to 0.9
   * - ECO'd top
     - setup / hold (ns)
     - +0.292 / +0.028
     - +0.217 / +0.082
     - >= 0
   * - ECO'd, flat
     - insertion delay (ns)
     - 3.438
     - 4.279 (FAIL)
     - <= 3.846
   * - ECO'd, flat
     - slices' mean less the top's (ns)
     - -0.085
     - -0.105
     - within 0.15

``make clock-check`` and ``make eco-clock-check`` fail on the flat
insertion delay alone. The grid change moved the placement a little (the
slice's placement ended its routing estimate with the top 1% at 1.065 of
the target, against 1.088), and the clock trees came out otherwise. The
slice's tree is two levels deeper (16 against 14) and its registers' mean
latency 2.609 ns where it was 2.334 ns when built. The
top's tree builder made a tree of 29 levels where it had made 16, with a
mean latency of 3.888 ns against 2.957 ns, so the slices' clock pins are
reached 0.52 ns later and the top's balance floor (the slices' mean flat and
0.11 ns) holds every top register up to 4.093 ns. The built latency of the
top has varied between builds of this day: 2.957 ns (commit 5724329),
3.115 and 3.489 ns (the trials below) and 3.888 ns here. Nothing in the
flow bounds it. This build's tree builder alone warns of a clock wire over
a stretch with no place for a cell, with edges of up to 617 ps at its end,
and its paths run 10 to 29 cells deep (4 to 16 before).
Which wire that is was not found; top registers in the port strip south of
the slices are no answer by themselves, since another build's placement
with more of them there had no such warning.

The ECO'd slice fails setup as well. Its repair on extracted wires ran out
of rounds at -0.128 ns, where it had ended at +0.075 ns before. Its balance
put 156 trim buffers in its first round (43 before).

``make flow-check`` passes (no router violation, no unrouted net at either
level) and ``make check`` passes. Sign-off's IR group on the slice
(``signoff run signoff/cse_slice.toml --only ir --out build/so/ir_slice -j
4``) passes with a drop of 0.519% of VDD (6.23 mV) and 0.430% on VSS,
against the slice's share of 1.5%; with a stack at every rail it had read
0.29% (runs/overflow_trials.rst). The top's, run the same way on
``signoff/uvira_cse.toml``, passes with 0.296% on VDD (3.55 mV) and 0.350%
on VSS, against 0.18% before.

Trials
------

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Kept
   * - 50 more rounds for the detail route stage's route (``-congestion_iterations 100``)
     - same edges at both levels
     - no
   * - an empty incremental update after a route with overflow
     - same edges
     - no
   * - the detail route stage follows the global route stage's saved routes
       (commit 6ec939d, 2 threads)
     - slice as the global route stage (1 edge, 2 tracks); the top's placement
       changed with the slice's views and its route left 5 edges, all 4
       east-west ones in strap columns; ECO'd slice setup -0.522 ns with 358
       trims in the first balance round, and the ECO'd top stopped on
       ``no clock arrival at u_ahb_reset_sync.stage1$_DFF_PN0_/CLK``
     - no, taken back (commit 2253193); cause of the ECO's failure not found
   * - the global route stage repairs only the side that fails (hold alone in
       the slice: 230 buffers instead of 402 setup and 558 hold buffers)
     - slice after the repair 1 edge, 1 track; slice final setup -0.064 ns
     - no
   * - the slice's placement spreads until its routing demand reaches 80% of
       its capacity instead of 90% (a copy of the working tree, 2 threads)
     - slice after the hold repair and in the detail route stage 0, top 0;
       slice final setup -0.080 ns
     - no
   * - placement judged on the router's capacity (flow/route_capacity.tcl
       sourced before global placement, a copy of the working tree, 2
       threads)
     - the placement's own routing estimate hardly moved (top 1% at 1.042
       against 1.088 of the target); stopped before routing
     - no
   * - the grid change of commit aaab2e6, which also took out strap pieces
     - overflow as after, save one edge 1 track in the slice's memory retrim
       update and one in the top's last repair update; 674 and 22 router
       violations; ``make clock-check`` passed (slice 0.126 ns, top
       0.115 ns, flat insertion delay 3.567 ns); ``make eco-clock-check``
       failed on the ECO'd slice's spread (0.176 ns), whose setup read
       -0.072 ns
     - mended by commit 99ef638

Open
----

- The flat insertion delay (4.108 and 4.279 ns against 3.846 ns), the ECO'd
  slice's setup (-0.128 ns) and the ECO'd top's overflow (4 edges, 5 tracks)
  keep this branch from the release. The first two follow the trees that
  the tree builder made on the new placement, the last the ECO's
  incremental updates, whose edges the ECO does not report.
- The global route stage's report file is written only when a route has
  overflow, so a file left by an earlier build stays in place: the top's
  ``8_congestion.rpt`` of this build still lists the 5 edges of the trial at
  commit 6ec939d. The stage's log is the record.
- The incremental updates can't remove overflow that the routes hold, and
  most of them get 3 rounds.

Not run
-------

- Every sign-off group but IR on either level after the fix.
- ``make eco-budget``, the equivalence checks, ``make flat-timing`` (it needs
  sign-off's parasitics) and the functional ECO (``make rate``).
- The ECO'd top's edges were not located.

Outcome
-------

The fix is not taken into the flow: its layouts fail the flat insertion
delay (4.108 and 4.279 ns against 3.846 ns), the ECO'd slice's setup
(-0.128 ns) and the ECO'd top's overflow (4 edges). The flow stays at commit
5724329's grid, whose overflow (1 edge in the slice's detail route stage, 2
at the top's) is listed as open in the README. Commits aaab2e6, 99ef638 and
this record stay in the history for the next attempt.
