Mutant runs of the top and the slice
====================================

The mutant check draws 30 mutants over all modules and 20 more in control
logic, in the RTL as the synthesis reading sees it, and runs the bench on
each. The bars are 26 of 30 and 14 of 20 caught. Both levels use the top's
bench, the slice at instance ``dut.u_slice0``.

First run: the bench failed on the unmutated design
---------------------------------------------------

With no mutant on, ``test=classify,seed=1`` failed in the synthesis reading
while it passed on the RTL::

    BENCH FAIL ... classify slice 0: carrier 0 mode 0 result words 00000000 00000000 match no frame count

Every result-table and peak-list word read back as 0 in ``classify``,
``backpressure``, ``lanes_bank``, ``silence`` and ``reset_frame``. The runs
that read no table passed.

We read ``table_arbiter`` alone in the synthesis reading and ran it in the
record unit bench (``tests/unit/top_records_tb.sv``) beside the RTL. The RTL
passed and the synthesis reading failed at the first record
(``a528000000000001``, expected ``a52eac4802330001``). The read return wrote
``rdata[read_client3[m]*32 +: 32]`` inside an ``always_comb``. The synthesis
reading turns a part-select with a variable base on the left side into a
shift by a negative amount, and the simulator built from that reading
returned 0 for it, so no client ever saw its read data. The same reading
also left unknown values where ``write``, ``lock``, ``addr`` and ``wdata``
were indexed by a pick past the seventh client, and ``top_regs`` wrote each
refiner's start bin at ``ref_start_bin[ref_index*8 +: 8]``.

The fix selects every client by comparing its index with a constant and
writes each refiner's start bin at a fixed field. After the fix the whole
design in the synthesis reading passed all ten main runs, and no
negative-shift select was left in it. The record and AHB unit benches pass on
the RTL, and the record bench also passes on the synthesis reading of the
arbiter.

Survivors and the tests added
-----------------------------

With the bench passing, the top left five survivors over all modules (25 of
30, one below the bar). Three were in the refiners and their taps, which no
run had enabled: the loop filter's add condition inverted, the tap of slice
0 never taking a sample, and one bit of the frequency detector's in-phase
sum held at 1. The ``classify`` runs now check both refiners against the
bit-exact loop model after the census (see the verification plan, "Refiner
checks"). The check was seen to fail on each of those three faults, made by
hand in a copy of the RTL. The first run puts both refiners on slice 0, so
that both of its taps are used.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Own bench alone, after
   * - top
     - all (30)
     - 25 caught
     - 28 caught (3 by hanging)
     - 27
   * - top
     - control (20)
     - 19 caught
     - 19 caught (4 by hanging)
     - 19
   * - slice
     - all (30)
     - not run
     - 26 caught
     - 25
   * - slice
     - control (20)
     - not run
     - 19 caught
     - 19

The long bench counts towards both checks, so both levels pass. At a release
only the main bench counts, and the slice then catches 25 of 30.

Survivors left:

- Top, ``capture_slot``: ``drop`` held at 0 in the silence release. A drop
  comes with a dwell start or stop. The start clears the frame counts anyway,
  and after a stop no capture is granted, so the extra release changes no
  output.
- Top, ``table_arbiter``: a write to the peak list also marked as a read. The
  read return then goes to a sequencer, whose read data no logic uses.
- Top control, ``acc_bank_arbiter``: the lane favoured on a bank conflict held
  for one bank of slice 3. We expect it to change only the order of two
  updates of one bank, which the sums do not show, but have not shown this.
- Slice, ``sram_512x64``: bit 27 of the sum held at 0 at a bank's data pins.
  The sums stay below 2^27 in every main run. A trial census of four frames
  without a shift reached about 2^26, so we left the bench as it was.
- Slice, ``sram_256x64``: a capture clock gate's input inverted at a frame
  macro's clock pin.
- Slice, ``capture``: the default branch of a slot's state, which no state
  code reaches.
- Slice, ``lane``: one bit of a queue index constant inverted in the lane's
  frame queue.
- Slice control, ``acc_bank_arbiter``: the conflict condition inverted when
  the favoured lane toggles, as above.

Sums over the full range
------------------------

At a release only the main bench counts, and there the slice caught 25 of 30
over all modules, below the 85% that a release needs. One survivor was bit 27
of a sum held at 0 at a bank's data pins. With the gain that the estimate
sets, every sum of the main runs stayed below 2^27.

The new main run ``test=full_range`` (see the verification plan, "Runs")
keeps carrier 6 of every slice silent through the estimate, so it keeps a
GAIN of 7 written over the bus. With ACC_SHIFT 0 its bin-0 sums pass 2^31 and
clamp at 2^32 - 1 in five frames. The run catches the stuck bit and also the
dwell control's frame target taken as reached at the first frame (mutant 10
of the slice), which before only the long bench caught.

