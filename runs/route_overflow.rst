Global route overflow check
===========================

The specification's target for release 1.2 is no global route overflow at
either level, on the first and the kit-update ECO'd layouts, in the routing
that detailed routing follows. runs/overflow_1_2.rst ("Which routes count")
defines that routing: the detail route stage's full route and each of its
incremental updates, and each incremental update of the kit-update ECO and of
the functional ECO. The sign-off command does not measure it, so we read the
router's own report of each of these routes from the stage logs.

The check
---------

``make route-overflow`` reads the detail route stage's log of both levels,
``make eco-route-overflow`` the kit-update ECO's and ``make
rate-route-overflow`` the functional ECO's, for the levels that its patches
touch. Each prints one line per route (layout, stage, route, edges and tracks
over capacity) and a verdict per layout, and exits non-zero when a route ends
over capacity, a log is missing, a stage did not finish or a report is not
read. ``ROUTE_OVERFLOW_ROOT`` names the build folder, ``build`` by default. The
global route stage is not read, since the detail route stage routes its
database again from scratch.

The router reports a route as follows, and the check reads it so:

- A full route that ends over capacity closes with a line of the edges and
  tracks over. Its congestion report follows, and the Total row must read 0
  exactly when that line is missing.
- An incremental update ends with the same line, or with one saying that it
  stored no congestion markers and how many markers in the database are from
  an earlier route. Those carried markers are listed and not counted, since
  the route that made them is counted where it ran.
- An update whose first pass leaves overflow says how much before its
  rerouting passes (``left``). A session that begins on routes already
  over capacity says by how many tracks (``held``), and that counts.
- An update that ends within capacity in a database without markers prints
  nothing, so it can't be listed.

Any other message of the global router that the check does not know, an
update without its outcome or a log that ends before the stage writes its DEF
fails the layout.

Self test
---------

``make route-overflow-selftest`` at commit 6c7f16b runs the check on four
cases that we wrote by hand in tools/cases/route_overflow. Each bad case
failed with its own message and the clean one passed:

::

    ROUTE_OVERFLOW layout=over verdict=FAIL routes=3 over_capacity=2 routes_over=1,3
    ROUTE_OVERFLOW layout=unparsable verdict=FAIL cannot read .../unparsable/eco.log: line 7: unread router line: ...
    ROUTE_OVERFLOW layout=missing verdict=FAIL missing log tools/cases/route_overflow/missing/eco.log
    ROUTE_OVERFLOW layout=clean verdict=PASS routes=3 over_capacity=0 routes_over=none

With ``ROUTE_OVERFLOW_RUN=true`` in place of the check the self test failed on
the first case (``FAIL the case over passed``).

Run on the main build
---------------------

Commit 6c7f16b, ``make route-overflow eco-route-overflow rate-route-overflow``
with ``ROUTE_OVERFLOW_ROOT`` set to the main checkout's build folder, read in
place. The first layouts and the kit-update ECO were built there from 08:17
to 08:22 UTC on 26 December, the functional ECO from 10:04 to 10:05. The
stages' content stamps hash equal to the scripts of main's HEAD (commit
08a2a56), whose flow and kit-update ECO scripts are those of commit 5724329.

.. list-table::
   :header-rows: 1

   * - Layout
     - Log
     - Routes read
     - Over capacity (edges, tracks)
     - Verdict
   * - slice
     - flow/cse_slice/logs/detail_route.log
     - full route and 10 updates
     - full route 1, 1
     - FAIL
   * - top
     - flow/uvira_cse/logs/detail_route.log
     - full route and 17 updates
     - full route 2, 2
     - FAIL
   * - ECO'd slice
     - eco/cse_slice/logs/eco.log
     - 18 updates
     - none (the first update left 13 before its passes, then none)
     - PASS
   * - ECO'd top
     - eco/uvira_cse/logs/eco.log
     - 11 updates
     - first update 2, 4 (13 left before its 3 passes)
     - FAIL
   * - functional ECO'd slice
     - rate/cse_slice/logs/rate.log
     - 2 updates
     - route step 1, 1, on routes held 2 tracks over at its start
     - FAIL
   * - functional ECO'd top
     - rate/uvira_cse/logs/rate.log
     - 2 updates
     - route step 3, 3, on routes held 4 tracks over at its start
     - FAIL

Every other update reports no overflow of its own and carries the markers of
the last route over capacity: 1 in the slice and the ECO'd slice, 2 at the top
and the ECO'd top, 1 and 3 in the functional ECO. Lines of the run:

