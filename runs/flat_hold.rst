Flat hold at the record outputs
===============================

Release 1.1's flat timing met hold by +0.007 ns on the first layouts and by
+0.001 ns on the kit-update ECO'd ones, at the fast corner, both at the top's
``rec_data`` outputs (``make flat-timing`` and ``make eco-flat-timing`` in
runs/release_1_1.rst). The top's own sign-off reads far more there:
+0.168 ns at ``rec_data[36]`` on the first layout and +0.165 ns at
``rec_data[43]`` on the ECO'd one (its ``func`` fast session). Its hold
figure of +0.070 ns belongs to another path, a scan input at
``u_refiner0.tap[7]``.

We took the netlists and parasitics of release 1.1's recorded sign-off runs
(the clean clone of commit ``a177de7``) and timed the same ``rec_data[36]``
path three ways at the fast corner: flat, as ``scripts/flat_timing`` does it,
and the top alone with the slice's fast view, once in the project's timer
(a probe session with the flat check's own steps, not kept) and once in
sign-off's report.

Cause
-----

The two runs agree on everything but the output budget's reference. Both
read the same SDC (0.05 ns hold uncertainty, 5% early and late derates,
propagated clocks, no source latency). The launching register's clock path is
the same cell for cell, and the data path too::

    1.3592 ^ u_records.rec_data[36]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    1.5243 v u_records.rec_data[36]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    1.6044 v output30072/X (sg13g2_buf_1)
    1.6056   data arrival time

The slices' clock pins load the top's tree differently in the two runs, but
that does not reach this branch: the launch arrives at 1.3592 ns in both.

The output delay counts from the register that sign-off's SDC procedure
(``at_mean_arrival``) finds nearest the mean clock arrival of every register
that the session can time. The top alone sees its own 5,319 registers, with
a mean of 1.4606 ns. Flat, it sees 27,075, of which 21,762 sit in the slices,
and their mean is 1.5001 ns (slices 1.5097 ns, top 1.4606 ns). At the fast
corner the slices' registers are clocked 0.049 ns after the top's. At the
slow corner, on the clock check's nominal extraction, they come 0.046 ns
before (``make clock-check``), so the balance between the levels moves with
the corner. The reference moves into a slice, and the timer takes its late
arrival less the pessimism of the clock path it shares with the launching
register.

Top alone::

    1.0002 ^ clkbuf_9_2_0_clk/X (sg13g2_buf_16)
    1.5336 ^ u_sequencer2.frames_fewest[6][3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    0.0500    1.5836   clock uncertainty
   -0.0953    1.4884   clock reconvergence pessimism
              0.1173   slack (MET)

Flat::

    0.2729 ^ clkbuf_2_0__f_clk/X (sg13g2_buf_16)
    0.4102 ^ clkbuf_leaf_2_clk/X (sg13g2_buf_8)
    0.4658 ^ slice_clock_trim36099/X (sg13g2_buf_8)
    1.5751 ^ u_slice2/u_acc.u_pipe.capture_power[53]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.0500    1.6251   clock uncertainty
   -0.0260    1.5991   clock reconvergence pessimism
              0.0065   slack (MET)

The top's reference register shares the launching register's tree down to
``clkbuf_9_2_0_clk`` (1.00 ns), the slice's only down to
``clkbuf_2_0__f_clk`` (0.27 ns). Of the 0.111 ns between the two runs,
0.042 ns is the later reference register and 0.069 ns the smaller shared
path. The first part is a real flat effect, since the slices' registers are
late at the fast corner. The second depends only on which register happens
to lie nearest the mean.

Sign-off times the same top alone 0.051 ns better than the project's timer
(+0.168 against +0.117 ns). It takes the reference register's early arrival
and removes no shared pessimism, as its report of the AHB outputs shows, where
the reference's clock path has the launching path's early delays::

    0.0232    0.0232 ^ hclk (in)
    0.0012    0.1941 ^ u_ahb_slave.ahb_hrdata[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    ...
    0.0232    0.0232 ^ hclk (in)
    0.0008    0.1928 ^ u_crossing.wdata_h[25]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    0.0000    0.2428   clock reconvergence pessimism

Its recorded reference arrival for ``clk`` is 1.4606 ns, midway between
early and late, and 1.6056 - (1.3876 + 0.050) = 0.168 ns is its figure. The
flat check's timer is the stricter of the two, so we hold that one to the
margin.

Fix
---

The output budgets and the SDC stay as the specification sets them. The
routed stage of the top's flow now pads the record outputs (``rec_valid``,
``rec_last``, ``rec_data``) until its own session reads 0.2 ns of hold on
them (flow/detail_route.tcl, flow/config/route.tcl, commit ``757129d``). A
port short of the margin gets ``sg13g2_buf_1`` cells ahead of the buffer that
drives it, one for each 0.04 ns it lacks, and a second round takes what the
routed wires leave. On release 1.1's first layout that session read
+0.111 ns at ``rec_data[36]`` where the flat check read +0.007 ns, so
0.104 ns is lost flat. The ECO'd layout loses about 0.107 ns the same way
(that probe read its database without the kit's via resistance, which the
ECO's own session sets). A margin
of 0.2 ns keeps about 0.09 ns flat, which leaves room for an ECO that moves
the slices' registers against the top's.

The flow added 129 buffers (125 in the first round, 4 in the second). The
slice's layout and views come out file for file as at release 1.1, and the
top's layout is the same up to global routing. The kit-update ECO keeps every
buffer, since ``sg13g2_buf_1`` is not banned. The flat check now also prints
the worst hold at the output ports in each session (commit ``6643092``).

Results
-------

Hold at the fast corner, worst record output, ns. "Before" is release 1.1
(commit ``a177de7``, its recorded sign-off runs); "after" is commit
``757129d``. Flat figures come from ``scripts/flat_timing`` at 4 threads with
``FLAT_TOP_NETLIST``, ``FLAT_BLOCK_NETLIST``, ``FLAT_TOP_SPEF_DIR`` and
``FLAT_BLOCK_SPEF_DIR`` naming the inputs.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top alone, sign-off
     - Top alone, project's timer
     - Flat, record outputs
     - Flat, whole design
   * - First, before
     - +0.168 (``rec_data[36]``)
     - +0.117
     - +0.007 (``rec_data[36]``)
     - +0.007
   * - First, after
     - +0.263 (``rec_data[46]``)
     - +0.212
     - +0.102 (``rec_data[46]``)
     - +0.041
   * - Kit-update ECO'd, before
     - +0.165 (``rec_data[43]``)
     - +0.112
     - +0.001 (``rec_data[43]``)
     - +0.001
   * - Kit-update ECO'd, after
     - +0.290 (``rec_data[40]``)
     - +0.262
     - +0.127 (``rec_data[40]``)
     - +0.043

After the fix the whole design's flat hold is set by the slices' own memory
inputs (``u_acc.u_bank1.u_macro`` from ``u_acc.u_pipe.bank_addr[12]``), as
in the slice alone, and the record outputs keep 0.102 and 0.127 ns. Setup is
unchanged: flat +0.414 ns first and +0.258 ns ECO'd at the slow corner, the
top's sign-off +0.898 and +0.606 ns. The record outputs' own setup at the
slow corner fell from +2.709 to +2.475 ns (first) and from +2.595 to +2.352
ns (ECO'd).

Runs behind the "after" figures, all at commit ``757129d`` in this build:

- ``make gds views THREADS=3`` from an empty build folder, 250 s of stages.
  The top's routed stage reads hold +0.082 ns and setup +0.808 ns, as at
  release 1.1.
- ``make eco ECO_THREADS=4``, 1 min 44 s. ``make eco-budget``: slice 742 of
  40,779 (1.82%, as at release 1.1), top 170 of 36,938 (0.46%, against 130
  of 36,809). The top's ECO took 167 trim buffers in its routed register
  balance against 127 at release 1.1, since its routes now differ.
- ``signoff run signoff/uvira_cse.toml --only timing`` and ``signoff run
  signoff/eco_uvira_cse.toml --only timing``, each ``-j 4`` with its own
  ``--out``. Both passed their 8 groups (parasitics, electrical, corners,
  slack, clocks, constrained, exceptions, sdc), with hold +0.070 and
  +0.093 ns. Their netlists and parasitics fed the flat runs.
- The slices' netlists and parasitics came from release 1.1's sign-off runs,
  since both slice DEF files are identical to that run's (``cmp``).
- ``make clock-check`` and ``make eco-clock-check``: PASS, register skew
  0.120 and 0.133 ns first, 0.130 and 0.136 ns ECO'd; the slices' register
  mean 0.046 and 0.052 ns before the top's at the slow corner.
- ``make equivalence``, ``make eco-equivalence``: both levels equal to the
  RTL (exit 0). ``make scan-check``, ``make check``, ``make check-selftest``:
  PASS.

Not run
-------

- Whole sign-off runs and ``make signoff`` of the new layouts: DRC, LVS,
  antennas, IR drop, power and the layout check were not run on them. The
  top's first layout differs from the one release 1.1 signed off, so
  release 1.1's first-layout sign-off no longer covers what make rebuilds.
- The functional ECO of release 1.2 on these databases: it did not exist in
  this build. Its layout keeps the 129 buffers, but its flat hold was not
  measured.
- The margin is a number of the flow, taken from two layouts. The flow can't
  time the design flat, and the flat check still passes at 0 ns. A change
  that clocks the slices' registers later at the fast corner, or moves the
  reference to a register that shares less of the launching path, takes from
  the 0.08 to 0.1 ns that remain.
- The two timers' treatment of the reference register stays open. Sign-off's
  early arrival without shared-path credit and the project's late arrival with
  it differ by 0.05 ns at the top alone, and the mean that the budget names
  lies between them.
