Congestion at the channel mouths
================================

A global route of the placed slice, with the adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 above, had found 11% of the die over capacity, up to 207%
where the side channels meet the accumulator band. All runs below are the
slice alone, judged at global route, with the RTL of the day (the slice's cells
changed between runs by a few percent as the area reductions landed).

Cause
-----

The congestion map showed the overflow in the channels and the rows beside
them, all along the back-to-back macro pairs (lane 0 macro A with bank 0, and
bank 1 with lane 1 macro B), almost all of it vertical. Counting the nets whose
pins lie on both sides of each macro pair gave the demand:

::

    CUT y=732.45 nets 442        (lane 0 macro A, bank 0)
    CUT y=887.51 nets 482
    CUT y=1452.91 nets 421       (bank 1, lane 1 macro B)
    CUT y=1607.97 nets 417

The plan counted about 250 signals on 312 tracks at the busiest cut. The
measured 480 nets are more than the two 38.32 um channels carry at any
adjustment. The placement showed why: the slice control and peak logic settle
in lane 1's band by their north pins, and lane 1's butterfly and write data in
the accumulator band, so lane 1's own wires cross the macros:

::

    REGS accband lane1 602      REGS lane1band lane1 251
    REGS lane1band ctrl 484     REGS lane1band acc 458

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Die above 100%
   * - A
     - 38.32 um channels, strips of rows beside the macros (as derived)
     - 14,600
     - 3.6%
   * - B
     - A, with every cell fenced into its band by the nearest named register
     - 48,492
     - 28.9%
   * - C
     - A, with the fence bands chosen by the majority of each cell's links
     - 30,163
     - 15.8%
   * - D
     - 76.8 um channels, no strips
     - 4,074
     - 0.1%
   * - F
     - 86.4 um channels
     - 509
     - 0.0%
   * - F, by region
     - F, with channels wire-only (0.15 on every layer) and rows at 0.65 and 0.5
     - 348
     - 0.0%
   * - G
     - F, with half-density blockages 40 um deep at the band edges by the channels
     - 356
     - 0.0%
   * - H
     - F, by region, with 12 um of every band kept free of cells in front of
       each channel (mouth clearance)
     - 39
     - 0.1%
   * - I
     - H, with 24 um of mouth clearance and rows in front of every macro pin
       edge kept to 60% for 30 um
     - 10
     - 0.0%

Fencing the bands (B, C) kept each lane in its band but sent the shared
capture and control logic to one side, and both overflowed far more; the fences
also stop the placer's own repair, which left -4.8 ns after placement. A second
try with fences on the wide channels of run I gave 1,177 tracks and -0.06 ns
after repair, so fences were dropped.

Fix
---

The channels are 86.4 um wide (180 tracks a layer), which gives the
measured crossing the plan's ratio of signals to tracks. The floorplan keeps
24 um of each band free of cells in front of each channel mouth and fills the
30 um in front of each macro pin edge to at most 60%. Global routing takes
0.65 on Metal2 and 0.5 on Metal3 in the rows and 0.15 in the channels, their
mouths and on the upper layers, since the channels hold no pins. The slice is
then 958.08 um wide, the derived width for its cells is less, so it has no
strips beside the macros.

At the top, the band's logic crowded the middle of the band and overflowed
Metal3 (2,514 tracks, 1,827 of them on Metal3). Spreading it at a placement
density of 0.5 raised the wire demand by 27% and the overflow to 3,033. With the
top's rows 40% used, its rows take 0.5 on Metal2 and 0.3 on Metal3, which left
3 tracks.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After (66% slice utilization)
   * - Slice, overflow at global route
     - 11% of the die, up to 207%
     - 95 tracks on 65 gcell edges, each with free tracks, 0.03% of demand
   * - Top, overflow at global route
     - 2,514 tracks
     - 3 tracks
   * - Router violations after detailed routing
     - not routed
     - 0 at both levels

At 60% slice utilization the slice's overflow was 5 to 10 tracks; at the
specification's 66% it is 95. The remaining edges lie in the accumulator and
lane 1 bands in front of the bank pin edges, where lane 1's multiplier and the
peak search cross (nets ``u_multiplier.result_*`` and ``u_peak.stage_data``).
Keeping the pin edges to 50% over 40 um gave 112 tracks, no better, and was
dropped. Global routing therefore did not reach zero overflow at the slice. We routed in
detail anyway because every over-full edge had free tracks, and the router
closed with no violation at both levels. Moving lane 1's logic back into its
band needs the slice's register and peak pins to leave lane 1's rows, which
the floorplan's pin plan does not allow today.

Mouth corners and the peak search's band (layouts of commit e1fbc5f)
---------------------------------------------------------------------

The congestion report of the slice at 66.5% (95 tracks) put 49 of its 65
over-full edges at horizontal crossings 7 to 22 um inside the east channel's
mouths, 0 to 64 um into the accumulator band above bank 0 and below bank 1,
and into lane 1's band above its B macro. The nets there were lane 1's write
data and multiplier results, the accumulator's read data and the peak
search's stage registers, all turning from the channel into the band's first
rows, where Metal3 had half its tracks taken by pin access. The floorplan now
fills the first 60 um of band rows beside each mouth, 48 um wide at each
macro corner, to at most 40%. That gave 52 tracks, and the edges left were
those of lane 1's butterfly in the accumulator band, as before.

The peak search's rank then added 19,247 um2 of cells, all counted into the
accumulator band, whose rows grew from 101 to 107 while lane 1's fell from
76 to 73. The placer had put three quarters of the peak search's registers
in lane 1's band, by its stream pins on the north edge, and overflow rose to
254 tracks, nearly all of it vertical in lane 1's band and its channel. The
band shares now count the peak search into lane 1's band (accumulator 66
rows, lane 1 114 rows), which brought the overflow to 10 tracks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Slice cells (um2, synthesis)
     - Utilization
     - Overflow at global route
   * - Commit 90ba97d (signed off)
     - 552,307
     - 66.5%
     - 95 tracks
   * - Mouth corners at 40%
     - 552,307
     - 66.5%
     - 52 tracks
   * - Peak search's rank, old band shares
     - 571,570
     - 68.2%
     - 254 tracks
   * - Peak search in lane 1's band
     - 571,570
     - 68.0%
     - 10 tracks
   * - Rank at bin 127, setup margins (commit e1fbc5f)
     - 572,035
     - 68.9%
     - 74 tracks

The last row is the layout that was signed off again. The bin-127 change
added 663 um2, and the setup repair behind the tree, now with a 0.3 ns
margin against the extraction's shortfall, upsized lane 1's multiplier paths;
together they moved the placement, and 74 tracks of overflow came back on 59
gcell edges, none of them short of tracks by the global router's count. The
detailed router closed with no violation. The overflow was not brought to zero: the last cells
moved in lane 1's band, and the slice at 68.9% has no rows to give them. The
top's global route ends with 7 tracks on 7 edges.
