Release 1.2 bench: the symbol-rate bin
======================================

Release 1.2 moves the coarse symbol-rate bin of the census record and the
default start bin of REFk_CTRL from result word 8n + 1 [31:24] (line 1 of the
\|x\|^2 dwell) to result word 8n + 0 [31:24]. In MODE_ENV and mode 3 the peak
search fills index 0 [31:24] with the bin of line 2 where line 2's bin is
above line 1's and 2 R2 >= R1 (signed ranks), and with line 1's bin
otherwise or without a line 2. It is 0 without a line and in modes 1 and 2.
The bench changes are ``eco/rate/tb.patch`` (top bench and ``rate_word_tb``)
and ``eco/rate/unit.patch`` (accumulator, slice, classifier and model
benches), applied with the RTL and model patches to a copy of the sources
under ``build/rate/src``. This record gives what the patched benches check
and the runs made with them.

What the patched benches check
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Check
   * - ``census_scoreboard_pkg``, ``rate_line_bin``
     - The rate line formed from the dwell's sums by the rule itself, apart
       from the model's peak search. It also flags a line 2 below line 1
       with 2 R2 >= R1, where the bin condition decides.
   * - ``cse_harness``, ``check_census_tables``
     - The model's result word 0 [31:24] must equal that rate line, and the
       table's word 0 [31:24] the model's. Word 7's rate bin is word 0
       [31:24] for every class, class none too. Each census run prints how
       many rate lines were line 1, line 2 or none, how many had 2 R2 = R1,
       and how many kept line 1 above a line 2 with 2 R2 >= R1.
   * - ``cse_harness``, records and refiners
     - The record's class and rate bin are held to the model's. Refiner 1's
       default start is modelled from result word 0 [31:24].
   * - ``acc_tb``
     - Its model of the peak words applies the rule on every dwell. Directed
       cases give the bin by hand in modes 0 and 3, and 0 in modes 1 and 2.
   * - ``slice_tb``
     - Index 0 [31:24] of every carrier against lines 1 and 2 as sent, with
       ranks from the model's sums.
   * - ``classifier_rtl_tb``
     - Word 7's rate bin equals word 0 [31:24] for every class.
   * - ``model_check_tb``
     - Directed sums for the model's peak words, index 0 included.
   * - ``rate_word_tb``
     - Bins 100, 40 and 40 in result word 0, word 7, the record and the
       REFk_FREQ word after a REFk_CTRL write with start bin 0.

Directed cases of the bin condition
-----------------------------------

All take one frame at ACC_SHIFT 0, so the sums are the powers written. A
lone spike h on zero has S = R = h. Two candidates are never one bin apart,
because a candidate is above its lower neighbour and not below its upper one,
so the nearest line 2 above line 1 is two bins up.

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 10 20

   * - Bench, carrier
     - Sums
     - Lines 1, 2 (R1, R2)
     - Bin
     - Without the bin condition
   * - ``acc_tb`` bin order, 0
     - 200 at 90, 120 at 30
     - 90, 30 (200, 120)
     - 90
     - 30
   * - ``acc_tb`` bin order, 1
     - 45, 40, 50, 10, 49 at 41 to 45
     - 43, 41 (-4, 35)
     - 43
     - 41
   * - ``acc_tb`` bin order, 2
     - 50, 30, 40 at 50 to 52
     - 50, 52 (40, 20)
     - 52
     - 52
   * - ``acc_tb`` bin order, 3
     - 200 at 80, 100 at 30
     - 80, 30 (200, 100)
     - 80
     - 30
   * - ``acc_tb`` bin order, 4
     - 110 at 0 to 18, 84 at 19, 100 above, 84, 110, 84 at 59 to 61
     - 20, 60 (-10, -6)
     - 20
     - 20
   * - ``model_check_tb``, below
     - 200 at 80, 100 at 30
     - 80, 30 (200, 100)
     - 80
     - 30

Carrier 4 keeps a negative-rank case with line 2 above line 1, since the
earlier one (small sums, carrier 6) has its line 2 below. No earlier directed
case changed its expected value. Where line 2 is their rate line it lies
above line 1, and where line 1 is, the ranks decide or there is no line 2.

