Timing exceptions of the top
============================

The top's constraints hold one SDC for each sign-off mode,
``flow/sdc/uvira_cse_func.sdc`` and ``flow/sdc/uvira_cse_shift.sdc``. The
slice's two SDCs hold case analysis on ``scan_en`` and ``test_mode`` and no
path exception, and the one file that the SDCs source (the port budgets' mean
clock arrival) sets none either, so every path exception at sign-off is the top's.

The last whole sign-off of the top (the fourth run in
``runs/signoff_top.rst``, commit 7148349, on the layout built at commit
90ba97d) reported 18 exceptions and 7,806 excepted endpoints out of 30,146
timed. Its report gives no split by mode, so we took the split from its
timing audit of each mode. Its exceptions check passed, but the reset bounds were
written from the reset ports alone, with no end named, so they also covered
data pins and gate inputs that their reason does not name. We measured what
each exception covers, narrowed the reset bounds to what their reasons name,
and gave the two data paths from a reset port exceptions of their own.

Method
------

``make exception-report`` (``scripts/exception_report`` with
``scripts/exception_report.tcl``, run by ``CHECK_RUN``) reads the top's final
netlist (``build/flow/uvira_cse/final.v``) with the flow's extracted
parasitics, the slice's abstract and its slow or fast timing view, and reads
one mode's SDC with every exception command held back together with its SDC
line. The delay bounds are then applied, and each exception's own ``-from``,
``-through`` and ``-to`` lists are searched for every path end at both min
and max. The distinct end pins are the endpoints that the exception covers.
The false paths are applied last, and the session counts the timed endpoints
(distinct ends of max paths) and the unconstrained ones. This is the count
that sign-off records: an endpoint covered by two exceptions counts twice.
``--before MODE=FILE`` compares with earlier constraints and reports the
slack, at slow setup and fast hold, of every endpoint that is no longer
excepted.

The script fails on a missing input, on a session that stops, on a report
line that it cannot read, on constraints with no exception, on an exception
that matches no path and on an unconstrained endpoint.
``make exception-report-selftest`` gives it an SDC with two clocks and no
exception (``tests/cases/exception_report_none.sdc``) and an SDC that does
not exist. Both fail as they should:

::

    check-selftest: exceptions_none failed as expected:
        Error: exception_report.tcl, 96 no exceptions found in tests/cases/exception_report_none.sdc
    check-selftest: exceptions_absent failed as expected:
    exception_report: FAIL missing input tests/cases/exception_report_absent.sdc (constraints)

All runs below used the top's final layout of 2026-12-24 17:03 and the
slice's views of 16:17. The counts before the change were taken from the
constraints of commit b4bd2d0 (unchanged since d5dec22), those after from
commit 88aec75.

Before: the counts equal sign-off's
-----------------------------------

On the old constraints the script found exactly the figures of sign-off's
audit, exception by exception:

.. list-table::
   :header-rows: 1

   * - Mode
     - Exceptions
     - Excepted endpoints
     - Timed endpoints
   * - func
     - 9
     - 183
     - 15,074
   * - shift
     - 9
     - 7,623
     - 15,072
   * - Both
     - 18
     - 7,806
     - 30,146

Each mode's nine exceptions are four clock-crossing lines, the reset bound
and its hold cut, the bound from ``hresetn`` to ``ahb_hreadyout``, and case
analysis on ``scan_en`` and ``test_mode``. Case analysis covers no path and
counts no endpoint. The flow-only false path from the scan controls to
``hclk`` is not read at sign-off and is not counted.

The reset bound was the whole excess. In func its reason names the clears of
the two reset synchronizers, but it covered eight endpoints:

- the four synchronizer clears (``u_core_reset_sync.stage1/2``,
  ``u_ahb_reset_sync.stage1/2``, ``RESET_B``)
- ``u_ahb_slave.early_q/D``, a data pin that ``hresetn`` reaches through the
  flag of an address phase taken during the reset release
