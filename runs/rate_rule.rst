Symbol-rate line rule for release 1.2
=====================================

Release 1.2 sends the bin of the \|x\|^2 dwell's symbol-rate line in peak
word index 0 [31:24], and the top takes the census record's coarse
symbol-rate bin (for every class) and the default start bin of REFk_CTRL
from result word 8n + 0 [31:24] (design review R3.2). These runs chose
which of lines 1 and 2 the slice marks. We take line 2 where it lies above
line 1 and twice its rank is at least line 1's (2 R2 >= R1, signed), and
line 1 otherwise.

Runs
----

Every run is of the reference model with release 1.2's patches applied to a
copy, made from the repository root:

::

    rm -rf build/rate/src && mkdir -p build/rate/src && cp -r rtl model tb tests build/rate/src/
    for p in eco/rate/*.patch; do (cd build/rate/src && patch -p1 < $OLDPWD/$p); done

The test is ``tests/model/rate_record_tb.sv``, run by the simulator on one
thread in the copy with the file list ``tests/model/rate_record.f`` and
``+seed=N``; ``make rate-benches`` runs seeds 1 to 3 there. For each roll-off it takes the 36 carriers of the
line position test and runs one census per dwell length (64, 256, 1,024 and
4,096 frames). It counts the carriers whose start bin (result word 0
[31:24]) and record bin (word 7 [15:8]) lie within one bin of the line,
beside release 1.1's line 1 and record, and line 1 or 2 as the bound that
any choice between the two lines can reach. It fails below the
specification's targets: at roll-off 0.2 at least 30 of 36 at 64 frames
and 34 from 256 frames on, at 0.35 and 0.5 at least release 1.1's count of
the same seed and length.

The rules were run on seeds 1 to 13 from two trees:

- R2 >= R1 (line 2 where its rank is higher, of equal ranks the lower bin,
  which is the list's own order): commit 3d1527f, whose model patch is that
  of commit ac51d37
- 2 R2 >= R1: commit bf3451e, which differs from 3d1527f only in that
  comparison and its comment
- 2 R2 >= R1 with line 2 above line 1: commit 8d07190, which adds the bin
  condition to bf3451e

A run takes about 260 s. Seeds 1 and 8 of commit bf3451e were run again for
this record and printed the same tables.

Rules tried
-----------

- Line 1, the highest score, as at release 1.1. At roll-off 0.2 it is
  nearly always a maximum of the self-noise hump and holds the line for 1
  to 3 of 36 carriers.
- The higher rank of lines 1 and 2. Line 2 is the highest rank after
  line 1, so this marks the candidate of highest rank.
- Line 2 from half of line 1's rank on. The factor was proposed from
  seeds 1 to 3 of the rule above. Its 23 misses at roll-off 0.2 there
  (17 at 64 frames, 4 at 256, 2 at 1,024) were 14 where neither line 1 nor
  line 2 holds the line, and 9 where one of them does and the rule chose
  the other. For low-rate carriers the hump is only a few bins wide, so its
  maximum can rank close to the line. With the factor of two 1 of those 9
  is left.
- The narrower of lines 1 and 2 by R / S. Comparing two such ratios needs
  two products of 34 by 33 bits in the slice. It was tried only in an
  exploratory model run that was not kept, so we give no figures for it,
  and it was not taken.

The table gives the start bin on the line, of 36, at roll-off 0.2 for 64,
256, 1,024 and 4,096 frames. Met says whether the seed met every target of the test. The
record equals the start bin in every row of every run, since the classifier
writes the rate bin for every class.

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 8 20 8 20

   * - Seed
     - Line 1 (release 1.1)
     - R2 >= R1
     - Met
     - 2 R2 >= R1
     - Met
     - Line 1 or 2
   * - 1
     - 2, 2, 2, 2
     - 30, 34, 35, 36
     - yes
     - 32, 35, 35, 36
     - yes
     - 32, 36, 35, 36
   * - 2
     - 2, 2, 2, 2
     - 31, 35, 35, 36
     - yes
     - 33, 36, 35, 36
     - yes
     - 33, 36, 35, 36
   * - 3
     - 2, 2, 2, 2
     - 30, 35, 36, 36
     - yes
     - 32, 35, 36, 36
     - yes
     - 32, 35, 36, 36
   * - 4
     - 2, 2, 2, 2
     - 31, 36, 36, 36
     - yes
     - 32, 36, 36, 36
     - yes
     - 32, 36, 36, 36
   * - 5
     - 2, 2, 2, 2
     - 30, 34, 36, 36
     - yes
     - 31, 34, 36, 36
     - yes
     - 31, 35, 36, 36
   * - 6
     - 2, 2, 2, 3
     - 31, 33, 35, 36
     - no
     - 31, 36, 36, 36
     - yes
     - 31, 36, 36, 36
   * - 7
     - 2, 3, 2, 2
     - 30, 35, 36, 36
     - yes
     - 31, 36, 36, 36
     - yes
     - 31, 36, 36, 36
   * - 8
     - 1, 2, 2, 2
     - 28, 34, 35, 36
     - no
     - 29, 36, 35, 36
     - no
     - 29, 36, 35, 36
   * - 9
     - 2, 2, 2, 2
     - 30, 34, 35, 36
     - yes
     - 31, 35, 35, 36
     - yes
     - 31, 35, 35, 36
   * - 10
     - 1, 2, 2, 2
     - 29, 34, 35, 36
     - no
     - 30, 36, 36, 36
     - yes
     - 30, 36, 36, 36
   * - 11
     - 2, 2, 2, 2
     - 31, 35, 36, 36
     - yes
     - 33, 36, 36, 36
     - yes
     - 33, 36, 36, 36
   * - 12
     - 2, 2, 2, 2
     - 31, 33, 36, 36
     - no
     - 32, 34, 36, 36
     - yes
     - 32, 34, 36, 36
   * - 13
     - 2, 2, 2, 2
     - 29, 34, 35, 36
     - no
     - 31, 34, 35, 36
     - yes
     - 31, 34, 35, 36

At roll-off 0.35 and 0.5 both rules put the start bin on the line for 36 of
36 on every seed and length, where release 1.1's line 1 gave 26 to 32 (0.35)
and 35 to 36 (0.5), and release 1.1's record, with 0 for class none, 23 to
27 and 29 to 34. The two rules' figures differ only at roll-off 0.2.

Choice
------

The plain comparison met every target on seeds 1 to 3 but only on 5 of
seeds 4 to 13, with 28 to 31 of 36 at 64 frames and 33 to 36 at 256
frames. The factor of two met every target on 9 of those 10 seeds. Seed 8
gave 29 of 36 at 64 frames, where line 1 or 2 holds the line for 29 too,
so no choice between the two lines reaches 30 there. The factor of two
reaches the bound everywhere except at 256 frames on seeds 1 and 5, and
it is never below the plain comparison. We take it.

Seeds 4 to 13 decided between the two rules after the factor had been
proposed from seeds 1 to 3, so they are not held out for the chosen rule.
The targets are the plain comparison's lowest counts on seeds 1 to 3
(30 at 64 frames, 34 at 256), and a seed outside 1 to 3 can fall below
them with no change in the design, as seed 8 does. The test runs seeds 1
to 3.

A review of the factor of two worked a low-rate carrier at roll-off 0.35
through an independent model of its own, in which the hump's maximum near
half the symbol rate reached between half and all of the line's rank for
lines below about 28 bins, so that the factor would move a true line 1 onto
the hump. The reference model shows no such case (36 of 36 at 0.35 and 0.5
on every seed, lines from 16 bins up), but the hump always lies below the
line, so line 2 is now taken only where its bin is above line 1's. On
seeds 1 to 13 that rule (commit 8d07190) gave exactly the figures of the
factor of two alone at every roll-off, length and seed, so the table above
stands for it too.

In the slice the list holds ranks as R + 2^33 and bins as their
complement, so the rule is one unsigned comparison of 35 bits,
2 (R2 + 2^33) >= (R1 + 2^33) + 2^33, and one of 8 bits, with no added
register (``eco/rate/rtl.patch``, commit a6b04d7).

The run of seed 8 on commit bf3451e ends:

::

    ERROR: tests/model/rate_record_tb.sv:192: rolloff 0.20, 64 frames: start bin on the line for 29 of 36, below 30
    ERROR: tests/model/rate_record_tb.sv:197: rolloff 0.20, 64 frames: record on the line for 29 of 36, below 30
    FATAL: tests/model/rate_record_tb.sv:214: rate_record: 2 figures or words below the specification

Bad input
---------

With ``+rate_word=1`` the test takes the start bin and the record's rate
bin from result word 1 [31:24], line 1, as release 1.1 did. The run with
``+seed=1`` on commit bf3451e fails:

::

    ERROR: tests/model/rate_record_tb.sv:192: rolloff 0.20, 64 frames: start bin on the line for 2 of 36, below 30
    ERROR: tests/model/rate_record_tb.sv:197: rolloff 0.20, 64 frames: record on the line for 0 of 36, below 30
    FATAL: tests/model/rate_record_tb.sv:214: rate_record: 8 figures or words below the specification

It misses both targets at every length of roll-off 0.2. At 0.35 and 0.5 its
start bin and record equal release 1.1's counts, which the targets allow.

Classifier features
-------------------

The threshold derivation ``derive_thresholds_tb`` ran on the patched copy
(``make rate-benches`` runs it in the copy) and on release 1.1's
model (``tests/model/derive_thresholds.f``, make target
``build/benches/derive_thresholds_tb.result``). At commit 9c86b10, with the
plain comparison and rate bin 0 for class none, and again at commit
bf3451e, both print "derive_thresholds: defaults match the derivation",
and the logs differ only in the six RATE lines, which count the record's
rate bin. Every feature, the eight thresholds, the confusion table and the
11 misread carriers are the same, since the features read only [23:0] of
the words. The RATE lines at bf3451e, within one bin of the symbol rate at
roll-off 0.2, 0.35 and 0.5:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - ASK (of 144)
     - 0, 0, 1
     - 0, 2, 19
   * - BFSK (of 48)
     - 0, 16, 47
     - 15, 46, 48
   * - BPSK (of 48)
     - 0, 16, 44
     - 21, 46, 48
   * - QPSK (of 48)
     - 0, 31, 48
     - 29, 48, 48
   * - 8PSK (of 48)
     - 0, 31, 48
     - 34, 48, 48
   * - 16-QAM (of 48)
     - 0, 16, 31
     - 21, 48, 48

Open points
-----------

- The model check ``model_check_tb`` expects release 1.1's bin-0 word, and
  on the patched model it fails ("env bin-0 word: got 1006637960, expected
  5000"). The unit bench patch ``eco/rate/unit.patch`` gives it release
  1.2's value, with cases at the rule's edges.
- The derivation's RATE lines still name the \|x\|^2 line 1, while on the
  patched model they count the record's rate bin.
- The test checks that index 0 [31:24] is the bin of line 1 or line 2, but
  not which, since the words carry no rank. The comparison itself is
  covered only by the counts. Mode 3 is not run.
- ``make rate-benches`` runs the record test on seeds 1 to 3 from the
  patched copy; the derivation on the patched copy has no make target.
