Clock trees on sign-off's parasitics
====================================

Release 1.1's clock check passed on the flow's nominal extraction, while
sign-off's slow parasitics spread the registers to 0.178 and 0.195 ns (first
slice and top) and 0.164 and 0.180 ns (ECO'd), against the specification's
0.15 ns, and clocked the top's memories 1.036 and 0.935 ns early, against
0.7 to 0.9 ns (runs/release_1_1.rst, the probe). This record holds the cause,
the fix, and the figures before and after, each read by the flow and by
sign-off. All runs were made on 26 December 2026 in one working copy with 4
threads.

Cause
-----

The flow extracted with the platform's via resistance (Via1 to Via4 2 ohm,
the top vias a tenth of the kit's), and the routed balance, the memory
retrim and the clock check read the nominal copy of that extraction.
Sign-off extracts with the kit's via resistance (20 ohm on Via1 to Via4) and
scales capacitance by 1.12 at the slow corner. Per register, from the
nominal copy to sign-off's slow parasitics of release 1.1's layouts, the
slice's registers moved 0.055 to 0.179 ns later and the top's 0.14 to
0.23 ns. The moves differ by branch because a branch's delay is part cell and
part wire. A trim buffer's delay is mostly its cell's, and a long branch's
mostly its wires', so a tree evened on the light extraction came apart on the
heavy one. In the slice, registers behind a balance trim moved 0.133 ns on
average and the others 0.097 ns. At the top the branches moved 0.19 to
0.23 ns, but those behind four or five stacked trims only 0.14 ns, and they
became the earliest.

The two extractors also differ. The flow's extraction, redone on release
1.1's layouts with the kit's via resistance and the 1.12 scale, read the
slice's spread 0.177 ns against sign-off's 0.178 ns, and the top's 0.181
against 0.195 ns. On the slice's clock nets it gives about 9% more
capacitance than the open extractor that sign-off runs (median over 1,202
nets), and 4% over all nets; its version and coupling options did not change
that. Read from the same DEF with the same via resistance, the open
extractor reproduced sign-off's figures exactly.

Fix
---

- Every cut layer takes the technology LEF's resistance in the flow's common
  loading, for every stage and the ECO, which had set it alone (commit
  0e270c8).
- The routed balance and the memory retrim judge the tree on the slow copy
  of the extraction, and the clock check reads each corner's copy and
  refuses a file whose capacitance unit is not that corner's; its self test
  gives it the nominal extraction (commits 0e270c8, f404d77).
- At the top the balance keeps the registers' latest no lower than a floor,
  0.11 ns above the slices' registers' mean flat, which the top estimates
  from the slices' clock pins and the slice's own latency behind its clock
  port; the cells that feed the slices take no trim. Slice clock pin trims
  follow from the same estimate instead of a fixed count. The top balances
  in five rounds, the slice in three, and the ECO retrims its memories in
  rounds after its balance (commit 8ee662b).
- The ECO splits a long net of a failing path whose gate has no stronger
  cell (commit b2fb318). That commit also widened the bound of the ECO's
  setup trims, which placed no trim here and was taken back (commit
  1c2bf7c); ``make eco`` rebuilt the same DEF files without it.
- The specification's clocking part derives the tree bound and the memory
  window (commit 9e3cc49).

Runs
----

- The first layouts: ``make gds views THREADS=4`` at commit 8ee662b (2 min
  47 s to 3 min 37 s for the whole flow). Commits 9e3cc49 and b2fb318 change
  no file of the flow.
- The ECO'd layouts: ``make eco ECO_THREADS=4`` at commit b2fb318; the runs
  at commit 8ee662b are in the last section.
- ``make clock-check``, ``make eco-clock-check``, ``make
  clock-check-selftest``, ``make check``, ``make flow-check`` and ``make
  eco-budget`` on those layouts.
- Sign-off's own parasitics: ``signoff run signoff/NAME.toml --only timing
  --out build/so/LEVEL -j 4`` for ``cse_slice`` and ``uvira_cse`` on the
  first layouts and for ``eco_cse_slice`` and ``eco_uvira_cse`` on the ECO'd
  layouts of commit 8ee662b (2 to 2.6 min each). The clock check's timer
  script (scripts/clock_check.tcl, func, slow) then read each level's final
  database once with sign-off's ``parasitics/slow_1p08V_125C.spef`` and once
  with the flow's ``extracted.slow.spef``.
- The ECO'd layouts of commit b2fb318 had no sign-off run, since the four
  were spent. Their sign-off column comes from the extraction that sign-off's
  parasitics step runs (its script, given the level's DEF, the LEFs, the
  kit's via resistance and the extraction rules of its configuration, in the
  open tool), scaled by 1.12 and read by the same timer script. On the four
  layouts of commit 8ee662b that reading equalled sign-off's to the
  picosecond (0.1302, 0.1389, 0.1468 and 0.1365 ns).

Figures
-------

Register spread and insertion delay are the registers' earliest and latest
clock arrival at the slow corner in func, midway between early and late.
Memories are how early each memory is clocked against its level's registers'
mean. Setup and hold are each level's worst slack: the flow's from its final
extraction (``final.figures``, and the ECO's ``TIMING eco_final``), sign-off's
from its figures line.

Before: release 1.1 (commit a177de7, the layouts of runs/release_1_1.rst).
The flow's column there is the nominal extraction with the platform's via
resistance, as the clock check read it; the second column is that extraction
redone with the kit's via resistance and the 1.12 scale, as the flow now
reads.

.. list-table::
   :header-rows: 1

   * - Layout
     - Figure
     - Flow, nominal
     - Flow, slow copy
     - Sign-off
   * - slice
     - spread (ns)
     - 0.120
     - 0.177 (2.477 to 2.654)
     - 0.178 (2.466 to 2.644)
   * - slice
     - memories early (ns)
     - 0.759 to 0.840
     - 0.721 to 0.839
     - 0.741 to 0.844
   * - slice
     - setup / hold (ns)
     - +0.309 / +0.025
     -
     - +0.414 / +0.036
   * - top
     - spread (ns)
     - 0.133
     - 0.181 (3.415 to 3.595)
     - 0.195 (3.391 to 3.586)
   * - top
     - memories early (ns)
     - 0.851, 0.751
     - 1.024, 0.924
     - 1.036, 0.935
   * - top
     - setup / hold (ns)
     - +0.808 / +0.082
     -
     - +0.898 / +0.070
   * - ECO'd slice
     - spread (ns)
     - 0.130
     - 0.165 (2.580 to 2.745)
     - 0.164 (2.572 to 2.736)
   * - ECO'd slice
     - memories early (ns)
     - 0.788 to 0.871
     - 0.795 to 0.907
     - 0.797 to 0.912
   * - ECO'd top
     - spread (ns)
     - 0.138
     - 0.166 (3.564 to 3.730)
     - 0.180 (3.534 to 3.714)
   * - ECO'd top
     - memories early (ns)
     - 0.820, 0.818
     - 0.937, 0.935
     - 0.952, 0.950
   * - ECO'd slice / top
     - setup / hold (ns)
     - +0.157 / +0.028, +0.602 / +0.088
     -
     - +0.258 / +0.038, +0.606 / +0.078

After: the first layouts of commit 8ee662b and the ECO'd layouts of commit
b2fb318. The flow's column is ``make clock-check`` and ``make
eco-clock-check``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Figure
     - Flow
     - Sign-off
     - Target
   * - slice
     - spread (ns)
     - 0.131 (2.336 to 2.466)
     - 0.130 (2.322 to 2.452)
     - <= 0.15
   * - slice
     - memories early (ns)
     - 0.746 to 0.843
     - 0.736 to 0.831
     - 0.7 to 0.9
   * - slice
     - setup / hold (ns)
     - +0.050 / +0.022
     - +0.167 / +0.014
     - >= 0
   * - top
     - spread (ns)
     - 0.136 (3.159 to 3.295)
     - 0.139 (3.136 to 3.275)
     - <= 0.15
   * - top
     - memories early (ns)
     - 0.755, 0.761
     - 0.764, 0.770
     - 0.7 to 0.9
   * - top
     - setup / hold (ns)
     - +0.580 / +0.029
     - +0.667 / +0.034
     - >= 0
   * - flat
     - insertion delay; slices' mean less the top's (ns)
     - 3.295; -0.088
     - 3.275; -0.086
     - <= 3.846; within 0.15
   * - ECO'd slice
     - spread (ns)
     - 0.145 (2.452 to 2.596)
     - 0.147 (2.441 to 2.587), extraction as sign-off's
     - <= 0.15
   * - ECO'd slice
     - memories early (ns)
     - 0.781 to 0.840
     - 0.770 to 0.836, extraction as sign-off's
     - 0.7 to 0.9
   * - ECO'd slice
     - setup / hold (ns)
     - +0.075 / +0.032
     - +0.129 setup, extraction as sign-off's
     - >= 0
   * - ECO'd top
     - spread (ns)
     - 0.120 (3.311 to 3.432)
     - 0.123 (3.289 to 3.412), extraction as sign-off's
     - <= 0.15
   * - ECO'd top
     - memories early (ns)
     - 0.757, 0.770
     - 0.766, 0.781, extraction as sign-off's
     - 0.7 to 0.9
   * - ECO'd top
     - setup / hold (ns)
     - +0.292 / +0.029
     -
     - >= 0
   * - ECO'd, flat
     - insertion delay; slices' mean less the top's (ns)
     - 3.432; -0.083
     -
     - <= 3.846; within 0.15

The flow and sign-off now agree on the spread within 0.001 and 0.003 ns on
the first layouts, and within 0.002 and 0.003 ns on the ECO'd ones. The
latest register differs by 0.009 to 0.020 ns, the flow reading later, as its
heavier capacitance on clock nets makes it, and the memories by up to
0.012 ns. The routed balance's own log ends each level with its spread (``CLOCK
clk at the end``): slice 0.131 ns, top 0.136 ns.

Other checks on these layouts: ``make check`` passes, with the slice's cells
at 65.7% of its rows; ``make flow-check`` passes; ``make
clock-check-selftest`` fails its four bad inputs as it must, the nominal
extraction refused with ``cse_slice.slow.spef is not the slow copy of the
extraction``; ``make eco-budget`` passes, slice 780 of 41,210 instances
(1.89%), top 111 of 37,451 (0.30%), no banned cell left. ``make
flat-timing`` on sign-off's parasitics of the first layouts passes: func
setup +0.166 ns at slow, hold +0.018 ns at fast.

Global-route overflow is not zero. In the slice the first route leaves two
gcell edges 2 tracks over their adjusted capacity and the route after the
hold repair one (its congestion report holds one marker); at the top the
first route's report holds two edges 1 track over. The router reports free
tracks on each, and detailed routing ends with no violation at either level.
Release 1.1 ended with none after the hold repair.

On the way
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Via resistance and the slow copy alone (commits 0e270c8, f404d77)
     - clock check passes at both levels; flat, the slices' registers'
       mean 0.099 ns after the top's with the fixed slice trim; ECO'd slice
       setup -0.017 ns on the flow's extraction
   * - Routed repair setup margin 0.15 ns instead of 0.05
     - slice +0.128 ns; the ECO'd slice ended at -0.164 ns on the same long
       net; the slices' mean 0.239 ns after the top's; taken back
   * - Slice clock pins on a branch of their own at the top, with and without
       a delay at the root of the top's tree
     - the slices' pins were reached 1.16 ns late and the top's registers had
       to be trimmed up 1.6 ns (top setup -0.048 ns); with the delay the
       estimates misjudged the branch by 0.38 ns and six slice trims
       followed; taken back
   * - Tree cells and registers locked around each legalization of the
       routed stage
     - slice 0.131 and 0.135 ns against 0.122 ns without; the changed slice
       views led the top's tree builder to a 3.8 ns tree, and one build
       reached 4.1 ns flat against the half period; taken back
   * - Five balance rounds in the slice
     - the spread read 0.128, 0.130 and 0.133 ns at the starts of rounds
       three to five; the slice keeps three
   * - The kit's via resistance set on the database alone, so that the
       estimates keep the platform's
     - release 1.1's placement came back, but the extractors parted further:
       the ECO'd slice read 0.141 ns in the flow and 0.160 ns by sign-off's
       extraction; taken back
   * - The layout program's setup repair with buffering in the ECO
     - it also changed the clock tree: slice skew 0.137 to 0.243 ns, setup
       -0.514 ns; taken back
   * - Far loads buffered on every round, split buffers included
     - ECO'd slice setup -1.586 ns, skew 0.296 ns; replaced by one split
       of each net
   * - The balance run again in the ECO's later rounds
     - ECO'd slice spread ran to 0.285 ns; taken back
   * - One more balance round after the ECO's repair rounds, on commit
       b2fb318
     - the ECO'd slice went from 0.145 to 0.142 ns with 118 trims and its
       setup from +0.075 to +0.044 ns; the ECO'd top, started from the new
       slice views, ended at 0.142 ns instead of 0.120; taken back
   * - The ECO of commit 8ee662b through sign-off
     - ``eco_cse_slice`` +0.042 / +0.017 ns, spread 0.147 ns; ``eco_uvira_cse``
       failed its slack check: ``min_period/func/slow_1p08V_125C: -0.02988 ns
       (at least 0), u_slice0/clk``, since the ECO'd slice's view carried its
       -0.030 ns as a minimum period of 7.722 ns; spread 0.137 ns. Commit
       b2fb318 split the net and brought the view to 7.617 ns

Not run, and open
-----------------

- No sign-off run on the ECO'd layouts of commit b2fb318, nor ``make
  eco-flat-timing``, which reads sign-off's parasitics; the top's minimum
  period against the new slice view was checked in the timer only (+0.07 ns).
- The ECO'd slice's spread leaves 3 ps to the bound on sign-off's
  extraction, and the flow's extractor reads single branches up to 0.02 ns
  apart from sign-off's.
- The top's tree builder balances against the slice's own tree from the
  slice's view, and its latency moved between 2.97 and 3.81 ns (its own
  estimate) over builds that differed only in the slice.
- The slice's setup at sign-off fell from +0.414 to +0.167 ns, and its flow
  setup reads +0.050 ns, since every stage now estimates with the kit's via
  resistance.
- Global-route overflow, as above.
- ``make equivalence THREADS=4`` and ``make eco-equivalence THREADS=4``
  proved all four final netlists equal to the RTL (exit 0); the ECO'd
  netlists there are those of commit b2fb318.
- Design review row R5.1, the README's targets and the release notes are
  not updated here.
