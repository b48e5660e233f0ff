Capture and spectrum lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice holds one capture unit and one or two spectrum lanes (``LANES``).
Capture cuts 256-sample frames of single carriers out of the nonlinear unit's
output and writes them into the lanes' frame memories. Each lane transforms one
frame at a time with a memory-based radix-2 engine and streams the power of
every bin to the accumulator. The arithmetic of the transform is given in the
Arithmetic part of the specification's slice section and is not repeated here.

Frame memory
^^^^^^^^^^^^

Each lane has two 256x64 single-port macros, ``u_mem_a`` and ``u_mem_b``, and
four frame slots. A 64-bit word holds two points, each as 16-bit real (low) and
16-bit imaginary (high) parts. Word m of a frame (m = 0 to 127) holds points 2m
(bits 31:0) and 2m+1 (bits 63:32).

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - macro of word m
     - ``u_mem_b`` when the XOR of the seven bits of m is 1, else ``u_mem_a``
   * - address of word m
     - ``{slot[1:0], m[6:1]}``
   * - capture word pair p
     - words 2p and 2p+1, both at address ``{slot, p}``, one in each macro

Two words whose indices differ in one bit have opposite parity and sit in
different macros at the same slot. Each butterfly pair of stages 1 to 7 and
each capture word pair therefore uses both macros in one cycle.

Each macro output is registered in flops with no logic in front of them, and
read data are used two cycles after the read request. These read registers
have a separate clock gate, which opens only at the end of engine cycles with
an even number (n, below) and in reset. The data of a read therefore stay in
them for the two engine cycles in which its two elements are formed, also when
a capture write freezes the engine between those cycles and the macro outputs
move on to the next read. The macro enables are held low while the
slice reset is asserted.

Transform schedule
^^^^^^^^^^^^^^^^^^

The engine runs in engine cycles. An engine cycle is a clock cycle in which the
engine advances. The engine clock gate freezes it in cycles taken by a capture
write or by accumulator back-pressure. A frame takes 1,024 engine
cycles, numbered n = 0 to 1023.

* Stage s (1 to 7) occupies n = 128(s-1) to 128s-1, and the final pass
  occupies n = 896 to 1023.
* At even n the engine reads a word pair, one word from each macro. Pair i =
  (n mod 128)/2 of stage s consists of words m_a and m_b = m_a + 2^b, with
  b = 7 - s in stages 1 to 7 and b = 0 in the final pass, and m_a formed by
  inserting a zero at bit b of i. Pairs are taken in increasing i.
* At odd n the engine writes back the pair it read at n - 7, in place, to both
  macros. In the final pass nothing is written and the odd cycles are free.

One read carries two butterflies: points (2m_a, 2m_b) and (2m_a + 1,
2m_b + 1). Their twiddle indices are k = (2(i mod 2^b) + e) * 2^(s-1) for
element e = 0 and 1. The twiddle table holds the 64 pairs (C_i, S_i) with
C_i = round(32767 cos(2 pi i/256)) and S_i = round(32767 sin(2 pi i/256)).
W_k is (C_k, -S_k) for k < 64 and (-S_(k-64), -C_(k-64)) above, which is
exact for the rounding the specification defines.

Butterfly pipeline
""""""""""""""""""

The read-to-write depth is fixed at 7 engine cycles. Both butterflies of a
read share one complex multiplier, element 0 one cycle ahead of element 1.
The engine advances as one, and the position of a read in the pipeline follows
from the engine cycle count. The write-back address is that of the read seven
engine cycles earlier, and the twiddle index that of the read three (element
0) or four (element 1) engine cycles earlier. Only a valid bit, a final-pass
bit and the placement bit of each read travel down the pipeline.

The multiplier forms the twiddle product from three products,

* common = W.re (d.re + d.im)
* P_re = d.im (W.re + W.im)
* P_im = d.re (W.im - W.re)

with d.re W.re - d.im W.im = common - P_re and d.re W.im + d.im W.re =
common + P_im. Both are the exact integers of the four-product form, so the
rounding and saturation that follow are unchanged. The twiddle table holds
W.re and W.im, and two adders behind it give W.im - W.re and W.re + W.im
(17 bits). Each product fits 32 bits, because \|d.re\| and \|d.im\| are at
most 2^15 and \|W.im -/+ W.re\| stays below 46,341.

