Equivalence of the final netlists with the RTL
==============================================

Each level's last netlist, the one the flow writes with its final layout after
clock tree, routing and fill, is proved equal to a reference written from the RTL.
Scan flops are swapped and the chains stitched by then. The scan outputs are
removed from both sides, and the scan enable and test mode are held at 0. At the
top the four slices are black boxes on both sides and are compared at their pins;
the slice is proved at its own level. The make targets and settings are described
in ``tools/README.rst``.

Results
-------

The runs below were made from a fresh clone of the committed design, with the
classifier and both refiners in the top, through the whole flow at 4 threads. The
flow and all four runs took 2 min 9 s. Times are the checker's own.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Exit
     - Time
     - Memory
   * - Slice, final netlist
     - 71,698 cells (28,303 fill), 5,373 scan flops, 374 hold delay cells, 6 macros
     - 0 (equal)
     - 4.8 s
     - 260 MB
   * - Top, final netlist, slices as black boxes
     - 113,223 cells (76,652 fill), 5,422 scan flops, 4 slices and 2 macros
     - 0 (equal)
     - 12.1 s
     - 595 MB
   * - Self test, slice: one NAND2 made a NOR2
     - slice netlist above
     - 1 (difference, that gate named as the cause)
     - 22.0 s
     - 307 MB
   * - Self test, top: ``u_slice1`` pin ``pk_ready`` tied high
     - top netlist above
     - 1 (difference, that pin named as the cause)
     - 6.6 s
     - 281 MB

Earlier runs compared the netlists written from detailed placement, before the
flow reached routing. They gave the same results: the slice equal in 3.9 s, the
top equal in 12.7 s, and both self tests exit 1.

Unknowns in the reference
-------------------------

The first top run, on a synthesized netlist with a small stand-in for the refiner,
which was not yet written, held the netlist to every value of the reference's
unknowns. It ended with no answer (exit 2) after 78 s, with ``own_wdata`` of both dwell
sequencers differing. The sequencer reads its shift table (``acc_shift``, 15 bits)
past its end, which the reference writes as unknown and synthesis fills with any
value. The job now lets such an unknown take any value, and the same netlist proved
equal in 6 s. The placed slice proved equal under either setting. The reference also
reports out-of-range reads in the table arbiter, and for the recorded runs it
reported the classifier's ``acc_shift`` input as undriven, which a later commit
connected. Each such unknown is accepted under this setting, so the way to remove
one is a fix in the RTL.

ECO'd netlists
--------------

``make eco-equivalence`` runs the same proof on each level's last netlist
after the kit-update ECO (build/eco), against the same RTL, with the slices
black boxes at the top. We ran it at commit cc68e4d on the ECO'd layouts of
the first sign-off's databases, two threads per run:

.. list-table::
   :header-rows: 1

   * - Run
     - Exit
     - Time
     - Memory
   * - Slice, ECO'd netlist
     - 0 (equal)
     - 6.4 s
     - 220 MB
   * - Top, ECO'd netlist, slices as black boxes
     - 0 (equal)
     - 6.6 s
     - 303 MB
   * - Self test, slice: one NAND2 made a NOR2
     - 1 (difference, that gate named as a suspect)
     - 42.7 s
     - 337 MB
   * - Self test, top: ``u_slice1`` pin ``pk_ready`` tied high
     - 1 (difference, that pin named as a suspect)
     - 5.3 s
     - 259 MB

The proof at the top covers the 54 compare points, ``u_records.overwritten_count``
among them, that sign-off's logic check of the top ECO rests on random
simulation. The target is not one of ``make signoff``'s steps.

Release 1.1
-----------

The release 1.1 netlists carry the clock gates that synthesis adds in the
slice and the RTL's 109 fewer registers. Both levels' final netlists proved
equal to the new RTL, as did both ECO'd netlists (``make equivalence
eco-equivalence`` in main's build, 10:03 to 10:27).

The slice's self test changed its outcome. The first NAND2 of the netlist now
sits in the accumulator's result-valid logic, and the broken netlist ended
without an answer (exit 2) after 487 s in CI's run at commit 26eb989, with
that cell named as the suspect: "should be the complement of the golden's
``u_acc.result_valid``". The fault only shows after a census completes, deeper
than the check's search. The same job with the reset named (``rst_n`` low for
4 cycles) was stopped after 780 s, still searching. The self test now also
passes on exit 2 when the broken cell is the named suspect; any other end
still fails it. The weakness stands: a fault that only a long sequence
reveals ends as no answer, which fails ``make equivalence`` but names no
counterexample.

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
are not judged at the top, where the check runs with both clocks. The scan path
itself is held off; the scan shift simulation covers it.