::

    ROUTE_OVERFLOW layout=cse_slice stage=detail_route route=1 kind=full line=84 edges=1 tracks=1 held=0 left=- carried=-
    ROUTE_OVERFLOW layout=cse_slice verdict=FAIL routes=11 over_capacity=1 routes_over=1
    ROUTE_OVERFLOW layout=uvira_cse stage=detail_route route=1 kind=full line=1025 edges=2 tracks=2 held=0 left=- carried=-
    ROUTE_OVERFLOW layout=uvira_cse verdict=FAIL routes=18 over_capacity=1 routes_over=1
    ROUTE_OVERFLOW layout=eco_cse_slice stage=eco route=1 kind=update line=112 edges=0 tracks=0 held=0 left=13 carried=1
    ROUTE_OVERFLOW layout=eco_cse_slice verdict=PASS routes=18 over_capacity=0 routes_over=none
    ROUTE_OVERFLOW layout=eco_uvira_cse stage=eco route=1 kind=update line=92 edges=2 tracks=4 held=0 left=13 carried=-
    ROUTE_OVERFLOW layout=eco_uvira_cse verdict=FAIL routes=11 over_capacity=1 routes_over=1
    ROUTE_OVERFLOW layout=rate_cse_slice stage=rate route=1 kind=update line=129 edges=1 tracks=1 held=2 left=- carried=-
    ROUTE_OVERFLOW layout=rate_cse_slice verdict=FAIL routes=2 over_capacity=1 routes_over=1
    ROUTE_OVERFLOW layout=rate_uvira_cse stage=rate route=1 kind=update line=183 edges=3 tracks=3 held=4 left=- carried=-
    ROUTE_OVERFLOW layout=rate_uvira_cse verdict=FAIL routes=2 over_capacity=1 routes_over=1

All three targets exit with 2 (make's status for a failed recipe). The check
fails today, as expected: the slice's detail route stage leaves 1 edge over,
the top's 2, the ECO'd top's first update 2 edges 4 tracks, and both
functional ECO'd levels end their route step over capacity.

No update was silent in these logs. We counted by hand the updates that each
script ran from its own progress lines (register balance rounds, overshoot
mends, memory retrims, record output rounds, repair rounds): 10, 17, 18, 11, 2
and 2, each with its report.

Against runs/overflow_1_2.rst
-----------------------------

Its table "Edges before" comes from commit 5724329 and gives the same figures
where it lists a route: the slice's detail route stage 1 edge 1 track, the
top's 2 and 2, the ECO'd slice's first update clearing the overflow of 13 it
made with the detail route stage's edge left as a marker, and the ECO'd top's
first update 2 edges 4 tracks. That table lists the first route or update of
each stage only. The check reads the 54 later updates of those four layouts
too, and each reports none of its own. The functional ECO is not in that record. The global route
stage's figures there (slice 2 and 2, then 1 edge 2 tracks after the hold
repair, top none) stand in its logs as well, and the check leaves them out.

The held figures are new. The functional ECO's route step begins after its
transfer and placement steps, in the same session, and the router then finds
the routes in memory over capacity by 2 tracks in the slice and 4 at the top,
before it routes the 367 and 179 changed nets. At the top that equals what the
ECO'd top's first update left. In the slice the ECO'd slice's log reports no
overflow for any update. To see whether the saved databases hold it, we opened
and closed an empty incremental update, in sessions of our own that are not
committed, on the ECO'd slice's final database with and without the flow's
capacity script (flow/route_capacity.tcl), on the ECO'd top's and the first
slice's final databases without it and on the slice's detail route database
with it. None of them printed routes held over capacity, not even the ECO'd
top's, whose first update left 2 edges 4 tracks.
So the router gives that figure only in some sessions, and we did not find
which routes it covers. The check counts it against the functional ECO.

Open
----

- A clean update in a database without markers prints nothing. Once the
  routes end within capacity, the check will list fewer updates than ran, and
  it can't tell a silent update from one that never ran.
- A carried marker is the router's record of an earlier route's edge. The
  router does not say whether that edge is still over after later updates,
  and the trial of an empty update in runs/overflow_1_2.rst left the same
  edges. The ECO'd slice passes on its own updates' reports with the slice's
  edge carried.
- Neither ECO sources the flow's capacity script, and their logs don't say
  which capacity their updates are judged against. Not checked.
- The check follows the router's wording. A changed message fails it until
  the check is changed, and the hand-written cases hold today's wording.

Not run
-------

The flow, both ECOs and every sign-off group. The check is not in CI, the
README or signoff/pending.
