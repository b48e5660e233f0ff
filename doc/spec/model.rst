The reference model and the carrier generator are SystemVerilog packages in
``model/``. ``cse_model_pkg`` follows the slice datapath bit for bit (gain,
power estimate, nonlinear unit, transform, power, accumulation, peak search)
and the classifier. ``carrier_gen_pkg`` builds the carriers that the model
tests and the testbench feed to it. Both draw random numbers from sources of
their own, so a run depends only on its seeds.

Carriers
~~~~~~~~

Every carrier is built the way the modulation references build it, at complex
baseband and at the 16.25 MS/s of one carrier. A sequence of symbols a_k is
shaped by a pulse p and turned to the carrier offset f0:

::

    x(t) = A * sum_k a_k p(t/T - k) * exp(j (2 pi f0 t + phi))

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Kind
     - Symbols
     - Reference
   * - ASK (2, 4, 8 levels)
     - unipolar levels 0 .. M-1, scaled to unit mean power
     - "Digital Modulation Techniques on FPGA", 3.1.1 and 3.3.2 to 3.3.4
       (the carrier multiplied by the symbol's decimal value, Tables 3.1 and
       3.2); "Multimode FPGA Modem (ASK, FSK, PSK)", 2.4.4 and 4.2
   * - BFSK
     - two free-running oscillators at f0 -/+ h Rs / 2, the symbol (0 or 1,
       shaped) switching between them
     - "Digital Modulation Techniques on FPGA", 3.1.2 (switch between
       oscillators, Figure 3.4) and 3.3.5; "Multimode FPGA Modem (ASK, FSK,
       PSK)", 2.4.4
   * - BPSK
     - +1, -1
     - "Digital Modulation Techniques on FPGA", 3.1.3 and 3.3.6
   * - QPSK
     - phases 0, 90, 180, 270 degrees
     - "Digital Modulation Techniques on FPGA", 3.3.7
   * - 8PSK
     - phases 0, 45, ..., 315 degrees
     - "Digital Modulation Techniques on FPGA", 3.3.8
   * - 16-QAM
     - I and Q each in {-3, -1, 1, 3}, scaled by 1/sqrt(10)
     - "Digital Modulation Techniques on FPGA", 3.1.4 and 3.3.9 (Tables 3.3
       and 3.4)

The references switch the carrier with rectangular symbols. A rectangular PSK
symbol stream has a constant envelope, so \|x\|^2 would carry no line at the
symbol rate. We shape the symbols with a root-raised-cosine pulse of roll-off
0.2 to 0.5 (a raised-cosine pulse is a configuration option), as a
band-limited transmitter does. The envelope then dips between symbols, and
because the dips repeat with the symbol period, \|x\|^2 has a line at the
symbol rate Rs whose strength grows with the roll-off. The BFSK tone spacing
defaults to h = 0.833 symbol rates, the ratio of the reference's example
(2.083 and 2.000 MHz tones at 100 kBd). Every kind draws its symbols
uniformly.

.. list-table:: Carrier parameters
   :header-rows: 1
   :widths: 22 16 62

   * - Field of ``carrier_config_t``
     - Default
     - Meaning
   * - ``kind``, ``levels``
     -
     - modulation; ``levels`` is the number of ASK levels. ``KIND_NOISE`` is
       noise alone and ``KIND_ABSENT`` delivers no samples
   * - ``symbol_rate``
     - 1 MBd
     - Rs
   * - ``offset``
     - 0
     - f0 in Hz
   * - ``level_dbfs``
     - -12
     - mean power against a full-scale complex tone (2047^2)
   * - ``snr_db``
     - 30
     - signal to complex white noise power in the 16.25 MHz band; 200 or
       more adds none
   * - ``rolloff``, ``root``
     - 0.35, root
     - pulse roll-off; root-raised-cosine or raised-cosine
   * - ``tone_spacing``
     - 0.833
     - BFSK tone spacing in symbol rates
   * - ``seed``
     -
     - start of the carrier's own xorshift source

