Release notes
=============

Release 1.3
-----------

Release 1.3 lays both levels out once, on the updated kit, from RTL that
holds release 1.2's symbol-rate bin and two mends, and hands the new layouts
off with timing views that carry each corner's parasitics. Its design, flow
and sign-off inputs are those of commit ``dde190f``; it is recorded at commit
``c943c9d`` by ``make signoff`` in a clean clone and by ``signoff run --release`` of
both configurations (runs/release_1_3.rst). Global-route overflow stays open at
both levels, and the flat clock insertion delay is over the plan's bound
(README, open items; signoff/pending).

For software
~~~~~~~~~~~~

- The classifier forms each carrier's features with the ACC_SHIFT fields
  with which the slice's three dwells were configured. An ACC_SHIFT write
  during a census applies from the next dwell configured after it and no
  longer changes the classes of dwells already configured. Release 1.2 took
  the register's value at the time the classifier ran.
- REF0_GAIN and REF1_GAIN read 0 in their unlisted bits and ignore writes to
  them (a write of 0xFFFF_FFFF reads back 0xFF1F_0F1F). Release 1.2 kept the
  whole word.
- The symbol-rate bin, the classes, the thresholds and every other word are
  as in release 1.2. The specification and the interface document now also
  state the record emitter's scan order, what an absent envelope does in rule
  3, the frame count F, the bits below bit 0 of L, THRESHk writes during a
  census and carriers that pause longer than SILENCE.

For the integrator
~~~~~~~~~~~~~~~~~~

Pins, pin order, outline, macros and the power grid's pins are as in release
1.2. Inside, both levels are new layouts: no cell of the kit update's banned
list is placed (``make banned-check``), and hold is repaired with buffers.
Each corner's SPEF is now extracted as sign-off extracts it, with the
capacitance times 1.12 at the slow corner and 0.88 at the fast one, and each
corner's Liberty is written from it; release 1.2's views carried the nominal
extraction at every corner and read up to 0.18 ns more setup slack than
sign-off (doc/integration.rst). In the workload run the slice draws 63.49 mW and the top as a whole 284.99
mW (62.95 and 283.45 mW at release 1.2).

What was run
~~~~~~~~~~~~

In a clean clone of commit ``dde190f``: ``make signoff`` (all 13 steps passed
in 82 min), whose two recorded sign-off runs gave SIGNOFF PASS, and whose own
checks, equivalence proofs, hand-off and read-back passed, with the flat
insertion delay's miss listed; ``make route-overflow`` (fail: overflow, open);
and, at the record's commit ``c943c9d``, ``signoff run --release`` with
SIGNOFF PASS for ``uvira_cse`` and ``cse_slice``, every figure within the
record. ``make ci`` passed its 9 steps in a second clean clone of commit
``dde190f`` (README, building and testing). The kit-update ECO and release
1.2's functional ECO were not run again; their scripts run at commit
``39d4e35``.

Release 1.2
-----------

Release 1.2 mends the census record's coarse symbol-rate bin (design review
R3.2) as a functional ECO on the kit-update ECO'd databases, the ones handed
off, and closes the two findings on release 1.1's layouts (design review
R5.1 and R5.2). Its design, flow and sign-off inputs are those of commit
``39d4e35``; it is recorded at commit ``ffd7cb5`` by ``make signoff`` in a
clean clone (all 25 steps passed in 4 h 7 min) and by ``signoff run --release`` of each of the six configurations (runs/release_1_2.rst). The database handed off is the
functional ECO'd one of each level on the updated kit (``make
rate-handoff``). Global-route overflow stays open at both levels after three
fixes that missed (README, open items; signoff/pending). Release 1.1 stays
buildable from commit ``a177de7``, its design, flow and sign-off inputs, and
its record is commit ``a489855``.

For software
~~~~~~~~~~~~

The interface document of release 1.2 marked each change below.

- Peak word index 0 [31:24], and with it result word 8n + 0 [31:24], holds
  the bin of the \|x\|^2 dwell's symbol-rate line: line 2 where its bin is
  above line 1's and twice its rank is at least line 1's, line 1 otherwise,
  0 without a line. In the x^2 and x^4 dwells the field is 0. Release 1.1
  sent 0 there.
