Pins held at release 1.3's, and the overflow
============================================

The layouts of commit ``ca9fce1`` (runs/layouts_1_3.rst) met the flat clock
insertion bound again, but both levels' pins had moved from where release 1.3
handed them off: the top's ``clk`` from x = 2,557.92 um on Metal2 to x =
1,500 um on Metal4, 158 more of its signal pins by up to 11.52 um, and 131 of
the slice's 188 signal pins by up to 32.64 um. Nothing held the pins; the pin
placer followed the floorplan's blockages and regions. Global-route overflow
was still past release 1.2's figures (the slice 2 edges 2 tracks on its worst
update, the top 3 edges 3 tracks). This record holds the pin set that now
holds the pins, the check that compares them, the trials that closed the
layouts with the pins held, and the ``make signoff`` run of the result. All
trials ran on 27 December 2026 in copies of the working tree with 4 to 8
threads, each from synthesis to GDS and the slice's views.

Pin set and pin check
---------------------

``make gds views`` in a clean clone of commit ``99382a7`` (release 1.3) gave
final DEF files whose PINS sections ``scripts/pin_set extract`` writes as
flow/pins/cse_slice.pins and flow/pins/uvira_cse.pins: one line per box of
each pin, with its direction, use, layer and corners in database units,
absolute. The release 1.3 build kept from the earlier session gives the same
sets. The floorplan stage now draws every signal pin from the set and marks
it fixed; the power grid stage compares the supply pins that the grid
generator makes with the set and stops where one differs.

``make flow-check`` compares each level's final DEF with its set
(``scripts/pin_set compare``), and its self test passes an equal case and
fails a moved, re-layered, missing and extra pin and a cut PINS section
(tests/cases/pin_check). On the layouts of commit ``ca9fce1`` the comparison
fails::

    PIN_CHECK FAIL build/flow/cse_slice/final.def: cfg_addr[4] moved: Metal2 (55.580 1995.120) (55.780 1995.840), the set has Metal2 (57.020 1995.120) (57.220 1995.840)
    PIN_CHECK FAIL build/flow/cse_slice/final.def: 190 pins against 190 in flow/pins/cse_slice.pins, 151 differ
    PIN_CHECK FAIL build/flow/uvira_cse/final.def: ahb_haddr[10] layer changed and moved: Metal4 (1254.140 2422.260) (1254.340 2422.980), the set has Metal2 (1251.260 2422.260) (1251.460 2422.980)
    PIN_CHECK FAIL build/flow/uvira_cse/final.def: 317 pins against 317 in flow/pins/uvira_cse.pins, 171 differ

The power grid stage's comparison of the supply pins, run by hand on the
slice's power grid database of the record build against the self test's set,
stopped as it should::

    PINS tests/cases/pin_check/set.pins: supply pin VDD has 307 boxes unlike the set's 2: first difference {Metal1 0 1001480 160 1001920} {TopMetal1 10000 0 15000 200000}

and against the slice's own set it passed (``PINS 2 supply pins as in
flow/pins/cse_slice.pins``).

Trials
------

Each trial is the whole flow of both levels with the pins held, changed from
the one before as the table says. Setup and hold are the detail route stage's
last figures; overflow is the worst route of ``make route-overflow`` (edges,
tracks); skew is the clock check's register spread at the slow corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice: setup / hold (ns), overflow, skew, utilization
     - Top: setup / hold (ns), overflow, skew
   * - pins held, flow of commit ``d44acbb``
     - -0.100 / +0.026, 7 / 7, 0.140, 66.3%
     - +0.077 / +0.074, 4 / 4, 0.151
   * - rail stacks at every third strap in the slice
     - -0.095 / +0.022, 14 / 15, 0.153, 66.8%
     - +0.172 / +0.100, 2 / 2, 0.119
   * - mouth corners and pin edges as whole free rows; slice mouths and
       memory pin edges at the top
     - +0.403 / +0.094, 0, 0.129, 67.1% (over 66.5%)
     - +0.067 / +0.108, 28 / 67, 0.117
   * - global-route hold margin just under 0
     - +0.336 / +0.095, 0, 0.126, 66.6% (over)
     - +0.457 / +0.106, 2 / 2, 0.160
   * - every hold repair pads only missed ends (in place of the above)
     - +0.399 / +0.021, 0, 0.140, 66.2%
     - +0.113 / +0.030, 1 / 1, 0.257
   * - trim chains given up one buffer at a time
     - as above
     - +0.108 / +0.024, 1 / 1, 0.158
   * - the top takes up to eight balance rounds
     - as above
     - +0.109 / +0.024, 1 / 1, 0.138

With the pins held and the flow of commit ``d44acbb``, the slice missed setup
by 0.100 ns on a lane multiplier path: its global route stage read +0.253 ns
after sizing, but the incremental route after hold repair left 4 edges over
and +0.011 ns. The first route's 7 edges lay where the west channel meets the
accumulator band: east-west across x = 86.4 um from y = 857 to 914 um, at
bank 0's north-west corner, and north-south at y = 907 to 921 um in the
channel's column just above the mouth, three of them in strap columns.

Thinning the slice's rail stacks to every third strap made it worse (14
edges, 15 tracks, in the same place), so the strap columns are not the cause
there, and that change was not kept.

