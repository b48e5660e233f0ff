Placement of both levels at 130 MHz
===================================

Both levels went from synthesis through floorplan, power grid, scan swap, global
placement, scan stitching and detailed placement at the real clocks (7.692 ns and
20 ns), with 5% derates on cells and nets, 0.23 ns of setup uncertainty, clock
gates and scan in the netlist, and ideal clocks. The top was timed through the
placed slice's own Liberty views. Figures are at the slow corner; hold is the worst
of both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Cells after synthesis (macros and slices included)
     - 51,292
     - 31,424
   * - Registers, all of them scan flops after the swap
     - 7,070
     - 5,422
   * - Scan chains (flops)
     - 1,767 / 1,768 / 1,767 / 1,768
     - 1,772 / 1,772 / 1,773 (clk) and 105 (hclk)
   * - Setup WNS / TNS (ns)
     - +0.010 / 0
     - +0.786 / 0
   * - Hold WNS before any hold repair (ns)
     - -0.638
     - -0.542
   * - Outline (um)
     - 861.12 x 2,634.66
     - 3,474.72 x 3,092.04
   * - Utilization of the rows, at placement
     - 59.8%
     - 41.7%
   * - Aspect ratio (width to height)
     -
     - 1.124

The slice's rows were sized for 66% once the tree and repair cells are in: 59.8% at
placement, with 15% allowed for them. The floorplan check passes every item at the
slice; at the top it fails only the outline, which ``slice_size.rst`` explains.

Run times on 8 threads, one level at a time:

::

    stage          slice            top
    synthesis      6.4 s  317 MB    6.9 s  239 MB
    floorplan      0.8 s  140 MB    0.6 s  116 MB
    power grid     0.3 s  109 MB    0.3 s   93 MB
    scan swap      0.2 s   97 MB    0.2 s   82 MB
    global place   9.3 s  590 MB    4.4 s  495 MB
    scan stitch    0.6 s  272 MB    0.5 s  225 MB
    detail place   4.4 s  481 MB    1.3 s  313 MB

The memory views
----------------

The flow first read the flow platform's Liberty for the memories, whose output
capacitance limit reads 6.4e-14 in a library whose unit is the picofarad. Repair
then put a one-drive buffer on every memory output, and the 512x64 reads missed by
0.70 ns (TNS -8.62 ns):

::

    6.755    6.755 ^ u_acc.u_bank0.u_macro/A_DOUT[42] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.704    7.460 ^ rebuffer10256/X (sg13g2_buf_1)
   -0.695   slack (VIOLATED)

The kit's Liberty of the same memories gives 0.064 pF and is otherwise the same, as
is the copy that sign-off makes. With it the slice met setup at placement. Cell LEF
and Liberty still come from the platform, which is what sign-off reads; its
technology LEF has the via rules that sign-off's DEF reader expects.

Remaining misses
----------------

At placement the worst setup paths of the slice are the 512x64 reads into their
capture flops; hold misses are the memories' input hold at the slow corner. Both are
for the early memory clock at clock tree synthesis, and neither was repaired here.

A global route of the placed slice, run as a probe outside the flow with adjustments
of 0.65, 0.5 and 0.15 on Metal2 to Metal5, found 11% of the die over capacity, up to
207% at the channel mouths (x about 30 um and 815 um, in the accumulator band). The
channels and the rows beside them need work before routing.

The early constraint run (``make early``) passes lock, exceptions and constrained
at both levels. Its sdc check fails on the ports that no ``[[timing.port]]`` entry
covers yet: every slice port, and at the top the scan ports and the drivers of the
clock, reset and scan ports.
