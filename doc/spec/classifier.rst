Classifier
~~~~~~~~~~

The classifier gives each carrier of a slice one class from the features that
the three dwells left in the result table. It runs once per slice and census,
after the x^4 dwell, and writes result word 7 of each carrier. The class codes
are 0 none, 1 ASK, 2 BFSK, 3 BPSK, 4 QPSK, 5 8PSK and 6 16-QAM.

Ports
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; synchronized core reset, active low, asynchronous clear
   * - ``scan_en``
     - in
     - 1
     - opens the clock gate in shift
   * - ``start``
     - in
     - 1
     - pulse: classify carriers 8 ``slice`` to 8 ``slice`` + 7; ignored while
       busy
   * - ``slice``
     - in
     - 2
     - slice to classify, taken with ``start``
   * - ``thresholds``
     - in
     - 256
     - THRESHk at [32k+31:32k]; the classifier uses [15:0] of each
   * - ``acc_shift``
     - in
     - 15
     - ACC_SHIFT fields with which the slice's three dwells were configured:
       x^4 [14:10], x^2 [9:5], \|x\|^2 [4:0]
   * - ``done``
     - out
     - 1
     - pulse: word 7 of all eight carriers written
   * - ``tbl_req``, ``tbl_write``, ``tbl_addr[7:0]``, ``tbl_wdata[31:0]``
     - out
     -
     - result table request, held with its address and data until granted
   * - ``tbl_gnt``
     - in
     - 1
     - the request is taken in this cycle
   * - ``tbl_rvalid``, ``tbl_rdata[31:0]``
     - in
     -
     - read data, 3 cycles after the grant

For each carrier in turn the classifier reads words 0, 1, 3, 5 and 6, one
read at a time, forms the features in three steps, and writes word 7 =
{16'd0, rate bin, 5'd0, class}. The rate bin is bits [31:24] of word 0, the
bin of the \|x\|^2 dwell's symbol-rate line (Accumulator and peak search,
Symbol-rate line), for every class. With grants in the cycle of the request,
a carrier takes 30 cycles and a slice 241. The unit sits behind its own clock
gate, open from ``start`` until the cycle after ``done`` and whenever
``rst_n`` is low. The ratios take back the shift with which each dwell was
configured, so an ACC_SHIFT write applies from the next dwell configured after
it, in the sums and the ratios alike.

The peak search lists the \|x\|^2 line up to about 127.4 bins (8.09 MBd),
while the rules serve 1 to 4 MBd (Operating range), so carriers of 4.9 to
7.3 MBd come out as class none and still have a symbol-rate line. The bin of
a class-none record therefore makes no claim that a carrier is present. For
noise alone it is the bin of a noise maximum, line 1 or line 2 by the peak
search's rule, and software must read it together with the class and the
frame counts.

Features
^^^^^^^^

Every ratio is a base-2 logarithm in 1/64 octave (0.047 dB). For a FLOAT24
value m * 2^e with its leading one at bit p of m:

::

    L = 64 (p + e) + T[six bits of m below bit p (bits below bit 0 count as 0)]
    T[i] = round(64 log2(1 + i/64))

The frame count F, the fewest frames of result word 6 [12:0], is taken as a
FLOAT24 of exponent 0. With D, E, S and Q the values of words 0, 1, 3 and 5
and s0, s1, s2 the shifts of the \|x\|^2, x^2 and x^4 dwells:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Feature
     - Value
     - Meaning
   * - square
     - L(S) + 64 s1 - L(D) - 64 s0
     - x^2 line 1 over the \|x\|^2 DC: near 0 dB for real symbols
   * - envelope
     - L(E) - L(D)
     - \|x\|^2 line 1 over the DC: envelope variation
   * - quad
     - L(Q) + 64 (s2 + 20) + L(F) - 2 (L(D) + 64 s0)
     - \|E x^4\|^2 / (E \|x\|^2)^4, the x^4 scaling of 2^-10 taken back
   * - kurtosis
     - L(Q) + 64 (s2 + 20) + L(F) - 2 (L(S) + 64 s1)
     - E x^4 / (E x^2)^2 squared; for real symbols free of noise
   * - balance
     - quad - (envelope >>> 1)
     - quad corrected for roll-off (below)

A word of 0 (a line the peak search did not find) makes its features absent:
a test on an absent feature fails, except that an absent envelope passes
envelope < QUIET in rule 3. It counts as 0 in balance. The features and
thresholds are 16-bit signed values. The x^4 line of QPSK and 16-QAM falls by
about 1.6 dB from roll-off 0.5 to 0.2, while their \|x\|^2 line falls by
about 9 dB. Subtracting half the envelope ratio takes out much of the effect of
roll-off on quad.

Rules
^^^^^

The first rule that applies gives the class:

#. Word 0 [23:0] is 0 or the fewest frames is 0: none.
#. square >= REAL: ASK when kurtosis >= ASK or envelope >= LOUD, else BPSK.
#. square >= TONES and envelope < QUIET: BFSK.
#. No square, or square < SIGNAL: none.
#. balance >= QPSK: QPSK.
#. quad >= QAM: 16-QAM.
#. Otherwise 8PSK.

