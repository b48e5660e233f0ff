Symbol-rate line rule for release 1.2
=====================================

Release 1.2 sends the bin of the \|x\|^2 dwell's symbol-rate line in peak
word index 0 [31:24], and the top takes the census record's coarse
symbol-rate bin and the default start bin of REFk_CTRL from result word
8n + 0 [31:24] (design review R3.2). These runs decide which line the slice
marks. The rule we take is the provisional one: whichever of line 1 and
line 2 has the higher rank, of equal ranks the lower bin.

Runs
----

Every run is of the reference model with ``eco/rate/model.patch`` applied to
a copy, made at commit 9c86b10 from the repository root:

::

    rm -rf build/rate/src && mkdir -p build/rate/src && cp -r rtl model tb tests build/rate/src/
    for p in eco/rate/*.patch; do (cd build/rate/src && patch -p1 < $OLDPWD/$p); done

The test is ``tests/model/rate_record_tb.sv`` with the file list
``tests/model/rate_record.f``, run by the simulator on one thread, once for
each of ``+seed=1``, ``+seed=2`` and ``+seed=3`` (250 to 260 s a run). For
each roll-off it takes the 36 carriers of the line position test
(``rate_line_tb``) and runs one census per dwell length. It counts the
carriers whose start bin (result word 0 [31:24]) and whose record bin (word
7 [15:8], 0 for class none) lie within one bin of the line, and release
1.1's figures beside them (line 1, and line 1 for classes other than none).
Its targets are the specification's: at roll-off 0.2 at least 30 of 36 at
64 frames and 34 from 256 frames on, at 0.35 and 0.5 at least release 1.1's
figure on the same seed and length.

Rules tried
-----------

The start bin on the line, of 36, at roll-off 0.2 for seeds 1, 2 and 3:

.. list-table::
   :header-rows: 1

   * - Rule
     - 64 frames
     - 256
     - 1,024
     - 4,096
     - 0.35 and 0.5
   * - line 1 (release 1.1)
     - 2, 2, 2
     - 2, 2, 2
     - 2, 2, 2
     - 2, 2, 2
     - 26 to 32 and 35 to 36
   * - higher rank of lines 1 and 2 (taken)
     - 30, 31, 30
     - 34, 35, 35
     - 35, 35, 36
     - 36, 36, 36
     - 36
   * - line 2 when 2 R2 >= R1
     - 32, 33, 32
     - 35, 36, 35
     - 35, 35, 36
     - 36, 36, 36
     - 36
   * - the narrower, higher R / S, of lines 1 and 2
     - 32, 33, 32
     - 36, 36, 35
     - 35, 35, 36
     - 36, 36, 36
     - 36
   * - line 1 or line 2 holds the line (bound)
     - 32, 33, 32
     - 36, 36, 35
     - 35, 35, 36
     - 36, 36, 36
     - 36

The first two rows are from the runs at commit 9c86b10. The third ran the
same test on a copy whose patch compares twice line 2's rank with line 1's
in place of the two ranks, and changed only that comparison. The fourth
comes from an exploratory model run, not kept, that printed bin, score and
rank of lines 1 to 4 of the same \|x\|^2 dwells. That run also gave the
first rule's figures, and they equal the test's.

The second rule meets every target of the start bin, with no margin at
64 frames on seeds 1 and 3 and at 256 frames on seed 1. The third gains
one or two carriers at 64 and 256 frames, but its factor of two was chosen
on these same carriers, and it departs from the list's own order, in which
the higher rank of lines 1 and 2 is simply the candidate of highest rank.
The fourth needs two products of 34 by 33 bits in the slice, and it is no
better than the third. We keep the second.

The second rule's 23 misses at roll-off 0.2 over the three seeds (17 at
64 frames, 4 at 256, 2 at 1,024) lie at lines of 16.7 to 47.0 bins, 10 of
them at 16.7 and 22.5 bins. In 14 the line is line 3, line 4 or not listed,
which no choice between lines 1 and 2 can mend. In 9 it is line 2 with a
lower rank than line 1, a maximum of the hump, and the third rule's gains
come from these.

Figures of the rule taken
-------------------------

Seeds 1, 2 and 3 at commit 9c86b10. Line 1 and record (1.1) are release
1.1's start bin and record. Of 36 carriers:

.. list-table::
   :header-rows: 1

   * - Roll-off
     - Frames
     - Start bin
     - Line 1 (1.1)
     - Record
     - Record (1.1)
     - Class none
   * - 0.2
     - 64
     - 30, 31, 30
     - 2, 2, 2
     - 27, 27, 28
     - 0, 0, 0
     - 3, 4, 2
   * - 0.2
     - 256
     - 34, 35, 35
     - 2, 2, 2
     - 29, 32, 31
     - 0, 0, 0
     - 5, 3, 4
   * - 0.2
     - 1,024
     - 35, 35, 36
     - 2, 2, 2
     - 29, 28, 29
     - 0, 0, 0
     - 6, 7, 7
   * - 0.2
     - 4,096
     - 36, 36, 36
     - 2, 2, 2
     - 29, 29, 30
     - 0, 0, 0
     - 7, 7, 6
   * - 0.35
     - 64
     - 36, 36, 36
     - 29, 26, 28
     - 33, 34, 33
     - 26, 24, 25
     - 3, 2, 3
   * - 0.35
     - 256
     - 36, 36, 36
     - 30, 31, 30
     - 32, 31, 31
     - 26, 26, 25
     - 4, 5, 5
   * - 0.35
     - 1,024
     - 36, 36, 36
     - 32, 31, 30
     - 31, 29, 31
     - 27, 24, 25
     - 5, 7, 5
   * - 0.35
     - 4,096
     - 36, 36, 36
     - 31, 31, 30
     - 31, 30, 30
     - 26, 25, 24
     - 5, 6, 6
   * - 0.5
     - 64
     - 36, 36, 36
     - 36, 35, 36
     - 33, 32, 33
     - 33, 31, 33
     - 3, 4, 3
   * - 0.5
     - 256
     - 36, 36, 36
     - 36, 36, 36
     - 32, 32, 32
     - 32, 32, 32
     - 4, 4, 4
   * - 0.5
     - 1,024
     - 36, 36, 36
     - 36, 36, 36
     - 30, 31, 30
     - 30, 31, 30
     - 6, 5, 6
   * - 0.5
     - 4,096
     - 36, 36, 36
     - 36, 36, 36
     - 30, 30, 29
     - 30, 30, 29
     - 6, 6, 7

Every run fails, on the record at roll-off 0.2 alone:

::

    ERROR: tests/model/rate_record_tb.sv:192: rolloff 0.20, 64 frames: record on the line for 27 of 36, below 30
    ERROR: tests/model/rate_record_tb.sv:192: rolloff 0.20, 256 frames: record on the line for 29 of 36, below 34
    FATAL: tests/model/rate_record_tb.sv:209: rate_record: 4 figures or words below the specification

In every row the record is the start bin's count less the carriers of class
none, for which the classifier writes rate bin 0. Those are QPSK, 8PSK and
16-QAM carriers with lines at 77.4 to 114.9 bins (4.9 to 7.3 MBd), above
the classifier's operating range of 1 to 4 MBd (Classifier, Operating
range). They miss at every roll-off, as they did at release 1.1, and no rule
of the peak search reaches them. The test stays in with the record's four
misses at roll-off 0.2 listed. The start bin, which the refiner takes with
no class, meets all its targets.

Bad input
---------

With ``+rate_word=1`` the test takes the start bin and the record's rate bin
from result word 1 [31:24], line 1, as release 1.1 did. The run with
``+seed=1`` at commit 9c86b10 fails with 8 misses, the first being:

::

    ERROR: tests/model/rate_record_tb.sv:187: rolloff 0.20, 64 frames: start bin on the line for 2 of 36, below 30

The runs of the patched model print no such line for the start bin.

Classifier features
-------------------

The threshold derivation ``derive_thresholds_tb`` ran on the patched copy
(file list ``tests/model/derive_thresholds_rate.f``, commit 9c86b10) and on
release 1.1's model (``tests/model/derive_thresholds.f``, same commit). Both
print "derive_thresholds: defaults match the derivation". Their logs differ
only in the six RATE lines, which count the record's rate bin. Every
feature of the 1,296 carriers, the eight thresholds, the confusion table
and the 11 misread carriers are the same, as they must be, since the
features read only [23:0] of the words.

.. list-table::
   :header-rows: 1

   * - Class
     - Rate bin on the line, release 1.1 (0.2 / 0.35 / 0.5)
     - Release 1.2
   * - ASK (of 144)
     - 0 / 0 / 1
     - 0 / 2 / 15
   * - BFSK (of 48)
     - 0 / 16 / 47
     - 15 / 39 / 48
   * - BPSK
     - 0 / 16 / 44
     - 17 / 45 / 48
   * - QPSK
     - 0 / 31 / 48
     - 24 / 48 / 48
   * - 8PSK
     - 0 / 31 / 48
     - 28 / 48 / 48
   * - 16-QAM
     - 0 / 16 / 31
     - 19 / 47 / 48

Open points
-----------

- The model check ``model_check_tb`` fails on the patched copy: "env
  bin-0 word: got 671093640, expected 5000". The patched model sends bin 40
  there, line 1, whose rank equals line 2's and whose bin is lower, as the
  rule says. The test expects release 1.1's word and needs its release 1.2
  value.
- The derivation's RATE lines still name \|x\|^2 line 1, while on the
  patched model they count the record's rate bin.
- The test checks that index 0 [31:24] is the bin of line 1 or line 2, but
  not which, since the words carry no rank. The rank comparison itself is
  covered only by the counts. Mode 3 is not run.
