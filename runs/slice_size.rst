Slice size at first synthesis
=============================

The first full synthesis of the slice, at the real clock with registers kept, gave
about twice the cells that the plan counted on. The floorplan derives the slice's
height from the synthesized cell area, so the slice came out much taller than the
plan's 1,700 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - LANES = 1
     - LANES = 2, first
     - LANES = 2, latest
   * - Cells after synthesis, macros included
     - 27,000
     - 36,042
     - 54,472
     - 51,292
   * - Registers
     -
     - 5,068
     - 7,625
     - 7,070
   * - Standard-cell area after synthesis, macros left out (um2)
     - 459,000
     - 533,347
     - 808,797
     - 755,319
   * - Slice outline (um)
     - 860 x 1,700
     -
     - 861.12 x 2,759.40
     - 861.12 x 2,634.66

The latest column is the RTL of the placement record (``placement.rst``); the counts
come from ``make counts``, which synthesizes the slice with the package's sizing
parameter set to 1 and to 2 in a build-time copy.

The largest parts of the two-lane slice, from an early synthesis of the slice's
modules that kept their borders: the two complex multipliers (6,200 cells each), the peak search (3,400), the
capture slots (8 x 520) and the capture module (3,800), the nonlinear unit (4,200),
the power estimate (2,600), the two butterflies (2,350 each) and the two bank
pipelines (2,000 each).

Placement
---------

The slice went through floorplan, grid, scan swap, global placement, scan stitching
and detailed placement at 7.692 ns:

::

    FLOORPLAN cells 809112 um2, scan adds 110678, final estimate 1057759, rows needed 1602665
    FLOORPLAN band lane0 share 0.411 rows 203 from 124.74 to 892.08
    FLOORPLAN band accumulator share 0.352 rows 174 from 1213.38 to 1871.10
    FLOORPLAN band lane1 share 0.237 rows 117 from 2192.40 to 2634.66
    SCAN chain 0 clock clk flops 1906   (chains 1 to 3: 1906, 1906, 1907)
    TIMING global_place wns -2.178 tns -54.867 hold -0.709
    TIMING repair_timing wns -0.113 tns -0.541 hold -0.676
    PLACED cells 957602 um2, rows 1607987 um2, utilization 59.6%, die 861.12 x 2759.40 um
    TIMING detail_place wns -0.089 tns -0.468 hold -0.664

The remaining setup misses are all reads of the 512x64 banks into their capture
flops (6.75 ns from clock to output, 0.44 ns of scan-flop setup). The hold misses are
the memories' input hold. Both are what the early memory clock at clock tree
synthesis is for; neither is repaired at placement.

Consequence for the outline
---------------------------

Four such slices in a row make the die 3,474.72 um wide, and the slices alone make
it over 2,660 um tall, so the outline cannot reach 1.5:1 (1.12:1 as placed).
Keeping 66% and four slices in a row, 1.5:1 needs either about 480,000 um2 of
synthesized slice cells (60% of today's) with the 861 um slice, or slices about
1,020 um wide with rows beside the macros outside the 38 um channels (die about
4,120 x 2,750 um, 11.3 mm2). LANES = 1 fits the outline but halves the frame rate
that the throughput target needs. This is not decided here.