Rule 2 rests on real symbols, for which \|x^2\| = \|x\|^2. Unipolar ASK has a
larger fourth moment than BPSK (E a^4 / (E a^2)^2 = 2 for 2- and 4-level ASK,
1.9 for 8 levels, against 1.3 to 1.5 for shaped BPSK), and its envelope carries
the modulation. Rule 3 finds the two BFSK tones, each about -6 dB in x^2, with
the envelope nearly constant. Rule 4 separates noise, whose x^2 spectrum is
flat, from carriers that concentrate x^2 within their bandwidth. Rules 5 and 6
use the x^4 line: E a^4 / (E \|a\|^2)^2 is 1 for QPSK, 0.68 for 16-QAM and 0
for 8PSK.

Thresholds
^^^^^^^^^^

The defaults come from ``tests/model/derive_thresholds_tb.sv``. It runs the
model over 1,440 carriers with these settings:

- 2-, 4- and 8-level ASK, BFSK, BPSK, QPSK, 8PSK, 16-QAM and noise alone
- symbol rates 1, 2 and 4 MBd
- root-raised-cosine roll-off 0.2, 0.35 and 0.5
- offsets 0, 5 kHz, 7.9 kHz (the x^4 line half-way between bins) and 3 bins
- levels -3, -12, -21 and -30 dBFS
- 30 dB signal-to-noise ratio

Each census is one estimate frame and three dwells of 64 frames with the
default ACC_SHIFT. Each threshold is the midpoint between
the lowest value of the classes that must reach it and the highest value of
those that must stay below. ASK and LOUD are chosen together: LOUD is raised
from the highest BPSK envelope, ASK is the midpoint for the ASK carriers that
LOUD leaves, and the pair with the largest smaller margin is kept. QUIET only
meets carriers that pass TONES. QPSK uses the carriers of 2 MBd and more. The
run fails when the package's defaults differ from what it derives.

.. list-table::
   :header-rows: 1
   :widths: 6 9 9 10 38 14

   * - k
     - Name
     - Default
     - dB
     - Closest carriers above / below
     - Margins (dB)
   * - 0
     - REAL
     - -67
     - -3.15
     - 8-ASK -1.27 / BFSK -4.99
     - 1.88 / 1.83
   * - 1
     - ASK
     - 83
     - 3.90
     - ASK under LOUD 4.09 / BPSK 3.72
     - 0.19 / 0.19
   * - 2
     - TONES
     - -161
     - -7.57
     - BFSK -6.82 / QPSK (1 MBd) -8.33
     - 0.75 / 0.75
   * - 3
     - QUIET
     - -351
     - -16.51
     - 16-QAM (1 MBd) -15.05 / BFSK -17.97
     - 1.46 / 1.46
   * - 4
     - QPSK
     - 130
     - 6.11
     - QPSK 6.02 / 16-QAM 6.21
     - -0.09 / -0.09
   * - 5
     - QAM
     - -137
     - -6.44
     - 16-QAM -6.16 / 8PSK -6.73
     - 0.28 / 0.28
   * - 6
     - SIGNAL
     - -338
     - -15.90
     - QPSK (4 MBd) -15.10 / noise -16.70
     - 0.80 / 0.80
   * - 7
     - LOUD
     - -259
     - -12.18
     - BPSK -12.37 below
     - 0.19

A threshold register holds the value in [15:0] (for example 0x0000_FFBD for
REAL). With these defaults every carrier of the grid is classified correctly
except 11 of 288 QPSK and 16-QAM carriers: 7 QPSK at 1 MBd and roll-off 0.2
and 1 QPSK at 4 MBd, roll-off 0.5, read as 16-QAM, and 3 16-QAM at roll-off
0.5 and 3 bins offset (2 at 1 MBd, 1 at 2 MBd) read as QPSK. QPSK and 16-QAM
stand 3.3 dB apart in quad at one roll-off and bin position. The roll-off moves
the x^4 line by up to 1.6 dB, a line half-way between bins loses 0.9 dB even
with the score's neighbour, and 16-QAM's continuous x^4 spectrum adds to its
score at low symbol rates. Balance recovers most of the roll-off's share, and
the rest overlaps by 0.2 dB at 2 and 4 MBd. Software that knows the roll-off
of its carriers can move QPSK.

The peak search ranks lines 2 to 4 of the \|x\|^2 dwell by their height
over the bins two away, and line 1 stays the highest score. The features
read line 1 only, so they did not move: at commit c392230 the derivation
printed the same feature for every carrier of the grid, the same defaults
and the same 11 misreads.

The symbol-rate bin in word 0 [31:24] does not move them either, since the
features read only [23:0] of the words. The derivation on the model with
that bin printed "derive_thresholds: defaults match the derivation" at
commit 9c86b10 and again with the final rule of commit bf3451e, and its log
differed from that of the model without the bin only in the RATE lines,
which count the record's rate bin. ``derive_thresholds_tb`` in ``make
benches`` holds the defaults to the derivation.

