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

Four frames queued in a lane
----------------------------

Two of the four slice survivors need a lane to use all of its frame slots:
the third entry of the frame queue keeping its own slot when the fourth moves
up, and a slot that returns to capturing instead of free after its
transform. The record above held that no stream reaches four queued frames,
because a capture takes 2,048 cycles at one sample in eight cycles. That
holds only for the stream driver's fixed cycle slots. A transform spans a
grid tick, so a lane keeps a credit when a frame ends and starts the next
ready frame at once. Only before its first frame after a core reset does a
lane wait for a tick with frames ready, so that is where four can wait.

The new main run ``test=four_queued`` (see the verification plan, "Runs")
lets the stream driver give a carrier several cycle slots. Carriers deliver
only in rounds. Carriers 0 to 5 send one burst each, so both lanes of every
slice end three captures together, and then carriers 6 and 7 send one burst
each with all eight cycle slots, in 256 cycles. The first round starts 406
cycles after the core reset, modulo the 1,100-cycle grid, so the grid tick
of both lanes comes about 290 cycles after the fourth frame is ready. A
debug print of the lanes (not kept) showed a queue count of 4 at the first
start of both lanes in slice 0 for seeds 1, 2 and 3. The run also checks
this at the ports: a lane that starts before its fourth frame takes capture
writes while it runs, so STALL_COUNT must stay unchanged in that round. With
the first round started at 0 instead it moved by 100 cycles and the run
failed. The second round of each dwell needs all eight slots of the slice,
so a slot stuck in capturing leaves carrier 7 without one and the round ends
with 7 frames.

Mutant runs on an export of commit 1c4f5af, bench and RTL (default seed,
same draw as above, two jobs, 784 s for the slice and 1,338 s for the top):

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (commit 556f1e1)
     - After
     - Run folder
   * - slice
     - all (30)
     - 27 caught
     - 29 caught (96.7%)
     - build/mutants/slice_1
   * - slice
     - control (20)
     - 19 caught
     - 19 caught (95.0%)
     - build/mutants/slice_1
   * - top
     - all (30)
     - 28 caught
     - 28 caught, 27 by the main bench (90.0%)
     - build/mutants/top_1
   * - top
     - control (20)
     - 19 caught
     - 19 caught (95.0%)
     - build/mutants/top_1

``four_queued`` caught slice mutants 30 (capture: slot returned to
capturing) and 31 (lane: wrong queue slot), which every other run had let
through. Before the full run we saw each
fail the run on its own, both with 7 frames in the second round of the first
dwell. In a trial with one round a dwell, mutant 31 instead gave carrier 6 of
slice 0 the sums of another carrier's slot. The bench and
coverage checks passed at both levels on the same commit
(build/mutants/slice_dbc_1 and build/mutants/top_dbc_1): lines 98.7% and
branches 96.9% for the slice, 97.8% and 95.8% for the top, by the main bench
alone. The twelve main runs took 25.6 s in the slice's bench check and 27.6 s
in the top's, on a loaded machine, under the 40 s that the bench check
allows. ``four_queued`` alone takes 0.8 s.

Survivors left
--------------

None of these is shown equivalent by a proof. What follows is reasoning,
with a comparison of simulations where we made one.

- Slice, ``sram_256x64``, the frame macro clocked on the falling edge
  (mutant 22). Reasoning as in "Sums over the full range" above: the macro
  takes each access half a cycle early and no read of a frame macro follows
  another in the next cycle, so the read register takes the same word. In a
  simulation of the mutant beside the RTL, the ports of slice 0 (``cfg_``
  read data, peak words with their handshake, taps) were the same in every
  cycle of the ``four_queued``, ``lanes_bank`` and ``workload`` runs. Only
  the half-cycle timing paths of the layout can show it.
- Slice control, ``acc_bank_arbiter``, the turn bit toggled in the cycles
  without a conflict instead of after one (mutant 107). This breaks the
  accumulator section's rule that the lane that lost the previous conflict
  on a bank wins the next. It does change the ports, but only in time: in
  the same comparison 239 of the 403 traced port cycles of ``four_queued``
  and 1,049 of 1,804 of ``lanes_bank`` differ, as the peak words leave in
  other cycles and a frame count read over ``cfg_`` in cycle 15,527 gives 8
  instead of 6, while every sum, table word and record is the same. The sums are clamped sums of
  non-negative powers, which do not depend on the order of two updates.
  A test at the ports would need the cycle in which each frame ends, which
  the specification does not give.