.. list-table::
   :header-rows: 1

   * - engine cycle
     - step
   * - r
     - read request at both macros
   * - r+1
     - macro outputs
   * - r+2
     - read registers; element 0 points selected, their sum and difference;
       element 0 operands and twiddle terms registered
   * - r+3
     - element 0 products (18x16, 17x17, 17x17); element 1 selected from the
       same read registers, its operands registered
   * - r+4
     - element 0 products summed with the rounding constant
   * - r+5
     - element 0 shifted and saturated; element 1 products summed
   * - r+6
     - element 1 shifted and saturated into the write registers
   * - r+7
     - write request at both macros

The difference (a - b + 1) >>> 1 reaches +32768 when a = 32767 and
b = -32768, one past 16 bits. The engine keeps the difference at 17 bits to
keep the products exact, and d.re + d.im takes 18 bits. The sums of the two
elements wait in a four-stage shift register for the write-back of their
pair.

In the final pass each read fetches words 2i and 2i+1. The same pipeline forms
X0 = s and X1 = d of each word and their powers. The common multiplier gives
s.re^2, the P_re multiplier s.im^2 (as s.im times -s.im), the P_im multiplier
d.re^2, and a 17-bit squarer, used only in the final pass, gives d.im^2. Four
squares per engine cycle are the least that one power word per cycle needs.
The power words leave at r+6 (word 2i) and r+7 (word 2i+1) in word order, and
a count of the words sent names the bin pair of each. Their carrier is taken
when the final pass starts, since the last words leave after the next frame
may have started.

Stage turnaround
""""""""""""""""

Stage s+1 reads its pairs from engine cycle 128s on, with no gap. Pair i of
stage s+1 uses words that stage s wrote in its pairs i - 32 to i + 32, the last of
them at engine cycle 128(s-1) + 2(i + 32) + 7 = 128s + 2i - 57. Stage s+1 reads
them at 128s + 2i, 57 engine cycles later, and each read sees the stage before
it complete. The final pass reads pair i at 896 + 2i, and stage 7 wrote it at
775 + 2i. A read-to-write depth of up to 64 would keep the schedule. The
turnaround is 0 for each stage.

Frame cycles
""""""""""""

.. list-table::
   :header-rows: 1

   * - part
     - cycles per frame
   * - stages 1 to 7, 128 engine cycles each
     - 896
   * - final pass, two bins per cycle
     - 128
   * - stage turnaround
     - 0
   * - frame start, one idle cycle between frames
     - 1
   * - capture word-pair writes in engine cycles that use the macros
     - at most 64 in steady state
   * - total
     - at most 1,089

The engine is free again 1,025 cycles plus stalls after a frame starts. The
last power word leaves 7 cycles after the final pass's last read, overlapping
the next frame. A capture write that lands in a free cycle (the final pass's
odd cycles, or the 3 write cycles before the first write-back of a frame)
costs nothing. The grid period of 1,100 cycles leaves room for 75 stalls.

Each lane marks its lost cycles on the ``stall`` output, one pulse for each
cycle in which a capture write displaces an engine access. The slice counts
them in STALL_COUNT.

Accumulator back-pressure
"""""""""""""""""""""""""

A power word waits in the output register while ``fp_ready`` is low, and the
whole engine is frozen until it leaves. Capture writes continue meanwhile.
The output data registers sit behind a separate clock gate, opened by a new
power word and in reset.

Frame start
^^^^^^^^^^^

A lane keeps a queue of ready frames (slot and carrier), in the order capture
completed them, and a grid credit. A frame starts when the queue is not
empty, the engine is idle and the credit is set. The start clears the credit.
``grid_tick`` sets the credit only while the lane has work: a frame running or
draining, or a frame queued or arriving. A tick that arrives while the engine
is busy is kept, and a late frame starts as soon as the previous frame ends.
A tick that finds the lane idle with nothing queued is dropped, and the next
frame waits for the next grid point. Without that rule both lanes held a
stale credit at the start of a dwell, started their first frames together,
and their final passes stayed overlapped. With frames ready in time each lane
starts one frame per grid period, and the ticks of lane 1 are offset by
LANE_OFFSET. The slot is handed back to capture once the
final pass has issued its last read.

Reset
"""""

