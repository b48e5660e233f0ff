Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added the
cases marked R2. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. The verification plan
gives each testbench run; unit benches are under tests/unit and the model's
tests under tests/model.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With the frame macro chosen by the low word-address bit, stages 1 to 6
       put both words of every butterfly in one single-port macro. A stage
       then takes 256 cycles and a frame 1,868 against 1,100.
     - serious
     - Word m lives in the macro given by the XOR of all bits of m, at
       address m >> 1 within its slot. Words one bit apart then always sit
       in different macros, for butterflies and capture pairs alike.
     - The lane's assertion that every stage read and write cycle addresses
       both macros, active in the lane and slice unit benches and every
       testbench run, and seen to fire on word placement by the low address
       bit; cycles per frame in the ``workload`` run.
   * - 2
     - Bin 0 excluded in every mode. A centred carrier's x^2 line (BPSK, ASK)
       or x^4 line (QPSK, 16-QAM) falls in bin 0, so BPSK reads as QPSK and
       QPSK as 8PSK, and the ratios lose their DC term.
     - serious
     - Bin 0 is a candidate line in x^2 and x^4 and is excluded only in
       \|x\|^2. The bin-0 power is kept per carrier and mode, each line takes
       one peak-list word, and every dwell's features stay in the result
       table.
     - Model test ``classify_offsets_tb`` (every class at offsets 0, 5 kHz,
       half a bin and 3 bins); testbench run ``classify`` at four offsets.
   * - 3
     - With fixed scaling a 0 dBFS \|x\|^2 DC bin reaches 2^32 in 5 frames and
       a QPSK x^4 line falls under 1 LSB below about -20 dBFS.
     - serious
     - A per-carrier power-of-two gain ahead of the nonlinear unit, set from
       a one-frame power estimate; dwell capped at 4,096 frames; saturation
       kept as a flagged guard.
     - Model test ``longest_dwell_tb``: every class at four levels from -3
       to -30 dBFS with three full 4,096-frame dwells, no word saturating.
   * - 4
     - Raw \|x\|^2 into the refiner: its DC term passes into the frequency
       word as a tone, and detector gain follows carrier power, so a loop
       model failed to lock at +10 and -20 dB from its design level.
     - serious
     - The tap loses its running mean and is scaled by the carrier's gain
       and the coarse line's line-to-DC ratio, all outside the loop.
     - Model test ``refiner_lock_tb`` (540 carriers: BPSK, QPSK and 16-QAM,
       roll-off 0.2 to 0.5, -3 to -30 dBFS, start within half a bin) and
       ``refiner_rtl_tb`` (RTL against the bit-exact model). Lock is shown
       for lines at bins 32 to 120 only.
   * - 5
     - Captures start when a slot frees, so nearly all 64 capture writes of
       a frame stall the engine; with 20 cycles of turnaround a frame took
       1,105 cycles.
     - serious
     - The lane budget takes all 64 stalls and limits stage turnaround to 12
       cycles in total, from a fixed butterfly order and read-to-write
       depth.
     - Testbench run ``workload``: 548.8 cycles per slice frame over more
       than 200 frames, 60.4 stall cycles per frame; slice unit bench.
   * - 6
     - Two final passes that meet at offset d < 128 both run at half rate
       and stay d apart, so every later frame collides; at d = 0 a frame
       that writes instead of adding could erase another's sum.
     - serious
     - Frames start on a 1,100-cycle grid per lane, lane 1 offset by 550
       (a register). The peak search reads and clears the banks, so no
       frame is special. Arbiter and forwarding stay for dwell boundaries
       and tests.
     - Accumulator unit bench at offsets 0, 1 and 80; slice unit bench at 0
       and 80; testbench run ``lanes_bank`` with sums against the model;
       ``workload`` at offset 550.
   * - 7
     - An absent or stopped carrier keeps its capture slot for ever, the
       dwell never completes, and a fewest-frames scheduler parks every
       slot on it.
     - serious
     - A slot is released after a programmed silence; a dwell ends at N
       frames or at a cycle limit; short carriers are reported with their
       count and class none; the peak search skips carriers with no frame.
     - Testbench run ``silence`` (one carrier silent, one stopped inside a
       frame) and the long run ``absent_from_reset``; slice unit bench dwell
       with an absent carrier ended by its cycle limit.
   * - 8
     - With a toggle handshake, hresetn alone after an odd number of
       transfers causes a phantom core access; an asynchronously cleared
       strobe can tear a word; rst_n alone during a read can end it OKAY
       with stale data.
     - serious
     - A four-phase level handshake, each side cleared only by its own
       reset, the core side copying the request payload on its rise, the
       AHB side answering ERROR from a synchronized copy of the core's
       reset state.
     - Crossing unit bench ``top_ahb_tb`` (384 trials: each reset alone and
       both, in hclk cycles 0 to 15 of a read and a write, four phases) and
       testbench run ``resets``.
   * - 9
     - A capture slot whose clock gate is closed during reset keeps its
       sample count and mixes old and new samples after reset; from a
       random start its flops stay unknown.
     - serious
     - Every clock gate is held open while its domain's reset is asserted;
       SRAM enables are held low in reset.
     - The four-state reset check of both levels from an all-unknown start;
       lane unit bench reset at point 137; testbench run ``reset_frame``.
   * - 10
     - The SRAMs' hold on DIN and ADDR at the slow corner (0.8 to 1.07 ns)
       costs hundreds of delay cells per slice with a balanced tree, which
       the kit update then bans.
     - serious
     - All 26 SRAMs are clocked about 0.8 ns early from a clock branch of
       their own.
     - Flow: the hold report to every memory input after the tree and
       before repair at both corners, and the count of hold-repair cells by
       type at each level (clock tree run record). At the fast corner the
       early branch leaves 94 slice memory inputs short before repair.
   * - 11
     - Counting macros in the 66% gave 43% standard-cell density and a
       2,030 um slice.
     - serious
     - Utilization is standard cells over the core less macros and halos.
       Not fixed: the die stays near 8.2 mm2 against the 6.5 mm2 estimate,
       because the 784.48 um macros set the slice width.
     - Floorplan check: standard-cell utilization per slice, die area and
       aspect ratio for every placed run. The outline is now derived by the
       specification's rule; the die is 9.38 mm2.

