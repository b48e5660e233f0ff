Equivalence of the placed netlists with the RTL
===============================================

Each level's last netlist is written from its detailed placement database, after
the scan flops were swapped and the chains stitched, and is proved equal to a
reference written from the RTL. The scan outputs are removed from both sides, and
the scan enable and test mode are held at 0. At the top the four slices are black
boxes on both sides and are compared at their pins; the slice is proved at its own
level. The make targets and settings are described in ``tools/README.rst``.

Results
-------

The runs below used 4 threads. Times are the checker's own; writing the netlist and
the reference adds about 3 s per level.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Exit
     - Time
     - Memory
   * - Slice, flow's placed slice
     - 57,359 cells, 7,070 scan flops, 6 macros
     - 0 (equal)
     - 3.9 s
     - 274 MB
   * - Top, slices as black boxes
     - 34,934 cells, 5,422 scan flops, 4 slices and 2 macros
     - 0 (equal)
     - 12.7 s
     - 591 MB
   * - Self test, slice: one NAND2 made a NOR2
     - slice netlist above
     - 1 (difference, that gate named as the cause)
     - 36.1 s
     - 476 MB
   * - Self test, top: ``u_slice1`` pin ``pk_ready`` tied high
     - top netlist above
     - 1 (difference, that pin named as the cause)
     - 6.3 s
     - 284 MB

The top was run on its RTL before the classifier and refiners were committed,
through the same flow in a separate build folder, from a copy of the sources taken
once so that synthesis and the reference read the same files. The committed top
has not yet been checked; the top's target does that once the top's flow runs.

Unknowns in the reference
-------------------------

The first top run held the netlist to every value of the reference's unknowns. It
ended with no answer (exit 2) after 78 s, with ``own_wdata`` of both dwell
sequencers differing. The sequencer reads its shift table (``acc_shift``, 15 bits)
past its end, which the reference writes as unknown and synthesis fills with any
value. The job now lets such an unknown take any value, and the same netlist proved
equal in 6 s. The slice proves equal under either setting. The reference also
reports ``u_classifier.acc_shift`` as undriven, and out-of-range reads in the table
arbiter; each of these is accepted under this setting, so a fix in the RTL is
the way to remove them.

Failed runs
-----------

- A slice netlist placed before the lane's grid-tick change (the tick is now
  counted only while the lane has work) was compared with the changed RTL. The
  check ended with a difference (exit 1, 72 s) at ``A_ADDR[5]`` of lane 0's frame
  macro, with the lane's ``credit`` and ``grid_tick[0]`` among the suspects. After
  the slice was synthesized and placed again it proved equal.
- A top netlist synthesized while the refiner sources were still changing ended
  with no answer (exit 2, 79 s): 521 registers had no partner, the refiner's
  ``count`` among them. Taking one copy of the sources for both synthesis and the
  reference removed it.

Not checked
-----------

Glitches on clocks and resets, and crossings between the core and fabric clocks,
are not judged at the top, where the check runs with both clocks. The scan
path itself is held off; the scan shift simulation covers it. The flow stops at
detailed placement today, so the clock tree and routing netlists are not yet
compared.
