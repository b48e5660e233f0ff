Functional ECO of release 1.2
=============================

Release 1.2 changes where the census record's coarse symbol-rate bin comes
from (design review R3.2). The RTL change is eco/rate/rtl.patch: in the slice,
peak word index 0 [31:24] carries the bin of whichever of lines 1 and 2 has
the higher rank; at the top, the classifier and the refiner's default start
bin read it from result word 8n + 0. We took the change into the kit-update
ECO'd databases (build/eco/LEVEL/final.odb) as a functional ECO, the slice
first and the top on the slice's new views. This record covers its
development runs on the branch of this work, at commits a07d409 to 8d60257,
with the kit-update ECO built from the same checkout by ``make gds views
THREADS=4 && make eco ECO_THREADS=4``.

How the ECO works
-----------------

``make rate`` (mk/rate.mk, eco/rate/eco.tcl and eco/rate/config.tcl):

- copies rtl/, model/, tb/ and tests/ to build/rate/src and applies the
  patches of eco/rate; a level is touched when a patch changes one of its
  synthesis sources;
- synthesizes each touched level from the copies with the flow's script and
  settings (clock gating in the slice, none at the top);
- lists the changed endpoints: the equivalence checker compares the
  unpatched and the patched synthesis with registers paired by name, and
  names every register, macro input and output whose function differs;
- copies each changed endpoint's cone from the patched synthesis, back to
  register outputs, ports, macro pins and constants, or to a net of the
  ECO'd layout with the same structure or the same value under 4,096 random
  patterns (or its complement, through a new inverter); the layout's netlist
  with the new cones is proved against the patched synthesis before the
  layout session, and an endpoint that differs is copied again by structure
  alone;
- in the layout session, on the updated kit with the kit's via resistance
  and sign-off's capacitance spread: creates the new cells (prefix
  ``rate_eco``), moves each changed endpoint to its new source where the
  buffers that serve it alone end, sweeps the cells left without loads, and
  proves the database's netlist against the patched synthesis again;
- takes the fill out, places each new cell at the mean place of its
  connections and legalizes with every start cell locked, then repairs the
  new cones for setup on placement estimates, with every start cell and
  every net that no new cell touches held;
- routes the nets without wires incrementally, mends antennas, and runs the
  kit-update ECO's repair (reused from eco/eco.tcl) on each extraction while
  setup, hold, slew, capacitance or fanout fail;
- fills, writes DEF, netlist and GDS, the slice's views, and the cells added,
  removed, resized and moved against the start.

Each step saves the database (10_transfer to 13_repair, then final). A run
restarts from the first step whose text, or whose inputs or the script
outside the steps, changed: after an edit of the finish step alone the slice
restarted there, from 13_repair.odb, with the same result. A second ``make
rate`` from an empty build/rate gave the same DEF and netlist at both levels,
byte for byte, so the removed cells that the sign-off configurations list
come back under the same names.

Changed endpoints
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Compare points
     - Changed endpoints
     - Cells of the patched synthesis
   * - Slice
     - 18,577
     - ``u_acc.u_peak_out.pk_data[24]`` to ``[31]``, D
     - 35,245 (34,828 unpatched)
   * - Top
     - 17,017
     - ``u_classifier.rate_bin[0]`` to ``[7]``, D, and ``u_regs.tbl_addr[0]``, D
     - 31,061 (31,056 unpatched)

Results
-------

Figures of each ECO session on the updated kit (``TIMING`` and ``POWER``
lines of build/rate/LEVEL/logs/rate.log). Before is the kit-update ECO'd
layout as the session reads it, after is the final layout. Power is the
timer's estimate at the slow corner with its default activity, not sign-off's
workload figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Added
     - Removed
     - Resized
     - Of the budget
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Power (mW)
   * - Slice
     - 224
     - 8
     - 0
     - 232 of 414 (0.56%)
     - +0.157 / +0.157
     - 0 / 0
     - +0.036 / +0.036
     - 174.22 / 174.36
   * - Top
     - 33
     - 22
     - 0
     - 55 of 369 (0.15%)
     - +0.601 / +0.601
     - 0 / 0
     - +0.089 / +0.089
     - 41.82 / 41.91

