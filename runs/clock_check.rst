Clock trees of the final layouts
================================

``make clock-check`` (``scripts/clock_check``) times each level's final layout
with its extracted parasitics, and the top with its four slices flat, at the
slow and fast corners in both modes. It reads the clock arrival at every
register clock pin, midway between early and late (the derates are
symmetric, so this is the arrival without variation), at every memory's clock
pin and at every pin of the clock network. Registers are the edge-triggered
flops; latches, clock gates, memories and the slices' clock pins at the top are
counted apart. The targets hold at the slow corner in the functional mode:

- skew of one clock's registers at one level at most 0.15 ns, the bound the
  tree builder is given
- insertion delay at most 3.846 ns (half the clk period) at the slice and over
  all five levels flat
- every memory clocked 0.7 to 0.9 ns before its level's registers' mean
- the slices' registers' mean within 0.15 ns of the top's registers' mean, flat

The constraints set no clock-path slew limit, so the clock network's slew is a
figure. The fast corner and the shift mode give figures only.

The run took the slice's layout of 08:26 and the top's of 15:14 (both
``build/flow/*/final.odb`` of 2026-12-24), from a checkout at commit acdbcfa.
One extraction serves both corners, as in the flow. ``make clock-check`` ran
in 50 s on 2 threads, each session in 1 to 2 s for a level and 7 to 9 s flat.

First run
---------

The check fails on the memories' early clock, at both levels. Every other
target is met.

.. list-table::
   :header-rows: 1

   * - Figure (clk unless named)
     - Slow, func
     - Target
     - Fast, func
   * - Slice registers: min / mean / max arrival (ns)
     - 2.193 / 2.275 / 2.335
     -
     - 0.943 / 0.979 / 1.011
   * - Slice skew (ns)
     - 0.143
     - 0.15, PASS
     - 0.069
   * - Slice insertion delay (ns)
     - 2.335
     - 3.846, PASS
     - 1.011
   * - Slice memories earlier than the registers' mean (ns)
     - 0.687 to 0.940
     - 0.7 to 0.9, FAIL (2 of 6)
     - 0.191 to 0.282
   * - Top registers: min / mean / max arrival (ns)
     - 3.228 / 3.284 / 3.372
     -
     - 1.386 / 1.419 / 1.455
   * - Top skew (ns)
     - 0.143
     - 0.15, PASS
     - 0.069
   * - Top hclk skew (ns), 107 registers
     - 0.007
     - 0.15, PASS
     - 0.002
   * - Top memories earlier than the registers' mean (ns)
     - 0.902, 0.904
     - 0.7 to 0.9, FAIL (2 of 2)
     - 0.387, 0.391
   * - Slices' clock pins at the top (ns)
     - 1.042 to 1.062
     -
     - 0.469 to 0.482
   * - Flat, all five: min / mean / max arrival (ns)
     - 3.099 / 3.208 / 3.372
     -
     - 1.359 / 1.403 / 1.455
   * - Flat skew over all five (ns)
     - 0.273
     -
     - 0.096
   * - Flat insertion delay (ns)
     - 3.372
     - 3.846, PASS
     - 1.455
   * - Flat: slices' mean minus top's mean (ns)
     - 3.189 - 3.284 = -0.095
     - 0.15, PASS
     - -0.019
   * - Clock network slew, slice (ns)
     - 0.688
     - none
     - 0.627
   * - Clock network slew, top (ns)
     - 0.163
     - none
     - 0.070

The shift mode gives the same arrivals and slews as the functional mode at
both corners.

The memories that miss, at the slow corner:

::

    cse_slice func slow clk memory g_lane[0].u_lane.u_mem_b.u_macro/A_CLK arrival 1.335 ns, 0.940 ns before the registers mean, 0.7 to 0.9 FAIL
    cse_slice func slow clk memory g_lane[1].u_lane.u_mem_b.u_macro/A_CLK arrival 1.588 ns, 0.687 ns before the registers mean, 0.7 to 0.9 FAIL
    uvira_cse func slow clk memory u_tables.u_peak_list.u_macro/A_CLK arrival 2.380 ns, 0.904 ns before the registers mean, 0.7 to 0.9 FAIL
    uvira_cse func slow clk memory u_tables.u_result_table.u_macro/A_CLK arrival 2.382 ns, 0.902 ns before the registers mean, 0.7 to 0.9 FAIL

The tree stage trims each memory's branch on placement estimates, where the
slice's memories were 0.83 to 0.89 ns early and the top's 0.88 and 0.89 ns
(see the record of the clock trees). On routed and extracted wires the
slice's lane memories spread to 0.687 to 0.940 ns, and the top's move just
past 0.9 ns. The slowest pin of the slice's clock network is the input of the
branch buffer at lane 0's ``u_mem_b``, at 0.688 ns: that buffer stands about
2.2 mm (x plus y) from the branch's first buffer by the clock port. The
layouts were not changed here, so the misses stand until the branch is
trimmed on routed wires.

After the memory branch is trimmed on extracted wires
-----------------------------------------------------

The detailed route stage now trims the memory branch again on extracted wires
(the clock tree record describes it). The check ran again on the layouts
built at commit 90ba97d (17:04; the slice's layout is the same as at
11bfafb), and passed every target.

.. list-table::
   :header-rows: 1

   * - Figure (clk unless named)
     - Slow, func
     - Target
     - Fast, func
   * - Slice registers: min / mean / max arrival (ns)
     - 2.194 / 2.275 / 2.335
     -
     - 0.943 / 0.979 / 1.011
   * - Slice skew (ns)
     - 0.141
     - 0.15, PASS
     - 0.068
   * - Slice insertion delay (ns)
     - 2.335
     - 3.846, PASS
     - 1.011
   * - Slice memories earlier than the registers' mean (ns)
     - 0.747 to 0.847
     - 0.7 to 0.9, PASS (6 of 6)
     - 0.149 to 0.299
   * - Top registers: min / mean / max arrival (ns)
     - 3.434 / 3.487 / 3.552
     -
     - 1.465 / 1.496 / 1.534
   * - Top skew (ns)
     - 0.117
     - 0.15, PASS
     - 0.069
   * - Top hclk skew (ns), 107 registers
     - 0.006
     - 0.15, PASS
     - 0.002
   * - Top memories earlier than the registers' mean (ns)
     - 0.808, 0.810
     - 0.7 to 0.9, PASS
     - 0.338 to 0.342
   * - Flat skew over all five (ns)
     - 0.292
     -
     -
   * - Flat insertion delay (ns)
     - 3.552
     - 3.846, PASS
     -
   * - Flat: slices' mean minus top's mean (ns)
     - 3.354 - 3.487 = -0.133
     - 0.15, PASS
     -
   * - Clock network slew, slice (ns)
     - 0.687
     - none
     - 0.626
   * - Clock network slew, top (ns)
     - 0.159
     - none
     - 0.072

The slice's slowest clock pin is still on the memory branch, now the input of
the trim buffer at lane 0's memories, 0.687 ns; the branch's first buffer by
the clock port drives the long wire to it.

Self test
---------

``make clock-check-selftest`` (13 s) runs the check on the slice with a fault
made in the session's copy of the layout, and each run fails as expected:

::

    clock_check: cse_slice func slow clk registers 5373: arrival 2.193 / 2.275 / 2.867 ns (min / mean / max), skew 0.675 ns <= 0.150 FAIL
    clock_check: cse_slice func slow clk memory g_lane[0].u_lane.u_mem_a.u_macro/A_CLK arrival 2.295 ns, -0.021 ns before the registers mean, 0.7 to 0.9 FAIL
    clock_check: FAIL missing input build/checks/selftest/clock_absent/cse_slice/final.odb (the slice's final layout)

The first puts a delay cell ahead of one register's clock pin, the second
moves the first memory's clock pin onto that register's leaf net, and the
third names a layout folder that does not exist.

Not checked
-----------

- The parasitics come from one extraction, used at both corners.
- The top level alone sees the slices through their timing views; the flat
  view reads their netlists and parasitics instead.