The other words of the three dwells do not separate those 11. Eight are QPSK
at 1 MBd and roll-off 0.2 with offsets of 5 and 7.9 kHz, which put the x^4
line 0.3 and 0.5 bin from a bin centre, and three are 16-QAM at 3 bins. No
word tells where a line sits between bins, so nothing can take the half-bin
loss back. In an exploratory run of the model at that commit, over the
grid's 288 QPSK and 16-QAM carriers with the derivation's seeds, the best
single threshold on balance left 8 of them on the wrong side. Correcting
quad by the symbol-rate line itself, which the list now holds, instead of by
line 1 left 57 of the 284 carriers that list it on the wrong side. Adding to
balance half the ratio of the x^4 line to the next x^4 line left 7, one
carrier better, which we do not take for a rule. The rules therefore stay as
they are.

Kurtosis alone would leave ASK and BPSK 4.1 dB apart the wrong way: ASK at
-3 dBFS clips in the 12-bit input, and a 2-ASK carrier whose estimate frame
held few ones gets one gain step too many and saturates x^4. Its envelope is
high in both cases, which LOUD catches, but the two margins are 0.19 dB.

Operating range
^^^^^^^^^^^^^^^

The defaults hold with the margins above for symbol rates of 1 to 4 MBd,
roll-off 0.2 to 0.5, any offset inside the ranges of the model section,
levels -3 to -30 dBFS and a signal-to-noise ratio of 30 dB, with dwells of 64
frames or more, and QPSK and 16-QAM as stated above. Below 1 MBd a frame holds
fewer than 16 symbols. The one-frame estimate is then less reliable and the
continuous spectra of x^2 and x^4 rise towards the lines, and 8PSK and QPSK
can pass TONES and 16-QAM reaches QPSK. Above about 4 MBd the x^2 spectrum of
8PSK fills the band as noise does, and rule 4 can call it none. Noise lowers
the DC-referred features by 20 log10(1 + 1/SNR) (square) and twice that
(quad), 0.09 and 0.17 dB at 20 dB. Kurtosis does not move.

Accumulator shifts
^^^^^^^^^^^^^^^^^^

The sums must not saturate over the longest dwell, 4,096 = 2^12 frames, so a
bin may add at most 2^20 per frame after the shift. The largest line of each
dwell sets its shift:

- \|x\|^2: the DC bin, (mean \|x'\|^2)^2 per frame. The gain moves power in
  steps of 4, so the estimate can only put the mean of its own frame in
  [2^9, 2^11), up to twice the 2^10 it aims at. A later frame of a carrier with few symbols per frame can hold several times
  that frame's power. A shift of 6 keeps frames with up to four times the
  estimate frame's power (a mean below 2^13, DC below 2^26) from saturating.
- x^2: \|mean x'^2\| <= mean \|x'\|^2, the same bound, shift 6.
- x^4: \|mean x'^4\| / 2^10 <= k (mean \|x'\|^2)^2 / 2^10, with k = 2 for
  unipolar ASK symbols (E a^4 / (E a^2)^2, a bit more with shaping). Four times
  the estimate frame's power already passes the nonlinear unit's 16-bit
  output, so the bound becomes the saturated output: a mean of at most 2^15,
  2^30 per frame. A shift of 11 keeps that below 2^20 with one bit to spare.

The defaults are ACC_SHIFT = 0x000B_0606 (\|x\|^2 6, x^2 6, x^4 11). Over the
derivation grid the largest bin of one frame before the shift was 2^25.49 in
\|x\|^2, 2^25.48 in x^2 and 2^29.56 in x^4, all from a 2-ASK carrier at
1 MBd whose estimate frame held few ones. Over 4,096 frames these leave
2^31.49, 2^31.48 and 2^30.56. ``tests/model/longest_dwell_tb.sv`` runs every
class at -3, -12, -21 and -30 dBFS (2 MBd, roll-off 0.35) through three full
dwells of 4,096 frames, with no sum near saturation (largest 2^28.10, at least
3.9 bits to spare) and every class held. For shorter dwells software may lower
each shift by log2(4096 / frames), which the classifier's ratios take back.

Tests
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Test (``tests/model/``)
     - Checks
   * - ``derive_thresholds_tb``
     - the derivation above; fails when a default differs from it
   * - ``classify_offsets_tb``
     - every class, noise alone and an absent carrier at offsets 0, 4 kHz,
       7.9 kHz and -/+3 bins (3 MBd, roll-off 0.35, -15 dBFS): the class
       never changes
   * - ``longest_dwell_tb``
     - every class at -3 to -30 dBFS over 4,096-frame dwells: no saturation,
       class held
   * - ``classifier_rtl_tb``
     - the RTL against the model: 192 carriers from census words under the
       defaults and from random words, thresholds and shifts, with random
       grant waits; every word 7 must match