While ``rst_n`` is low the engine's clock gate is open, every control
register is cleared, the macro enables are low and no word pair, ready report,
start or power word leaves the lane. Read, pipeline and point registers hold
data only and are not reset. A frame cut by a reset is lost. The queue is
empty and the credit cleared when the reset ends.

Capture
^^^^^^^

Word assembly
"""""""""""""

Capture takes one nonlinear unit output (``nl_valid``, ``nl_tag``, ``nl_i``,
``nl_q``) per cycle. A lane fills at most three frame slots at once, and capture
keeps three captures in flight per lane, not one per slot. A capture that is
running holds its carrier, the frame slot it fills, its point count, its
silence count and the first three points of the current word pair. The fourth
point of a carrier completes a word pair (points 4p to 4p+3), which is written
to the lane in one cycle as words 2p (bits 63:0) and 2p+1 (bits 127:64). The
lane accepts a word pair in each cycle outside reset. The pair with p = 63
ends the frame. One cycle after it is written, capture reports the frame
ready.

The carrier, slot and point count of a capture sit behind a separate clock
gate, opened by a sample of its carrier, by its assignment and by reset. Its
point registers have a second gate, which opens for the first three samples
of each pair and in reset. Those samples shift the points along and keep them
in order without enables, and the fourth sample leaves them in place for the
next cycle. In that cycle the pair goes to the lane. ``cap_data`` is formed
from the points of the capture that completed the pair and from a register
that holds the sample of the cycle before. It is therefore defined only in the
cycle in which ``cap_valid`` is high, which is the cycle the lane takes it.

Slot states
"""""""""""

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves on
   * - free
     - available to a new capture
     - assignment
   * - capturing
     - assigned to a carrier, collecting points
     - last word pair (ready), silence, DWELL stop
   * - ready
     - complete, waiting in the lane's queue
     - frame start (transforming), DWELL stop
   * - transforming
     - read by the engine
     - release by the lane

Scheduling
""""""""""

A lane keeps at most three captures in flight, in its free slots. A slot that
is ready or transforming is not free. A scheduler visits the eight carriers in
turn, one per cycle, and then assigns at most one slot. A carrier is eligible
when the dwell is active, no slot of either lane is capturing it, and its
committed frames are below the target (DWELL_FRAMES, 0 taken as 1). Among the
eligible carriers it takes the one with the fewest captures started in the
dwell, the lower tag on equal counts.

* The started count includes each assignment, also of captures later
  released for silence. A silent carrier thus uses its turn and cannot hold
  all slots.
* The committed count is the assignments less the silence releases. Each
  capture that is not released is transformed and accumulated. The committed
  count therefore equals the accumulated frames plus the frames in flight,
  and no carrier is captured beyond the target.
* The slot goes to the lane with the fewest slots capturing or ready, and
  within the lane to the lowest free slot, provided that lane has a free slot
  and fewer than three captures in flight.

A capture starts with the carrier's next sample after its assignment. Both
counts are cleared at DWELL start.

