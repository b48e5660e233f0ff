Release 1.2 bench: the symbol-rate bin
======================================

Release 1.2 moves the coarse symbol-rate bin of the census record and the
default start bin of REFk_CTRL from result word 8n + 1 [31:24] (line 1 of the
\|x\|^2 dwell) to result word 8n + 0 [31:24], which the peak search fills with
the bin of whichever of line 1 and line 2 ranks higher. The bench change is
``eco/rate/tb.patch``, applied with the RTL and model patches to a copy of
``rtl/``, ``model/``, ``tb/`` and ``tests/`` under ``build/rate/src``. This
record gives what the patched bench checks and the runs made with it.

What the patched bench checks
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Check
   * - ``census_scoreboard_pkg``, ``rate_line_bin``
     - The rate line formed from the dwell's sums by the rule itself. It is
       the \|x\|^2 candidate of highest rank (the lower bin of equal ranks),
       and 0 without frames or a candidate and in the x^2 and x^4 dwells.
   * - ``cse_harness``, ``check_census_tables``
     - The model's result word 0 [31:24] must equal that rate line, which is
       line 1 or line 2, and the model's x^2 and x^4 index 0 words carry no
       bin. The table's word 0 [31:24] is held to the model with a message of
       its own. The model's word 7 rate bin must be result word 0 [31:24], or
       0 for class none, and the table's word 7 rate bin is held to it.
   * - ``cse_harness``, ``check_census_records``
     - The record's class and rate bin (beat 0 [50:40]) are held to the
       model's, no longer to the table's word 7.
   * - ``cse_harness``, ``check_refiners``
     - Refiner 1 (start bin field 0) is modelled from the model's result word
       0 [31:24], which the table's word 0 must hold. A carrier whose rate
       line is not line 1 is chosen where the slice has one.
   * - ``cse_harness``, ``check_dwell_peaks``
     - Peak list words 0 to 5 (before, 3 to 5) of the \|x\|^2 and x^2
       dwells inside a census, so index 0 [31:24] of both is seen there.
   * - ``cse_harness``, ``check_frame_words``
     - The later censuses of the four_queued run also compare result words 0
       and 7 with the model.
   * - ``rate_word_tb``
     - Bins 100, 40 and 40 in result word 0, in word 7, in the record taken
       from the record stream, in the model's rate bin and in the REFk_FREQ
       word 64 cycles after a REFk_CTRL write with start bin 0 (REF0 for
       carriers 0 and 16, REF1 for carrier 8).

Every census run also prints how many rate lines were line 1, line 2, none,
or had another candidate of the same rank.

Patches and commands
--------------------

We used ``eco/rate/tb.patch`` of commit 708b9e0, ``eco/rate/model.patch`` of
commit 9c86b10 and ``eco/rate/rtl.patch`` of commit 3b98f3a, each taken with
``git show COMMIT:eco/rate/NAME.patch`` into ``build/rate/patches``. The copy
was made with absolute patch paths, because ``build/`` is a link and a
relative ``../../../`` from ``build/rate/src`` leaves the repository::

  root=$(pwd)
  rm -rf build/rate/src && mkdir -p build/rate/src
  cp -r rtl model tb tests design.json designs signoff build/rate/src/
  for p in rtl model tb; do (cd build/rate/src && patch -p1 < $root/build/rate/patches/$p.patch); done

Inside the copy the simulator ran each bench as ``tools/benches.mk`` runs it
(two threads, the kit's memory models without timing, the benches' clock
gate cell): ``rate_word_tb`` from ``tests/unit/rate_word_files.f`` with and
without ``+word=4``, and ``uvira_cse_tb`` from the files of ``design.json``
and of ``designs/cse_slice.json`` with each of their twelve plusargs entries
and ``+period_ns=7.692``. Sign-off's own bench check ran in the copy as
``signoff run signoff/uvira_cse.toml --only bench --out DIR`` and the same
with ``signoff/cse_slice.toml``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Result
     - Lines
   * - ``rate_word_tb``
     - pass
     - ``rate_word: 3 carriers, peak list word 6, result word 0, the record's
       rate bin and the default start bin hold the symbol-rate line (bins
       100, 40 and 40) and match the model``
   * - ``rate_word_tb +word=4``
     - fails, as it must
     - ``peak list word 8n + 4 holds bin 203, expected within one bin of
       100``, ``BENCH FAIL (3 errors)``
   * - ``uvira_cse_tb``, 12 runs of ``design.json``
     - 12 pass
     - ``0 bench errors, 0 bus faults, 0 record faults`` in each
   * - ``uvira_cse_tb``, 12 runs of ``designs/cse_slice.json``
     - 12 pass
     - the same
   * - sign-off bench check, top
     - pass
     - ``PASS bench 16 of 16 items passed``, ``bench_frame_cycles=549``
   * - sign-off bench check, slice
     - pass
     - ``PASS bench 15 of 15 items passed``, ``bench_frame_cycles=549``
   * - ``uvira_cse_long_tb``, its four runs
     - 4 pass
     - ``0 bench errors``