- Top, ``capture_slot`` of slice 3, ``drop`` held at 0 in the silence
  release (mutant 12), and top, ``table_arbiter``, a peak-list write also
  marked as a read (mutant 27). Reasoning as in "Survivors and the tests
  added" above. In a simulation of each mutant beside the RTL, every data
  phase of the AHB slave (``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``)
  and every record beat were the same in every cycle of the
  ``four_queued``, ``lanes_bank``, ``silence``, ``classify`` (seed 1) and
  ``backpressure`` runs.
- Top control, ``acc_bank_arbiter`` of slice 3, the turn bit of bank 0 read
  as 1 in the grant forecast for the next cycle (mutant 104). The forecast
  lets a queue raise its ready flop while a word leaves. A forecast that
  wrongly favours lane 1 could let lane 1 take a word into a full queue that
  does not empty, and lose a word. No run reached that: the sums, tables and
  records were right in every run. The comparison shows the ports changed
  only in time: in ``four_queued`` 17 AHB data phases differ (a FRAME_COUNT
  read gives 8 instead of 6) and 64 cycles of record beats move, the record
  beats of ``backpressure`` move, and ``lanes_bank``, ``silence``
  and ``classify`` are the same in every cycle.

Re-run on the new peak search and dwell sequencer
-------------------------------------------------

After commit 1c4f5af the peak search's rank changed (commits 1a42b2f and
ce382b2) and the dwell sequencer began to keep the \|x\|^2 dwell's peak
word 2 in peak list word 6 (commit e7abbbd). The bench had checked that word
at 0, so every census run failed there. Commit ce72c80 checks it against the
model's peak word 2 instead; on the RTL of commit 1c4f5af the new check
fails (``peak list word 6 is 00000000``), and on the RTL of ce72c80 all
twelve main runs pass.