Silence release
"""""""""""""""

Each capture counts the cycles since its assignment or its carrier's last
sample. When the count reaches SILENCE the capture ends, its slot is freed,
its points are dropped and the carrier's committed count falls by one. The
count needs no limit, since at 65,535 it has reached any SILENCE. A sample in
the same cycle wins over the release. The nominal gap between samples of one
carrier is 8 cycles, and SILENCE should be well above 8. A value of 0 releases
each capture at once. A frame needs 256 samples of its carrier with no pause
of SILENCE cycles, so a carrier that pauses longer between bursts can give no
frame in a dwell.

Dwell change
""""""""""""

DWELL stop ends capture. Captures in flight and ready frames are dropped and
their slots freed at once, a ready report in flight is withheld, and each lane
empties its queue. A frame that is transforming completes and accumulates.
The lanes report idle once their engines and power outputs are empty. At
DWELL start every slot is free. A slice reset clears the slots and leaves
capture stopped until the next DWELL start. The first visit of the scheduler
takes 9 cycles. The first sample of the new dwell therefore enters a frame at
least 9 cycles after DWELL start, which clears the nonlinear unit's pipeline of samples formed in
the previous mode.

Interfaces
^^^^^^^^^^

Capture (``capture``), one entry per lane where an array is shown:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n, scan_en
     - in
     - 1
     - clock, synchronous reset (active low), scan enable for the gates
   * - nl_valid, nl_tag, nl_i, nl_q
     - in
     - 1, 3, 16, 16
     - nonlinear unit output
   * - dwell_start, dwell_stop
     - in
     - 1
     - dwell control pulses
   * - dwell_frames
     - in
     - 13
     - target frames per carrier
   * - silence
     - in
     - 16
     - SILENCE register
   * - cap_valid, cap_slot, cap_pair, cap_data
     - out
     - LANES x (1, 2, 6, 128)
     - word pair to a lane; ``cap_data`` holds the pair only while
       ``cap_valid`` is high
   * - cap_ready
     - in
     - LANES
     - lane accepts the word pair
   * - frame_ready, frame_slot, frame_tag
     - out
     - LANES x (1, 2, 3)
     - a frame is complete
   * - frame_start, frame_start_slot
     - in
     - LANES x (1, 2)
     - a lane started a transform
   * - slot_release, slot_release_slot
     - in
     - LANES x (1, 2)
     - a lane finished reading a slot

Lane (``lane``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n, scan_en
     - in
     - 1
     - clock, synchronous reset (active low), scan enable for the gate
   * - grid_tick
     - in
     - 1
     - grid point of this lane
   * - dwell_stop
     - in
     - 1
     - empties the ready queue
   * - cap_valid, cap_slot, cap_pair, cap_data, cap_ready
     - in, in, in, in, out
     - 1, 2, 6, 128, 1
     - word pair from capture
   * - frame_ready, frame_slot, frame_tag
     - in
     - 1, 2, 3
     - frame complete
   * - frame_start, frame_start_slot
     - out
     - 1, 2
     - transform started
   * - slot_release, slot_release_slot
     - out
     - 1, 2
     - slot read out
   * - fp_valid, fp_ready
     - out, in
     - 1
     - power word handshake
   * - fp_carrier, fp_pair, fp_power, fp_last
     - out
     - 3, 7, 64, 1
     - carrier, bin pair k, power of bin k (low) and k+128 (high), last word
   * - lane_idle
     - out
     - 1
     - no frame queued, running or leaving
   * - stall
     - out
     - 1
     - one engine cycle lost to a capture write

Unit testbench
^^^^^^^^^^^^^^

The unit testbench drives capture and both lanes with a full stream of eight
random carriers, including full-scale points, and compares every power word
with a bit-exact model of the transform written in the testbench from the
Arithmetic section, with its own twiddle factors. It also checks every
captured frame against the carrier's last 256 samples, the frame start
spacing, the fewest-started choice at every assignment (against each carrier
that was eligible through a whole scheduler visit) and the silence limit. The
both-macros assertion is in the lane itself.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - result
   * - workload
     - 60 frames per lane with continuous input
     - every power word exact; frame start spacing exactly 1,100 cycles in
       all 112 steady-state checks; at most 1,091 cycles from a frame's start
       report to its last power word; at most 61 stalls in a frame (62 in the silence run)
   * - target
     - DWELL_FRAMES = 3
     - exactly 3 frames per carrier, 24 assignments
   * - silence
     - carrier 0 absent, carrier 5 stopped for 13,200 cycles, SILENCE = 200
     - slots released after exactly 200 silent cycles; carrier 0 keeps its
       turns and never completes a frame; the other seven are served
   * - stop
     - DWELL stop in mid-traffic, then a new dwell
     - no ready report or start after the stop, lanes idle, next dwell exact
   * - backpressure
     - ``fp_ready`` high in 60% of cycles
     - every power word exact
   * - reset
     - 4-cycle reset with a capture at point 137 and a transform running,
       also from a random start state
     - no enable or output active in reset, no control output unknown after
       it, next dwell exact

Each check was also seen to fail on a deliberately broken copy of the RTL:
placement by the low word-address bit (the both-macros assertion fires),
the scheduler's comparison reversed, the silence comparison off by one,
one twiddle entry changed, read registers loaded in every engine cycle, the
squarer given the wrong operand and the word-pair data with I and Q swapped.
Capture was also run with ``LANES`` = 1.