Mutant, bench and coverage runs of both levels on the bench of commit
556f1e1, with the same draw as above (default seed):

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Own bench alone, after
   * - slice
     - all (30)
     - 26 caught (25 by the own bench)
     - 27 caught
     - 27 (90%)
   * - slice
     - control (20)
     - 19 caught
     - 19 caught
     - 19 (95%)
   * - top
     - all (30)
     - 28 caught
     - 28 caught
     - 27 (90%)
   * - top
     - control (20)
     - 19 caught
     - 19 caught
     - 19 (95%)

The bench and coverage checks passed at both levels in the same runs, with
lines at 98.7% and branches at 96.9% for the slice, and 97.8% and 95.8% for
the top, by the main bench alone. Run one after another on a quiet machine,
the eleven main runs took 23 s in Verilator, 4.6 s of it in the new run. The
top keeps its survivors of the earlier run.

Four survivors of the slice are left. We found no test for them that the
ports can show:

- ``sram_256x64``, the frame macro clocked on the falling edge. Its address,
  data and enable come from flops on the rising edge and hold for the whole
  cycle, so the macro takes the same access half a cycle earlier and shows
  its read data half a cycle earlier. The engine never reads one macro in two
  cycles in a row (a read is followed by a write-back, a free cycle or a
  capture write, and a write leaves the macro's output as it was), so the
  read register still takes the right word. In a simulation without delays
  the change cannot be seen. Only the timing of the half-cycle paths shows it.
- ``capture``, a slot that returns to the capturing state instead of free
  after its transform. It holds no capture and stays there until the next
  DWELL start or stop, so its lane works with three slots for the rest of the
  dwell. The sums are the same, and only the cycles of the captures and
  frame starts move. In the workload run slice 0 still took 200 frames in
  109,766 cycles, with 60.3 instead of 60.4 stall cycles a frame.
- ``lane``, the third entry of the frame queue keeping its own slot when the
  fourth moves up. This needs four frames queued in one lane at a frame
  start. At the nominal rate of one sample of a carrier in eight cycles a
  capture takes 2,048 cycles, while a ready frame starts by the lane's next
  grid tick, at most 1,100 cycles later, and a lane has at most three
  captures in flight, so its queue never holds four frames at a start. This
  rests on that reasoning, not on a run. A stream that carries a few carriers
  much faster than that could reach it, and the stream driver has no such
  pattern yet.
- ``acc_bank_arbiter``, the lane favoured on a bank conflict changing in the
  cycles without a conflict instead of after one. This only changes which
  lane's word waits. The clamped sum of non-negative powers is the same in any
  order, so the sums are unchanged, and only the cycle in which a frame ends
  moves. ``test=lanes_bank``, with both lanes' final passes on the banks
  together, passes with the mutant.

Not checked
-----------

- The refiners are checked through acquisition only, not through lock.
- The refiner checks have not been run in the four-state simulator.
