Release 1.3 runs
================

Release 1.3 lays both levels out once, on the updated kit, from RTL that
holds release 1.2's function change and two mends: the classifier takes the
shifts with which each dwell was configured, and REF0_GAIN and REF1_GAIN keep
only their listed fields. The machine had been replaced, so nothing of
release 1.2's build was at hand. All runs were made on 27 December 2026 on
this machine (15 cores).

Why one run and not an ECO
--------------------------

The slice's RTL changes with release 1.2's function change, which the
handed-off databases carried as a functional ECO, and the top's with the two
mends. Rebuilding the databases of release 1.2 (first layouts, kit-update ECO,
functional ECO) and then a second functional ECO of the top would have taken
three layout steps and a cone copy whose result does not repeat
(runs/release_1_2.rst). A run of the flow on the updated kit takes about five
minutes for both levels, and gives one layout per level to sign off, check
and hand off. The requirements' kit-update ECO was made and signed off at
releases 1.0 to 1.2; its scripts (eco/, mk/eco.mk, mk/rate.mk) stay in the
tree and run at commit ``39d4e35``.

Layout trials on the updated kit
--------------------------------

The first run of the flow on the updated kit (commit ``5ebf0c7``) filled
66.6% of the slice's rows, over the 66.5% that the floorplan check allows.
Every hold buffer is now an ``sg13g2_buf_1``, since the delay cells are
banned, and the slice took 2,085 of them (15,802 um2), 1,043 at the global
route stage alone. Their loads were the memories' data inputs (709 cells,
mostly chains of 3 to 5), register D pins (537) and scan inputs (379).
``make area-breakdown`` on each stage's database gave the counts.

