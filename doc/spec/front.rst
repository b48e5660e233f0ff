Front end
~~~~~~~~~

The front end takes the stream at the slice edge, applies each carrier's gain
and forms the nonlinear product that capture packs into frames. It also runs
the one-frame power estimate that sets the gains, and the two refiner taps.
The slice registers and the dwell control sit beside it and are described at
the end of this section.

Ingress and pipeline
^^^^^^^^^^^^^^^^^^^^

``in_valid``, ``in_tag``, ``in_i`` and ``in_q`` are registered at the slice
edge. While ``rst_n`` is low the valid flop is cleared, so samples presented
during reset are dropped. A sample then passes one stage per cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - ingress registers
   * - 1
     - the carrier's gain exponent and the mode are looked up and kept with the sample
   * - 2
     - gain applied to I and Q
   * - 3
     - the gained sample is held
   * - 4
     - products I*I, Q*Q and I*Q
   * - 5
     - \|x\|^2 and the x^2 components, saturated to 16 bits (the taps start here)
   * - 6
     - mode selection, and a16 + b16 for x^4
   * - 7
     - x^4 products, rounded and saturated, and mode selection into
       ``nl_valid``, ``nl_tag``, ``nl_i``, ``nl_q``

A sample at the pins in cycle t appears on the ``nl_`` outputs in cycle t + 8
in every mode, so samples never overtake one another when the mode changes.
Each sample carries the mode it was given in stage 1.

Gain
^^^^

Each carrier c has a signed exponent g in -8..7 (register GAIN[c]). It is
applied to I and Q separately:

- g >= 0: x' = sat12(x << g)
- g < 0: x' = sat12((x + 2^(-g-1)) >>> (-g))

sat12 clamps to [-2048, 2047]. A right shift rounds half up and can never
overflow, so the clamp only acts for g > 0. A new GAIN value applies to
samples that reach stage 1 after the write.

Nonlinear unit
^^^^^^^^^^^^^^

With I and Q the gained 12-bit components, all products exact and sat16
clamping to [-32768, 32767]:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``nl_i``
     - ``nl_q``
   * - MODE_ENV (0), \|x\|^2
     - min(I*I + Q*Q, 32767)
     - 0
   * - MODE_SQ (1), x^2
     - sat16(I*I - Q*Q)
     - sat16(2*I*Q)
   * - MODE_QUAD (2), x^4
     - sat16((a16*a16 - b16*b16 + 2^9) >>> 10)
     - sat16((2*a16*b16 + 2^9) >>> 10)

In x^4, a16 = sat16(I*I - Q*Q) and b16 = sat16(2*I*Q). At I = Q = -2048 the
term 2*I*Q is 2^23, and b16 saturates to 32767. The RTL takes both x^4
products from three squares, a16*a16, b16*b16 and (a16 + b16)^2, since
2*a16*b16 = (a16 + b16)^2 - a16*a16 - b16*b16. Squares cost less than
products of two different operands, and the result is exact. Stage 7 takes
bits 10 and up of each sum with 2^9 added, which is the rounded shift, and
saturates them. The hold in stage 3 keeps the latency at eight cycles at the
narrowest point of the pipeline, 24 bits. Mode 3 is treated as MODE_ENV.

Power estimate
^^^^^^^^^^^^^^

Writing CTRL with ESTIMATE set starts the estimate, and STATUS.estimate_busy
stays set until it has ended. A write of ESTIMATE while an estimate runs is
ignored. The estimate takes the carriers one at a time, in the order 0 to 7,
with one sum. In its turn, carrier c sums \|x\|^2 = I*I + Q*Q of the raw
12-bit samples (before gain) over its first 256 samples of the turn. The sum
S is at most 2^31. The mean m = S >> 8 is truncated, and a mean of 0 counts
as 1. The exponent puts the leading one of m * 4^g at bit 9 or 10, so the
mean after gain lies in [2^9, 2^11), the octave pair centred on 2^10:

- g = 5 - n, where n is the number of thresholds 2^9, 2^11, ..., 2^31 that S
  reaches (S >= 2^(9+2j), j = 0..11).

A mean below 2^1 gives g = 5, the largest gain the estimate chooses, and a
full-scale carrier (S = 2^31) gives g = -7. Software can still write any
exponent in -8..7. This is the rule of the reference model's estimate.

For an ESTIMATE write at the pins in cycle t, carrier 0's turn takes its
samples at the pins from cycle t + 2 on. A turn that takes samples from pins
cycle P on ends with its 256th sample, or after cycle P + 256 x SILENCE - 1
if that comes first, so a carrier may pause for longer than SILENCE and still
complete its turn. If the turn ends in pins cycle L (the cycle of the 256th
sample, or P + 256 x SILENCE - 1), the next carrier's turn takes samples at
the pins from cycle L + 3. A carrier that delivered 256 samples in its turn
gets its exponent written in cycle L + 4, and GAIN[c] holds it from L + 5.
One that did not keeps its previous gain. When carrier 7's turn ends in
cycle L, estimate_busy is low from cycle L + 4.

