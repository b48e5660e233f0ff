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