The accumulator band held 153,259 um2 of cells in 246,265 um2 of rows, but
its pin edges, mouths and mouth corners take about 76,000 um2 of them. The
pin edges and mouth corners were drawn as blockages that limit density
(60% and 40%). Global placement put 1,488 cells (39,665 um2, 5.7% of the
slice's cell area) into them, and the legalizer, which keeps cells out of
every placement blockage, moved all of them out, up to 233 um, into rows that
were already full. Drawn as whole free rows of the depth that was to stay
free (12 um in front of a pin edge, 36 um deep at a corner), the zones are
seen by global placement, and the slice's routes all ended at 0.

That trial also drew the top's rows per region, so that its new mouths
stayed wire-only. Its first route then read 28 edges 67 tracks, all beside
the mouths, in gcells that a region's edge cuts (capacity 14 to 16 where
the band has 25). Routed again on the same placement with the top's layer-wide
adjustments, it read 1 edge 1 track; the region drawing was taken back before
the next trial.

The slice's rows were then 67.1% full, over the 66.5% limit. Its global
route stage had put in 1,911 hold buffers for 265 ends, and left the worst
end at +0.072 ns: the layout program's hold repair also pads ends that meet
the margin narrowly. A margin just under 0 took 1,056 buffers; its option
that pads only ends that miss took 833 and left +0.002 ns, and the detail
route stage's repair, which pads to its 0.02 ns floor, then ends at +0.021
ns instead of +0.095 ns. Every hold repair now takes that option.

At the top, the routed registers spread 0.665 ns before the register
balance. Behind the refiners' clock gates a trim of two buffers overshot the
latest register at every strength, and the balance took both out and gave
the branch up, so its registers stayed 0.25 ns early (0.257 ns). Taking
out one buffer of a chain at a time left 0.158 ns after five rounds, which
took the spread to 0.292, 0.243, 0.196, 0.170 and 0.158 ns; with up to eight
rounds the seventh and eighth took it to 0.145 and 0.132 ns, and the clock
check read 0.138 ns.

``signoff run --only slack`` on the last trial's layouts read setup +0.446
ns and hold +0.011 ns for the slice, +0.204 and +0.026 ns for the top.

make signoff at commit af0b4f2
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12"`` in a clean clone of commit
``af0b4f2``, with an empty build folder and the lock beside the clone,
passed all 13 steps in 56 min. Its final DEF files equal, byte for byte,
those of the last trial. The two recorded runs wrote runs/signoff.csv,
committed from that clone as commit ``5656dad``. Beside it, ``make ci
THREADS=3 CI_THREADS=3`` in a second clean clone of the same commit passed
all nine steps in 36 min, its final DEF files again equal to the record's,
and .ci/run in a clean clone of commit ``dae919a``, with HOME unset and 8
threads, passed all nine in 25 min with the same layouts.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views``)
     - PASS
     - 195
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.446 ns, hold +0.011 ns; 699,693 um2 of cells, 63.11 mW, drop 0.55%
     - 942
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.204 ns, hold +0.026 ns; 283.31 mW, drop 0.84%
     - 1,960
   * - ``make reset-check``
     - PASS
     - 13
   * - ``make scan-check``
     - PASS
     - 5
   * - ``make flat-timing``
     - PASS: setup +0.204 ns, hold +0.016 ns, record outputs +0.185 ns (fast)
     - 19
   * - ``make check``
     - PASS: the slice's cells fill 66.2% of its rows, the top's rows 42.3%
     - 8
   * - ``make layout-check``
     - PASS: no TopMetal2; drop 0.55% + 0.84% of VDD summed over the levels
     - 3
   * - ``make clock-check``
     - PASS: register skew 0.140 ns (slice) and 0.138 ns (top), hclk 0.010
       ns; insertion 2.341 ns (slice), 3.497 ns flat; memories 0.746 to
       0.840 ns and 0.835, 0.746 ns early; slices' mean 0.135 ns before the
       top's
     - 30
   * - ``make banned-check``
     - PASS: no banned cell among 75,559 (slice) and 115,930 (top) instances
     - 1
   * - ``make equivalence``
     - PASS: both final netlists equal to their RTL
     - 25
   * - ``make handoff``
     - PASS
     - 102
   * - ``make handoff-readback``
     - PASS: every view within 0.004 ns of sign-off, equal wire capacitance
     - 40

In the clone after the run, ``make flow-check`` passed, its pin check
reading ``190 pins against 190 ... 0 differ`` and ``317 pins against 317
... 0 differ``, and ``make route-overflow`` read::

    ROUTE_OVERFLOW layout=cse_slice verdict=PASS routes=1 over_capacity=0 routes_over=none
    ROUTE_OVERFLOW layout=uvira_cse stage=detail_route route=1 kind=full line=445 edges=1 tracks=1
    ROUTE_OVERFLOW layout=uvira_cse verdict=FAIL routes=39 over_capacity=1 routes_over=1

The slice's register balance and memory retrim reroute incrementally 16
times, and the router reports no overflow after any of them. The top's edge
lies east-west at (1,735.2, 2,260.8) um, 44 um below the peak list memory's
pin edge, and its 38 updates carry it. No release run (``signoff run
--release``) was made of these layouts.