The pulse is tabulated over 8 symbols each side with 64 points per symbol and
interpolated linearly. Samples are rounded to the nearest integer and clamped
to 12 bits, so carriers with a high peak-to-mean ratio clip at -3 dBFS (ASK
and 16-QAM peaks exceed full scale there). ``carrier_stream`` puts eight
generators on one stream, one sample per cycle with tags 0 to 7 in turn. An
absent tag leaves its cycle without ``valid``.

Lines and their ranges
~~~~~~~~~~~~~~~~~~~~~~

With one bin of 63.48 kHz, a carrier of symbol rate Rs and offset f0 puts its
lines here:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Dwell
     - Lines
     - Carriers that have them
   * - \|x\|^2
     - DC (bin 0); Rs (bin Rs / 63.48 kHz)
     - every shaped carrier; the Rs line grows with the roll-off
   * - x^2
     - 2 f0
     - BPSK and ASK (real symbols); BFSK has two, at 2 f0 -/+ h Rs
   * - x^4
     - 4 f0
     - BPSK, ASK, QPSK and 16-QAM; BFSK at 4 f0 -/+ 2 h Rs; none for 8PSK

The transform folds every frequency into the 256 bins, so a line's bin is its
frequency modulo 16.25 MHz. The lines keep distinct, unfolded positions inside
these ranges:

- Rs line: bins 2 to 127 of the \|x\|^2 candidates. The peak search lists
  the line up to about 127.4 bins (Accumulator and peak search, Peak search),
  so 0.13 MBd < Rs < 8.09 MBd. Above 8.1 MBd the line folds to
  16.25 MHz - Rs.
- x^2 line: \|f0\| < 16.25 / 4 = 4.06 MHz.
- x^4 line: \|f0\| < 16.25 / 8 = 2.03 MHz.

The classifier's rules use the ratios of the lines and never their positions,
so a folded line keeps its class. Only the offset read from a folded x^2 or
x^4 line is ambiguous, by 8.1 MHz or 4.06 MHz. The bandwidth of x^2 and x^4 is
two and four times (1 + roll-off) Rs, and above about 2 MBd the x^4 spectrum
folds onto itself. That adds to the level between the lines, not to the lines.

The Rs line competes with the continuous spectrum of the envelope, which the
peak search sees as local maxima too. Over the derivation grid of the
classifier (1, 2 and 4 MBd, 64 frames) the \|x\|^2 line 1 fell within one bin
of Rs in these shares of runs:

.. list-table::
   :header-rows: 1

   * - Roll-off
     - BPSK
     - QPSK, 8PSK
     - 16-QAM
     - BFSK
     - ASK
   * - 0.2
     - 0 of 48
     - 0 of 48
     - 0 of 48
     - 0 of 48
     - 0 of 144
   * - 0.35
     - 16 of 48
     - 31 of 48
     - 16 of 48
     - 16 of 48
     - 0 of 144
   * - 0.5
     - 44 of 48
     - 48 of 48
     - 31 of 48
     - 47 of 48
     - 1 of 144

An ASK carrier's envelope carries the modulation itself, so its low-frequency
spectrum always outweighs the Rs line. At roll-off 0.2 the line is about
24 dB under the DC term and sits below the envelope's own spectrum for every
class. A coarse symbol-rate bin taken from the \|x\|^2 line 1 would mark Rs
only where this table says so.

The classifier writes, for every class, the bin of the symbol-rate line that
the peak search marks in the \|x\|^2 dwell's index 0, which is line 2 where
it lies above line 1 and twice its rank is at least line 1's, and line 1
otherwise. Over the same grid, in the threshold derivation on the model of
commit bf3451e, that bin fell within one bin of Rs in these shares of
runs:

