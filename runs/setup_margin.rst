Setup margin in the flow
========================

The peak search's bin-127 change (commit ce382b2) added 663 um2 to the slice,
and the flow, unchanged otherwise, placed it differently. The flow's own
timing on extracted wires gave +0.023 ns, and sign-off's slack check on the
same layout failed:

::

    FAIL  slack        29 of 30 items passed, 73 s
          fail setup/func/slow_1p08V_125C: -0.18546 ns (at least 0),
          g_lane[1].u_lane.u_butterfly.tag_final[4]$_DFF_P_/Q to
          g_lane[1].u_lane.u_butterfly.u_multiplier.common_left[16]$_DFF_P_/D;
          4 of 11553 endpoints miss, by 0.5723 ns in all

The path is lane 1's multiply, 35 cells and 6.96 ns of logic. It read +0.296
ns at global routing, +0.027 ns once the flow extracted it, and -0.185 ns in
sign-off. The flow extracts with nominal capacitance, where sign-off scales it
by 1.12 at the slow corner, so the flow had no reason to repair it.

The clock tree stage now repairs setup with a 0.3 ns margin, and the detailed
route stage repairs setup where it comes within 0.25 ns on extracted wires.

.. list-table::
   :header-rows: 1

   * - Slice layout
     - Flow, extracted
     - Sign-off setup
     - Sign-off hold
     - Utilization
   * - Without margin (RTL of commit 8bc3e4c, flow of commit d2c03d0)
     - +0.023 ns
     - -0.185 ns
     - +0.038 ns
     - 68.5%
   * - With margin (commit e1fbc5f)
     - +0.395 ns
     - +0.278 ns
     - +0.051 ns
     - 68.9%

Sign-off figures are from ``signoff run --only slack,electrical`` on each
layout; the second was confirmed by the whole run at commit c84daed. The
repair took 0.4 points of utilization. The top passed both with +0.729 ns
setup and +0.065 ns hold. A flow that extracts on sign-off's spread, as the
ECO's timing does, was not tried.