The workload run prints ``FIGURE frame_cycles 549`` (548.8 cycles a frame on
every slice), within the specification's 550. Sign-off's runs of the top
took 32.5 s of simulation, against 29.4 s for the frozen bench in the same
check (run beside other simulations), both inside the bench's 40 s. In ``rate_word_tb`` the default start
words were 0x6400_0000, 0x2800_0000 and 0x2800_0000, where release 1.1's
RTL gives 0x4200_0000, 0x1B00_0000 and 0x1100_0000 (line 1 at bins 66, 27
and 17).

Rate lines in the census runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Line 1
     - Line 2
     - None
     - Equal rank
   * - classify, seed 1
     - 26
     - 6
     - 0
     - 0
   * - classify, seed 2
     - 22
     - 10
     - 0
     - 1
   * - backpressure
     - 25
     - 7
     - 0
     - 0
   * - lanes_bank
     - 54
     - 10
     - 0
     - 0
   * - full_range
     - 49
     - 12
     - 3
     - 0
   * - four_queued
     - 41
     - 23
     - 0
     - 0
   * - silence
     - 43
     - 13
     - 8
     - 0
   * - reset_frame
     - 24
     - 8
     - 0
     - 1

Refiner 1 started from bin 3 on carrier 6 in classify seed 1, where line 1
is also bin 3, and from bin 7 on carrier 14 in seed 2, where line 1 is bin 3.

Failures on the other side
--------------------------

The patched bench fails on release 1.1's RTL (patched model). Eight of the
twelve top runs fail. smoke, workload, resets and ahb_errors check no census
words and pass. ``rate_word_tb`` fails with 18 errors. Some of the lines::

  classify slice 0: carrier 1 result word 7 rate bin 11, model 8 (line 1 bin 11)
  classify: refiner 1 default start: result word 0 of carrier 14 holds bin 0, model 7
  classify: refiner 1 frequency words 02fb21af ... 037ca92f and status 00000000 match no restart of the model
  four queued slice 0: record of carrier 2 is a51310c000020001, expected a51316c000020001
  last carrier census 0: carrier 0 mode 0 peak word 0 is 00008202, model 0b008202
  carrier 0: REF0_FREQ 42000000 after a start with start bin 0, expected bin 100, model bin 100

The unpatched bench on the patched RTL with the patched model passes all
twelve top runs and ``rate_word_tb`` (its release 1.1 pass line). It compares
every table word with the model, which now carries the new bins, and its
refiner 1 ran on carriers 6 and 11, whose rate line is line 1. So it does not
tell the two releases apart. With release 1.1's model on the patched RTL it
fails eight of twelve runs and ``rate_word_tb`` (6 errors)::

  classify slice 0: carrier 0 mode 0 result words 050133d4 0500236e match no frame count (000133d4 0500236e for 2 frames)
  backpressure slice 0: carrier 0 mode 0 result words 150a0706 1500230a match no frame count (000a0706 1500230a for 1 frames)
  carrier 0: result word 0 is 640610b6, model 000610b6
  carrier 0: result word 7 is 00006403, model 00004203

What is still not compared
--------------------------

- The rule check forms the rate line from the model's own sums, so a fault in
  the transform or the accumulation would show in the model and the check
  alike, as it did before.
- Classify seed 1 cannot tell result word 0 from word 1 at the refiner, since
  no other carrier of slice 0 has a rate line apart from line 1. Only seed 2
  and ``rate_word_tb`` do. Refiner 0's default start is checked only in
  ``rate_word_tb``.
- Mode 3 is never commanded at the top, so its treatment as MODE_ENV is not
  seen by this bench.
- Two carriers had another candidate of the rate line's rank. A carrier with
  frames and no candidate was not counted apart from one without frames.
- The restart delay of REFk_CTRL is not specified. ``rate_word_tb`` reads
  REFk_FREQ 64 cycles after the write, so a later start up to that point
  passes.
- TAP_SHIFT from the rate line's score is written by ``rate_word_tb`` but no
  lock is checked with it.
- The new pass line of ``rate_word_tb`` does not match the pass pattern of
  ``rate_word_tb`` in ``tools/benches.mk``, so a make target that runs the
  patched copy needs its own pattern.
- No netlist, coverage or mutant run was made on the patched copy.