- ``ahb_hreadyout``, which its own bound covers as well
- the test-mode inputs (``A1``) of the two bypass multiplexers (cells
  ``_26690_`` and ``_26713_``), which case analysis leaves unselected in func.
  They were path ends only because the bound stopped there.

In shift the reason names the clears that the reset ports drive straight in
test mode. The bound covered 3,728 endpoints: 3,723 clears, the enables
(``GATE``) of the three clock gates in ``u_classifier``, ``u_refiner0`` and
``u_refiner1``, whose enables include ``!rst_n``, ``ahb_hreadyout``, and input
``D`` of cell ``_52394_`` (a NOR that case analysis holds at a constant).

Change
------

Commit 88aec75 changes only the two SDCs:

- The reset bound and its hold cut end at ``[get_pins */RESET_B]``, the
  registers' clear pins, in both modes. In func only the four synchronizer
  clears are reached; in the flow's reading, with ``test_mode`` free, every
  clear is, as before.
- func: ``hresetn`` into ``u_ahb_slave.early_q/D`` has its own bound (7.0 ns)
  and hold cut. Its reason, in the SDC, is the one that the sign-off
  configuration gives for this crossing. ``hresetn`` rises while the master,
  held in reset with it, drives IDLE, so the flop's input cannot change at
  that ``hclk`` edge.
- shift: ``rst_n`` into the three clock gates' enables has its own bound
  (10.0 ns) and hold cut. ``scan_en`` holds every gate open in shift, so that
  path changes no clock. In func the same bound applies only where the flow
  leaves the scan controls free, because at sign-off case analysis blocks the
  path and the exception would match nothing.

No other exception changed. The crossing exceptions run from clock to clock,
but each one covers exactly the synchronizer first stages and the handshake's
held data that their reason names. The bound from ``hresetn`` to
``ahb_hreadyout`` covers that port alone.

After
-----

Mode func (``make exception-report`` at commit 88aec75):

.. list-table::
   :header-rows: 1

   * - SDC line
     - Exception
     - Reason, in short
     - Endpoints covered
     - Before
     - After
   * - 21
     - ``set_max_delay -ignore_clock_latency 7.0`` clk to hclk
     - synchronizer or handshake with held data
     - ``u_ahb_slave.ahb_hrdata[*]/D`` 32, ``u_crossing.u_ready_sync.stage1/D`` 1,
       ``u_crossing.u_acknowledge_sync.stage1/D`` 1
     - 34
     - 34
   * - 22
     - ``set_max_delay -ignore_clock_latency 7.0`` hclk to clk
     - as above
     - ``u_crossing.c_wdata[*]/D`` 32, ``u_crossing.c_addr[*]/D`` 14,
       ``u_crossing.c_write/D`` 1, ``u_crossing.u_request_sync.stage1/D`` 1,
       ``u_crossing.u_ready_echo_sync.stage1/D`` 1
     - 49
     - 49
   * - 23
     - ``set_false_path -hold`` clk to hclk
     - hold is meaningless between unrelated clocks
     - as line 21
     - 34
     - 34
   * - 24
     - ``set_false_path -hold`` hclk to clk
     - as above
     - as line 22
     - 49
     - 49
   * - 34 (was 31)
     - ``set_max_delay 7.0`` from ``rst_n``, ``hresetn`` to the clears
     - asynchronous assertion, release through the synchronizers
     - ``u_core_reset_sync.stage1/2/RESET_B`` 2, ``u_ahb_reset_sync.stage1/2/RESET_B`` 2
     - 8
     - 4
   * - 35 (was 32)
     - ``set_false_path -hold`` from the resets to the clears
     - removal has no fixed clock to meet
     - as line 34
     - 8
     - 4
   * - 41 (new)
     - ``set_max_delay 7.0`` from ``hresetn`` to the early flag
     - the flop's input cannot change at the release edge
     - ``u_ahb_slave.early_q/D`` 1
     - (in 31)
     - 1
   * - 42 (new)
     - ``set_false_path -hold`` from ``hresetn`` to the early flag
     - as above
     - ``u_ahb_slave.early_q/D`` 1
     - (in 32)
     - 1
   * - 53 (was 36)
     - ``set_max_delay 20.0`` from ``hresetn`` to ``ahb_hreadyout``
     - HREADYOUT high in reset, straight from the port
     - ``ahb_hreadyout`` 1
     - 1
     - 1
   * - 59, 60
     - ``set_case_analysis 0`` on ``scan_en``, ``test_mode``
     - held off in functional operation
     - none (no path counted)
     - 0
     - 0

