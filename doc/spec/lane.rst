Capture and spectrum lanes
==========================

A slice holds one capture unit and one or two spectrum lanes (``LANES``).
Capture cuts 256-sample frames of single carriers out of the nonlinear unit's
output and writes them into the lanes' frame memories. Each lane transforms one
frame at a time with a memory-based radix-2 engine and streams the power of
every bin to the accumulator. The arithmetic of the transform is the one given
in the Arithmetic section of the specification and is not repeated here.

Frame memory
------------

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

Two words whose indices differ in exactly one bit have opposite parity, so
they sit in different macros at the same slot. Every butterfly pair of stages
1 to 7 and every capture word pair therefore uses both macros in one cycle.

Every macro output is registered in flops with no logic in front of them, so
read data are used two cycles after the read request. The macro enables are
held low while the slice reset is asserted.

Transform schedule
------------------

The engine runs in engine cycles. An engine cycle is a clock cycle in which the
engine advances; the engine is frozen, by its clock gate, in cycles taken by a
capture write or by accumulator back-pressure. A frame takes 1,024 engine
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
C_i = round(32767 cos(2 pi i/256)) and S_i = round(32767 sin(2 pi i/256));
W_k is (C_k, -S_k) for k < 64 and (-S_(k-64), -C_(k-64)) above, which is
exact for the rounding the specification defines.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

The read-to-write depth is fixed at 7 engine cycles. Both butterflies of a
read share one complex multiplier, element 0 one cycle ahead of element 1.

.. list-table::
   :header-rows: 1

   * - engine cycle
     - step
   * - r
     - read request at both macros
   * - r+1
     - macro outputs
   * - r+2
     - read registers; sums and differences of both elements; element 0
       operands registered
   * - r+3
     - element 0 products (four 17x17); element 1 operands registered
   * - r+4
     - element 0 products summed with the rounding constant
   * - r+5
     - element 0 shifted and saturated; element 1 products summed
   * - r+6
     - element 1 shifted and saturated into the write registers
   * - r+7
     - write request at both macros

The difference (a - b + 1) >>> 1 reaches +32768 when a = 32767 and
b = -32768, one past 16 bits. The engine keeps the difference at 17 bits, so
the products are exact, and the multiplier takes 17-bit operands.

In the final pass each read fetches words 2i and 2i+1. The same pipeline forms
X0 and X1 of each word and their powers with the four multipliers as squarers,
and the power words leave at r+6 (word 2i) and r+7 (word 2i+1).

Stage turnaround
~~~~~~~~~~~~~~~~

Stage s+1 reads its pairs from engine cycle 128s on, with no gap. Pair i of
stage s+1 uses words that stage s wrote in its pairs i - 32 to i + 32, the last of
them at engine cycle 128(s-1) + 2(i + 32) + 7 = 128s + 2i - 57. Stage s+1 reads
them at 128s + 2i, 57 engine cycles later, so every read sees the stage before
it complete. The final pass reads pair i at 896 + 2i, and stage 7 wrote it at
775 + 2i. A read-to-write depth of up to 64 would keep the schedule; the
turnaround is 0 for every stage.

Frame cycles
~~~~~~~~~~~~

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

Each lane counts its lost cycles on the ``stall`` output, one pulse for every
cycle in which a capture write displaces an engine access; the slice counts
them in STALL_COUNT.

Accumulator back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

A power word waits in the output register while ``fp_ready`` is low, and the
whole engine is frozen until it leaves. Capture writes continue meanwhile.

Frame start
-----------

A lane keeps a queue of ready frames (slot and carrier), in the order capture
completed them, and a grid credit. A frame starts when the queue is not
empty, the engine is idle and the credit is set; the start clears the credit.
``grid_tick`` sets the credit only while the lane has work: a frame running or
draining, or a frame queued or arriving. A tick that arrives while the engine
is busy is therefore kept, so a late frame starts as soon as the previous
frame ends, but a tick that finds the lane idle with nothing queued is
dropped, and the next frame waits for the next grid point. Without that rule
both lanes held a stale credit at the start of a dwell, started their first
frames together, and their final passes stayed overlapped. With frames
ready in time each lane starts exactly one frame per grid period, and lane 1's
ticks are offset by LANE_OFFSET. The slot is handed back to capture once the
final pass has issued its last read.

Reset
~~~~~

While ``rst_n`` is low the engine's clock gate is open, every control
register is cleared, the macro enables are low and no word pair, ready report,
start or power word leaves the lane. Read, pipeline and point registers hold
data only and are not reset. A frame cut by a reset is lost; the queue is
empty and the credit cleared when the reset ends.

Capture
-------

Word assembly
~~~~~~~~~~~~~

Capture takes one nonlinear unit output (``nl_valid``, ``nl_tag``, ``nl_i``,
``nl_q``) per cycle. Each slot that is capturing holds its carrier, its point
count and the first three points of the current word pair. The fourth point of
a carrier completes a word pair (points 4p to 4p+3), which is written to the
lane in one cycle as words 2p (bits 63:0) and 2p+1 (bits 127:64). The lane
accepts a word pair in every cycle outside reset. The pair with p = 63 ends the
frame; one cycle after it is written, capture reports the frame ready.

Each slot's point registers sit behind a clock gate of their own, opened by a
sample of the slot's carrier, by the slot's assignment and by reset.

Slot states
~~~~~~~~~~~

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
~~~~~~~~~~

A lane keeps at most three captures in flight, in its free slots; a slot that
is ready or transforming is not free. A scheduler visits the eight carriers in
turn, one per cycle, and then assigns at most one slot. A carrier is eligible
when the dwell is active, no slot of either lane is capturing it, and its
committed frames are below the target (DWELL_FRAMES, 0 taken as 1). Among the
eligible carriers it takes the one with the fewest captures started in the
dwell, the lower tag on equal counts.

* Started counts every assignment, including captures later released for
  silence, so a silent carrier uses its turn and cannot hold every slot.
* Committed counts assignments less silence releases. Every capture that is
  not released is transformed and accumulated, so committed equals the
  accumulated frames plus the frames in flight, and no carrier is captured
  beyond the target.
* The slot goes to the lane with the fewest slots capturing or ready, and
  within the lane to the lowest free slot, provided that lane has a free slot
  and fewer than three captures in flight.

A capture starts with the carrier's next sample after its assignment. Both
counts are cleared at DWELL start.

Silence release
~~~~~~~~~~~~~~~

Each capturing slot counts the cycles since its assignment or its carrier's
last sample. When the count reaches SILENCE the slot is freed, its points are
dropped and the carrier's committed count falls by one. A sample in the same
cycle wins over the release. The nominal gap between samples of one carrier is
8 cycles, so SILENCE should be well above 8; a value of 0 releases every
capture at once.

Dwell change
~~~~~~~~~~~~

DWELL stop ends capture. Captures in flight and ready frames are dropped and
their slots freed at once, a ready report in flight is withheld, and each lane
empties its queue. A frame that is transforming completes and accumulates.
The lanes report idle once their engines and power outputs are empty. At
DWELL start every slot is free. A slice reset clears the slots and leaves
capture stopped until the next DWELL start. The scheduler's first visit takes 9 cycles,
so the first sample of the new dwell enters a frame at least 9 cycles after
DWELL start, which clears the nonlinear unit's pipeline of samples formed in
the previous mode.

Interfaces
----------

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
     - word pair to a lane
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
--------------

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
the scheduler's comparison reversed, the silence comparison off by one and
one twiddle entry changed. Capture was also run with ``LANES`` = 1.

