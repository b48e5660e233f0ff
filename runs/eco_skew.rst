ECO'd slice register skew
=========================

The kit-update ECO of release 1.1's slice ends with its registers' clock
arrivals 0.200 ns apart at the slow corner, where the clock check allows
0.15 ns (the plan's tree bound). This record holds the trials made on it, all
on the layouts of commit 571388e, and what they showed. The trial of commit
5ba2195 went into the ECO at commit 32ea0b3, and with it the ECO'd slice
meets the bound in release 1.1's run of ``make signoff`` (the last section).

Figures are from ``make eco`` (the ECO's own final extraction, line
``TIMING eco_final``), ``make eco-clock-check`` and ``make eco-budget`` in
one working copy, 25 December 2026, one trial after the other on the same
start layouts.

Cause
-----

Before any repair, on the updated kit, the slice's registers spread over
0.135 ns on the nominal extraction (2.392 to 2.527 ns), against 0.124 ns on
the old kit. The ECO's setup sizing then tries each cell on the worst path
one drive stronger. The path's pins run back through the launch clock's tree
to the clock port, so tree buffers are tried too, and twelve were kept: a
stronger tree buffer clocks its whole branch earlier, which helps the paths
that the branch launches. The earliest register, a lane's memory write data
register behind three of them, came to 2.350 ns while the latest, in the
butterfly's multiplier behind the engine's clock gate, stayed at 2.550 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice setup / hold (ns)
     - Register skew, slice / top (ns)
     - Result
   * - The release's ECO (commit fc996e6)
     - +0.049 / +0.027
     - 0.200 / 0.140
     - setup met, skew missed
   * - Tree buffers left out of the sizing; the flow's register balance run
       once after the swaps (window 0.12 ns, a trim counted at 0.12 ns)
     - +0.026 / +0.040
     - 0.173 / 0.169
     - 77 trims in the slice and 66 at the top; a trim ahead of a clock gate
       added 0.155 ns, and the trimmed branches became the latest
   * - Tree buffers left out, no balance
     - -0.046 / +0.035
     - 0.147 / 0.140
     - setup swung between -0.20 and +0.03 ns from one round to the next
   * - Tree buffers kept only while the spread stays within its value at the
       round's start
     - -0.028 / +0.031
     - 0.153 / 0.140
     - the bound rose with each round's new routes
   * - Tree buffers left out; every path below the target sized, not only
       the worst
     - +0.010 / +0.036
     - 0.143 / 0.140
     - skew met and 1.74% of the slice's cells touched; but sign-off's slack
       group read -0.032 ns (below)

In the last trial sign-off's slack group (``--only slack,electrical``) found
a path from the accumulator shift register through long, high-slew nets at
-0.032 ns, where the ECO's own timing read +0.110 ns. The same timer session
read -0.033 ns with sign-off's parasitics in place of the ECO's, so the
difference is in the extraction. The platform's layer settings give Via1 to
Via4 2 ohm, TopVia1 0.4 and TopVia2 0.22 ohm, a tenth of the kit's
technology LEF (22 ohm for contacts, 20 for Via1 to Via4, 4.0 and 2.2 for
the top vias), and sign-off extracts with the kit's values.

With the kit's via resistance in the ECO's extraction, the slice started at
-0.380 ns and ended at -0.104 ns, with its skew at 0.181 ns on that
extraction. The first layout of the slice, extracted the same way, reads a
register skew of 0.149 ns, against 0.124 ns on the flow's extraction.

Further trials
--------------

Later trials, each a commit on the unmerged branch ``eco-skew``, read the
kit's via resistance in the ECO's extraction throughout. On that extraction
the slice starts the ECO with its registers 0.165 ns apart (2.435 to
2.600 ns), so the ECO has to narrow the spread, not only keep it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Slice setup / hold (ns)
     - Slice skew (ns)
   * - ad69062
     - kit's via resistance; every path below the target sized; tree buffers
       left out
     - -0.104 / +0.055
     - 0.181
   * - 2866290
     - the clock network's cells and the registers neither sized nor moved,
       so no clock net is routed again
     - -0.027 / +0.055
     - 0.158
   * - d2529fb
     - registers outside the 0.125 ns window moved to a nearby leaf of the
       same branch
     - -0.055
     - 0.173
   * - 5ba2195
     - as 2866290, and each leaf whose registers come more than 0.125 ns
       before the latest gets the input of a spare buffer or inverter as an
       extra load on its output net (140 in the slice)
     - +0.019 / +0.056
     - 0.148
   * - 70d02fc
     - as 5ba2195, with a buffer after cells that have no stronger drive
     - -1.568, 3.43% of the cells touched
     -
   * - 8c4085c
     - as 5ba2195, with the load cell tried one drive weaker
     - -0.408
     - 0.153

At commit 5ba2195 the ECO's clock check passed at every level (top 0.139 ns),
``make eco-budget`` passed (slice 920 of 40,704 cells, 2.26%; top 19 cells),
and one sign-off run of the slice's slack and electrical groups passed 30 of
30 and 19 of 19 (setup +0.095 ns, hold +0.062 ns). The top's ECO on those
slice views then passed the same two groups (setup +0.581 ns, hold
+0.079 ns). The other sign-off groups, the equivalence proof and the layout
check were not run on it, and a load whose
output drives nothing has not been judged by them; the slice's skew keeps
2 ps of margin, and its setup is held by an o21ai_1, which has no stronger
drive, on a net of 63 fF.

In the release
--------------

Commit 32ea0b3 takes the ECO of commit 5ba2195 (commit ed95c7c changed
only a comment). In a clean clone of that commit, ``make signoff`` ran the
ECO on the same first layouts as above and ended with these figures
(runs/release_1_1.rst):

- The ECO's own final extraction: slice setup +0.019 ns, hold +0.056 ns;
  top +0.545 ns, +0.072 ns.
- ``make eco-budget``: slice 920 of 40,704 cells (2.26%), top 19 of
  36,591 (0.05%), no banned cell left.
- ``make eco-clock-check``: register skew 0.148 ns in the slice and 0.139 ns
  at the top, and the slices' register mean 0.068 ns before the top's, flat.
  The ECO writes the kit's via resistance into the databases it saves, so
  this check now reads the ECO'd layouts on the kit's values. Release 1.1's
  earlier figure of 0.200 ns was read on the platform's values.
- Sign-off: SIGNOFF PASS for both ECO'd levels; slice setup +0.095 ns, hold
  +0.062 ns, 63.8 mW; top +0.581 ns, +0.079 ns, 285.6 mW.

Weaknesses that remain:

- The slice's skew has 2 ps of margin. Its setup on the ECO's own
  extraction has 19 ps, held by an o21ai_1 that has no stronger drive.
- A leaf load also slows the buffer that drives the leaf, and with it the
  leaf's siblings. On the layouts of the unmerged overflow trials it put the
  top's latest register later and widened its spread from 0.199 to
  0.259 ns, and the top then broke its budget (runs/overflow_trials.rst).
  The repair works on release 1.1's layouts and is not general.
- A load cell's output drives nothing. The whole sign-off of both ECO'd
  levels, the ECO's equivalence proof and its layout check passed with
  them.

What follows
------------

- The flow and the first layouts' clock check read the platform's via
  resistance, so the clock check's skews are about 0.025 ns low there. The
  first layouts still pass with the kit's values (slice 0.149 ns).
- An ECO that holds up on other layouts needs a register balance whose
  steps are measured rather than assumed, and that never slows the latest
  branch.

After the first record
----------------------

Commit 5419892 (in release 1.1 from commit a177de7) sets the skew trigger
to 1.0 ns, so the leaf loads above no longer run; the ECO evens the register
tree with the flow's routed balance instead, which checks each round's trims
on the next extraction (runs/overflow_trials.rst). On release 1.1's layouts
from commit a177de7 the ECO's clock check passed with 0.130 ns in the slice
and 0.138 ns at the top, the budget with 1.82% and 0.35%, and both ECO'd
levels signed off (runs/release_1_1.rst). On sign-off's slow-corner
parasitics the same ECO'd trees read 0.164 and 0.180 ns (runs/release_1_1.rst,
probe section).