Second reading (R2)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2.1
     - One silent carrier: once every active carrier has a frame it has the
       fewest, so each free slot takes it, times out and takes it again,
       until every slot waits on it.
     - serious
     - Slots are given by captures started in the dwell, so a timed-out
       capture counts as that carrier's turn.
     - Lane unit bench run ``silence``; testbench long run
       ``absent_from_reset``.
   * - R2.2
     - Banks are cleared only by the peak search, so the first dwell after
       power-up or a core reset adds to whatever the banks hold.
     - serious
     - After every core reset the slice writes zero to both banks (512
       cycles) before any final pass may accumulate.
     - Accumulator unit bench from random bank contents; slice unit bench
       dwell started during the clear.
   * - R2.3
     - Without a window, a QPSK x^4 line halfway between bins reads 0.41 of
       its power, below a 16-QAM line on a bin centre.
     - serious
     - Each line's score is its peak bin plus the larger neighbour.
     - Model tests ``classify_offsets_tb`` and ``derive_thresholds_tb`` with
       the x^4 line half-way between bins. Still open: with line 1 alone
       kept per dwell, 11 of 288 QPSK and 16-QAM carriers of the derivation
       grid are misread, 8 of them at 1 MBd.
   * - R2.4
     - hresetn alone clears the crossing's payload while the core copies
       it, so a write can land with a mixed address or data; a core reset
       can clear read data while the AHB side samples it.
     - serious
     - The crossing's payload registers have no reset and load only when a
       request opens or its result is ready.
     - Crossing unit bench ``top_ahb_tb``, which fails when the payload
       registers are given a reset; testbench run ``resets``.
   * - R2.5
     - The gain moves power in steps of four, so a bin can add 2^22 or
       2^24 per frame and saturate long before 4,096 frames.
     - serious
     - \|X\|^2 is shifted right before accumulation by a per-mode amount
       derived from each mode's largest possible line.
     - Model test ``longest_dwell_tb`` with the derived shifts.
   * - R2.6
     - A run that contains a dwell change cannot average 550 cycles a frame,
       because the grid never recovers lost time and a new dwell waits
       2,048 cycles for its first frame.
     - minor
     - No change. The figure is defined over the steady state within a
       dwell, where each lane starts on its grid; the dwell-change cost is
       stated in the specification. A stale grid credit at each dwell start
       did cost 36 to 42 cycles a frame and was fixed.
     - Workload run measures inside one dwell.

