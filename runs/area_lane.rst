Lane and capture area
=====================

The first slice synthesis came out at about twice the planned cells (see the
slice size record), and the two lanes and capture were the largest part of it.
We cut both without changing what their ports show. Registers dominate the
area once they become scan flops, so most of the work went into registers that
carried data a stage did not need, and into the complex multiplier.

Results
-------

Each unit was synthesized alone with the project's synthesis settings: the
slow-corner library, the 7.692 ns clock, registers kept, and the unit's
inputs and outputs at 30% of the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lane cells (two frame macros included)
     - 10,200
     - 7,970
   * - Lane registers
     - 1,113
     - 904
   * - Lane standard-cell area (um2)
     - 139,960
     - 111,264
   * - Capture cells
     - 7,836
     - 4,477
   * - Capture registers
     - 1,524
     - 1,110
   * - Capture area (um2)
     - 129,662
     - 84,262
   * - Lane worst slack, layout estimate (ns)
     - +0.008
     - +0.08
   * - Capture worst slack, layout estimate (ns)
     - +0.03
     - +0.08

Synthesis trades spare time for area, so every unit ends close to zero slack.
By its estimate of a build for speed the lane would have 1.87 ns to spare
before and 1.84 ns after, and capture 3.00 ns and 2.88 ns. Synthesized alone
at 5.8 ns, both lane versions miss by about 0.5%, the old one on the frame
macro read and the new one on a multiplier path. The whole slice synthesized
at 6.4 ns has the bank reads as its latest paths in both versions, with no
lane or capture path among the nine latest. The multiplier stage therefore
keeps about 1.9 ns at 130 MHz and is not the slice's critical path.

The whole slice, with the other units as committed before this work and the
module borders kept as in the slice size record:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
   * - Lane 0 (multiplier, butterfly, twiddle, own)
     - 10,149
     - 7,975
     - 138,978
     - 111,245
   * - Lane 1
     - 10,237
     - 7,995
     - 140,153
     - 111,433
   * - Capture with its capture units
     - 8,045
     - 4,563
     - 133,413
     - 84,727
   * - Together
     - 28,431
     - 20,533
     - 412,543
     - 307,405

That is 27.8% fewer cells and 25.5% less area, and 22% fewer registers (3,750
to 2,918). With every register counted as a scan flop (63.5 um2 instead of
49.0 um2) the area saving is 25.1%. The clock gates went from 10 to 18 and are
not in these figures (about 250 um2 more).
The flat slice went from 43,939 to 36,027 cells, from 6,205 to 5,373 registers
and from 655,445 to 552,125 um2 of standard cells. That is still above the
480,000 um2 that the slice size record gives for a 1.5:1 outline.

What changed
------------

Lane:

- The twiddle product is formed from three products, W.re (d.re + d.im),
  d.im (W.re + W.im) and d.re (W.im - W.re), instead of four. The integers
  are exactly those of the four-product form. The final pass needs four
  squares per cycle, so a 17-bit squarer joins the three multipliers there.
  The multiplier went from about 5,850 to 5,190 cells.
- The quarter-wave table stays, and two adders behind it give the two weight
  sums. The table feeds the operand registers directly, so the weight
  register went.
- The write-back address and the twiddle index follow from the operation
  count, since the engine advances as one. Of the 16-bit tag carried through
  seven stages, a valid, a final-pass and a placement bit remain. A count
  names the power words, and the carrier is taken at the start of the final
  pass.
- The read registers have a clock gate of their own that opens at the end of
  even engine cycles, so a read's data stay for both elements even when a
  capture write freezes the engine between them. The 66 hold registers of
  element 1 went, and with them half of the sum and difference adders.
- The sums wait in a four-stage shift register without enables. The memory
  address and data registers load in every cycle instead of holding, the
  power word registers have a gate of their own, and the product sums are 32
  bits.

Capture:

- A lane fills at most three slots at once, so capture keeps three captures in
  flight per lane instead of a full capture unit per frame slot. The slots
  keep only their two-bit state.
- A capture's points shift in under its own gate instead of being written by
  index, which removes 96 multiplexers per capture. The fourth point of a pair
  does not shift them, so they stay for the next cycle. The word pair is then
  read from the capture that completed it and from a register of the last
  sample, instead of being copied into a 128-bit register per lane.
- Eligibility is tested for the visited carrier only, and the granted
  carrier's start count comes from the count the scheduler kept. The silence
  count needs no limit, since at 65,535 it has reached any SILENCE.

Two attempts did not pay and were dropped: a twiddle index registered one
cycle ahead (58 cells more) and a table holding the weight sums outright (145
cells more than the adders).

Checks
------

- The unit bench passes all six runs on seeds 1 to 3, in the simulator and
  built once in Verilator (there also with the bench's own seed 1 to 3). The
  slice bench passes seeds 1 to 3, and in Verilator seeds 1 to 5. Its logs
  (peak words, frame and stall counts, cycles per frame) are the same line for
  line as before.
- A bench kept outside the repository ran the previous capture and lanes
  beside the new ones on the same stimulus and compared every output in every
  cycle. All 18 runs, 16 more on bench seeds 4 to 7 and the six runs with
  ``LANES`` = 1 showed no difference.
- ``cap_data`` is now defined only in the cycle in which ``cap_valid`` is high.
  Before, it held the last pair until the lane's next one. The lane takes the
  pair in that cycle, so the comparison checks ``cap_data`` only there.
- The multiplier alone matched the exact sums for 200,000 operand sets with
  the corner values (parts of d at +32768 and -32768, s at -32768, powers of
  2^31).
- Broken copies were seen to fail the unit bench, as listed in the lane
  section of the specification.

Not done here: placement of the slice with the smaller units, the equivalence
check of a new netlist and the sign-off checks. With ``LANES`` = 1 the silence
run fails on its starvation threshold, which assumes two lanes, exactly as it
did before.