- The record's coarse symbol-rate bin (beat 0 [47:40], result word 7
  [15:8]) is result word 8n + 0 [31:24] for every class, class none
  included. Release 1.1 gave line 1's bin, and 0 for class none. A
  class-none bin makes no claim that a carrier is present.
- A REFk_CTRL write with start bin 0 starts the refiner from result word
  8n + 0 [31:24] (release 1.1: line 1, word 8n + 1).
- TAP_SHIFT is set from the score of the symbol-rate line: result word
  8n + 1's score when its bin equals word 8n + 0 [31:24], otherwise peak list
  word 8n + 6's. Software that sets it should write the line's bin into
  REFk_CTRL [23:16] with it.
- Classes, thresholds and every other word are as in release 1.1.

At roll-off 0.2 the record's rate bin lies within one bin of the symbol-rate
line for 32 to 36 of the 36 model carriers on the test's seeds, against 0 at
release 1.1 (runs/rate_rule.rst).

For the integrator
~~~~~~~~~~~~~~~~~~

Pins, pin order, outline, macros and the power grid's pins are as in release
1.1, and the functional ECO adds no register. It changes 245 cells
of the slice and 138 of the top against the kit-update ECO'd
databases (0.59% and 0.37% of each level's instances) and moves no
start cell but 5 in the slice, beside cells that its repair sized. ``make
rate-handoff`` writes the functional ECO'd block's views under
build/handoff_rate, as ``make handoff`` and ``make eco-handoff`` write the
first and the kit-update ECO'd ones: each level's GDS, LEF, netlists with and
without physical cells, Liberty and SPEF at the slow, typical and fast
corners, and the SDC of both modes, with a manifest of sizes and SHA-256
sums. The slice's timing views are new: the flow now extracts with the kit's
via resistance and balances the clock trees on the slow copy of that
extraction, so the views carry the trees as sign-off times them, and each
corner's view is written in a session of its own corner, from constraints
without the port drivers that name the slow library. In the workload run
the functional ECO'd slice draws 62.95 mW and the top as a whole 283.45
mW (62.95 and 283.43 mW kit-update ECO'd).

What was run
~~~~~~~~~~~~

In a clean clone of commit ``39d4e35``: ``make signoff`` (all 25 steps passed in 4 h 7 min),
whose six recorded sign-off runs gave SIGNOFF PASS; ``make handoff``,
``make eco-handoff`` and ``make rate-handoff``; ``make equivalence`` (both
first netlists equal to the RTL); ``make route-overflow``, ``make
eco-route-overflow`` and ``make rate-route-overflow`` (fail: overflow, open);
and, at the record's commit ``ffd7cb5``, ``signoff run --release`` with SIGNOFF PASS for ``rate_cse_slice``, ``rate_uvira_cse``, ``eco_cse_slice``, ``eco_uvira_cse``, ``cse_slice``, ``uvira_cse``. ``make ci`` passed
its 10 steps in a clean clone of commit ``39d4e35`` (README, building and
testing).

Release 1.1
-----------

Release 1.1 takes the slice's area back inside the frozen outline: the routed
slice fills 65.4% of its rows, against 68.9% at release 1.0 and the
specification's 66%, and the global routing that detailed routing follows
has no overflow at either level. Function, outline, pins and pin order,
memories, register map and ``LANES`` are those of release 1.0, so the slice
and the top are drop-in replacements for it. The locked testbench and
reference model are unchanged. Release 1.1 is recorded by the commit that
adds this paragraph; its design, flow and sign-off inputs are those of
commit ``a177de7``, and the commits after it add records only. An earlier
record of release 1.1, at commit ``32ea0b3``, signed off with global-route
overflow left (45 tracks in the slice, 13 at the top); its layouts are
replaced by these. Release 1.0 stays buildable from its commit ``f4a6c27``:
a clean clone there rebuilt both layouts with release 1.0's figures
(728,694 um2 of slice cells, +0.395 and +0.945 ns in the flow's own timing)
in 2 min 25 s.

What changed
~~~~~~~~~~~~

- The flow ties cells in groups, buffers after detailed placement, times each
  corner on sign-off's extraction spread, repairs setup and hold to small
  margins, and lets clock leaves drive eight registers (runs/area_recovery.rst).
- Synthesis adds 136 clock gates in the slice for register sets of 32 bits or
  more that share an enable; their scan enables are tied to ``scan_en``
  (specification, test section; design review R4).
- The slice's RTL holds 109 registers fewer (5,433), with every output at its
  value and cycle.
- Global routing: rows under any placement blockage are wire-only, the power
  straps meet the Metal1 rails with via stacks of two cuts a layer, and the
  top's placement spreads cells until the routes' demand reaches 70% of
  their capacity (runs/overflow_trials.rst).
- The routed register balance checks each round's trims on the next
  extraction and makes a trim that overshoots stronger. At the top, each
  slice's clock pin gets one trim buffer, so the slices' registers are
  clocked 0.046 ns before the top's, flat.
- ``make signoff`` also proves both ECO'd netlists equal to the RTL (17 steps).
- The kit-update ECO extracts with the kit's via resistance, leaves the
  registers unsized and in place, sizes every path short of its target, and
  evens the register tree with the flow's routed balance, which adds trim
  buffers on early branches and makes overshooting ones stronger
  (runs/eco_skew.rst, runs/overflow_trials.rst).

For the integrator
~~~~~~~~~~~~~~~~~~

Pins, pin order, outline, macros and the power grid's pins are as in release
1.0; inside the slice the straps' via stacks to the rails are narrower, and
the slice's static IR drop is 0.30% of VDD (0.11% at the earlier record).
The hand-off views are written as in release 1.0. The flow's own views of
the slice, which the top's layout and sign-off read, are now written on
sign-off's extraction spread for each corner (capacitance times 1.12 at the
slow corner and 0.88 at the fast one). The slice's clock tree, with its
added gates, has an insertion delay of 2.503 ns at the slow corner (2.437 ns
at release 1.0). At the top, a buf_8 stands ahead of each slice's clock pin.
The slice draws 62.1 mW in the workload run, against 64.9 mW at release 1.0,
and the top as a whole 278.6 mW against 288.9 mW; on the updated kit, the
ECO'd slice draws 63.1 mW and the ECO'd top 283.1 mW. The ECO'd slice's
clock tree has an insertion delay of 2.656 ns at the slow corner on the
kit's via resistance. Each hand-off folder holds a manifest with every
file's size and SHA-256 sum.

What was run
~~~~~~~~~~~~

``make signoff`` in a clean clone of commit ``a177de7`` passed all 17 of its
steps in 128 minutes (runs/release_1_1.rst): both levels and both ECO'd
levels signed off (SIGNOFF PASS), every own check of the first layouts, and
the ECO with its budget, equivalence proof, flat timing, clock check and
layout check. The same clone, moved to commit ``dbbb415`` (its sign-off
record), wrote both hand-offs and proved both first netlists equal to the
RTL, and ``signoff run --release`` passed for all four configurations
(SIGNOFF PASS, every record figure within its bound). ``make ci`` passed all
9 steps in a clean clone of commit ``a177de7``.

Known limitations
~~~~~~~~~~~~~~~~~

As in release 1.0, less the two listed misses that release 1.1 meets (the
slice's utilization and the flat register mean), and with these added:

- The clock check and the routed balance read one nominal extraction at both
  corners. On sign-off's slow-corner parasitics the registers spread
  0.178 ns in the slice and 0.195 ns at the top (0.164 and 0.180 ns ECO'd),
  against the plan's 0.15 ns, and the top's memories come up to 1.036 ns
  before its registers; sign-off's slack, on those parasitics, passes.
- Flat timing meets hold by +0.007 ns (+0.001 ns ECO'd) at the top's
  record-data outputs.
- The flow extracts with the platform's via resistance, a tenth of the
  kit's; sign-off and the ECO use the kit's.
- The slice's equivalence self test ends without an answer, with the broken
  cell named as the suspect.


Release 1.0 of Uvira-CSE is recorded by the commit that adds these notes.
Its design, flow and sign-off inputs are those of commit ``cc68e4d``; the
commits after it add one bench run, one proof target, a change to CI's bench
list, and records, and change none of those inputs. The release is the hard block
``uvira_cse`` over four copies of the hardened slice ``cse_slice``, in IHP
SG13G2 at 130 MHz, in two forms:

- the first sign-off's layouts, on the kit as installed;
- the kit-update ECO of those layouts, on the updated kit, which bans the
  three delay cells and ``sg13g2_mux2_1`` and raises the wires' capacitance
  per unit length by 10% on Metal1 to Metal5 and 6% on the top metals. Use
  this form with the updated kit.

Outline, macros, pins and pin order are the same in both.

What was run
~~~~~~~~~~~~

All in one clean clone (runs/release.rst):

- ``make signoff`` at commit ``cc68e4d``: 16 of 16 steps passed in 145
  minutes on 8 threads. It rebuilt both levels to GDS, ran the recorded
  whole sign-off of each level and the own checks, built the ECO, counted
  its budget, ran the recorded sign-off of both ECO'd levels on the updated
  kit and the ECO'd layouts' own checks. Every recorded figure equalled the
  one committed in runs/signoff.csv.
- At commit ``1653784``: both hand-offs (``make handoff eco-handoff``), the
  equivalence proofs of all four final netlists (``make equivalence
  eco-equivalence``), and ``signoff run --release`` for each configuration,
  one at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Recorded run in make signoff
     - Release run
   * - ``cse_slice``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, record within
   * - ``uvira_cse``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, record within
   * - ``eco_cse_slice``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, record within
   * - ``eco_uvira_cse``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks, record within

Main figures
~~~~~~~~~~~~

From the recorded runs of that ``make signoff`` (README, "Targets and
results", gives every target):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, first / ECO
     - Top, first / ECO
   * - Setup slack, slow corner
     - +0.278 / +0.139 ns
     - +0.729 / +0.345 ns
   * - Hold slack, all corners
     - +0.051 / +0.037 ns
     - +0.065 / +0.087 ns
   * - Flat timing across the hierarchy
     -
     - setup +0.278 / +0.138 ns, hold +0.030 / +0.042 ns
   * - Frame interval per slice
     - 549 cycles
     - 549 cycles
   * - Power
     - 64.9 / 65.8 mW
     - 288.9 / 292.8 mW
   * - Cells after synthesis
     - 37,591
     - 31,506
   * - ECO budget used
     - 1.78% of 3%
     - 1.02% of 3%

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the first layouts' views under build/handoff and
``make eco-handoff`` the ECO'd layouts' under build/handoff_eco: each
level's GDS, LEF, Liberty at the slow, typical and fast corners (one corner a
session), netlists with and without physical cells, SPEF for each corner
and the SDC of each mode. The integration notes say how to use them and what
the ECO changed. None is committed.

Known limitations
~~~~~~~~~~~~~~~~~

Each is in the README's open items with its record.

- The slice uses 68.9% of its rows against the specification's 66% (design
  review R3.1), listed in signoff/pending.
- On the first layouts the slices' registers are clocked 0.154 ns before the
  top's, against 0.15 ns, listed in signoff/pending; the ECO'd layouts meet
  the bound.
- At roll-off 0.2 the record's rate bin, the refiner's default start bin and
  TAP_SHIFT come from a self-noise maximum for most carriers; software takes
  the symbol-rate line from peak list word 8n + 6 (design review R3.2, bench
  run ``rate_word_tb``).
- 11 of 288 QPSK and 16-QAM model carriers of the threshold derivation are
  misread.
- The refiner's lock figures hold for lines at bins 32 to 120.
- The mutants that survive the bench are explained by reasoning, not proved.
- The slice's global routing ends with 74 tracks of overflow; detailed
  routing is clean.
- The top's abstract has not been tried in a chip-level layout.
