Unit benches and model tests
============================

The unit benches in ``tests/unit`` check one part of the RTL each, and the model
tests in ``tests/model`` check the reference model and the classifier and refiner
RTL against it. ``make benches`` runs all of them in the simulator from the
repository root, one log each in ``build/benches``, and ``make benches-quick``
runs one run of each bench for CI. A run passes when the simulator exits 0 and
the log holds the bench's own pass line and no ``BENCH FAIL``. A run that ends
without its pass line, stops on an error or passes its time limit of 600 s fails.
The memories are read as the kit's functional models without timing, and each
bench brings its own model of the clock gate cell.

Results
-------

We ran ``make benches`` once at commit 03d919a, with two simulation threads, on a
shared machine. Every run passed. The whole target took 2 min 1 s and
``make benches-quick`` 1 min 42 s. The times are wall-clock seconds of each run,
build included. The two longest runs are model tests that spend their time in the
model and use one thread.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
     - Time (s)
   * - ``lane_twiddle_table``
     - the committed twiddle table equals its generator's output
     - pass
     - 0.2
   * - ``acc_tb``
     - accumulator: final passes of both lanes, repeated updates of one word,
       resets, saturation and the peak stream (51 bank checks)
     - pass
     - 0.1
   * - ``front_tb``
     - front end, slice registers and dwell control (939,100 checks)
     - pass
     - 0.3
   * - ``lane_tb.workload``
     - capture and both lanes against a bit-exact transform, 60 frames a lane
     - pass
     - 0.3
   * - ``lane_tb.backpressure``
     - the same with the accumulator ready 60% of the time
     - pass
     - 0.2
   * - ``lane_tb.silence``
     - silent and absent carriers, no carrier starved
     - pass
     - 0.2
   * - ``lane_tb.target``
     - a dwell target of three frames per carrier
     - pass
     - 0.2
   * - ``lane_tb.stop``
     - no frame after a dwell stop, then a new dwell
     - pass
     - 0.2
   * - ``lane_tb.reset``
     - reset in mid-capture and mid-transform leaves no state
     - pass
     - 0.2
   * - ``slice_tb``
     - the slice through an estimate and a short dwell per mode, abort,
       saturation, reset and an absent carrier, against the model
       (359,464 checks)
     - pass
     - 0.6
   * - ``top_ahb_tb``
     - AHB-Lite slave and crossing: 384 trials of each reset alone and both,
       in hclk cycles 0 to 15 of a read and a write, at four offsets
     - pass
     - 0.1
   * - ``top_records_tb``
     - record emitter and table arbiter (95 records)
     - pass
     - 0.1
   * - ``model_check_tb``
     - the model against independent calculations
     - pass
     - 0.1
   * - ``classify_offsets_tb``
     - every class, noise alone and an absent carrier at offsets of up to
       3 bins (50 runs, none misread)
     - pass
     - 1.6
   * - ``refiner_lock_tb``
     - the loop model locks on 27 carriers within the specification's figures
     - pass
     - 2.2
   * - ``refiner_rtl_tb``
     - refiner RTL against the bit-exact loop model (525,340 samples); the
       loop from the NCO phase read to the frequency word write at most 6
       cycles
     - pass
     - 1.1
   * - ``classifier_rtl_tb``
     - classifier RTL against the model on 192 carriers
     - pass
     - 0.4
   * - ``derive_thresholds_tb``
     - the package's threshold defaults equal their derivation
     - pass
     - 36.7
   * - ``longest_dwell_tb``
     - 4,096-frame dwells at -3 to -30 dBFS without saturation
       (headroom 3.90 bits at least)
     - pass
     - 64.8
   * - ``acc_tb.seed2``, ``acc_tb.seed3``
     - accumulator, further seeds
     - pass
     - 0.2, 0.2
   * - ``front_tb.seed2``, ``front_tb.seed3``
     - front end, further seeds
     - pass
     - 0.5, 0.4
   * - ``lane_tb.workload_seed2``, ``lane_tb.reset_seed2``
     - lanes, seed 2
     - pass
     - 0.2, 0.2
   * - ``slice_tb.seed2``, ``slice_tb.seed3``
     - slice, further seeds
     - pass
     - 0.8, 0.6
   * - ``slice_tb.full_ready``
     - slice with the peak stream always ready and LANE_OFFSET 0
     - pass
     - 0.7
   * - ``top_ahb_tb.quarter_phase``, ``top_ahb_tb.half_phase``
     - crossing with the core clock shifted by a quarter and half period
     - pass
     - 0.1, 0.1
   * - ``refiner_lock_tb.seed2``, ``refiner_lock_tb.seed3``
     - loop model, further seeds
     - pass
     - 1.6, 2.2
   * - ``refiner_rtl_tb.seed2``, ``refiner_rtl_tb.seed3``
     - refiner RTL, further seeds
     - pass
     - 1.6, 1.6

