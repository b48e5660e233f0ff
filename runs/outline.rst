Outline from the aspect-ratio rule
==================================

Both levels were placed at 861.12 um slices, the width of the macro stack and
its two channels. With the cells that the RTL then had, the slices came out
2,634.66 um tall and the top 3,474.72 x 3,092.04 um, 1.12:1 against the
required 1.5:1 to 1.6:1.

The floorplan now derives the outline. It sizes each level's rows from its
synthesized netlist, tries slice widths upward from 861.12 um in steps of two
sites, and takes the first whose die reaches 1.5:1. A wider slice keeps its
macros in the middle and gains a strip of rows on each side, outside the
channels. The slice pitch holds a whole number of TopMetal1 strap pitches, so
the strap pitch follows the slice width (84.00 to 87.12 um) and the channel
between slices takes the rest. The slice's floorplan reads the top's netlist for
the top's cell area and foresees the top's outline, which the top's floorplan
then builds from the slice's abstract.

The rule was run on two cell areas: the RTL of the first placement of both
levels (the slice's cell area given to the floorplan) and the RTL after the
first area reductions, which then went through detailed placement at both
levels and the floorplan check.

::

    FLOORPLAN cells 602237 um2, scan adds 83941, final estimate 789106, rows needed 1195615
    FLOORPLAN top cells 499858 um2, scan adds 78701, final estimate 665343, rows needed 1008096
    FLOORPLAN slice 940.80 x 2090.34 um, side strips 39.84 um, area 1.967 mm2
    FLOORPLAN top foreseen 3807.84 x 2525.04 um, aspect 1.508, area 9.615 mm2, slice pitch 955.68, channel 14.88, strap pitch 86.88
    FLOORPLAN top 3807.84 x 2525.04 um, area 9.615 mm2, aspect 1.508, slice pitch 955.68, channels 14.88 um, strap pitch 86.88, band rows 71

    CHECK utilization              PASS  60.3% of 1197976 um2 rows, allowed 54.4% to 68.0% at this stage
    CHECK outline                  PASS  940.80 x 2090.34 um, 1.967 mm2, portrait, side strips 39.84 um, macros centred yes
    CHECK slice_utilization        PASS  each of the 4 slices 60.3%, 721841 um2 cells in 1197976 um2 rows
    CHECK outline                  PASS  3807.84 x 2525.04 um, die 9.615 mm2, aspect 1.508, range 1.50 to 1.60
    CHECK slice_channels           PASS  4 slices in one row, widest channel 14.88 um, limit 20

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - First RTL, derived
     - Reduced RTL, derived and placed
   * - Slice cells after synthesis (um2)
     - 755,612
     - 755,612
     - 602,237
   * - Slice (um)
     - 861.12 x 2,634.66
     - 992.64 x 2,256.66
     - 940.80 x 2,090.34
   * - Die (um)
     - 3,474.72 x 3,092.04
     - 4,016.64 x 2,676.24
     - 3,807.84 x 2,525.04
   * - Aspect ratio
     - 1.124
     - 1.501
     - 1.508
   * - Die area (mm2)
     - 10.74
     - 10.75
     - 9.62
   * - Slice utilization at placement
     - 59.8%
     -
     - 60.3%

The middle column comes from the floorplan stage alone, with the earlier cell
area given to it; it was not placed. Setup at placement on the reduced RTL was
+0.367 ns at the slice and +0.576 ns at the top, with ideal clocks and hold not
repaired (-0.719 and -0.214 ns).

The step of two sites in width moves the aspect ratio by about 0.003, and the
height snaps to rows, so the derived die lands between 1.500 and 1.510. The RTL
is still shrinking, and every run derives the outline afresh; it is fixed at
RTL freeze.
