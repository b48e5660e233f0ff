Symbol-rate refiner
~~~~~~~~~~~~~~~~~~~

The top holds two refiners (``u_refiner0`` and ``u_refiner1``). Each one locks
a 32-bit numerically controlled oscillator (NCO) onto the symbol-rate line in
the squared envelope \|x\|^2 of one carrier, starting from the coarse bin that
the \|x\|^2 dwell found. The result is the line frequency with a resolution of
2^-32 of the carrier sample rate instead of one bin.

A carrier delivers one sample every 8 cycles of the 130 MHz clock, so it runs
at 16.25 MS/s and one bin of the 256-point spectrum is 63.48 kHz. The NCO
advances once per carrier sample. A frequency word w means w / 2^32 cycles per
sample, so bin k is the word k * 2^24 and one word LSB is 3.78 mHz.

Loop structure
^^^^^^^^^^^^^^

The loop is a second-order phase-locked loop with a frequency detector that
helps it during acquisition:

- The NCO phase (32 bits) addresses a quarter-wave table with its top 10 bits,
  which gives -sin and cos of the phase as 12-bit values.
- A 16x16 multiplier forms the quadrature product e = tap * (-sin), which is
  the phase error, and one cycle later the in-phase product i = tap * cos,
  which measures the line amplitude once the loop is locked.
- A proportional-integral filter turns e into the next frequency word. The
  integral path is an offset from the start word, clamped to one bin either
  side of it, so noise can never walk the NCO onto another line or onto the
  mirrored line at the negative frequency.
- The phase then advances by the frequency word.

Outside that loop, three slower parts run from the same two products:

- A lock detector averages i over windows of 4,096 samples.
- A frequency detector sums e and i over blocks of 128 samples and takes the
  cross product of successive block sums. While the loop has not found the
  line, this product is added to the integral path. It pulls the NCO towards
  the line from anywhere within one bin, where the phase detector alone pulls
  in too slowly at small roll-off.
- Gear control switches from acquisition gains to tracking gains on the first
  strong window and stops the frequency detector.

Fixed-point arithmetic
^^^^^^^^^^^^^^^^^^^^^^

Model and RTL agree bit for bit. Per tap sample t (signed 16-bit), with
gain fields as in REF_GAIN:

1. Lookup. p = phase[31:22], quadrant q = p[9:8], index j = p[7:0]. The table
   holds Q[j] = round(2047 sin(2 pi (j + 0.5) / 1024)) for j = 0..255. With
   j' = 255 - j: sine magnitude Q[q[0] ? j' : j], cosine magnitude
   Q[q[0] ? j : j']. The value -sin is the sine magnitude when q[1] = 1 and
   its negative otherwise. The value cos is negative when q[1] XOR q[0] = 1.
2. Products. e = t * (-sin) and i = t * cos, exact (27-bit signed).
3. Gains. The gear as the earlier windows left it selects KP and KI
   (acquisition or tracking). The
   proportional term is P = bits [47:16] of e * 2^KP as a 64-bit two's
   complement value, that is e * 2^(KP-16) word LSB rounded down and taken
   modulo 2^32. The increment is e * 2^KI.
4. Integral path. The offset d is a signed 41-bit value in units of 2^-16
   word LSB. d = clamp(d + e * 2^KI) to [-2^40, 2^40 - 1], which is one bin
   either side of the start word.
5. Frequency word. F = start word + (d >>> 16) modulo 2^32 (``freq``).
   The NCO step is S = F + P modulo 2^32.
6. Phase. phase = phase + S modulo 2^32.
7. Lock window. The sum of i over 4,096 samples, shifted right
   arithmetically by 23, is the level L (signed 16-bit, about half the line
   amplitude at the tap times the cosine of the phase error). At the end of
   each window: without tracking, L >= 10 sets tracking. With tracking,
   L < 6 clears tracking and locked, and otherwise a window count advances.
   Locked is set at the third such window after tracking was set.
8. Frequency detector. Block sums of i and e over 128 samples are shifted
   right arithmetically by 12 and saturated to 16 bits, giving (bi, bq). With
   the previous block's (pi, pq), c = bq * pi - bi * pq (32-bit signed); then
   (pi, pq) = (bi, bq). When tracking is clear after step 7,
   d = clamp(d + c * 2^KF). This update lands after step 5 of the same sample,
   so it first moves the NCO at the next sample.

Windows and blocks count samples from the restart. A restart clears phase,
offset, sums, counts, level, gear and locked, and loads the start word into
the base and into F, so the first block's cross product is zero.

Schedule
^^^^^^^^

Cycle 0 is the cycle in which ``tap_valid`` is high at the refiner's pins. The
path from the NCO phase to the next NCO step S takes six cycles (0 to 5), the
specification's limit, and the phase moves on in cycle 6, so the carrier's
next sample, 8 cycles later, sees it. The loop is not pipelined further,
because the gains below assume that every sample's phase includes the
correction from the sample before it.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - operation
     - written at the end of the cycle
   * - 0
     - table lookup of -sin; tap captured
     - tap, -sin
   * - 1
     - e = tap * (-sin) on the multiplier; table lookup of cos
     - e, cos
   * - 2
     - i = tap * cos on the multiplier; gain shifts of e by KP and KI; block sum of e
     - i, P, increment, block sum of e
   * - 3
     - d + increment (48-bit add); start word + P; window sum and block sum of i
     - sum, start word + P, window sum, block sum of i
   * - 4
     - clamp to one bin; window verdict; block phasor
     - d, level, tracking, locked, (bi, bq), (pi, pq)
   * - 5
     - (start word + P) + (d >>> 16) and start word + (d >>> 16), two 32-bit adds; bq * pi on the multiplier
     - NCO step S, F; first cross term
   * - 6
     - phase + S (32-bit add); bi * pq on the multiplier
     - phase; second cross term
   * - 7
     - c = first - second cross term
     - c
   * - 8
     - c * 2^KF
     - detector term
   * - 9
     - d + detector term on the adder of cycle 3 (block end, acquisition only)
     - sum
   * - 10
     - clamp to one bin
     - d

Each stage holds at most one 16x16 multiply or one adder of up to 48 bits,
about 4 ns of logic against the 7.69 ns cycle at the slow corner. The table,
the multiplier, the adder of cycles 3 and 9 and the clamp of cycles 4 and 10
each serve two steps, which works because two tap samples are at least 8
cycles apart:
the next sample uses the multiplier in its cycles 1 and 2 (11 and 12 here)
and reads d in its cycle 3 (11). The slice delivers exactly one sample every
8 cycles, and an assertion in the RTL checks the spacing in every
simulation. A trial synthesis of one refiner for the slow corner gave about
6,200 cells, 690 of them flops, and met the 7.69 ns clock by the synthesis
estimate of the layout. The same RTL also met a 5.0 ns clock by that
estimate, with the multiplier stage as its latest path.

Gains
^^^^^

The tap conditioning (next section) puts the line amplitude A at the tap in
[32, 64) LSB. The phase detector then has the gain A * 2047 / 2 product LSB
per radian, and a field value k moves the word by 2^(k-16) LSB per product
LSB, where one word LSB is 2 pi / 2^32 radian per sample. The loop gain per
unit field gain is therefore K0 = A * 2047 * pi / 2^32, which is 4.79e-5 at
A = 32 and 9.58e-5 at A = 64. With Kp = K0 * 2^(KP-16), Ki = K0 * 2^(KI-16),
natural frequency wn = sqrt(Ki) and damping Kp / (2 wn):

.. list-table::
   :header-rows: 1

   * - gear
     - KP, KI
     - A
     - wn (rad/sample)
     - damping
     - noise bandwidth
   * - acquisition
     - 22, 10
     - 32 / 64
     - 8.7e-4 / 1.2e-3
     - 1.8 / 2.5
     - 13.5 / 25.9 kHz
   * - tracking
     - 21, 9
     - 32 / 64
     - 6.1e-4 / 8.7e-4
     - 1.25 / 1.8
     - 7.2 / 13.5 kHz

The bandwidths are set by the self-noise of \|x\|^2, not by channel noise. At
roll-off 0.2 the continuous part of \|x\|^2 next to the line carries about as
much power per bin as the line itself, so a loop wide enough to pull in half a
bin on its own (wn near 0.01) slips cycles and wanders. We therefore keep the
loop narrow, clamp it to one bin, and let the frequency detector do the pull-in.

The frequency detector sees a block phasor of about 32 A (16 bits after the
shift) turning by 2 pi * 128 * (frequency error) per block. Its sign is right
for errors up to one bin either side, which covers the clamp range from a
start within half a bin. With KF = 14 one block removes 4.9% (A = 32) to
19.6% (A = 64) of the frequency error, a time constant of 650 to 2,600 samples.

Lock thresholds 10 and 6 sit at about 60% and 40% of the smallest locked level
(A / 2 = 16 at a zero phase error). Three confirmation windows let the word
settle from the gear change before locked is reported.

Tap conditioning
^^^^^^^^^^^^^^^^

The refiner expects the slice's tap (signed 16-bit, one per carrier sample) to
be \|x'\|^2 of the carrier after its gain, with the running mean removed and
shifted right by TAP_SHIFT. None of this is inside the loop. The mean removal
must be slow against the lowest line in the range. The slice's running mean
over 64 samples has its corner at 0.6 bin, far below bin 32, and the loop
tests condition the tap exactly as the slice does.

TAP_SHIFT is set from the \|x\|^2 dwell of the carrier so that the line
amplitude at the tap falls in [32, 64). A line of amplitude A in \|x'\|^2 gives
A^2 / 4 in its bin per frame (the transform scales by 1/256), and the
peak list's score adds the larger neighbour, which catches most of a line that
falls between bins. With S the line's score per frame, that is the score
times 2^ACC_SHIFT divided by the frames accumulated, equivalently the
bin-0 power per frame times the line-to-DC ratio.

::

    TAP_SHIFT = clamp(floor(log2(S) / 2) - 4, 0, 15)

The rule is A = 2 sqrt(S) brought into [32, 64) with a power of two. Under the
slice's gain (mean \|x'\|^2 near 2^10) a root-raised-cosine carrier of roll-off
b has A = 2 b / pi * mean \|x'\|^2, which is 65 to 650 LSB for b = 0.2 to 0.5.
In the loop tests TAP_SHIFT came out between 0 and 4.

