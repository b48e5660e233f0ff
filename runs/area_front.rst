Front end, slice registers and dwell control area
=================================================

The first slice synthesis came out at about twice the planned cells (see the
slice size record), with registers at about 60% of the area. The front end,
the slice registers and the dwell control were about a fifth of it. We cut
them by removing registers where the function does not need them and by
building the arithmetic from cheaper operators, keeping every port latency
and every bit of the nonlinear unit, the gain and the taps.

Each unit was synthesized alone with the project's synthesis script and
settings (slow corner library, registers kept as written, 7.692 ns clock with
the slice's uncertainty and derate), with inputs and outputs given 30% of the
period. The figures are after synthesis, before scan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Area before (um2)
     - Area after (um2)
   * - slice_front
     - 8,131
     - 6,017
     - 1,011
     - 539
     - 116,418
     - 78,745
   * - slice_regs
     - 1,025
     - 956
     - 236
     - 210
     - 18,599
     - 17,097
   * - slice_ctrl
     - 1,536
     - 1,265
     - 284
     - 281
     - 25,290
     - 23,413
   * - total
     - 10,692
     - 8,238
     - 1,531
     - 1,030
     - 160,307
     - 119,254

Cells fell by 23%, registers by 33% and area by 26%. Once every register is a
scan flop (about 15 um2 more each) the area saving is about 27%.

Inside the front end, synthesized one by one:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells before
     - Cells after
     - Registers before
     - Registers after
   * - nonlinear unit
     - 4,119
     - 3,673
     - 324
     - 249
   * - power estimate
     - 2,534
     - 1,048
     - 475
     - 104
   * - gain
     - 443
     - 337
     - 64
     - 64
   * - tap (each)
     - 436
     - 408
     - 60
     - 47

Timing
------

Every unit meets 7.692 ns at the slow corner by the synthesis's own estimate
of the layout, before and after:

.. list-table::
   :header-rows: 1

   * - Unit
     - Margin before (ns)
     - Margin after (ns)
     - Worst slack before repair, before (ns)
     - Worst slack before repair, after (ns)
   * - slice_front
     - 0.07
     - 0.06
     - -0.84
     - -0.89
   * - slice_regs
     - 0.25
     - 0.87
     - 0.74
     - 2.54
   * - slice_ctrl
     - 0.03
     - 0.01
     - -1.12
     - -0.71

The slack before repair counts ideal clocks and wires by fan-out, with no
sizing, so it is negative on both sides. The synthesis sizes each unit to
just meet the clock, which is why the margins stay small. The latest path of
the front end now runs from the stage 3 hold register into the I*Q product,
and that of the dwell control from ``frame_done`` into FRAME_COUNT.

What changed
------------

- Power estimate: one carrier at a time with one 32-bit sum, a 9-bit sample
  count and a 24-bit turn timer, instead of eight sums and eight counts. A
  turn ends with the carrier's 256th sample or 256 x SILENCE cycles after it
  began, so the estimate now takes about 16,400 cycles with all carriers
  present (the slice bench saw 16,401) instead of about 2,060. The gain rule
  is unchanged. The front-end specification gives the windows, the duration
  and the bound, t + 19 + 2,048 x SILENCE.
- Nonlinear unit: the x^4 products come from three squares, a16^2, b16^2 and
  (a16 + b16)^2, and only the rounded bits are kept and saturated in the cycle
  that forms them. The gained sample is held one cycle at stage 3, where it is
  24 bits wide, instead of the 32-bit output, and the mode travels as one bit
  after stage 5. Latency stays 8 cycles.
- Taps: the envelope reaches the taps one cycle later, so each tap forms its
  difference and scaling in one cycle and loses its 16-bit difference
  register. TAP_SEL is held one cycle inside the tap, so every tap sample and
  the tap latency (7 cycles) are unchanged.
- Gain: one right shift by 7 - g of the sample times 2^8, an increment and a
  halving serve both signs of the exponent.
- Dwell control: one incrementer serves the carrier of each frame_done, a
  flag per carrier marks the target reached instead of eight comparators, the
  cycle limit is compared with the incremented count without a decrement, and
  lane 1's tick compares the count with LANE_OFFSET and with LANE_OFFSET less
  1,100 instead of a registered offset.
- Slice registers: the read address is held one cycle instead of the 32-bit
  read data, so a read returns the register's value one cycle later, still
  three cycles after the request.

Tried and dropped: 2*I*Q from (I + Q)^2 - I*I - Q*Q (14 cells more), the
estimate's squares added straight into the sum without the power register
(60 cells more, 25 registers fewer), and enables on the slice counters (8
cells more). Squares written out bit by bit came out larger than the
synthesis's own.

Verification
------------

The front-end bench passes with seeds 1 to 4 and the slice bench with seeds 1
to 3, in the four-state simulator and in Verilator. Both benches model the
new estimate windows. The front-end bench checks the exact cycle in which
estimate_busy falls for every estimate, a carrier that pauses for longer than
SILENCE, SILENCE = 0, and a new corner sample (10, -2000) at which 2*a16*b16
reaches 2^31. The gain was also compared with the reference model for every
sample and exponent. Deliberate faults in the estimate's timer, the x^4
rounding, the tap select alignment and the lane 1 tick each made the
front-end bench fail.

Not run here: the slice and top synthesis and layout with these units, and
the top bench, whose census time limits must allow the longer estimate.
