Slice area recovery
===================

Release 1.0 placed 728,694 um2 of standard cells in the slice's 1,057,490 um2
of rows, 68.9% against the specification's 66% (design review R3.1). The
outline, pins, memories and register map stay as they were. We took the order
of the attempts from the split of the 1.0 layout by class (runs/area_breakdown.rst):
the flow itself added 43% of the synthesized logic's area, the scan swap
80,443 um2, the placement's buffers 36,992 um2 and the clock tree 25,153 um2.

Every figure below comes from a layout built by ``make gds views`` at the
commit named, with the flow's threads at 4 or 8 (the flow repeats exactly at
either). Utilization and the split come from ``make area-breakdown``, timing
and power from ``signoff run CONFIG --only slack,electrical,power`` on that
layout, and overflow from the global route stage's final congestion report.
The top's power is its own cells; sign-off's whole run adds each slice's power.

Attempt 1: the flow at the cause (commit 019ddc3)
-------------------------------------------------

- Every register's asynchronous reset pin is tied high, since the design
  resets synchronously. The placement buffered that one tie net of 5,933 loads
  with 985 buffers (6,568 um2), and the tie repair then gave each of the 1,238
  tied memory pins a tie cell of its own (9,021 um2). Tie cells now drive groups
  of up to eight nearby loads, and their nets are kept from the repairs: 849
  tie cells, 6,162 um2.
- The placement's timing-driven mode buffered the netlist at an overflow of
  0.3, on wires far longer than the legal places give: 5,104 buffers. The
  placement now leaves the netlist alone and the repair after detailed
  placement buffers on the real places.
- The flow timed on nominal extraction while sign-off spreads capacitance by
  1.12 at the slow corner and 0.88 at the fast one, so setup was repaired to
  0.3 ns behind the tree and 0.25 ns after routing (runs/setup_margin.rst),
  and hold to 0.1 ns. Each corner now reads its own scaled extraction, as the
  kit-update ECO did, and the margins are 0.1 and 0.05 ns for setup and
  0.05 ns for hold.
- Clock leaf clusters were limited to 60 um across, so the 1,093 leaf buffers
  drove five registers on average. They may now span 100 um.

The slice fell by 15,263 um2 to 67.46%.

Attempt 2: clock gates from synthesis (commits 66bf4fc, 3ad232b)
-----------------------------------------------------------------

The slice held 1,859 registers with an enable, each with a multiplexer of
about 14.6 um2 in front of it. Synthesis now gives register sets of 32 bits or
more that share an enable clock gates of the kit's scan type (141 gates for
1,072 bits), and builds at high effort; the scan swap connects each added
gate's scan enable to scan_en. Synthesis shrank by 16,950 um2. Letting it gate
every set of three bits or more gave 362 gates, whose balancing added 18,800
um2 of clock buffers and left the slice larger than before, so small sets keep
their multiplexers. With sets of 32 bits the clock tree grew by 4,400 um2, and
the slice fell by 9,865 um2 to 66.53%. The routed netlist was proved equal to
the RTL (``make equivalence``).

Attempt 3: hold and congestion (commit b97afb8)
-----------------------------------------------

With every corner timed as sign-off extracts it, hold needs only a small
margin, as in the ECO. Hold is now repaired to 0.02 ns behind the tree and
after global routing. The placement's cells now swell until the routes reach
90% of their capacity, not 100%, since the slice's overflow sat at the
channel mouths of the accumulator band, and the top's band spreads at a
density of 0.5, where its logic had gathered above the middle slices and
overflowed there. The area stayed at 66.54%; overflow fell from 57 to 34
tracks in the slice and from 61 to 12 at the top.

Attempt 4: registers in the RTL (merge commit 0fd712a)
------------------------------------------------------

Registers cost about 64 um2 each once swapped for scan, so the RTL was read
for registers that hold nothing of their own. Five changes took out 109 of the
5,542, every output keeping its value and cycle:

- Both capture lanes take the fourth point of a word pair from one register
  of the last sample instead of a copy each (32 registers).
- Bits that are always 0 get no register (bit 1 of the lane's and the
  nonlinear unit's squares, bits 23 and 22 of the peak search's word
  register), and both frame macro addresses share their slot bits (10).
- The lane's frame start and slot release reports name the active slot
  instead of copying it (8).
- The peak search forms the word behind the offered one from the word count
  when the peak stream takes it, instead of loading it into registers (37).
- The lane's power word takes its pair and last mark from a count of the
  words sent, and its carrier from the final pass (22).