Patches and commands
--------------------

We used ``eco/rate/tb.patch`` and ``eco/rate/unit.patch`` of commit 2facaf1,
``eco/rate/rtl.patch`` of commit a6b04d7 and ``eco/rate/model.patch`` of
commit 8d07190. The copy was made with absolute patch paths, because
``build/`` is a link::

  root=$(pwd)
  rm -rf build/rate/src && mkdir -p build/rate/src
  cp -r rtl model tb tests design.json designs build/rate/src/
  cd build/rate/src
  for p in rtl model tb unit; do git apply $root/eco/rate/$p.patch; done

``make -f tools/benches.mk rate-benches`` needs ``rate-sources``, which is
not in this checkout, so we ran each command line of ``tools/benches.mk``
in the copy by hand. The runs are those of the make targets
``build/rate/benches/NAME.result``:

.. list-table::
   :header-rows: 1

   * - Run
     - Files and arguments
   * - ``acc_tb``, ``acc_tb.seed2``, ``acc_tb.seed3``
     - ``tests/unit/acc_files.f``, ``+seed=2``, ``+seed=3``
   * - ``slice_tb``, ``.seed2``, ``.seed3``, ``.full_ready``
     - ``tests/unit/slice_files.f``, ``+seed=4 +ready=100 +lane_offset=0``
       for full_ready
   * - ``classifier_rtl_tb``
     - ``tests/model/classifier_rtl.f``
   * - ``model_check_tb``
     - ``tests/model/model_check.f``
   * - ``rate_word_tb``, ``rate_word_tb.word4``
     - ``tests/unit/rate_word_files.f``, ``+word=4``
   * - ``uvira_cse_tb``
     - the files of ``design.json`` and of ``designs/cse_slice.json`` with
       each of their twelve plusargs entries and ``+period_ns=7.692``

The unit runs of this section used one simulator thread, where
``tools/benches.mk`` pins two. The top runs and the later failing runs
used two.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Run
     - Result
     - Lines
   * - ``acc_tb``, seeds 1 to 3
     - 3 pass
     - ``173 bank checks``, ``BENCH PASS``
   * - ``slice_tb``, seeds 1 to 3 and full_ready
     - 4 pass
     - ``359520 checks, 0 errors`` (full_ready 367613), ``BENCH PASS``
   * - ``classifier_rtl_tb``
     - pass
     - ``classifier_rtl: 192 carriers match the model`` (50 of class none
       with a bin)
   * - ``model_check_tb``
     - pass
     - ``model_check: 0 failures``
   * - ``rate_word_tb``
     - pass
     - ``rate_word: 3 carriers, peak list word 6, result word 0, the
       record's rate bin and the default start bin hold the symbol-rate
       line (bins 100, 40 and 40) and match the model``
   * - ``rate_word_tb.word4``
     - fails, as it must
     - ``peak list word 8n + 4 holds bin 203, expected within one bin of
       100``, ``BENCH FAIL (3 errors)``
   * - ``uvira_cse_tb``, 12 runs of ``design.json``
     - 12 pass
     - ``0 bench errors, 0 bus faults, 0 record faults`` in each
   * - ``uvira_cse_tb``, 12 runs of ``designs/cse_slice.json``
     - 12 pass
     - the same

The workload run prints ``FIGURE frame_cycles 549`` for both files, within
the specification's 550. Sign-off's bench check, which reports
``bench_frame_cycles``, was not run on the copy.

Rate lines in the census runs (the same for both files):

.. list-table::
   :header-rows: 1

   * - Run
     - Line 1
     - Line 2
     - None
     - 2 R2 = R1
     - Line 1 above a line 2 with 2 R2 >= R1
   * - classify, seed 1
     - 24
     - 8
     - 0
     - 1
     - 9
   * - classify, seed 2
     - 21
     - 11
     - 0
     - 0
     - 9
   * - backpressure
     - 20
     - 12
     - 0
     - 0
     - 5
   * - lanes_bank
     - 44
     - 20
     - 0
     - 0
     - 6
   * - full_range
     - 44
     - 17
     - 3
     - 0
     - 13
   * - four_queued
     - 44
     - 20
     - 0
     - 0
     - 15
   * - silence
     - 41
     - 15
     - 8
     - 0
     - 14
   * - reset_frame
     - 21
     - 11
     - 0
     - 0
     - 8