The changed endpoints end with setup slack of +0.347 to +0.657 ns and hold
slack of +0.264 to +0.350 ns in the slice, and +1.827 to +4.816 ns and +0.309
to +0.580 ns at the top. No start cell moved, the router left no violation
and no antenna, and no banned cell is left. Each level's ECO takes under a
minute.

Checks run on these layouts:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make rate-budget``
     - slice 232 of 414, top 55 of 369, no banned cell. PASS
   * - ``make rate-budget-selftest``
     - two added and one removed of 100, and one banned cell added, fail;
       one resized of 100 passes
   * - ``make rate-equivalence``
     - both ECO'd netlists equivalent to the patched RTL copies (21 s and 5 s)
   * - ``make rate-clock-check``
     - register skew 0.135 ns in the slice and 0.138 ns at the top, memories
       0.789 to 0.873 ns early, flat insertion 3.571 ns, slices' register
       mean 0.050 ns before the top's. PASS
   * - ``make rate-handoff``
     - every view of both levels written to build/handoff_rate
   * - ``signoff run signoff/rate_LEVEL.toml --only
       slack,electrical,clocks,placement,routing,antenna -j 4``
     - all six pass at both levels: setup +0.258 ns and hold +0.039 ns in the
       slice, +0.606 ns and +0.078 ns at the top (the top timed on the
       slice's Liberty views)
   * - ``signoff run signoff/rate_cse_slice.toml --only drc,lvs -j 4``
     - both pass (17 and 10 minutes); the memories are black boxes, as in
       every run of the kit
   * - ``signoff run signoff/rate_uvira_cse.toml --only drc,lvs -j 4``
     - LVS: 11 of 12 items pass, and the twelfth finds no sign-off of the
       slice's functional-ECO'd GDS, which only a whole run of the slice's
       configuration gives. DRC did not finish in the 90 minutes that the run
       was given and was stopped; its first two decks had ended
   * - ``signoff run signoff/rate_LEVEL.toml --only
       lock,design,frozen,equiv,goals``
     - design, equiv and frozen pass at both levels (8 and 22 removed cells
       listed); cells_added, cells_removed, cells_resized and their sum within
       their goals; the die area and bench goals have no figure in a run of
       these checks alone, and lock found no lock folder beside this worktree

``signoff run signoff/rate_uvira_cse.toml --only bench`` failed 8 of its
12 runs, each on the first result word that the patch changes, for example
``classify slice 0: carrier 0 mode 0 result words 0400c2b8 0200283c match no
frame count (0000c2b8 0200283c for 2 frames)``: eco/rate holds the RTL patch
alone, and the copies' bench and model still expect release 1.1's word 0.
Neither configuration can pass a whole run until the model and bench patches
are in eco/rate.

What failed on the way
----------------------

- A structural comparison of the two syntheses named 3,370 of the slice's
  12,830 endpoints as changed, since synthesis built much of the unchanged
  logic in another form. The equivalence checker's list names eight.
- Copied with reuse by structure alone, the slice's cones took 385 cells,
  which with the removed ones came near the budget of 414. Reuse by value and
  by complement took them to 160.
- Reuse by value took a wrong net for the top's ``tbl_addr[0]``: the proof
  after the transfer caught it. The proof now runs before the layout session
  too, and the endpoint's cone was copied again by structure.
- The rank comparison is a chain of about 35 AND-OR stages from the line
  list to the peak word register. Copied as synthesis built it, it missed
  setup by 1.104 ns after routing, and sizing on extracted wires reached
  -1.28 ns. The repair on placement estimates with the start held rebuilt and
  buffered the chain: -1.516 to +0.212 ns on estimates, and after routing the
  new endpoints keep at least +0.347 ns.
- That repair first moved three start cells along the late path, and its own
  legalizing one more. Its cell moves are now off and the start cells locked
  during it: no start cell moves.
- Every run restarted from the first step, because a step body with a
  continued line differs from its text in the file. The script less its steps
  is now found by the steps' first lines.
- ``make rate-equivalence`` first ran the inner make with the RTL lists set to
  the copies, and it rebuilt the flow's synthesis, floorplan and grid from
  the patched RTL. ``make gds views`` then rebuilt them from rtl/, and the
  scan swap stage's content stamp was unchanged. The inner make now takes the
  ECO'd databases as old files. ``make rate-handoff`` had the same fault on
  the updated kit's libraries and was stopped during the resynthesis; it now
  does likewise.

What was not run
----------------

No whole sign-off run of either configuration, so the bench with the
patched model and bench, gate-level simulation, coverage, mutants, the RTL
check, power and IR of the ECO'd layouts are open, and so are the top's DRC
and its LVS inside the slice. ``make rate-flat-timing`` and ``make rate-layout-check`` read
those runs' netlists, parasitics and reports and were not run. ``make
signoff`` was not run with its eight new steps.

Runs on the merged flow
-----------------------

With the clock work (runs/clock_parasitics.rst), the flat hold margin
(runs/flat_hold.rst) and the final rule's patches merged, ``make gds views
THREADS=8``, ``make eco ECO_THREADS=8`` and ``make rate RATE_THREADS=8``
rebuilt the layouts in one working build. The first run of ``make rate``
stopped in the repair, since the kit-update ECO's long-net split, new with
the clock work, keeps a list that the functional ECO did not start (fixed in
commit ``719f632``).

The next run (inputs of commit ``64310db``) ended the slice at -0.021 ns in
the flow's timing. The slice's start layout has less setup margin than on
the branch (+0.075 against +0.157 ns). After the incremental route the new
cone read -0.281 ns, and six repair rounds then ended at -0.021 ns on a path
of lane 1's multiplier (``square_operand[2]`` to ``square_high[30]``) that
the change does not touch: sizing reached +0.021 ns, and the reroute of the
sized cells' nets took it back each time. The same path read +0.079 ns at
the start with the same clock arrivals (2.687 and 2.359 ns), just under the
kit-update ECO's sizing target of 0.08 ns, so the repair took it in. It
resized 57 cells and moved 35 start cells. ``signoff run
signoff/rate_uvira_cse.toml`` on those layouts failed the minimum period at
the slices' clock pins, -0.021 ns, which the slice's view carries
(``min_period/func/slow_1p08V_125C: -0.02147 ns, u_slice0/clk``); every
other check passed but levels. The slice's own run passed every check but
record (no row yet), with setup +0.057 ns.

Two trials in a copy of that build changed nothing at the cause: a setup
floor of 0.06 ns for the repair loop gave the same -0.021 ns, and a sizing
target of 0.15 ns ended at -0.339 ns. The functional ECO now sizes only
paths below the floor (commit ``c73571c``), which leaves every path that
the change does not touch alone unless it fails. On the layouts of commit
``02c1c1d``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Changed endpoints
     - 8
     - 9
   * - Added, removed, resized (``make rate-budget``)
     - 225, 8, 12: 245 of 41,693 (0.59%)
     - 86, 52, 1: 139 of 37,689 (0.37%)
   * - Start cells moved by the repair (listed under ``except``)
     - 5
     - 0
   * - Flow's setup and hold, start and end
     - +0.075 and +0.035 ns, +0.039 and +0.034 ns
     - +0.322 and +0.028 ns, +0.322 and +0.031 ns
   * - ``make rate-equivalence``
     - equal
     - equal
   * - ``make rate-clock-check``
     - spread 0.145 ns, memories 0.780 to 0.839 ns early
     - spread 0.123 ns, memories 0.758 and 0.771 ns early, flat
       insertion 3.438 ns

``signoff run signoff/rate_cse_slice.toml --record`` on these layouts gave
SIGNOFF PASS (30 checks; setup +0.115 ns, hold +0.024 ns, 62.95 mW, 245
cells changed), and ``signoff run signoff/rate_uvira_cse.toml --record``
then gave SIGNOFF PASS (31 checks; setup +0.481 ns, hold +0.036 ns,
283.45 mW, 139 cells changed). Their figures are in runs/signoff.csv. The
mutants of both leave release 1.1's two survivors. ``make rate-flat-timing``
read +0.115 ns setup and +0.027 ns hold (+0.114 ns at the record outputs),
and ``make rate-layout-check`` passed with 0.36% and 0.84% static drop on VDD
(1.21% summed).

::

    SIGNOFF PASS rate_cse_slice: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rate_uvira_cse: 31 passed; not applicable: rebuilt, faults, record
    flat_timing: func fast output ports hold WNS 0.114 at rec_data[57]
    IR_SPLIT PASS VDD 0.3649 + 0.84 = 1.205 % (at most 3)
