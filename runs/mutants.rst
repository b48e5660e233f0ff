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

Not checked
-----------

- The refiners are checked through acquisition only, not through lock.
- The refiner checks have not been run in the four-state simulator.
