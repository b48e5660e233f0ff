Mutant survivors of release 1.2
===============================

The recorded sign-off runs of the functional ECO configurations
(``signoff/rate_uvira_cse.toml`` and ``signoff/rate_cse_slice.toml``, on the
layouts of commit 02c1c1d) left five mutants that the top-level bench does
not catch. Both levels run the top's bench, so every survivor changes
something that bench never looks at. The project's rule is a better test,
never a change of the design, so each survivor now has a unit bench that
checks the outputs of its own module and fails on it. The five modules are
the same in ``rtl/`` and in the patched copy that sign-off read.

.. list-table:: Survivors and their mutant patches
   :header-rows: 1
   :widths: 14 36 22 28

   * - Sign-off mutant
     - Change
     - Patch in tests/cases/mutants
     - Unit bench
   * - top, all, 11
     - ``capture_slot`` line 90: ``drop`` held at 0 in the silence release
       of slice 3's capture in slot 6
     - ``silence_release_drop``
     - ``capture_slot_tb``
   * - top, all, 27
     - ``table_arbiter`` line 165: a peak-list write also marked as a read
     - ``peak_write_read``
     - ``table_arbiter_tb``
   * - top, control, 103
     - ``acc_bank_arbiter`` line 61: bank 0's turn bit read as 1 in lane 0's
       grant of the next cycle, in slice 3
     - ``forecast_turn``
     - ``acc_arbiter_tb``
   * - slice, all, 23
     - ``sram_256x64`` line 12: the clock of lane 0's macro A inverted
     - ``frame_macro_clock``
     - ``frame_memory_tb``
   * - slice, control, 105
     - ``acc_bank_arbiter`` line 49: a bank's turn toggled in the cycles
       without a conflict instead of after one
     - ``turn_without_conflict``
     - ``acc_arbiter_tb``

Sign-off changed one instance in each case. A patch changes the line in the
module, so every instance carries it. For a unit bench of that module the two
are the same change.

The benches
-----------

Each bench is written from the module's rules in the specification and the
interface document, and checks the outputs of its module against a
reference in every cycle in which the rules define them.

- ``capture_slot_tb`` drives one capture through whole frames, sparse
  samples against a SILENCE of 0 to 6 cycles, frequent drops and a core
  reset. It checks the capture state, carrier and slot, every word pair and
  its three held points, the end of a frame and the silence release. A
  capture ends by one cause. A drop (DWELL start or stop) in the cycle that
  reaches SILENCE ends it as a drop, without a release, because a release
  lowers the carrier's committed count (specification, "Capture and
  spectrum lanes", under "Scheduling" and "Silence release"). Eight directed
  captures are dropped exactly at SILENCE 0 to 7.