Runs on an export of commit ce72c80 (same seed; the slice's mutants on two
jobs in 1,100 s, the top's on three in 960 s):

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
     - Run folder
   * - slice
     - mutants, all (30)
     - 27 caught (90.0%)
     - build/mutants/slice_2
   * - slice
     - mutants, control (20)
     - 19 caught (95.0%)
     - build/mutants/slice_2
   * - slice
     - bench, coverage
     - pass; lines 98.7%, branches 97.0%; twelve runs in 30.2 s on a loaded machine
     - build/mutants/slice_dbc_2
   * - top
     - bench, coverage
     - pass; lines 97.8%, branches 95.7%; twelve runs in 32.1 s on a loaded machine
     - build/mutants/top_dbc_2
   * - top
     - mutants, all (30)
     - 28 caught, all by the main bench (93.3%)
     - build/mutants/top_2
   * - top
     - mutants, control (20)
     - 19 caught (95.0%)
     - build/mutants/top_2

The top keeps its three survivors (12, 27 and 104) with the reasoning
above. The new RTL moved the slice's draw. Its survivors are the frame macro
clocked on the falling edge (now mutant 23) and the bank turn (now 106), as
above, and two more:

- ``slice_ctrl``, a carrier's frame target taken as reached at every frame
  (mutant 10). This is reasoning: held for every carrier it would end each
  dwell after one frame, which every census run would catch, so it must act
  on one carrier's flag. The dwell then ends when the other seven reach
  their target, and the change shows only when that carrier is the last to
  reach it. ``full_range`` caught the mutant of the same text at 1c4f5af,
  which fits carrier 6, the one that starts late there, and ``four_queued``
  would catch it for carrier 6 or 7, which end each round. A run in which
  each carrier in turn ends a dwell last would catch it for every carrier;
  we have not written it.
- ``peak_top4``, bit 73 of the fourth list entry held at 0 (mutant 19),
  from the new rank. We have not looked into it.

Last carrier of a dwell and line 4 of the new rank
--------------------------------------------------

Two survivors of the re-run above had no test.

- ``slice_ctrl``, mutant 10: ``reached[c]`` set at every frame of the
  carrier. In the mutated design it acts on carrier 1 alone (the OR with the
  mutant's select feeds flag 1 only). Carrier 1 then counts as done after
  its first frame, so a dwell ends early only when carrier 1 is the last to
  reach the target.
- ``peak_top4``, mutant 19: bit 73 of line 4 held at 0 when a candidate is
  written straight into line 4 (not moved down from line 3). An entry is
  {rank, score, ~bin} with the rank in bits 74 to 41, so bit 73 is bit 32 of
  the stored rank R + 2^33. That bit is 1 for R from -2^32 to -1 and for R of
  2^32 or more. R = S in the x^2 and x^4 dwells needs a score of 2^32 or
  more, near the clamp, which only the clamped carriers of ``full_range``
  come close to; we have not looked at their lines 2 to 4. In the \|x\|^2
  dwell every negative
  rank has the bit, and with it held at 0 the entry reads 2^32 lower, so any
  later candidate of negative rank takes line 4. Two things hid this: line 4
  needs a negative rank written straight into it with a lower one after it
  in bin order, which a noisy carrier seldom gives (it has many candidates
  of positive rank), and no word of the \|x\|^2 dwell past line 2 stays in
  the tables after a census.

Both now have a test in the ``four_queued`` run, which after its first
census plays three more (see the verification plan, "Runs"). In the last
round of each dwell one carrier in turn sends its burst only after the
other seven frames are counted, and carriers 2 and 5 of every slice are
noiseless carriers whose \|x\|^2 line 4 follows that pattern (bins 16 then
18, and 17 then 19). The first of these censuses reads words 3 to 5 of the
\|x\|^2 dwell from the peak list while the x^2 dwell runs, and those of the
x^2 dwell while the x^4 dwell runs. A first version as a thirteenth run
passed the bench and coverage checks but failed the design check, which
allows twelve runs (build/mutants2/slice_dbc_3), so the censuses moved into
``four_queued``.

Runs on exports of commit dfcc404 (default seed, same draw; the slice's
mutants on three jobs in 759 s). The times are the bench check's simulation
time of the twelve runs, three at a time. The run of build/mutants2/slice_dbc_4
was on an export of commit 6538376, with the four bench and run-list files
of dfcc404 copied in, which gives the same tree:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Before (commit ce72c80)
     - After
     - Run folder
   * - slice
     - mutants, all (30)
     - 27 caught (90.0%)
     - 29 caught (96.7%)
     - build/mutants2/slice_3
   * - slice
     - mutants, control (20)
     - 19 caught (95.0%)
     - 19 caught (95.0%)
     - build/mutants2/slice_3
   * - slice
     - bench, coverage
     - lines 98.7%, branches 97.0%; 30.2 s
     - pass; lines 98.7%, branches 97.0%; 24.6 s, ``four_queued`` 3.3 s
     - build/mutants2/slice_dbc_4
   * - slice
     - bench, coverage, again
     -
     - pass; the same coverage; 39.2 s at a load average of about 9, ``four_queued`` 4.5 s
     - build/mutants2/slice_dbc_5
   * - top
     - bench, coverage
     - lines 97.8%, branches 95.7%; 32.1 s
     - pass; lines 97.8%, branches 95.7%; 32.5 s, ``four_queued`` 3.5 s
     - build/mutants2/top_dbc_3

``four_queued`` caught both: mutant 10 with ``last carrier round 1 slice 0:
7 frames accumulated, expected 8``, as carrier 1's burst came after its
dwell had ended, and mutant 19 with ``carrier 2 mode 0 peak word 4 is
1200002a, model 1000014e``, line 4 at bin 18 instead of 16. Before the
full run we saw both fail a first version of the new censuses, run alone
in a build of the mutated slice. We did not run the top's mutants again.

The slice keeps two survivors, the frame macro clocked on the falling edge
(mutant 23) and the bank turn toggled without a conflict (mutant 106), with
the reasoning in "Survivors left" above.

Release 1.1
-----------

The recorded sign-off runs of release 1.1 (commit 26eb989, with the slice's
RTL changes and the clock gates that synthesis adds) caught 29 of 30 mutants
and 19 of 20 control mutants in the slice, and 28 of 30 and 19 of 20 at the
top, as before. The survivors are the same mutants under new numbers: in the
slice the frame macro clocked on the falling edge (mutant 23) and the bank
turn toggled without a conflict (control mutant 105); at the top the silence
release's ``drop`` held at 0 in slice 3 (mutant 11), the peak-list write
also marked as a read (mutant 27) and the bank turn's grant forecast (control
mutant 103). The reasoning in "Survivors left" above stands for each, and
none is proved.