Lock criterion and figures
^^^^^^^^^^^^^^^^^^^^^^^^^^

Locked means three windows of tracking after a first window with a level of 10
or more, with no window below 6 since. For BPSK, QPSK and 16-QAM carriers with
root-raised-cosine shaping of roll-off 0.2 to 0.5, at -3 to -30 dBFS, with the
\|x\|^2 line between bins 32 and 120 (2.03 to 7.62 MBd), the gain set by the
one-frame estimate, TAP_SHIFT set by the rule above and a start bin within
half a bin of the line, the default gains give:

- locked high from sample 65,536 after the restart on (4.03 ms), and
- a frequency word within 0.02 bin (1.27 kHz, 335,544 word LSB) of the line
  whenever locked is high.

The loop tests check exactly these two figures on the bit-exact model, the
real-valued model (lock only) and the RTL. Each model run takes 27 carriers
from the project's carrier generator (three modulations, roll-offs 0.2, 0.35
and 0.5, levels -3, -15 and -30 dBFS, its default 30 dB signal-to-noise ratio,
line and carrier offset drawn per carrier), estimates the gain on one frame,
and sets TAP_SHIFT from a 64-frame \|x\|^2 dwell through the reference
transform. Over 20 seeds (540 carriers) the latest lock was at sample 61,439
(BPSK, roll-off 0.2, bin 34.3) and the largest error while locked was
0.0065 bin. Final errors are typically below 0.001 bin (60 Hz).

The RTL test compares the RTL with the bit-exact model after every sample
(phase, offset d, F and REFk_STATUS). It runs a control sequence (a restart
with a tap in the same cycle, the clock stopped with a tap at the pins, a core
reset in mid-run, taps before the first restart), eight runs of random taps
and random REFk_GAIN words that drive the clamp and the phasor saturation,
and six lock runs of 81,920 samples, one per modulation and roll-off pair.
Four seeds were run, with no mismatch in 525,340 samples each and every lock
run within the figures. The model test is ``tests/model/refiner_lock_tb.sv``
(file list ``refiner_lock.f``) and the RTL test ``refiner_rtl_tb.sv`` (file
list ``refiner_rtl.f``). Both take ``+seed=N`` and exit with an error on any
failure.

The peak search ranks lines 2 to 4 of the \|x\|^2 dwell by their height
over the bins two away (Accumulator and peak search, Peak search), so that
the symbol-rate line is listed at every roll-off. Over the same 20 seeds at
commit c392230 the dwell's list held a bin within one bin of the line for
all 540 carriers. For 3 of them the listed bin is the line's other
neighbour, not the start bin: the lines at 56.496, 57.503 and 108.500 bins
lie half-way between two bins. Ranked by score alone, the list had held the
line at roll-off 0.2 for only 12 of those 180 carriers (166 of 180 at 0.35,
all at 0.5), since the local maxima of the self-noise scored higher. Line 1
is still the highest score, so at roll-off 0.2 the line is nearly always
line 2, and at 0.5 line 1. The tests form the line score at the start bin
from the dwell's sums, as the peak search scores a line, so that the lock
figures do not rest on the list.

