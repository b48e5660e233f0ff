RTL freeze and the measured outline
===================================

The RTL is frozen at commit ca8c68b. Its last changes, each from a report or
a failing test: the AHB slave keeps ``ahb_hreadyout`` high through the reset
release (commit ee3a305; the bench's idle-bus check failed all ten runs
without it), and the dwell sequencer holds its per-carrier flags in packed
vectors (commit ca8c68b; sign-off's RTL comparison failed on the unpacked
arrays). From here an RTL change needs a reason from a report, a review or a
failing test.

Measured areas
--------------

Synthesis of the frozen RTL at the slow corner, before scan (the floorplan
prints these figures on every run):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Standard-cell area (um2)
     - Scan adds (um2)
     - Final estimate (um2)
     - Rows needed at 66% (um2)
   * - slice
     - 36,027 (with 6 SRAMs)
     - 552,307
     - 77,990
     - 693,327
     - 1,050,495
   * - top, own
     - 31,497 (with 2 SRAMs and the 4 slices)
     - 500,290
     - 78,730
     - 636,922
     - 965,034

The outline
-----------

The floorplan section of the specification derives the outline from these
areas: 66% slice utilization, channels between slices of at most 20 um and an
aspect ratio between 1.5:1 and 1.6:1 with the smallest die. The least slice
width (958.08 um, the macro stack and its channels) already gives more than
1.5:1, so it is taken:

::

    FLOORPLAN slice 958.08 x 1995.84 um, side strips 0.40 um, area 1.912 mm2
    FLOORPLAN top 3872.64 x 2422.98 um, area 9.383 mm2, aspect 1.598, slice pitch 971.52, channels 13.44 um, strap pitch 88.32, band rows 66

On the final layouts built at commit 90ba97d, the floorplan check reads:

::

    CHECK slice_utilization        PASS  each of the 4 slices 66.5%, 702944 um2 cells in 1057490 um2 rows
    CHECK outline                  PASS  3872.64 x 2422.98 um, die 9.383 mm2, aspect 1.598, range 1.50 to 1.60
    CHECK slice_channels           PASS  4 slices in one row, widest channel 13.44 um, limit 20

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Slice outline
     - 958.08 x 1,995.84 um, 1.912 mm2
   * - Die outline
     - 3,872.64 x 2,422.98 um, 9.383 mm2
   * - Aspect ratio
     - 1.598:1
   * - Channels between slices
     - 13.44 um
   * - Slice utilization, routed
     - 66.5%
