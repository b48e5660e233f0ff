Slice area by class
===================

Release 1.0 places 728,694 um2 of standard cells in the slice's 1,057,490 um2
of rows, 68.9% where release 1.1 aims at 66%. To see where the area goes, we
split the routed slice's cells into classes by unit and by the flow step that
added them.

We read the release 1.0 slice layout (final.odb and the synthesized netlist of
the same run, built by the flow of commit cc68e4d, which is the same as the
current main's) with::

   make area-breakdown DB=<release 1.0>/final.odb NETLIST=<release 1.0>/cse_slice.v

The same command on the databases of scan swap, global placement, detailed
placement and clock tree gives the stage at which each class appears. Each run
took 0.8 s. The routing stages' own databases were not kept, so what routing
adds is seen only in final.odb.

How the classes are formed
--------------------------

- Registers keep their hierarchical names, so they go to their unit by name.
  The 21 clock gates are counted with their unit's registers.
- Synthesized combinational cells (``_NNNN_``) carry no unit name. Each one is
  given to the unit of the nearest register or memory in its fanout cone. We
  walk back from register D, SCD and SCE pins, clock gate enables and memory
  inputs, one level of cells at a time, and the first endpoint to reach a cell
  takes it. Flow-inserted cells are walked through but keep their own class.
  Logic that reaches only output ports would go to ports, and none does.
- A synthesized cell counts at its size in the synthesized netlist. The scan
  swap row holds the scan flop's area less that of the flop it replaced, and
  the setup sizing row holds the rest of the change under the same instance
  name. The rows therefore add up to the layout.
- Flow-inserted cells are classed by the prefix of their names. Tie cells are
  classed by their master, since the tie repair names them after the pin they
  drive.
- Each rebuffer is followed back through single-input cells to its net's
  source: the tie-high cell, the tie-low cell, the ``scan_en`` port, or logic.

The script fails if the classes do not sum to the layout's standard cells
within 0.1 um2, or if an input is missing. Areas are the cells' outlines. For
the synthesized netlist they give 572,229 um2, where the synthesis report's
Liberty areas give 572,035 um2.

Results
-------

The scan swap and setup sizing rows count the cells that changed, which the
total does not count again.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share of rows
     - Appears at
   * - lane 0, registers
     - 907
     - 44,412.9
     - 4.20%
     - synthesis
   * - lane 0, logic
     - 7,079
     - 68,045.4
     - 6.43%
     - synthesis
   * - lane 1, registers
     - 907
     - 44,409.3
     - 4.20%
     - synthesis
   * - lane 1, logic
     - 6,967
     - 67,265.3
     - 6.36%
     - synthesis
   * - accumulator without peak search, registers
     - 850
     - 41,607.8
     - 3.93%
     - synthesis
   * - accumulator without peak search, logic
     - 1,938
     - 18,089.6
     - 1.71%
     - synthesis
   * - peak search and rank, registers
     - 746
     - 36,552.9
     - 3.46%
     - synthesis
   * - peak search and rank, logic
     - 4,344
     - 39,299.9
     - 3.72%
     - synthesis
   * - front end, registers
     - 540
     - 26,492.1
     - 2.51%
     - synthesis
   * - front end, logic
     - 5,687
     - 55,039.8
     - 5.20%
     - synthesis
   * - capture, registers
     - 1,122
     - 54,747.7
     - 5.18%
     - synthesis
   * - capture, logic
     - 2,591
     - 23,365.8
     - 2.21%
     - synthesis
   * - control, registers
     - 281
     - 13,765.9
     - 1.30%
     - synthesis
   * - control, logic
     - 1,022
     - 9,371.4
     - 0.89%
     - synthesis
   * - register block, registers
     - 210
     - 10,287.6
     - 0.97%
     - synthesis
   * - register block, logic
     - 703
     - 6,481.0
     - 0.61%
     - synthesis
   * - ports, logic
     - 0
     - 0.0
     - 0.00%
     -
   * - scan swap (area added)
     - 5,542
     - 80,443.2
     - 7.61%
     - scan swap
   * - setup sizing (area added)
     - 1,198
     - 1,745.5
     - 0.17%
     - global placement, mostly clock tree
   * - clock tree
     - 1,543
     - 25,153.0
     - 2.38%
     - clock tree, 136 cells in routing
   * - hold buffers
     - 894
     - 8,616.6
     - 0.81%
     - detailed placement, 600 cells in routing
   * - rebuffers on the tie-high net
     - 985
     - 6,568.1
     - 0.62%
     - global placement
   * - rebuffers on the tie-low net
     - 2
     - 23.6
     - 0.00%
     - global placement
   * - rebuffers on scan_en
     - 1,038
     - 9,708.9
     - 0.92%
     - global placement
   * - rebuffers on other nets
     - 3,123
     - 24,356.5
     - 2.30%
     - global placement, 492 cells at clock tree
   * - fanout buffers
     - 199
     - 1,578.5
     - 0.15%
     - detailed placement
   * - capacitance buffers
     - 24
     - 188.7
     - 0.02%
     - detailed placement
   * - slew buffers
     - 28
     - 272.2
     - 0.03%
     - detailed placement
   * - input port buffers
     - 74
     - 978.0
     - 0.09%
     - detailed placement
   * - output port buffers
     - 111
     - 805.6
     - 0.08%
     - detailed placement
   * - tie cells
     - 1,243
     - 9,021.2
     - 0.85%
     - detailed placement
   * - total
     - 45,158
     - 728,693.9
     - 68.91%
     -

Synthesized registers and logic come to 559,234 um2 (52.9% of rows) and the
flow adds 169,460 um2 (16.0%). No cell falls outside the classes, and no
cell of the split or wire prefixes is present. The repair at global placement
also removed 1,417 synthesized buffers and inverters (11,393 um2), and 1,697
cells (12,995 um2) are gone by the clock tree stage, two of them the
synthesized tie cells. Those cells are in no row. At global placement the
rebuffers are 5,104 cells and 36,992 um2.

The total at each stage, from the same script:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Area (um2)
     - Share of rows
   * - scan swap
     - 37,591
     - 652,672.3
     - 61.72%
   * - global placement
     - 41,278
     - 678,300.7
     - 64.14%
   * - detailed placement
     - 42,360
     - 685,611.0
     - 64.83%
   * - clock tree
     - 44,419
     - 721,566.9
     - 68.23%
   * - final
     - 45,158
     - 728,693.9
     - 68.91%

Causes and recovery
-------------------

- Unit registers and logic are the RTL as synthesized. Only changes to the RTL
  or to the synthesis recover them, and the lanes (224,133 um2 for both) and
  the front end (81,532 um2) are the largest.
- The scan swap turns every dfrbpq into an sdfrbpq, 14.5 um2 more per register
  and 80,443 um2 in all, the largest class that the flow adds. The library has
  no smaller scan flop and full scan is required, so only fewer registers
  recover it.
- Setup sizing is the repair's resizing of synthesized cells. It stands at
  +29 um2 after global placement and -289 um2 after detailed placement, and
  the setup repair at the clock tree stage brings it to +1,746 um2. Downsizing
  cells with slack to spare after routing could take back part of it.
- The clock tree is 288 tree buffers and 1,093 leaf buffers (23,614 um2), built
  to the kit's fanout limit of 8 on clock nets, with 131 balance trims and 31
  memory clock buffers. A higher leaf fanout, where the clock slew limit allows
  it, would need fewer leaf buffers.
- Hold buffers are delay cells for the fast corner's hold with its 50 ps
  uncertainty, 294 of them by the clock tree stage and the rest in routing. A
  tree with less skew between launching and capturing registers would need
  fewer of them.
- The timing-driven global placement buffers the tie-high net that drives
  RESET_B on all 5,542 registers (1,045 cells, 7,015 um2) to the fanout limit
  of 8, though no register uses its asynchronous reset. A constant needs no
  buffering, so keeping the repair off this net would recover about 6,500 um2
  with a few tie cells left to drive the pins.
- The tie-low net to the memories' test pins got 216 rebuffers (1,555 um2) at
  global placement, and the tie repair at detailed placement replaced them.
  Nothing is left to recover there.
- Scan enable reaches every register, and global placement gave it 1,086
  rebuffers (8,254 um2) for the fanout limit of 8. It switches only between
  shift at 25 MHz and capture, so a higher fanout limit on this net alone would
  let fewer and larger buffers drive it.
- Other nets over the fanout limit of 8 got 2,757 rebuffers (20,169 um2) on
  1,304 source nets at global placement, and the setup repair at the clock
  tree stage added 492 more under the same prefix. A fanout limit set from
  the slew and capacitance limits rather than the library's default of 8
  would leave most of these nets to the synthesized buffering.
- Fanout, capacitance and slew buffers come from the electrical repair at
  detailed placement and are too small to pursue.
- Every switching port gets a buffer at detailed placement. The hold repair
  later turned the input buffers into delay cells, which raised them from 584
  to 978 um2. The outputs are registered, so output buffers could be left out
  where the port budget allows.
- The tie repair gives every tied memory pin (A_BM, A_DLY, A_BIST_*) a tie
  cell of its own, 1,238 cells and 8,985 um2. The other 5 drive the roots of
  the rebuffer trees. One tie cell for each group of neighbouring pins of a
  memory would recover most of the 8,985 um2.

Not checked here: the routing stages' databases, which were not kept, and the
current flow's own layout, which was not rebuilt. ``make check-selftest`` now
runs the script on a missing database and expects ``AREA FAIL missing input``.
Only that step of the self test was run, and it failed as expected.

Release 1.1
-----------

The same split of the release 1.1 slice (commit 5784af8, runs/area_recovery.rst),
beside release 1.0, in um2. The clock gates that synthesis adds have synthesized
names, so the logic of their enables reaches no unit's register and is counted
apart. The repair after detailed placement names its buffers by cause (slew,
capacitance, fanout), where the placement's own repair named them all
rebuffer, so those rows are best read together: buffers on logic nets fell
from 26,397 to 23,353 um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - lane 0, registers
     - 44,413
     - 43,511
   * - lane 0, logic
     - 68,045
     - 67,229
   * - lane 1, registers
     - 44,409
     - 43,508
   * - lane 1, logic
     - 67,265
     - 67,889
   * - accumulator, registers
     - 41,608
     - 41,608
   * - accumulator, logic
     - 18,090
     - 13,207
   * - peak search, registers
     - 36,553
     - 34,637
   * - peak search, logic
     - 39,300
     - 32,200
   * - front, registers
     - 26,492
     - 26,374
   * - front, logic
     - 55,040
     - 51,690
   * - capture, registers
     - 54,748
     - 53,180
   * - capture, logic
     - 23,366
     - 23,056
   * - control, registers
     - 13,766
     - 13,766
   * - control, logic
     - 9,371
     - 8,696
   * - register block, registers
     - 10,288
     - 10,288
   * - register block, logic
     - 6,481
     - 6,194
   * - logic reaching no register (enables of added clock gates)
     - 0
     - 4,327
   * - scan swap (added)
     - 80,443
     - 78,861
   * - setup sizing (added)
     - 1,746
     - 889
   * - clock tree
     - 25,153
     - 27,757
   * - hold buffers
     - 8,617
     - 7,142
   * - placement buffers on the tie-high net
     - 6,568
     - 0
   * - placement buffers on scan_en
     - 9,709
     - 4,438
   * - placement and setup buffers on logic nets
     - 24,356
     - 9,605
   * - fanout buffers
     - 1,578
     - 3,190
   * - capacitance buffers
     - 189
     - 1,167
   * - slew buffers
     - 272
     - 9,391
   * - input port buffers
     - 978
     - 1,009
   * - output port buffers
     - 806
     - 807
   * - tie cells
     - 9,021
     - 6,060
   * - total
     - 728,694
     - 691,684