A write of REFk_CTRL with start bin [23:16] = 0 starts the refiner from
result table word 8n + 0 [31:24], the bin of the symbol-rate line that the
peak search marks in the \|x\|^2 dwell (Accumulator and peak search,
Symbol-rate line). That is line 2 where it lies above line 1 and twice its
rank is at least line 1's, and line 1 otherwise. Line 1 alone (word 8n + 1)
is nearly always a maximum of the self-noise at roll-off 0.2. Over the
carriers of the line position test the default start bin lies within one bin
of the line for 32 to 36 of 36 at roll-off 0.2 and for all 36 at 0.35 and
0.5, at dwells of 64 to 4,096 frames (``rate_record_tb``, seeds 1 to 3 at
commit bf3451e). That count takes either bin next to the line, while the
lock figures above assume the nearer one. A field of 0 means that the dwell
found no line or that the carrier had no frame, and the refiner then starts
from bin 0, outside the range above.

Software sets TAP_SHIFT by the rule above from the score of the symbol-rate
line. That is the score of result word 8n + 1 when its bin equals word 8n +
0 [31:24], and otherwise the score of peak list word 8n + 6, the \|x\|^2
dwell's line 2. The sequencer rewrites result words 0 and 1 and peak list
word 6 in the \|x\|^2 dwell of every later census, so the words that
software read can differ from the one the top reads for the default start.
Software that sets TAP_SHIFT from a line's score should therefore write that
line's bin into [23:16] in the same write. With [23:16] = 0 the top reads
result word 8n + 0 as it stands at the table grant of that read (interface
document, Arbitration).

Outside that range the default gains are not specified. Below bin 32 at
roll-off 0.2 the self-noise per bin relative to the line grows as the symbol
rate falls, and exploratory loop runs at bins 8 to 24 did not lock within the
figures above. Lines above bin 120 sit close to their mirror at 256 - k, and
one exploratory run at bin 127.4 lost lock repeatedly. Software can lower the
gains for those carriers, with lock times that we have not measured.

Ports
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's reset synchronizer, active low, clears every flop asynchronously
   * - ``scan_en``
     - in
     - 1
     - opens the clock gate during scan shift
   * - ``enable``
     - in
     - 1
     - REFk_CTRL[8]; the refiner's clock runs while it is high or while reset is asserted
   * - ``restart``
     - in
     - 1
     - one-cycle pulse with ``enable`` high: load the start word and clear the loop; a tap in the same cycle is dropped
   * - ``start_bin``
     - in
     - 8
     - coarse bin k of the line; the start word is k * 2^24
   * - ``gain``
     - in
     - 32
     - REFk_GAIN, fields below
   * - ``tap_valid``
     - in
     - 1
     - tap sample valid, at least 8 cycles apart; ignored until the first ``restart``
   * - ``tap_data``
     - in
     - 16
     - tap sample, two's complement
   * - ``freq``
     - out
     - 32
     - frequency word F (start word plus the integral path), read as REFk_FREQ, from a flop
   * - ``status``
     - out
     - 32
     - REFk_STATUS, fields below, from flops

With ``enable`` low the clock is stopped and every output holds its value, so
REFk_FREQ and REFk_STATUS keep the last result. The top starts the refiner
again with ``restart`` once ``enable`` is high. After reset ``freq`` and
``status`` read 0 and the refiner ignores taps until the first ``restart``.

Registers
^^^^^^^^^

REF_GAIN (REF0_GAIN at 0x0044, REF1_GAIN at 0x0054), read and write, reset
0xE915_0A16. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - [4:0]
     - ACQ_KP
     - 22
     - proportional gain while acquiring, 2^(ACQ_KP-16) word LSB per product LSB
   * - [11:8]
     - ACQ_KI
     - 10
     - integral gain while acquiring, 2^(ACQ_KI-16) word LSB per product LSB
   * - [20:16]
     - TRK_KP
     - 21
     - proportional gain while tracking
   * - [27:24]
     - TRK_KI
     - 9
     - integral gain while tracking
   * - [31:28]
     - FLL_KF
     - 14
     - frequency detector gain, 2^(FLL_KF-16) word LSB per unit of the cross product

REF_STATUS (REF0_STATUS at 0x004C, REF1_STATUS at 0x005C), read only.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - LOCKED
     - lock criterion met
   * - [1]
     - TRACKING
     - tracking gains in use
   * - [15:2]
     - 0
     -
   * - [31:16]
     - LEVEL
     - level of the last complete lock window, signed