The first two were proved equal to the release 1.0 RTL by the equivalence
check. The other three change register contents while no word or report is
valid, so no proof pairs them; the unit benches of the lane and accumulator,
the slice bench, the rate-word bench and all twelve top-level bench runs
passed, and each run beside the release 1.0 RTL gave the same outputs in
every cycle. Synthesis shrank by 7,365 um2 without clock gates, and the slice
fell by 12,035 um2 to 65.40%. The routed netlists of both levels were proved
equal to the new RTL.

Final layout (commits 5784af8 and 571388e)
------------------------------------------

On the layouts of attempt 4 the clock check failed at the top: its skew was
0.153 ns and its two memories 0.673 and 0.682 ns early, since the flow had
balanced the tree and trimmed the memory branches on sign-off's spread while
the check reads the nominal extraction. The clock trees are now judged on the
nominal extraction. Balanced that way, the top's registers came 0.19 ns after
the slices' registers, flat, so each slice's clock pin now gets a trim buffer
at the top. A buf_2 there moved the slices 0.23 ns, to 0.04 ns after the top,
and the flat check then failed hold by 0.018 ns at the fast corner on the
top's record outputs, which it times against the mean of all five levels'
registers. A buf_8 moves them to 0.082 ns before the top, and flat hold passes
with +0.048 ns. In the slice only the clock trims changed, by 47 um2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Slice WNS / TNS (ns)
     - Slice hold (ns)
     - Slice cells (um2)
     - Utilization
     - Overflow, slice / top
     - Power, slice / top's own (mW)
     - Top WNS / hold (ns)
   * - Release 1.0 (cc68e4d)
     - +0.278 / 0
     - +0.051
     - 728,694
     - 68.91%
     - 74 / 7
     - 64.91 / 29.3
     - +0.729 / +0.065
   * - Attempt 1 (019ddc3)
     - +0.157 / 0
     - +0.067
     - 713,431
     - 67.46%
     - 73 / 14
     - 64.37 / 28.91
     - +0.580 / +0.100
   * - Attempt 2 (3ad232b)
     - +0.197 / 0
     - +0.017
     - 703,566
     - 66.53%
     - 57 / 61
     - 61.27 / 29.58
     - +0.696 / +0.088
   * - Attempt 3 (b97afb8)
     - +0.174 / 0
     - +0.020
     - 703,672
     - 66.54%
     - 34 / 12
     - 61.61 / 29.46
     - +0.700 / +0.086
   * - Attempt 4 (0fd712a)
     - +0.089 / 0
     - +0.012
     - 691,637
     - 65.40%
     - 45 / 38
     - 62.36 / 29.61
     - +0.596 / +0.065
   * - Final (571388e), whole sign-off
     - +0.075 / 0
     - +0.044
     - 691,684
     - 65.41%
     - 45 / 13
     - 62.31 / 30.19
     - +0.967 / +0.092
   * - Overflow and routed balance (a177de7), whole sign-off
     - +0.414 / 0
     - +0.036
     - 691,678
     - 65.41%
     - 0 / 0
     - 62.10 / 30.20
     - +0.898 / +0.070

Release 1.0's figures are from its sign-off record, the final layout's
from the recorded sign-off runs of ``make signoff`` at commit 571388e, and
the last row's from those at commit a177de7 (runs/release_1_1.rst); the
top's own power is the whole top's figure (288.9, 279.4 and 278.6 mW) less
four slices. The last row's overflow is the global routing that detailed
routing follows; the slice's first route there left 1 track, which the hold
repair's incremental route cleared (runs/overflow_trials.rst). That row's
layouts are release 1.1's; the final layout above was its first record.

What did not work
-----------------

- Giving the placement the global route stage's reduced capacity, so that it
  judged congestion as the router would, raised the overflow from 32 to 95
  tracks in the slice and from 9 to 37 at the top. It was left out.
- Wider and thinner corners beside the channel mouths (96 um at 30% instead
  of 48 um at 40%), on top of the congestion-driven placement, cut the slice's
  overflow to 24 tracks but left the slice 5,400 um2 larger than attempt 3,
  mostly clock tree and buffers around the longer wires. It was left out.
- The first layout with grouped tie cells gave each tie cell and its net the
  same name. Sign-off's gate-level reading of that netlist failed on it; the
  names now differ.

Not tried
---------

Sizing cells down on paths with slack was not tried: once the utilization
target was met, the setup repair's own sizing had fallen to 889 um2, and the
slice's setup slack at sign-off's quick run was +0.075 ns.

Still open
----------

Global routing still ends with overflow: 45 tracks in the slice, at the
channel mouths of the accumulator band on Metal3, and 13 at the top, in the
band above the middle slices on Metal3 and Metal5, against the target of
none. Detailed routing is clean at both levels. The placement's tighter
routability target moved the figures but did not clear them. The wider mouth
corners came closest in the slice, at 24 tracks, and were not tried again on
the final RTL.