.. list-table::
   :header-rows: 1

   * - Roll-off
     - BPSK
     - QPSK
     - 8PSK
     - 16-QAM
     - BFSK
     - ASK
   * - 0.2
     - 21 of 48
     - 29 of 48
     - 34 of 48
     - 21 of 48
     - 15 of 48
     - 0 of 144
   * - 0.35
     - 46 of 48
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 46 of 48
     - 2 of 144
   * - 0.5
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 19 of 144

The grid's 1 MBd lies at 15.75 bins, below the 16 bins from which the peak
search's test finds the line at roll-off 0.2 (Accumulator and peak search,
Peak search), and its dwells are 64 frames. The line position test's
carriers give 32 to 36 of 36 at roll-off 0.2 and 36 of 36 at 0.35 and 0.5
(Accumulator and peak search, Symbol-rate line).

BFSK symbol rate
~~~~~~~~~~~~~~~~

A BFSK carrier switched without band-limiting has a constant envelope and no
\|x\|^2 line. Our BFSK carrier switches between its two oscillators with the
shaped symbol, as a band-limited switch does. During a change of tone the
two oscillators add with their phases free, so the envelope dips once per
tone change, and \|x\|^2 gets a line at Rs (and lines at the tone spacing
and its distance from Rs). The BFSK symbol rate comes from that line: at
roll-off 0.5 it was the \|x\|^2 line 1 in 47 of 48 runs, at 0.35 in 16 of 48
and at 0.2 in none. The record's bin lies on it in 48, 46 and 15 of those 48
runs at roll-off 0.5, 0.35 and 0.2. The tone spacing is seen in the x^2
dwell, whose line 1 is one of the two tones at 2 f0 -/+ h Rs. A
continuous-phase FSK carrier (the reference's variable-oscillator method,
"Digital Modulation Techniques on FPGA" 3.1.2, Figure 3.5) has no envelope
dip, and its symbol rate is not seen by any of the three dwells.

Reference model
~~~~~~~~~~~~~~~

The model implements the arithmetic of the front end, lane and accumulator
sections exactly. Its interface, documented at the top of
``cse_model_pkg``, is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Call
     - Result
   * - ``estimate_gain(frame_i, frame_q)``
     - ESTIMATE's exponent for one raw frame
   * - ``frame_power(frame_i, frame_q, mode, gain)``
     - the 256 bin powers of one frame, as the final pass forms them
   * - ``dwell_accumulator``: ``start(mode, shift)``, ``add_frame``,
       ``add_power``, ``carrier_words``, ``dwell_words``
     - the sums of a dwell with ACC_SHIFT and saturation, and the peak
       stream words of one carrier or of the slice in stream order
   * - ``peak_words(sums, mode, words)``
     - the peak search of one carrier; index 0 [31:24] holds the bin of the
       symbol-rate line in MODE_ENV
   * - ``result_words(env, square, quad, gain)``
     - result table words 0 to 6 after a census
   * - ``classify(words, acc_shift, thresholds, class, bin)``
     - the classifier's class and coarse symbol-rate bin, the latter from
       result word 0 [31:24] for every class

The power estimate takes the mean of \|x\|^2 over one raw frame, truncated to
an integer with 0 counted as 1, and chooses g so that the leading one of the
mean times 4^g sits at bit 9 or 10: g = floor((10 - e) / 2) for a leading one
at bit e, clamped to -8..7. The mean after the gain then lies in
[2^9, 2^11).

``model_check_tb`` checks the model against independent calculations: the
FLOAT24 format, gain rounding and saturation, the estimate at octave
boundaries, the nonlinear unit's saturation, the transform against a direct
DFT (6 LSB worst, 1.5 LSB rms) and two impulses that land bit-exactly, the
peak search's candidates, wrap-around and tie order, accumulator saturation
and its flag, and the generator's repeatability, level and stream order. A
copy of the model without the transform's rounding constant and one with the
tie order reversed both fail it.