In classify seed 2 refiner 1 started from bin 13 on carrier 12, where line 1
is bin 7. In seed 1 it started from bin 85 on carrier 2, where line 1 is bin
12.

Failures on release 1.1
-----------------------

Every patched bench fails on the repository's unpatched ``rtl/`` with the
patched model, and ``model_check_tb`` on the unpatched ``model/``. Each
log holds the expected cause that ``rate-benches-selftest`` looks for:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Failing line
   * - ``acc_tb``
     - ``carrier 0: symbol-rate bin 0, by hand 45``
   * - ``slice_tb``, all four
     - ``dwell env carrier 0: symbol-rate bin 0, by the rule 16`` (seed 1),
       after the peak word comparison ``data 000085b2, expected ...
       100085b2``
   * - ``classifier_rtl_tb``
     - ``round 0 slice 0 carrier 0: word 7 00000801, model 00000d01``
   * - ``model_check_tb``
     - ``env bin-0 word: got 5000, expected 1006637960``
   * - ``rate_word_tb``
     - ``carrier 0: result word 0 is 000610b6, model 640610b6``, 18 errors
   * - ``uvira_cse_tb``, both files
     - 8 of 12 fail, for example four_queued ``carrier 0 mode 0 result
       words 000082c2 0600160a match no frame count (060082c2 0600160a for
       2 frames)``

smoke, workload, resets and ahb_errors check no census words and pass.

The rule without the bin condition
----------------------------------

We applied ``eco/rate/rtl.patch`` of commit 66fbac9, the rule with the factor
two but without the bin condition, to a further copy with the final model,
and ran the same benches:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Run
     - Result
     - Failing line
   * - ``acc_tb``
     - fails
     - ``carrier 0: symbol-rate bin 30, by hand 90`` first, then carriers 1
       and 3 of bin order (41 for 43, 30 for 80) in modes 0 and 3, and the
       model comparison of the random dwells until ``too many errors``
       ends the run
   * - ``slice_tb``, all four
     - 4 fail
     - ``dwell env carrier 7: symbol-rate bin 83, by the rule 123`` (seed
       2)
   * - ``uvira_cse_tb``, both files
     - 8 of 12 fail
     - classify seed 2 ``carrier 1 mode 0 result words 08002184 0b000044
       match no frame count (0b002184 0b000044 for 2 frames)``
   * - ``classifier_rtl_tb``
     - passes
     - the classifier takes word 0 as given
   * - ``rate_word_tb``
     - passes
     - its three lines lie above line 1

``model_check_tb`` on ``eco/rate/model.patch`` of commit bf3451e, the model
without the bin condition, fails on the new case alone with ``below bin-0
word: got 503316480, expected 1342177280`` (bin 30 for 80).

What is still not compared
--------------------------

- The top bench and ``slice_tb`` form the rule from the model's own sums, so
  a fault in the transform or the accumulation would show in the model and
  the check alike.
- No directed case has line 2 one bin above line 1, because no input gives
  it. The nearest, two bins above, is carrier 2 of bin order.
- No directed case has large sums with line 2 below line 1. The bin
  comparison is 8 bits wide and needs no large case, but this was not
  shown.
- Mode 3 is never commanded at the top. ``acc_tb`` covers it.
- ``rate_word_tb`` and ``classifier_rtl_tb`` pass without the bin condition.
  The condition is caught by ``acc_tb``, ``slice_tb`` and eight top runs.
- The restart delay of REFk_CTRL is not specified. ``rate_word_tb`` reads
  REFk_FREQ 64 cycles after the write.
- No netlist, coverage, mutant or sign-off bench run was made on the
  patched copy.
