Clock trees and the early memory clock
======================================

Both levels build their trees after detailed placement. The memories' clock
pins are taken off the clock first, so the tree balances the registers alone;
they then hang on a branch of their own from the clock port: a buffer by the
port and one at each memory. Small buffers go in ahead of the branch, and then
ahead of each memory's own buffer, until every memory is clocked 0.8 ns (within
0.1 ns) before the registers' mean arrival at the slow corner. The constraints
are read again behind the tree, so port budgets count from the registers' mean
arrival; setup is repaired, then hold with 0.1 ns of margin.

The leaves drive at most 8 pins, and no net of either level drives more than 8
(the kit's limit). The top's tree takes the slice's clock latency from the
slice's own timing views, written from the routed slice one corner a session:
its clock reaches the slices' pins about 2.2 ns before its own registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Tree buffers (clk)
     - 1,352
     - 1,039, and 22 for hclk
   * - Latency to the registers, slow corner (ns)
     - 2.30 to 2.40
     - 1.16 (slice pins) to 3.41
   * - Skew of the built tree (ps)
     - 102
     - 5.5 (hclk); clk counts the slice pins
   * - Memories earlier than the registers' mean, slow (ns)
     - 0.83 to 0.89
     - 0.88, 0.89
   * - Memories earlier than the registers' mean, fast (ns)
     - 0.19 to 0.40
     - 0.38, 0.40

Memory branch on extracted wires
--------------------------------

The routed wires of the branch's long nets moved the memories: on the layouts
of 08:26 (slice) and 15:14 (top), the clock check found the slice's memories
0.687 to 0.940 ns early and the top's 0.902 and 0.904 ns, four of them outside
0.7 to 0.9 ns. The detailed route stage now extracts the routed wires and,
where a memory stands more than 0.06 ns from 0.8 ns, adds trim buffers by its
leaf buffer (about 0.08 ns each) or takes out the trim buffer ahead of its
leaf, routes the changed nets, and measures again, for up to three rounds.
On the layouts of commit 9d08519 it took five edits in the slice and two at
the top, in one round each:

::

    cse_slice  CLOCK retrimmed slow registers' mean latency 2.273 ns, memories earlier by 0.765 0.766 0.747 0.805 0.851 0.784 ns
    uvira_cse  CLOCK retrimmed slow registers' mean latency 3.487 ns, memories earlier by 0.810 0.808 ns

Slack on the final layouts was unchanged in kind: setup +0.313 ns and hold
+0.051 ns in the slice, +0.551 and +0.057 ns at the top (flow figures).

Memory input hold before hold repair
------------------------------------

``build/flow/LEVEL/7_memory_hold.rpt`` lists each memory input's hold slack at
both corners right after the tree. With a balanced tree the slow corner's
memory hold of 0.8 to 1.07 ns failed by up to 0.67 ns at placement.

::

    slice  HOLD slow memory inputs 452, worst 0.079 ns, failing 0, before hold repair
    slice  HOLD fast memory inputs 452, worst -0.125 ns, failing 94, before hold repair
    top    HOLD slow memory inputs 86, worst -0.002 ns, failing 1, before hold repair
    top    HOLD fast memory inputs 86, worst 0.037 ns, failing 0, before hold repair

(The top's lines are from the layout built at commit 90ba97d; before the AHB
slave's change of commit ee3a305 they read 0.130 and 0.097 ns.)

At the fast corner the branch is only 0.19 to 0.40 ns early, less than the
memories' fast hold, so lane write data into the slice's frame macros still
fails there before repair. Worst of them:

::

    g_lane[0].u_lane.u_mem_b.u_macro/A_DIN[29]    1.257    1.132   -0.125 (VIOLATED)

Hold-repair cells
-----------------

Counted by cell type, at the tree (``7_hold_cells.rpt``) and in the final
layout (every ``hold*`` instance, with the repairs on global and extracted
routes), on the layouts built at commit 90ba97d:

.. list-table::
   :header-rows: 1

   * - Cell
     - Slice, at the tree
     - Slice, final
     - Top, at the tree
     - Top, final
   * - sg13g2_buf_1
     - 176
     - 511
     - 37
     - 37
   * - sg13g2_buf_2
     - 1
     - 12
     - 0
     - 0
   * - sg13g2_buf_4
     - 3
     - 1
     - 0
     - 0
   * - sg13g2_dlygate4sd1_1
     - 41
     - 26
     - 1
     - 1
   * - sg13g2_dlygate4sd2_1
     - 11
     - 89
     - 1
     - 1
   * - sg13g2_dlygate4sd3_1
     - 95
     - 204
     - 13
     - 14
   * - All
     - 327
     - 843
     - 52
     - 53

The plan's estimate for a balanced tree was 430 to 820 delay cells a slice. The
final slice holds 319 delay cells from hold repair (420 delay cells in all)
and the top 16 (17 in all), which the kit-update ECO will have to swap; most of the
later buffers come from the repairs on routed wires with 0.05 ns of margin.
The trial ECO on this database, which the design review asks for, was not run.

Register tree on extracted wires (layouts of commit e1fbc5f)
------------------------------------------------------------

The slice met its 0.15 ns skew bound at 0.141 ns on the layouts of commit
90ba97d, and a placement that differed only by four removed buffers gave
0.190 ns. Per-register arrivals on extracted wires showed why. The tree
builder balances on placement estimates, and once routed whole bands moved
against each other: lane 0's band, farthest from the clock port, came 0.05 to
0.06 ns early, and the capture slots of lane 1, whose registers the placer
had split across bank 1, came 0.03 to 0.06 ns late behind their clock gates.
Neither the tree builder's skew bound (0.08 ns gave 0.181 ns routed) nor a
clock wire estimate from the routed layers (0.224 ns) helped, so both were
dropped.

The detailed route stage now balances the register tree on extracted wires.
Every branch whose earliest register lies more than 0.12 ns before the
latest register gets trim buffers (``sg13g2_buf_2``, about 0.12 ns each
there) ahead of it, as high in the tree as its own latest register allows,
and down to single registers of a leaf otherwise. The trim buffers are routed
and the round repeats, three times at most. The four one-input buffers per
level that tied the RTL's scan outputs low, and drove nothing once the chains
were stitched, are now taken out by the scan stitch with their tie cells.

.. list-table::
   :header-rows: 1

   * - Level (slow corner)
     - Routed, before
     - Round 1
     - Round 2
     - Round 3
     - Trim buffers
     - Clock check, final
   * - Slice
     - 0.224 ns
     - 0.164 ns
     - 0.122 ns
     - (8 more)
     - 131
     - 0.121 ns, insertion 2.437 ns
   * - Top
     - 0.187 ns
     - 0.122 ns
     - 0.117 ns
     - none
     - 8
     - 0.117 ns, insertion 3.520 ns flat

The figures come from ``flow/detail_route.tcl``'s CLOCK lines and ``make
clock-check`` on the layouts of commit e1fbc5f. Every register target holds,
with 0.029 ns of margin in the slice. The flat check of the two levels'
means fails by 0.004 ns: the slices' registers come 0.154 ns before the
top's. The top's routed tree lands 0.116 ns later than its placement
estimate (3.340 against 3.456 ns), and a slice's registers at the top's drive
come 0.127 ns sooner than in the slice alone, whose constraints drive its
clock port through a weaker cell. This stands in signoff/pending.

Memory branch at the fast corner
--------------------------------

The memory branch is built and trimmed at the slow corner, where the
memories are clocked 0.76 to 0.85 ns before the registers' mean. At the fast
corner the same branch is only 0.19 to 0.33 ns early in the slice and 0.34
to 0.38 ns at the top (flow's CLOCK lines, commit e1fbc5f), because the
memories' own clock path scales less than the tree's buffers. Against the
memories' input hold at the fast corner, the slice's memory inputs before
hold repair read:

.. list-table::
   :header-rows: 1

   * - Level
     - Memory inputs
     - Worst hold before repair, slow
     - Worst hold before repair, fast
     - Failing at fast
   * - Slice
     - 452
     - +0.054 ns
     - -0.049 ns
     - 28
   * - Top
     - 86
     - +0.018 ns
     - +0.058 ns
     - 0

The slice's hold repair behind the tree added 236 cells, 62 of them delay
cells (29, 27 and 6 of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``),
and the top's 75, 17 of them delay cells. These are the cells that the
kit-update ECO must replace without delay cells, and the fast corner's small
earliness is what sets that repair.
