Accumulator area
================

The first slice synthesis gave about twice the planned cells, and registers were
about 60% of the area. The accumulator with its peak search and peak stream was
11,875 cells with 1,789 registers, so we cut it down without changing what its
ports show: sums, saturation flags, forwarding, the post-reset clear, the peak
words and their order stay bit-exact, and a lone lane still gets one word per
cycle in.

We synthesized the unit alone with the project's synthesis script at the slow
corner (``LEVEL=accumulator``, two threads, the standard cells and the 512x64
memory), with a constraint file of its own under ``build/area_acc/``: the
7.692 ns clock with 0.23 ns setup uncertainty and 5% derate, and 20% of the
period on every input and output, since both sides are flops of the slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells, both banks included
     - 11,875
     - 6,995
   * - Registers
     - 1,789
     - 1,425
   * - Standard-cell area (um2), banks excluded
     - 178,175
     - 119,972
   * - Register area (um2)
     - 87,648
     - 69,813
   * - Worst slack, ideal clock and fan-out wires (ns)
     - -0.393
     - -0.192
   * - Total negative slack, same (ns)
     - -9.040
     - -0.358
   * - Margin left by the layout estimate (ns)
     - 0.09
     - 0.07
   * - Peak search, ``peak_start`` to ``peak_done`` (cycles)
     - 1,191
     - 1,694

The worst path before ran from ``acc_shift`` through a bank pipeline's shifter;
after, it runs through the peak test unit into its key register
(``u_peak.window_first`` to ``u_peak.key_q[39]``). Both are met by the layout
estimate.

Where the cells went, from a run that kept the module borders:

.. list-table::
   :header-rows: 1

   * - Part
     - Before, cells (registers)
     - After, cells (registers)
   * - lane queues, both
     - 2,546 (456)
     - 1,120 (308)
   * - bank pipelines
     - 3,969 (598)
     - 2,022 (515)
   * - peak search, own logic
     - 2,281 (462)
     - 1,795 (369)
   * - local-maximum test units
     - 1,488
     - 669
   * - top-four list
     - 1,015 (164)
     - 1,006 (164)
   * - peak stream
     - 282 (84)
     - 149 (44)

What changed
------------

- The two banks work in opposite phases, so the stages of the two bank
  pipelines were busy only every second cycle. One pipeline now carries the
  operations of both banks in turn: one grant multiplexer, one pair of
  shifters, one pair of saturating adders and one set of stage registers
  instead of two. One result register drives both banks' data pins, and a copy
  of it one cycle later is the forwarding source.
- A lane queue holds two words instead of three. Its ready flop also rises
  when the arbiter will take one of its words in the next cycle, which is
  known a cycle ahead, so the final pass's bank order still goes in at one
  word per cycle (128 words in 128 cycles in the bench). A model of the
  queue over the final-pass, Gray and ascending orders showed that two entries
  with the old ready rule would take 170 cycles a frame, and three with it
  128.
- One local-maximum test unit serves the low halves of a group in one cycle
  and the high halves in the next; the high halves move down in the staging
  registers. The next group is asked for one cycle after both reads of a
  group were granted, so a group takes three cycles instead of two and the
  search 1,694 cycles. The first bin's rise over its left neighbour comes from
  the previous pair, which saves one comparator.
- The bin-0 power is read from the test window after the last group, the
  read address comes from the group count, and each peak word is registered
  already formatted. The peak stream offers words straight from that register,
  without a buffer of its own.

A top-four list with a valid bit per entry instead of zeroed entries was also
tried and gave 7,106 cells, so it was dropped.

Verification
------------

- Accumulator unit bench, seeds 1 to 5: pass. Solo frames in lane and Gray
  order take 128 cycles, ``frame_done`` comes 6 cycles after the last word,
  the clear takes 512 cycles.
- The same bench with the package set to one lane, seeds 1 and 2: pass.
- Slice bench, seeds 1 to 3: pass.
- The unit bench also builds in Verilator with assertions on and passes there
  (seeds 1 and 3).
- Each queue asserts that no word is taken into a queue that keeps both
  entries. With the ready flop set from the hold input alone the assertion
  failed in the unit bench, as it must; with the real ready it holds in every
  run above.

Not run: synthesis and placement of the whole slice, the equivalence check and
the reset check on the new netlist. The registers above are before scan
insertion.