Each trial changed the settings named, in a copy of the working tree, and
ran the flow with 6 threads. Setup and hold are the flow's last figures;
overflow is the detail route stage's first global route, as ``make
route-overflow`` reads it; sign-off's figures are ``signoff run --only
slack,electrical`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Setup / hold (ns)
     - Slice rows used
     - Overflow (edges, tracks)
     - Sign-off setup / hold (ns)
     - Outcome
   * - slice, start
     - commit ``5ebf0c7``
     - +0.050 / +0.044
     - 66.59%
     - 16, 25
     - +0.086 / +0.041
     - over 66.5%
   * - slice 1
     - setup margin behind the tree 0.05 ns (0.1)
     - -0.056 / +0.028
     - 66.80%
     - not read
     -
     - missed
   * - slice 2
     - memories 0.85 ns early (0.8), routed tolerance 0.04 ns (0.06)
     - -0.168 / +0.035
     - not read
     - not read
     -
     - missed
   * - slice 3
     - hold margin 0 at the tree and global route stages (0.02)
     - +0.058 / +0.024
     - 66.03%
     - 15, 23
     - +0.123 / +0.026
     - taken
   * - slice 4
     - slice 3 and channel mouths of 36 um (24)
     - +0.193 / +0.027
     - 66.72%
     - 6, 6
     - +0.280 / +0.019
     - over 66.5%, taken back
   * - slice 5
     - slice 3 and the west channel's mouths of 36 um
     - +0.059 / +0.004
     - 66.58%
     - 50, 65
     -
     - missed
   * - top, on slice 3
     - routability target 0.7
     - +0.086 / +0.074
     -
     - 26, 26
     -
     -
   * - top, on slice 4
     - routability target 0.7
     - +0.065 / +0.065
     -
     - 51, 51
     - +0.190 / +0.068
     -
   * - top 1, on slice 4
     - placement density 0.4 (0.5)
     - -0.705 / +0.077
     -
     - not read
     -
     - missed
   * - top 2, on slice 4
     - routability target 0.6 (0.7)
     - +0.093 / +0.087
     -
     - 32, 32
     -
     - taken
   * - top 2, on slice 3
     - routability target 0.6
     - +0.301 / +0.081
     -
     - 28, 28
     - +0.371 / +0.079
     - as built

With no hold margin before routing, the routed repair, which times each
corner as sign-off extracts it, still holds its floor of 0.02 ns, and the
slice takes 1,248 hold buffers (9,567 um2). Deeper channel mouths cleared
the slice's worst overflow, where the west channel enters the accumulator
band on Metal2, but each mouth took about 1,040 um2 of placement area; the
denser bands took 7,300 um2 more of repair and 66.7% of the rows, so the
mouths went back to 24 um. At the top, a routability target of 0.6 leaves as
many edges over as 0.7 with the final slice (28 against 26), and gives 0.2 ns
more setup. The top's edges lie in the middle of its band, most on Metal3
east-west, many of them in TopMetal1 strap columns, as at release 1.2.

Overflow stays open at both levels (signoff/pending). Routing the
``8_global_route`` database again with the flow's capacity and a congestion
report gave 13 edges (22 tracks) in the slice, at x = 0 to 86 um and y = 864
to 900 um and along the band edges beside the west channel, and 26 edges (27
tracks) at the top, 20 of them on Metal3::

    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (0.0, 676.8) (28.8, 705.6) um: 108% of what detailed routing can fill; 2.0% of the die is above 100%.
    [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1828.8, 2304.0) (1857.6, 2332.8) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing ended without violations at both levels in every trial that
reached it.

Clock insertion on the updated kit
----------------------------------

``make clock-check`` on the layouts of the trials above found the slice's
registers 2.995 to 3.126 ns after its clock pin and the latest register of
the five levels flat 4.165 ns after the port, over the plan's 3.846 ns. The
top's tree reaches the slices' clock pins 1.03 to 1.15 ns after the port, and
its registers follow the slices' mean by design.

The slice's tree builder now builds a deeper tree. The flow of commit
``39d4e35`` on the old kit, run again to the tree stage, and the flow on the
updated kit report::

    old kit      [INFO CTS-0102]  Path depth 12 - 14
                 [INFO CTS-0901]  Latency 2236.1 - 2404.6 ps, skew 168.5 ps, largest slew at a register 85.9 ps, wire 137521 um
    updated kit  [INFO CTS-0102]  Path depth 15 - 19
                 [INFO CTS-0901]  Latency 2836.8 - 2974.6 ps, skew 137.8 ps, largest slew at a register 102.3 ps, wire 154425 um
                 [INFO CTS-0995] The tree is deep. Paths lose less if cells that lie far apart are joined in twos to fours, so it is built that way.

Both aim at a slew of 83.6 ps at the registers (LPN-0154). The trials
changed the tree's options only, in copies of the working tree, and ran the
slice to the tree stage (registers' mean after the tree, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree options
     - Path depth
     - Registers' mean (ns)
     - Skew of the built tree (ps)
   * - as built (slew aim 83.6 ps)
     - 15 to 19
     - 2.902
     - 138
   * - ``-load_ratio 0.8`` (aim 111 ps)
     - 14 to 15
     - 2.636
     - 131
   * - ``-load_ratio 1.0`` (aim 139 ps)
     - 13 to 15
     - 2.453
     - 139
   * - ``-load_ratio 1.2`` (aim 167 ps)
     - 14 to 15
     - 2.505
     - 182
   * - ``-distance_between_buffers 300`` (500)
     - 14 to 16
     - 2.815
     - 136

The slice of ``-load_ratio 1.0`` was routed: the routed balance added 339
trim buffers, the flow's hold ended at +0.001 ns, the cells filled 66.72% of
the rows and the first global route of the detail route stage left 41 gcell
edges over by 53 tracks. The tree options stay as they were, and the flat
insertion bound is listed in signoff/pending as ``clock-check-flat-insertion``
with its figure; the clock check prints the miss as listed.

Bench and model under the lock
------------------------------

The first CI run of the one-run build failed sign-off's lock check::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 4 of 13 locked files are missing or changed: model/cse_model_pkg.sv, tb/census_scoreboard_pkg.sv, tb/cse_harness.sv, tb/uvira_cse_tb.sv

tb/ and model/ are locked with the specification, so release 1.2's changes to
the model and the scoreboard and the new runs of the top bench cannot be
written into them. They stand as locked again, and eco/bench.patch carries the
difference to a copy under build/bench/src (``make bench-sources``), from
which sign-off's bench and long runs, the unit benches and the model tests
read. ``signoff run signoff/uvira_cse.toml --only lock,design,bench`` then
passed lock, design and bench (16 of 16 items, 59 s).

make signoff at commit dde190f
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12"`` in a clean clone of commit
``dde190f``, with an empty build folder and the lock beside the clone,
started at 08:02 and ended at 09:24: all 13 steps passed in 82 min. Both
recorded runs compared the locked limits, testbench and model (lock PASS).
The two recorded runs wrote runs/signoff.csv, committed from that clone as
commit ``c943c9d``. Beside it, ``make ci THREADS=3 CI_THREADS=3`` in a second
clean clone of the same commit passed all nine steps in 47 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views bench-sources``)
     - PASS
     - 277
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.123 ns, hold +0.026 ns; 698,225 um2 of cells, 63.49 mW
     - 1,459
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.371 ns, hold +0.079 ns; 284.99 mW
     - 2,894
   * - ``make reset-check``
     - PASS
     - 14
   * - ``make scan-check``
     - PASS: 20 chains, slice first, then the top with the slices
     - 6
   * - ``make flat-timing``
     - PASS: func setup +0.124 ns at slow, hold +0.030 ns at fast, record outputs +0.144 ns; shift setup +5.732 ns
     - 26
   * - ``make check``
     - PASS: the slice's cells fill 66.0% of its rows; chains 1358 to 1359 (slice) and 107 to 1793 (top)
     - 11
   * - ``make layout-check``
     - PASS: no TopMetal2; IR drop 0.33% + 0.85% of VDD summed over the levels
     - 5
   * - ``make clock-check``
     - PASS with the listed miss: register skew 0.130 ns (slice) and 0.139 ns (top), hclk 0.009 ns; insertion 3.126 ns (slice), 4.165 ns flat (listed in signoff/pending); memories 0.755 to 0.838 ns and 0.779, 0.795 ns early; slices' mean 0.099 ns before the top's
     - 38
   * - ``make banned-check``
     - PASS: no banned cell among 67,753 (slice) and 118,675 (top) instances
     - 0
   * - ``make equivalence``
     - PASS: both netlists equal to the RTL
     - 27
   * - ``make handoff``
     - PASS: 26 views, 445 MB
     - 109
   * - ``make handoff-readback``
     - PASS (table below)
     - 43

Last lines of the step summary::

    handoff-readback PASS 43 s
    signoff: 13 of 13 steps passed, 0 failed

    real	81m50.951s

The final DEF files of both levels equal, byte for byte, those that the
working copy built from the same flow inputs with 8 threads.

Overflow, read by ``make route-overflow`` in the clone after the run::

    ROUTE_OVERFLOW layout=cse_slice stage=detail_route route=1 kind=full line=100 edges=15 tracks=23 held=0 left=- carried=- after="VIA TopVia2 resistance 2.200 ohm, was 0.220"
    ROUTE_OVERFLOW layout=cse_slice verdict=FAIL routes=15 over_capacity=1 routes_over=1 log=build/flow/cse_slice/logs/detail_route.log
    ROUTE_OVERFLOW layout=uvira_cse stage=detail_route route=1 kind=full line=1025 edges=28 tracks=28 held=0 left=- carried=- after="VIA TopVia2 resistance 2.200 ohm, was 0.220"
    ROUTE_OVERFLOW layout=uvira_cse verdict=FAIL routes=13 over_capacity=1 routes_over=1 log=build/flow/uvira_cse/logs/detail_route.log

Hand-off and read-back
----------------------

Each corner's SPEF is extracted from the final DEF as sign-off extracts it
(the kit update's rules, the technology LEF's via resistance) with the
capacitance values times 1.12 at slow and 0.88 at fast, and each corner's
Liberty is written from it. ``make handoff-readback`` times each level's
hand-off netlist, func SDC and SPEF, one corner a session, beside the
recorded sign-off run of the same layout::

    READBACK PASS cse_slice slow setup hand-off +0.123 ns sign-off +0.123 ns difference +0.000 ns
    READBACK PASS cse_slice slow hold hand-off +0.141 ns sign-off +0.141 ns difference -0.000 ns
    READBACK PASS cse_slice slow capacitance hand-off 527.3859 pF sign-off 527.3859 pF ratio 1.00000
    READBACK PASS cse_slice fast setup hand-off +2.000 ns sign-off +2.000 ns difference -0.000 ns
    READBACK PASS cse_slice fast hold hand-off +0.026 ns sign-off +0.026 ns difference +0.000 ns
    READBACK PASS cse_slice fast capacitance hand-off 414.3747 pF sign-off 414.3747 pF ratio 1.00000
    READBACK PASS uvira_cse slow setup hand-off +0.371 ns sign-off +0.371 ns difference +0.000 ns
    READBACK PASS uvira_cse slow hold hand-off +0.245 ns sign-off +0.250 ns difference -0.005 ns
    READBACK PASS uvira_cse slow capacitance hand-off 648.3186 pF sign-off 648.3186 pF ratio 1.00000
    READBACK PASS uvira_cse fast setup hand-off +2.501 ns sign-off +2.501 ns difference -0.001 ns
    READBACK PASS uvira_cse fast hold hand-off +0.079 ns sign-off +0.079 ns difference +0.001 ns
    READBACK PASS uvira_cse fast capacitance hand-off 509.3932 pF sign-off 509.3932 pF ratio 1.00000

The read-back's self test (``make handoff-readback-selftest``), run by hand
on the same build after the record, gave the slice's nominal SPEF as its slow
corner's and failed as it must::

    READBACK FAIL cse_slice slow setup hand-off +0.185 ns sign-off +0.123 ns difference +0.063 ns
    READBACK FAIL cse_slice slow capacitance hand-off 470.8803 pF sign-off 527.3859 pF ratio 0.89286

That run rewrote the clone's SPEF views with a new date line, so the
manifest of build/handoff was written again afterwards.

Release runs at commit c943c9d
------------------------------

In the same clone at commit ``c943c9d``, the record's commit, ``signoff run
signoff/NAME.toml --release --out build/signoff_release/NAME -j 14`` ran for
each configuration, one after the other from 09:25: the release bars, the
lock, and the record check, which compares each run's figures with
runs/signoff.csv. Sign-off leaves out the kit's extra DRC rules in a release
run of over 10,000 cells; the recorded runs of ``make signoff`` ran them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record check
     - Time
   * - ``uvira_cse``
     - SIGNOFF PASS, 31 checks
     - 16 of 16 figures within the record
     - 14 min 50 s
   * - ``cse_slice``
     - SIGNOFF PASS, 30 checks
     - 15 of 15 figures within the record
     - 14 min 44 s

Last lines of the ``cse_slice`` release run::

    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS cse_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the release runs ``make handoff`` in the clone wrote the manifest again
(commit ``c943c9d``); every view's SHA-256 sum in it matches its file.

Tests of the two mends
----------------------

Both tests are runs of the top bench, in eco/bench.patch. Each was run on the
RTL before its mend (commit ``3f61da3``) and after it, in the simulator and in
Verilator, which printed the same lines.

``+test=dwell_shifts`` runs one slice with eight burst carriers and
DWELL_FRAMES 1. It writes ACC_SHIFT = 0x000B_1006 once a carrier's x^4 words
are in the result table, then, in a second census, 0x000A_0802 once carrier
0's \|x\|^2 words are in the peak list, and checks result words 0 to 7, the
peak list and every record against the model on the shifts each dwell was
configured with. Before the mend, seed 1::

    ERROR ... ACC_SHIFT written once the x^4 dwell is configured: carrier 11 result word 7 is 00001803, model 00001804
    ERROR ... ACC_SHIFT written once the x^4 dwell is configured: record of carrier 11 is a55b18d000010001, expected a55c18d000010001
    ERROR ... ACC_SHIFT written in the |x|^2 dwell: carrier 11 result word 7 is 00001801, model 00001804
    run dwell_shifts seed 1: 16 bench errors, 0 bus faults, 0 record faults
    BENCH FAIL

Seeds 1 to 16 failed before the mend and passed after it. The run fails by
itself where neither the live register nor the census's first value would
change a class; on seeds 1 to 16 four classes change each time.

``+test=ahb_errors`` now writes each read-write register with all ones and
then with ones in its unlisted bits alone. Before the mend::

    ERROR ... REF0_GAIN after a write of ffffffff: 0x0044 reads ffffffff, expected ff1f0f1f
    ERROR ... REF0_GAIN after a write of 00e0f0e0: 0x0044 reads 00e0f0e0, expected 00000000
    ERROR ... REF1_GAIN after a write of ffffffff: 0x0054 reads ffffffff, expected ff1f0f1f
    ERROR ... REF1_GAIN after a write of 00e0f0e0: 0x0054 reads 00e0f0e0, expected 00000000

No other register failed. The RTL's other registers were read against the
interface document's register map for the same cause, and none keeps a bit
that the map does not list.

Benches after the record
------------------------

``make ci`` in a clean clone of commit ``934b23c`` passed all nine steps in
29 min with its default of 8 threads. In the working copy at that commit,
``rate_record_tb`` on seeds 1 to 3 (the full list of ``make benches``) met
every figure::

    rate_record: seed 1, 108 carriers, every figure met
    rate_record: seed 2, 108 carriers, every figure met
    rate_record: seed 3, 108 carriers, every figure met