The quick list is the first 19 runs of the table. It holds every bench once,
since all of them together take under two minutes.

Symbol-rate line after the census
---------------------------------

``rate_word_tb`` (full list, not the quick one) runs one census on the top
over AHB with three carriers at roll-off 0.2 and -15 dBFS, one per slice on
tag 0 with the other tags silent. It sends frames 1 to 64 of each carrier's
generator to the \|x\|^2 dwell one burst at a time, and sends a burst again
when FRAME_COUNT shows that no capture took it, so that the dwell holds
exactly those frames. The x^2 and x^4 dwells take 64 copies of frame 65. The
bench then compares all 16 words of each carrier in the result table and the
peak list with the model, and requires peak list word 8n + 6 to hold a bin
within one bin of the line. We ran it alone on the RTL and model of commit
``cc68e4d``, with two simulation threads. It passed in 10.5 s (5.85 million
core cycles), and every word matched the model:

.. list-table::
   :header-rows: 1

   * - Carrier (seed)
     - Word 8n + 6, bin and score
     - Line 1, bin and score
     - TAP_SHIFT from word 6 / line 1
     - Record rate bin
   * - BPSK, line at bin 100 (51)
     - 100, 1,236
     - 66, 2,190
     - 1 / 1
     - 66
   * - BPSK, line at bin 40 (31)
     - 40, 2,065
     - 27, 5,421
     - 1 / 2
     - 27
   * - 16-QAM, line at bin 40 (33)
     - 40, 1,506
     - 17, 4,640
     - 1 / 2
     - 17

The \|x\|^2 dwell took 73 to 75 bursts for its 64 frames, and a counted
frame came at most 2,204 cycles after its burst. With the sequencer of the
commit before ``e7abbbd``, which leaves word 6 at 0, the run failed on word 6
of all three carriers.

Bad inputs
----------

``make benches-selftest`` runs five bad inputs through the same judging, and each
failed with its cause in the log:

- ``lane_tb`` with a test that it does not know: ``BENCH FAIL (2 errors)`` and an
  exit status of 1
- ``longest_dwell_tb`` with a time limit of 5 s: cut off, ``time limit of 5 s
  reached``
- ``top_records_tb`` without the 256x32 memory model: the build stops on the
  missing ``RM_IHPSG13_1P_256x32_c2_bm_bist``
- ``refiner_rtl_tb`` with ``+loop_extra_cycle``: ``loop: tap read the phase
  in cycle 14, frequency word written at the end of cycle 19: 7 cycles,
  limit 6``, at commit 5d35680
- ``rate_word_tb`` with ``+word=4``, which seeks the line in the x^4 dwell's
  word 8n + 4: ``peak list word 8n + 4 holds bin 203, expected within one bin
  of 100`` and the same for the other two carriers, on the RTL of commit
  ``cc68e4d``, after which ``make benches-selftest`` reported every bad input
  failed as expected

Not run
-------

The benches were not run on netlists, and not in Verilator.