With all eight carriers present, one sample each every eight cycles, a turn
lasts about 2,050 cycles and the estimate about 16,400 cycles. An absent
carrier costs 256 x SILENCE + 2 cycles. In every case estimate_busy is low
again by cycle t + 19 + 2,048 x SILENCE, the bound for eight carriers that
each fall short of 256 samples. With SILENCE = 0 no turn takes a sample and
the estimate ends by cycle t + 19. The SILENCE value is compared
while the estimate runs. The estimate runs once per census, ahead of three
dwells that each take far longer, so its length does not limit the census
rate.

If software writes a GAIN register in the cycle in which the estimate writes
the same register, the estimate's value is kept. The estimate's sum and
counters are behind a clock gate that is open only while it runs.

Refiner taps
^^^^^^^^^^^^

Tap k (k = 0, 1) follows carrier TAP_SEL[4k+2:4k] while TAP_SEL[4k+3] is set.
For each sample of that carrier it takes v = min(I*I + Q*Q, 32767) of the
gained sample (the MODE_ENV value, whatever the mode), removes a running mean
and scales the result:

- d = v - (A >> 6)
- A <= A + v - (A >> 6), so the mean A/64 follows v with a time constant of
  64 samples
- tap = d >>> TAP_SHIFT[k]

A is a 21-bit accumulator. The first sample after the tap is enabled or its
carrier changes loads A with v * 64 and gives d = 0, so the mean starts at the
carrier's level instead of zero. Because A never exceeds 64 x 32767 + 63, the
mean stays within [0, 32767] and d within [-32767, 32767], so the tap value
always fits 16 bits without saturation. The gain of the carrier scales v, and
TAP_SHIFT takes out the line-to-DC ratio of the coarse line. None of this is
inside the refiner's loop.

Each tap sample is presented on ``tap_data[16k+15:16k]`` with a one-cycle
pulse on ``tap_valid[k]``, in cycle t + 7 for a sample at the pins in cycle t.
``tap_data`` holds the last value between pulses. A disabled tap gives no
pulses.

Slice registers
^^^^^^^^^^^^^^^

The register map is in the interface document. A request in cycle t at the
``cfg_`` pins is registered at the slice edge, a write lands at the end of
cycle t + 1, and a read answers with ``cfg_rvalid`` and ``cfg_rdata`` in
cycle t + 3 with the value the register holds in cycle t + 2, so a read
issued right after a write returns the new value.
``cfg_rdata`` is 0 whenever ``cfg_rvalid`` is low. Unmapped addresses read 0
and ignore writes, as do the read-only registers. Requests presented while
``rst_n`` is low are dropped.

Some writes are adjusted as they are stored:

.. list-table::
   :header-rows: 1

   * - Register
     - Stored value
   * - DWELL_FRAMES
     - [12:0], with 0 stored as 1 and values above 4096 stored as 4096
   * - LANE_OFFSET
     - [10:0] as written. The grid uses it modulo 1100
   * - CTRL
     - MODE is loaded by every CTRL write while no dwell is busy or starting, and is held during a dwell

DWELL_START, ESTIMATE and ABORT are commands. DWELL_START is ignored while a
dwell is busy, and ABORT is ignored unless one is. A write with both
DWELL_START and ESTIMATE starts both. FRAMES[c] reads the dwell's frame count
of carrier c in [12:0] and the accumulator's saturation flag of carrier c in
bit 16. DWELL_USED reads the running cycle count during a dwell and the final
count after it.

Dwell control
^^^^^^^^^^^^^

A dwell runs through these steps:

1. A STATUS read issued in any cycle after the DWELL_START write returns
   dwell_busy = 1, and the same holds for estimate_busy after ESTIMATE. The
   dwell control waits eight cycles, so that every sample formed under the
   old mode has left the front end's pipeline, and pulses ``dwell_start`` in
   cycle t + 11 for a write at the pins in cycle t. The frame counts and
   DWELL_USED are cleared, and DWELL_FRAMES and DWELL_CYCLES are taken for
   this dwell. Later writes to them apply to the next dwell.
2. Every ``frame_done`` increments the frame count of its carrier, and every
   carrier's count is compared with the target (DWELL_FRAMES).
3. The dwell ends when every carrier has reached the target, when DWELL_USED
   reaches DWELL_CYCLES (0 acts as 1), or on ABORT, whichever comes first.
   ``dwell_stop`` pulses, and the short flag is set unless every carrier
   reached the target. ``dwell_stop`` follows ``dwell_start`` by exactly
   DWELL_USED cycles.
4. From the fourth cycle after ``dwell_stop``, the control waits for
   ``lanes_idle``, then pulses ``peak_start``.
5. ``peak_done`` clears STATUS.dwell_busy.

An ABORT during the eight-cycle wait ends the dwell in its first cycle.
Frames that complete after ``dwell_stop`` still count. FRAME_COUNT increments
on every ``frame_done`` and STALL_COUNT adds every lane's stall pulses, both
from reset and wrapping at 2^32.

Grid
^^^^

A counter runs from reset over 0..1099. Lane 0's ``grid_tick`` pulses when
it is 0, and lane 1's when it equals LANE_OFFSET modulo 1100, so with the
reset value the two grids are 550 cycles apart. A slice with one lane has no
lane 1 tick. Changing LANE_OFFSET can give lane 1 one extra or one missing
tick in the period of the change.