- ``table_arbiter_tb`` has seven clients reading and writing both
  memories at random, one of them reading word pairs under the lock as the
  record emitter does, with two core resets. It checks the clearing (256
  cycles, no grant), the round-robin grants, and that only a read raises
  ``rvalid``, 3 cycles after its grant, with the word as it stood at the
  grant and ``rdata`` 0 otherwise (interface document, "Result table and
  peak list" under "Arbitration", and the classifier's ports).
- ``acc_arbiter_tb`` alternates the arbitrating bank every cycle, as the
  accumulator does, with random lane and peak requests and the post-reset
  clear. It checks every grant against the order and the turn rule of the
  specification's accumulator section ("Lane queues and arbitration"): the
  lane that lost the last conflict on a bank wins the next, lane 0 first
  after reset. It also checks that ``next_grant`` equals the grant of the
  next cycle for the requests that the queues announce.
- ``frame_memory_tb`` writes all 256 words and then makes 20,000 random
  accesses, half the reads right after a read. It checks ``rdata`` 0.5 ns
  after the rising edge and again after the falling edge: a read's word
  appears after the rising edge that takes it and stays until the next read,
  and a write leaves it as it was.

Runs
----

On commit 92d9fe1, with one simulator thread:

::

    make mutant-benches BENCH_THREADS=1
    make mutant-benches-selftest BENCH_THREADS=1

``mutant-benches`` runs each bench on ``rtl/`` with seeds 1 and 2 (8 runs,
each under 0.2 s). All passed:

::

    acc_arbiter: seed 1, 20000 cycles, conflicts 5803 on bank 0 and 5865 on bank 1, 19984 next grants checked
    capture_slot: seed 1, 1126 captures, 26 frames, 2204 pairs, 638 silence releases, 460 drops (67 at the silence limit)
    table_arbiter: seed 1, result table 6092 reads and 5788 writes, peak list 6229 reads and 5797 writes, 777 locked pairs
    frame_memory: seed 1, 6156 writes, 9979 reads, 4998 of them right after a read
    benches: 8 passed, 0 failed

``mutant-benches-selftest`` copies ``rtl/`` and the unit benches for each
patch, applies it and runs the matching bench (seed 1). It passes only when
that bench passed on ``rtl/`` and failed on the copy with its expected line.
Every mutant failed its bench:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Patch
     - Errors
     - First failing line
   * - ``silence_release_drop``
     - 67
     - ``cycle 12213: silence_release 1, expected 0 (capturing 1, sample 0,
       1 silent cycles, SILENCE 1, drop 1)``
   * - ``peak_write_read``
     - 11,106
     - ``cycle 259: client 1 rvalid 1, expected 0 (granted 3 cycles before:
       write of word 11 of the peak list)``
   * - ``forecast_turn``
     - 2,902
     - ``cycle 8 bank 0: next_grant of the cycle before 00, grant 01
       (requests 11)``
   * - ``frame_macro_clock``
     - 9,942
     - ``cycle 259, low phase: rdata 66b83ad75dd33261, expected
       999d89232fd8b50b, the word of the last read``
   * - ``turn_without_conflict``
     - 5,820
     - ``cycle 7 bank 1: lane_grant 10, expected 01 (requests 11, lane 1's
       turn 0)``

The self test was seen to fail on bad inputs. With a patch that only
renames a comment in place of ``silence_release_drop`` it stopped with
``mutant-benches-selftest: FAIL capture_slot_tb passed with mutant
silence_release_drop``. A patch of a file in ``tests/`` stopped the copy
(``FAIL the patch touches a file outside rtl/``), as did a patch that does
not apply (``FAIL the patch does not apply``).

What the top-level bench still does not catch
---------------------------------------------

Sign-off's mutant check runs only the top-level bench, so these unit benches
do not change its counts. The five stay survivors there, for the reasons
below. Each is reasoning from the RTL, and none is proved.

- ``silence_release_drop``. A drop comes with DWELL start or stop. The
  extra release frees the slot, which the drop frees anyway, and lowers the
  carrier's committed count, which the scheduler reads. DWELL start clears
  the counts and the scheduler in the same cycle. After DWELL stop no slot is
  assigned until the next start. So no output of ``capture``, and none of
  the slice, can change.
- ``peak_write_read``. Only the four dwell sequencers write the peak list
  (AHB's write is tied to 0, and the classifier and the record emitter use
  the result table). A sequencer has no read-return port, and ``uvira_cse``
  leaves their ``rvalid`` and ``rdata`` bits unconnected, so the false return
  reaches no logic.
- ``forecast_turn``. Only lane 0's forecast (line 61) reads the stuck bit,
  so the forecast can only be lower than the grant. This happens when both
  lanes will offer a word to bank 0 and it is lane 0's turn. The queue uses
  the forecast only for its ready flop, so lane 0 holds ``fp_ready`` low for
  a cycle in which it could have stayed high. No word is lost or reordered,
  and only the cycles of the power words and frame ends move. The
  specification gives no such cycle, so the top bench checks none. The
  earlier record (runs/mutants.rst) feared a lost word from a forecast that
  wrongly favours lane 1. Lane 1's forecast (line 62) is unchanged, so this
  mutant cannot do that.
- ``frame_macro_clock``. The macro takes each access half a cycle early and
  shows its read data half a cycle early. Its inputs come from flops on the
  rising edge and hold for the whole cycle. The engine never reads one macro
  in two cycles in a row, so the lane's read register still takes the right
  word. A simulation without delays cannot show this at the lane. Only the
  half-cycle timing paths of the layout would.
- ``turn_without_conflict``. The turn changes which lane's word waits on a
  conflict. The clamped sums of non-negative powers do not depend on the
  order of two updates, so every sum, table word and record is the same.
  Only the cycle in which a frame ends moves, which the top bench cannot
  check for the reason above.

Not done
--------

- No sign-off run was made, so sign-off's own figures are still 28 of 30
  and 19 of 20 at the top and 29 of 30 and 19 of 20 in the slice.
- The new benches are not in ``make benches`` or CI's quick list. They run
  only through the two targets above.
- We compared ``capture`` with its synthesized copy carrying
  ``silence_release_drop`` in the equivalence checker, sequentially, both
  from a 4-cycle reset with the scan enable held at 0. Two runs by hand on
  the sources of commit 92d9fe1, with budgets of 900 s on four threads and
  2,700 s on three, both ended without an answer. The checker found no
  relation between the registers, and in its random runs the registers
  differed while no port did. An undecided proof is no pass, so the
  argument above for that mutant is not proved. We tried no proof for the
  other four.