Frozen outline and peak ranking (R3)
------------------------------------

The frozen outline and the rank of lines 2 to 4 in MODE_ENV were reviewed in
the same way, from the floorplan and peak search sections. Model figures come
from the model's peak search on carriers of the project's carrier generator
(its seed given per case) with the gain from a one-frame estimate and
ACC_SHIFT 6, at commit ca3737d, whose model and RTL are those of commit
1a42b2f. Layout figures come from the slice routed with the floorplan of
commit c5870dd. A fix marked open has not landed.

We also worked through the arithmetic and the search's timing and found no
fault there. The rank stays in 3 to 2^34 - 2 once offset, as stated. In
MODE_ENV the last group's swapped words give bins 126 and 127 their bins 128
and 129, and the accumulator unit bench (``acc_tb``, seed 1) matched the rank
rule at every bin with 1,694 cycles a search at full ``pk_ready``. The search
falls between dwells, so it does not enter the 550-cycle frame interval, which
is measured within one dwell (R2.6).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3.1
     - The frozen outline no longer holds the slice at 66%. The rank added
       19,247 um2 of synthesized cells after the freeze. The floorplan now
       prints ``rows for 1052544 um2 where 1086690 are needed``, and the
       routed slice fills 67.95% of its 1,057,490 um2 of rows, against 66.5%
       at the freeze and 0.05 points under the floorplan check's 68.0%
       limit. Inside the macro span and more than 60 um from the pin edges,
       cells fill 76.6% of lane 0's band, 82.2% of the accumulator band and
       76.1% of lane 1's. The specification's rule would give a slice about
       40 um taller, near 1.95 mm2, and a die near 9.54 mm2, above the
       frozen goals of 1,912,200 and 9,383,400 um2.
     - medium
     - Fixed in release 1.1 inside the frozen outline. The layout signed
       off at commit c84daed filled 68.9% of the rows (the bin-127
       background and the setup repair's margin added the rest). Release
       1.1 ties cells in groups, buffers after placement, times each corner
       as sign-off extracts it, lets synthesis add clock gates and drops
       109 registers from the RTL; its routed slice fills 65.4% of the rows
       (runs/area_recovery.rst).
     - Floorplan check (utilization of the routed slice, now at most
       66.5%) and the floorplan's rows-needed line, which must not exceed
       the rows placed.
   * - R3.2
     - The symbol-rate line that the rank brings into lines 2 to 4 of the
       \|x\|^2 dwell is lost after the census. The peak list then holds the
       x^4 dwell, and the result table keeps only line 1, which gives the
       record's coarse symbol-rate bin, the default start bin of REFk_CTRL
       and, by its score, TAP_SHIFT. For BPSK at roll-off 0.2 with its line
       at bin 100, -15 dBFS and 64 frames (seed 51), line 1 is bin 66 (score
       2,198) and line 2 bin 100 (score 1,224). The record reports bin 66,
       and a refiner started there is clamped to bins 65 to 67. With the
       line at bin 40 (BPSK seed 31, 16-QAM seed 33), line 1's score gives
       TAP_SHIFT 2 where the line's own gives 1, which puts the tap
       amplitude in [16, 32) instead of [32, 64). The refiner section's
       advice to start from the highest-ranked line cannot be followed
       once the x^2 dwell's words are in, and no word tells whether line 1
       is a line of its own.
     - high
     - Fixed in release 1.2 (rows R6): the peak search marks the
       symbol-rate line in index 0 [31:24], and the record's rate bin and
       the default start bin come from result word 0. Before that,
       partly fixed in the sequencer (commit e7abbbd) and the model
       (commit 0974873). In the \|x\|^2 dwell the sequencer also writes
       each carrier's index 2, the highest-ranked line other than line 1,
       to peak list word 8n + 6, which no later dwell writes. At release 1.1
       the result table, the record, the classifier and the default start
       bin of REFk_CTRL still took line 1, so at roll-off 0.2 the record's
       rate bin was the hump's maximum.
     - The top testbench compares peak list word 6 of every carrier with
       the model's \|x\|^2 peak word 2 and word 7 with 0 (commit
       ce72c80). All 16 bench runs passed on commit 8bc3e4c, and with the
       sequencer before commit e7abbbd, which leaves word 6 at 0, the 8
       runs that check the census tables failed on word 6. The bench run
       ``rate_word_tb`` takes the three carriers above through a census on
       the top, on the RTL of commit cc68e4d. Word 8n + 6 gave bins 100, 40
       and 40, and every table word matched the model. Line 1, and with it
       the record's rate bin, stayed at bins 66, 27 and 17. For both bin-40
       carriers TAP_SHIFT is 2 from line 1's score and 1 from word 6's. For
       frames 1 to 64 after the estimate on frame 0 the model scores bin 66
       at 2,190 and bin 100 at 1,236, a little off the case above.
       The run failed with the line sought in word 8n + 4, and with the
       sequencer from before commit e7abbbd. It now requires bins 100, 40
       and 40 in result word 0, word 7, the record and the default start
       bin (``make benches``).
   * - R3.3
     - At k = 127 the rank takes away P[129], which for the real \|x\|^2 is
       the mirror of P[127], so a line at bin 127 loses its own power. For
       BPSK at roll-off 0.2, line at 127.0 bins, offset 1.3 bins, -15 dBFS
       and 256 frames (seed 47), bin 127 scores 5,282 and ranks -141, and
       the list is bins 72, 48, 79 and 89. Over 12 carriers per position
       (BPSK, QPSK, 8PSK and 16-QAM, three seeds each), lines at 126.7 to
       127.2 bins were listed for 6 to 10, and lines at 120, 126.4 to 126.6,
       127.3 and 127.4 bins for all 12. With 2 P[125] as the background at
       k = 127 all 12 were listed from 126.4 to 127.4 bins. A line at 127.5
       bins (8.09 MBd, inside the model section's range) was listed for none
       under either ranking, because bin 128 is no candidate. At k = 2 the
       rank takes away the DC bin, so a line there can only be line 1.
     - medium
     - Fixed in the model (commit ab103c6) and the RTL (commit ce382b2):
       at k = 127 the rank takes 2 P[125] as the background, the bin below
       in place of bin 129. The background stays at most 2^33 - 2, so the
       offset rank keeps 3 to 2^34 - 2 in 34 bits. A search still takes
       1,694 cycles (``acc_tb``, seeds 1 to 3). Synthesis of the slice
       (LANES 2, against the peak search of commit d2c03d0) grew by 200
       cells to 37,597, macros included, and by 663 um2 of standard cells
       to 572,035 um2. The peak search section states the range, up to
       about 127.4 bins (8.09 MBd).
     - The rate line model test (``rate_line_tb``) with lines at 120 and
       126.4 to 127.4 bins, all 12 carriers listed at every position for
       seeds 1 to 3 at commit ab103c6, where the old rank listed 6 to 10
       from 126.7 to 127.2 bins (seed 1). The accumulator unit bench's dwell
       mirrored about bin 128 with a line at bin 127, which must list bin
       127; on the RTL of commit d2c03d0 it failed on all four carriers that
       had frames (seed 1).
   * - R3.4
     - The interface document still gives peak words 1 to 4 by falling
       score (``pk_index`` and the peak word table), while the search sends
       lines 2 to 4 by falling rank. For BPSK at roll-off 0.2 with its line
       at bin 40 and 64 frames (seed 31), index 2 is bin 40 with score
       2,048 and index 3 bin 20 with score 5,251. A bench written from the
       interface document fails on the RTL.
     - medium
     - Fixed in the interface document (``pk_index`` and the peak word
       table): index 1 is the highest score and indices 2 to 4 come by
       falling rank, the score less P[k-2] + P[k+2] in MODE 0 and the score
       in the other modes. The accumulator section's list of the six words
       had the same error and now gives lines 2 to 4 by falling rank.
     - Accumulator unit bench ``acc_tb``, which checks the order of the
       accumulator section, and the top testbench, which compares the
       x^4 dwell's words in the peak list with the model.
   * - R3.5
     - The peak search section argues that bin 1 cannot rise above bin 0
       for the non-negative \|x\|^2. In the fixed-point transform it can,
       and 7,585 of 200,000 random non-negative frames (seed 5) gave P[1] or
       P[255] above P[0], for example P[0] = 1 and P[1] = 2.
     - low
     - No design change. It happened only with P[0] of 4 or less, which
       ACC_SHIFT 6 removes, and a line at bin 1 lies below the stated range.
       The peak search section now rests the sentence on the range.
     - None needed.

Clock gates added by synthesis (R4)
-----------------------------------

Release 1.1 lets synthesis add clock gates in the slice (see the test section
of the specification). That change was reviewed against the requirements and
the plan from the change alone, before its layouts were signed off. Each row
names the check that covers it. The results are in runs/area_recovery.rst and
the sign-off records of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R4.1
     - An added gate that stays closed while the reset is asserted leaves the
       registers behind it unreset, against the rule that every gate is held
       open in reset.
     - medium
     - No design change. Synthesis gates the register's whole load
       condition, and in the RTL the reset is part of it. The specification's
       test section now says so.
     - Equivalence of each routed netlist with the RTL (``make
       equivalence``), which resets every register that the RTL resets;
       sign-off's gate-level simulation of the bench.
   * - R4.2
     - Synthesis ties an added gate's scan enable low. A gate missed by the
       scan swap stops its registers in shift without any error, and the
       equivalence check, run with ``scan_en`` at 0, can't see it.
     - high
     - The scan swap connects every tied scan enable to ``scan_en`` and stops
       the flow on a gate whose scan enable is on any other net.
     - Scan shift simulation of every chain on the routed netlists of both
       levels (``make scan-check``); sign-off's scan check.
   * - R4.3
     - The latch gate needs its enable before the clock edge at the gate,
       which sits earlier in the tree than the registers, so an enable that
       met timing to the registers can miss at the gate.
     - high
     - No design change. The gates' enables are timed like any path, with
       propagated clocks, and repaired by the flow.
     - Sign-off's slack check at every corner and mode, which times the
       gates' enable checks.
   * - R4.4
     - In shift the added gates open on ``scan_en``, so that path reaches
       136 more pins before the first capture edge.
     - medium
     - No design change. ``scan_en`` is timed in both modes as an input with
       its budget, and the flow buffers it as a tree.
     - Sign-off's slack check in the ``shift`` mode.
   * - R4.5
     - Gated groups are balanced with buffers, which moves the slice's
       insertion delay and its registers' mean against the top's tree, and
       the gates' own clock pins against the registers.
     - medium
     - No design change. The top is built against the slice's new views.
     - Clock check (skew of every register behind a gate or not, insertion
       delay, memory window, slices' mean against the top's, network slew at
       every pin of the tree, gates included); flat timing.
   * - R4.6
     - Registers behind an added gate that feed an SRAM input can come out
       earlier, and their hold repair then takes delay cells, which the kit
       update bans.
     - medium
     - No design change. Both levels are built on the updated kit, whose
       delay cells are banned, so hold is repaired with buffers.
     - ``make banned-check`` (no banned cell in either final layout);
       sign-off of both levels on the updated kit.
   * - R4.7
     - Sign-off's logic check pairs registers by name, and the added gates
       have no register of the RTL behind them.
     - medium
     - No design change. The gates are logic between registers that keep
       their names.
     - Sign-off's logic and equivalence checks of both levels.
   * - R4.8
     - The plan lists the gated groups by unit and does not know the added
       gates, and their effect on power is not stated.
     - low
     - The specification's test section describes the added gates, and the
       run record gives the slice's power before and after.
     - Sign-off's power check of both levels.

Findings of release 1.1 (R5)
----------------------------

Two findings on the release 1.1 layouts came from reading sign-off's own
parasitics and the flat timing against the top's own. Each is fixed at its
cause in the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R5.1
     - The flow, its routed register balance and the clock check read one
       nominal extraction with the platform's via resistance, a tenth of the
       kit's, while sign-off extracts with the kit's and scales capacitance
       by 1.12 at the slow corner. On sign-off's slow parasitics release
       1.1's registers spread 0.178 and 0.195 ns (first slice and top) and
       0.164 and 0.180 ns (ECO'd) against 0.15 ns, and the top's memories
       came 1.036 and 0.935 ns early against 0.7 to 0.9 ns. A trim buffer's
       delay is mostly its cell's and a long branch's mostly its wires', so
       a tree evened on the light extraction came apart on the heavy one.
     - high
     - Every cut layer takes the kit's via resistance in the flow's common
       loading, and the balance, the memory retrim and the clock check read
       the slow copy of the extraction, which the clock check refuses in any
       other scale. The top's balance keeps its registers' latest above a
       floor set from the slices' mean. The specification's clocking part
       derives the tree bound and the memory window.
     - Clock check of both levels' layouts (``make clock-check``); its
       self test with the nominal extraction; runs/clock_parasitics.rst
       compares the flow's reading with sign-off's parasitics at each
       level, and
       runs/release_1_2.rst the flow's figures with sign-off's on the six
       layouts of the release.
   * - R5.2
     - Flat hold at the top's record outputs (``rec_data``) is +0.007 ns on
       the first layouts and +0.001 ns on the kit-update ECO'd ones, where
       the top's own timing reads +0.117 ns (the flow's timer) and +0.168 ns
       (sign-off). Flat, the output budget counts from the mean clock arrival
       of every register, and the register nearest that mean is a slice's,
       clocked 0.049 ns after the top's at the fast corner and sharing the
       launching tree only to its second level, so 0.069 ns less of the
       common path's pessimism comes back.
     - medium
     - The flow pads each record output with buffers ahead of its output
       buffer until its own routed timing reads 0.2 ns of hold there, which
       covers the 0.104 ns that the flat check reads less. The output
       budgets stay as the specification sets them.
     - Flat timing (``make flat-timing``), which prints the worst hold at
       the output ports and fails a record output below 0.02 ns in
       ``func``; runs/flat_hold.rst; on release 1.2's layouts +0.126,
       +0.115 and +0.115 ns (runs/release_1_2.rst).

Symbol-rate line in the record (R6)
-----------------------------------

Release 1.2 took the fix of R3.2 into the block: the peak search marks the
symbol-rate line in index 0 [31:24], and the record's rate bin and the
default start bin come from result word 0. The change was read against the
requirements and the plan from the change alone, twice: first with the
plain comparison of ranks (rows R6.1 to R6.7), then with the factor of two
(rows R6.8 to R6.13). The benches run with ``make benches``, and the
model's figures are in runs/rate_rule.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R6.1
     - The classifier writes the rate bin for class none too, while the
       interface's word 7 row still gave 0 for class none. A carrier of
       6 MBd (line at bin 94) is class none, since the classifier serves 1
       to 4 MBd, and a bench written from the interface would expect 0.
     - high
     - The interface and the specification give the rate bin for every
       class, with the reason: the search lists lines up to 8.09 MBd.
     - Top testbench (word 7 and the record against the model for every
       carrier, class none too); ``classifier_rtl_tb`` (word 7 [15:8]
       equal to word 0 [31:24] for every class).
   * - R6.2
     - The figures first written for the change were those of the record
       with rate bin 0 for class none, which the final change no longer
       writes, and the text said the test failed.
     - medium
     - The figures were taken again on the final model, and the record
       now equals the start bin in every row.
     - ``rate_record_tb`` seeds 1 to 3 (``make benches``);
       runs/rate_rule.rst.
   * - R6.3
     - If the list held ranks in two's complement, an unsigned comparison
       would read a rank of -4 as larger than +35.
     - medium
     - None needed. The list holds every rank as R + 2^33 (accumulator
       section), so unsigned order is signed order, and the rule is formed
       on those values in 35 bits.
     - ``acc_tb`` directed cases with negative ranks and 33-bit scores,
       which a 34-bit comparison fails.
   * - R6.4
     - The slice tests line 1's presence by its score alone, where the line
       words test all of the entry.
     - low
     - None needed. A candidate has P[k] > P[k-1] >= 0, so its score is at
       least 1, and an empty entry is all 0.
     - ``acc_tb`` directed case of a frame with all sums 0.
   * - R6.5
     - Software that reads result words 0 and 1 and peak list word 6 to set
       TAP_SHIFT, then writes REFk_CTRL with start bin 0, can meet a later
       census's rewrite of word 0 between the two, and start on another
       line than its tap shift was set for.
     - low
     - The interface advises writing the bin with the tap shift, and states
       that the default read takes word 0 as it stands at its table grant.
     - Interface document, REFk_CTRL. No bench forces the rewrite between
       the reads.
   * - R6.6
     - The targets of the record test equal the lowest figures of seeds 1
       to 3, so a seed outside them can fall below with no change in the
       design.
     - low
     - The rule was compared on seeds 4 to 13 as well, where the plain
       comparison of ranks met every target on 5 of 10 seeds and the
       factor of two on 9 (seed 8: 29 of 36 at 64 frames). The factor of
       two was taken; those seeds are not held out for it.
     - runs/rate_rule.rst (seeds 1 to 13, run once); the test runs seeds 1
       to 3.
   * - R6.7
     - A class-none record now carries a bin, which for a carrier of noise
       alone is the bin of a noise maximum, and the record does not mark it.
     - low
     - The interface says that a class-none bin makes no claim that a
       carrier is present, and that software reads it with the class and
       the frame counts.
     - Interface document, record stream.
   * - R6.8
     - At roll-off 0.35 or 0.5 a low-rate carrier's hump maximum, near half
       the symbol rate, can rank at half the line's rank or more, so the
       factor of two would move a true line 1 onto the hump. An independent
       model put that between about 16 and 28 bins at 0.35.
     - high
     - Line 2 is taken only where its bin is above line 1's, since the
       hump lies below the line. On seeds 1 to 13 the condition changes no
       figure of the reference model, which shows no such case from 16
       bins up.
     - ``acc_tb`` directed cases with line 2 below line 1 (the rule
       without the condition fails them); ``rate_record_tb``.
   * - R6.9
     - The test's figures do not show that a fresh seed meets the targets:
       seed 8 gives 29 of 36 at 64 frames, and three seeds sit at 34 of 36
       at 256 frames.
     - medium
     - None in the design. The documents state the result by seed and that
       seeds 4 to 13 chose between the rules. The targets are the
       specification's.
     - runs/rate_rule.rst.
   * - R6.10
     - If the lines were ordered by score, line 2 could outrank line 1, and
       the factor of two would invert for negative ranks.
     - low
     - None needed. Line 1 is the highest score and lines 2 to 4 the
       highest ranks of the others (accumulator section); line 2's rank can
       exceed line 1's, and the rule is stated on signed ranks.
     - ``acc_tb`` directed cases with both ranks negative.
   * - R6.11
     - A line of score 0 would be sent as a line word while the rate test
       reads it as no line.
     - medium
     - None needed. No candidate has score 0 (R6.4).
     - ``acc_tb`` directed case of a frame with all sums 0.
   * - R6.12
     - Software's TAP_SHIFT rule reads three words in separate transfers,
       and a census in between can change them.
     - medium
     - As R6.5. A rate bin of 0 means no line, and the interface states
       that a default start then starts the refiner from bin 0.
     - Interface document, REFk_CTRL.
   * - R6.13
     - Class-none records change meaning in an ECO release, and without the
       class-none guard the rate bin depends on the classifier reading word
       0 before every write.
     - low
     - The release notes state the change. The classifier reads word 0 of
       every carrier before it writes word 7 (its read sequence starts at
       word 0 for each carrier).
     - ``classifier_rtl_tb`` and the top testbench, which compare word 7
       of every carrier.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case
     - Fix
     - Covered by
   * - The hclk chain (100 to 200 flops) can't be balanced with the clk
       chains.
     - Chains are balanced per clock domain.
     - Floorplan and scan check.
   * - Reset synchronizer flops are scan flops that drive clears, so a
       shifted 0 could clear a chain.
     - The synchronizers are bypassed in test mode.
     - Scan shift simulation.
   * - A record cut by a core reset, or torn by a census completing under
       back-pressure.
     - Start marker on the first beat; both beats copied before rec_valid;
       saturating overrun counter.
     - Testbench runs ``backpressure`` and ``resets``.
   * - hresetn alone.
     - The slave follows AHB-Lite in reset; the integration notes tie
       hresetn to the fabric's reset.
     - Testbench run ``resets``.
   * - First-come capture starved half the carriers in a model.
     - A free slot takes the carrier with the fewest captures started.
     - Lane unit bench.
   * - Frames captured under the old mode at a dwell change.
     - Discarded, never accumulated into the new dwell.
     - Lane unit bench; testbench ``classify``.
   * - x^2 at I = Q = -2048 gives 2IQ = 2^23, one past 16 bits after
       scaling.
     - Saturate.
     - Front unit bench.
   * - \|x\|^2 lines above about 8.1 MBd fold, x^4 lines alias beyond about
       2 MHz of offset.
     - The specification states the ranges and takes line positions modulo
       256 bins.
     - Model tests.
   * - A constant-envelope BFSK carrier has no \|x\|^2 line.
     - The specification says where its symbol rate comes from.
     - Model tests.
   * - The 512x64 read leaves about 0.3 ns once the capturing flop's setup
       is counted.
     - The early SRAM clock covers it.
     - Sign-off slack of the slice at the slow corner: every path, the
       memories' reads included, meets setup by at least 0.138 ns
       (runs/signoff_slice.rst).
   * - Side channels carry about 250 signals on 312 tracks at the busiest
       cut.
     - Wires only in the channels; retiming registers in the bands.
     - Placement blockages in the floorplan; congestion at global route.
   * - The macros cover the slice's north and south edges but for the
       channel ends.
     - Every slice pin sits at a channel end.
     - Floorplan check (pin sides).
   * - The peak search must not override the bank arbiters.
     - It is a client of the arbiters.
     - Accumulator unit bench.