Mode shift:

.. list-table::
   :header-rows: 1

   * - SDC line
     - Exception
     - Reason, in short
     - Endpoints covered
     - Before
     - After
   * - 17 to 20
     - the four crossing lines, as in func
     - as in func
     - as func lines 21 to 24
     - 34, 49, 34, 49
     - 34, 49, 34, 49
   * - 28 (was 26)
     - ``set_max_delay 10.0`` from ``rst_n``, ``hresetn`` to the clears
     - test mode drives the clears straight
     - 3,723 clears in 291 register banks (table below)
     - 3,728
     - 3,723
   * - 29 (was 27)
     - ``set_false_path -hold`` from the resets to the clears
     - as above
     - as line 28
     - 3,728
     - 3,723
   * - 34 (new)
     - ``set_max_delay 10.0`` from ``rst_n`` to the clock gates' enables
     - ``scan_en`` holds every gate open in shift
     - ``GATE`` of ``u_classifier``, ``u_refiner0``, ``u_refiner1`` clock gates, 1 each
     - (in 26)
     - 3
   * - 35 (new)
     - ``set_false_path -hold`` from ``rst_n`` to the enables
     - as above
     - as line 34
     - (in 27)
     - 3
   * - 39 (was 31)
     - ``set_max_delay 40.0`` from ``hresetn`` to ``ahb_hreadyout``
     - HREADYOUT high in reset, straight from the port
     - ``ahb_hreadyout`` 1
     - 1
     - 1
   * - 43, 44
     - ``set_case_analysis 1`` on ``scan_en``, ``test_mode``
     - shift holds every scan flop on its scan input
     - none
     - 0
     - 0

The clears of shift line 28, by module. ``build/checks/exceptions/shift.groups.tsv``
lists all 291 banks.

.. list-table::
   :header-rows: 1

   * - Module
     - Clears
     - Banks
     - Largest banks
   * - ``u_regs``
     - 741
     - 37
     - ``thresh`` 256, ``slice_wdata`` 128, ``ref_ctrl`` 64
   * - ``u_refiner0``, ``u_refiner1``
     - 719 each
     - 33 each
     - ``u_frequency_detector.term``, ``u_loop_filter.increment``, ``u_loop_filter.sum``, 48 each
   * - ``u_sequencer0`` to ``u_sequencer3``
     - 335 each
     - 36 each
     - ``frames_fewest`` 104, ``cfg_wdata`` 32, ``gain`` 32
   * - ``u_records``
     - 96
     - 8
     - ``overwritten`` 32, ``pending`` 32, ``overrun`` 16
   * - ``u_tables``
     - 39
     - 11
     - ``clear_addr`` 8
   * - ``u_ahb_slave``
     - 36
     - 4
     - ``ahb_hrdata`` 32, ``state`` 2
   * - ``u_classifier``
     - 13
     - 5
     - ``state`` 4
   * - ``u_crossing``
     - 10
     - 9
     - ``state`` 2
   * - ``u_slice_reset``
     - 6
     - 3
     - ``slice_rst_n`` 4, ``stage1``, ``stage2``
   * - ``u_core_reset_sync``, ``u_ahb_reset_sync``
     - 2 each
     - 2 each
     - ``stage1``, ``stage2``

Totals:

.. list-table::
   :header-rows: 1

   * - Mode
     - Exceptions before / after
     - Excepted endpoints before / after
     - Timed endpoints before / after
     - Unconstrained
   * - func
     - 9 / 11
     - 183 / 177
     - 15,074 / 15,072
     - 0 / 0
   * - shift
     - 9 / 11
     - 7,623 / 7,619
     - 15,072 / 15,071
     - 0 / 0
   * - Both
     - 18 / 22
     - 7,806 / 7,796
     - 30,146 / 30,143
     - 0 / 0

Every excepted endpoint is now one that its exception's reason names.

Checks after the change
-----------------------

``signoff run signoff/uvira_cse.toml --early
build/flow/uvira_cse/6_detail_place.def`` on the constraints of commit
88aec75 passed its exceptions, constrained and sdc checks. It found the same
counts for every exception line:

::

    pass reasons: 0 of 22 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    pass paths: 0 of 22 exceptions match no path in any mode
    pass endpoints/func: 0 endpoints are unconstrained
    pass endpoints/shift: 0 endpoints are unconstrained
    figures: timed_endpoints=30143 exceptions=22 excepted_endpoints=7796 max_delays_ns=77

The three endpoints that left every exception are the two multiplexer inputs
in func and the NOR input in shift. Without the bound they are not endpoints
at all, because case analysis holds the cells and no check sits on those pins,
so no endpoint became newly timed and none became unconstrained. The three
timed endpoints fewer are these pins. Every other endpoint that the old bound
covered is still covered by an exception of the same bound and hold cut.
``--before`` reported, for each mode:

::

    exception_report: func left _26690_/A1 (unnamed gate)/A1: no longer an endpoint, setup not timed at slow, hold not timed at fast
    exception_report: func left _26713_/A1 (unnamed gate)/A1: no longer an endpoint, setup not timed at slow, hold not timed at fast
    exception_report: func newly timed endpoints: worst setup none at slow, worst hold none at fast
    exception_report: shift left _52394_/D (unnamed gate)/D: no longer an endpoint, setup not timed at slow, hold not timed at fast
    exception_report: shift newly timed endpoints: worst setup none at slow, worst hold none at fast

The flow reads the func SDC with the scan controls free. To check that reading
we added a bound from both reset ports with no end named after the func SDC
(``set scan_controls_free 1`` before it), on the same layout. It covered
3,728 endpoints, and each of them is also covered by one of the named bounds:
3,723 clears, the early flag, the three gate enables and ``ahb_hreadyout``. So
the flow still bounds every path from a reset port at 7.0 ns, as before.

The worst slack of each mode is the same with the old and the new
constraints: func setup 0.551 ns at slow and hold 0.058 ns at fast, shift
setup 5.929 ns at slow and hold 0.058 ns at fast. These use the flow's single
extraction at both corners. Sign-off extracts afresh for each corner and gave
0.408 ns and 0.072 ns in func, so they are not sign-off figures.

Proofs
------

No multicycle path exists, and no false path lies inside one clock. The hold
cuts lie between the unrelated clocks ``clk`` and ``hclk``, or start at an
asynchronous reset port. The reason for the early flag's cut is the master's
IDLE during reset. The testbench checks the outcome with an access in the
first ``hclk`` cycle after an AHB reset (``tb/cse_harness.sv``), but no
assertion checks that ``ahb_htrans`` is IDLE at the ``hclk`` edge where
``hresetn`` rises. That assertion is missing. The enable bound in shift
relies on ``scan_en`` overriding ``GATE`` in the clock-gate cell, which is
the cell's function and needs no proof of our own.

Open
----

- The layout was not rerun on the new constraints. A whole sign-off on the
  next layout is still needed to confirm the counts with sign-off's own
  extraction.
- The crossing exceptions are written from clock to clock, not to named
  registers. They cover only what their reason names today. A new crossing
  would also fall under the bound, and only the crossings check would show it.
- Pin patterns (``*/RESET_B``, ``u_ahb_slave.early_q*/D``,
  ``*u_clock_gate.u_cell/GATE``) depend on the mapped netlist's cell and pin
  names. The flow's synthesized netlist and final layout both match them.
