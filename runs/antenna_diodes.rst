Antenna diodes beside the slices' and memories' inputs
======================================================

Sign-off's antenna check reads the routed wires of one level against the
abstract views of its cells, slices and memories; it sees neither the wires
and gates inside a hardened slice nor all of a memory's. A ratio measured on
the GDS, with those wires and gates, can therefore break the technology's
rule while every check passes. This record holds the check that measures it,
the fault it found at the top, the diodes that mend it, the trials, and the
``make signoff`` run of the result. All runs were made on 28 December 2026 on
one machine, with 4 to 8 threads.

The check
---------

``make antenna-check`` runs scripts/antenna_check on each level's final GDS,
both levels side by side. It writes a stricter copy of the kit's antenna rule
deck into build/checks/antenna at run time: each layer's ratio counts only
where the net, joined up to that layer, holds no diffusion, so a diode or a
driver protects a gate only from the metal that joins it; every gate is then
held to the limit of a gate without a diode (200 on the metals, the kit's
Ant.b; 20 on the vias, Ant.d). Each change to the deck must apply exactly
once, or the check fails; so does a missing GDS, a KLayout run that ends
without its last rule or with an error, a missing or unreadable report, a
report without every rule's category, and any violation. Each violation is
named by the instance that covers its gate, inside a slice where it is one,
and the nets on that instance's inputs.

Its self test (``make antenna-check-selftest``, in CI's check step) writes
three layouts with tests/cases/antenna_cases.py, each a gate of 0.4 um2 under
a Metal4 plate of 106 um2: bare, it fails at ratio 268 on Metal4 and above;
with a diode that only Metal5 joins, it fails the same; with a diode that
Metal1 joins, it passes. A missing GDS fails as such.

The fault
---------

On a build of commit ``4b3f8a1`` on this machine, the slice's GDS passed
(529 s). The top's failed (1,138 s) with 12 gates of six input buffers
inside the slices, each behind a slice input::

    ANTENNA uvira_cse Ant.b_Metal4 ratio 261 at (2020.45, 1870.28) in u_slice2/input18698 (sg13g2_buf_1: A on cfg_wdata[14]); by layer: m3_ratio 3, m4_ratio 257; also Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    ANTENNA uvira_cse Ant.b_Metal4 ratio 234 at (36.12, 1866.52) in u_slice0/input18701 (sg13g2_buf_1: A on cfg_wdata[17]); by layer: m3_ratio 9, m4_ratio 223; also Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    ANTENNA uvira_cse Ant.b_Metal4 ratio 231 at (988.19, 1874.08) in u_slice1/input18711 (sg13g2_buf_1: A on cfg_wdata[26]); by layer: m3_ratio 13, m4_ratio 216; also Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    ANTENNA uvira_cse Ant.b_Metal4 ratio 204 at (1048.92, 1868.56) in u_slice1/input18698 (sg13g2_buf_1: A on cfg_wdata[14]); ...
    ANTENNA uvira_cse Ant.b_Metal4 ratio 200 at (77.41, 1868.56) in u_slice0/input18698 (sg13g2_buf_1: A on cfg_wdata[14]); ...
    ANTENNA uvira_cse Ant.b_Metal4 ratio 200 at (2981.89, 1874.08) in u_slice3/input18690 (sg13g2_buf_1: A on cfg_addr[4]); ...
    ANTENNA FAIL uvira_cse: 48 violations on 12 gates

Each slice input drives one input buffer. At Metal4, the piece of the net
that holds the buffer's gate, the top's wire into the slice pin with it,
holds no diffusion: the top's diode beside the slice pin and the top's driver
join it only above Metal4. The router's check at the top counts no gate
behind a slice pin, and the slice's own check sees no wire beyond it.

The diodes
----------

flow/diodes.tcl puts them in at the start of the global route stage of each
level:

- in the slice, a diode beside each gate input that a slice input drives
  (77: the 75 input buffers and the two cells on ``clk``), placed at the pin
  and legalized;
- at the top, as before, a diode beside each slice input, 6 um outside the
  slice edge, and beside each gate input that a slice output drives (308 and
  444);
- at both levels, a diode in front of each memory input that logic drives,
  at the free site nearest its pin within the memory's width in the free rows
  of its pin edge, fixed there (458 in the slice, 88 at the top). The pin
  edge's blockage and the mouth corners' blockages are cut at the far side of
  those rows, and the part over the rows turns soft, since the placement check
  holds a fixed cell under a hard blockage to be out of its rows.

A memory input tied to a constant gets no diode of its own (1,238 in the
slice, 220 at the top); its tie cell is the diffusion on its net.

The repairs that follow insert buffers: a hold buffer ahead of a memory input
takes the input to a net of its own and leaves its diode on the driver's net,
and a buffer on a slice output is a new gate without a diode. After the last
repair of the detail route stage, the stage lists every pin and gate that
wants a diode again; where the net has no diode within 60 um (Manhattan) of
it, a memory input takes the nearest spare memory diode within that reach,
joined to its net, and any other gets a new diode; spare memory diodes that
none takes are removed. The new diodes are routed in place and the router's
antenna check runs again.

Trials
------

Each trial ran both levels from the clock tree stage of the build of commit
``4b3f8a1`` to GDS. Slack is ``signoff run --only slack,electrical``;
utilization is ``make check``'s; overflow is the worst route of ``make
route-overflow`` (edges, tracks); skew is ``make clock-check``'s register
spread at the slow corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice
     - Top
   * - 1: every memory input at both levels, no mend
     - antenna PASS; 66.7% of rows (over 66.5%); +0.299 / +0.024 ns;
       overflow 0; skew 0.133 ns
     - antenna PASS; +0.251 / +0.038 ns; overflow 3 / 3; skew 0.118 ns
   * - 2: memory inputs that logic drives, no mend
     - antenna PASS; 66.5%; +0.192 / +0.020 ns; overflow 0; skew 0.148 ns
     - antenna FAIL, 2 gates of ``rebuffer33790`` at ratio 200; +0.018 /
       +0.036 ns; overflow 1 / 1; skew 0.118 ns
   * - 3: as 2 in the slice, every memory input at the top
     - as 2
     - setup -0.035 ns on the flow's extraction of the final layout
   * - 4: as 2, with the diodes mended after the last repair
     - 66.5%; overflow 0; skew 0.148 ns
     - overflow 1 / 1; skew 0.150 ns (over the bound)
   * - 5: as 4, the register balance stopping within 0.14 ns
     - as 4: antenna PASS; +0.192 / +0.020 ns
     - antenna PASS; +0.181 / +0.031 ns; overflow 1 / 1; skew 0.133 ns

The first trial's slice held 705,658 um2 of cells, 9,651 um2 of them diodes,
against 699,693 um2 at commit ``4b3f8a1``: 66.7% of its rows, over the 66.5%
that ``make check`` allows, so the slice cannot take a diode on each of its
1,238 tied memory inputs (6,739 um2). The second trial's slice held 703,180
um2 (66.495%). Its global route stage's repair added 318 buffers in its final
sizing step (2,337 um2) where the build of ``4b3f8a1`` added none; the trials
differ by such repair steps, of up to 0.3% of the rows, more than by the
diodes themselves.

The third trial gave the top's 220 tied memory inputs their diodes back, with
the slice of the second: the top's detail route stage read setup -1.022 ns
after its first detailed route and -0.028 ns after its repair rounds, and the
final layout -0.035 ns, so the rule for tied inputs is the same at both
levels. Its stage log also holds an
incremental route that ends without the router's report of its outcome, which
``make route-overflow`` refuses to read.

On the second trial's slice, a tie cell stands a median of 26 um to the side
of the farthest memory pin of its group and at most 572 um, and 13.5 to 264
um from the memory's edge, so a tied memory input has no diffusion beside it.
The antenna check passes there, but a diode beside each memory input is not
what the tied inputs have.

The top's worst setup path of the second trial ran from the input
``rec_ready`` to ``u_records.rec_data[54]`` through twelve hold buffers, eight
at the input, which its hold against the input's minimum delay asked for.

In the second trial's top, ``rebuffer33790``, a buffer that the global route
stage's repair put on ``u_slice2``'s output ``cfg_rdata[5]`` after the
diodes, had none beside it: its net, with the slice's own wire to its output
buffer, reached ratio 200 at Metal4 (Metal2 13, Metal3 64, Metal4 122), where
the router's check, which stops at the slice pin and credits the driver's
diffusion, read 55 at Metal3. In the fourth trial the mend re-joined 73
memory diodes in the slice and 28 at the top, and added 4 beside slice
inputs at the top; the router's antenna check read 0 after it.

The fourth trial's top register balance went from 0.594 ns after routing to
0.250, 0.169, 0.150, 0.157, 0.133, 0.160 and 0.142 ns at the start of its
rounds and ended at 0.150 ns, over the clock check's 0.15 ns bound: each
round's routes moved other branches by up to 0.025 ns. The balance now stops
once the spread is within 0.14 ns and the floor is met; in the fifth trial it
stopped at 0.133 ns after five rounds, and the slice, whose rounds never come
within 0.14 ns, came out byte for byte as in the fourth.

make signoff at commit 60b7fc6
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12"`` in a clean clone of commit
``60b7fc6``, with an empty build folder and the lock beside the clone,
passed all 14 steps in 100 min. Its final DEF files equal, byte for byte,
those of the fifth trial. The two recorded runs wrote runs/signoff.csv,
committed from that clone as commit ``27681b1``. Beside it, ``make ci
THREADS=3 CI_THREADS=3`` in a second clean clone of the same commit passed
all nine steps in 45 min, its final DEF files again equal to the record's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (``make gds views``)
     - PASS
     - 258
   * - ``signoff run signoff/cse_slice.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.192 ns, hold +0.020 ns; 703,180 um2
       of cells, 63.27 mW, drop 0.63%
     - 1,430
   * - ``signoff run signoff/uvira_cse.toml --record``
     - SIGNOFF PASS, 30 checks; setup +0.181 ns, hold +0.031 ns; 286.38 mW,
       drop 0.84%
     - 2,620
   * - ``make reset-check``
     - PASS
     - 14
   * - ``make scan-check``
     - PASS
     - 6
   * - ``make flat-timing``
     - PASS: setup +0.180 ns, hold +0.024 ns, record outputs +0.109 ns (fast)
     - 26
   * - ``make check``
     - PASS: the slice's cells fill 66.5% of its rows (703,180 of 1,057,490
       um2), the top's rows 42.6%
     - 13
   * - ``make layout-check``
     - PASS: no TopMetal2; drop 0.63% + 0.84% of VDD summed over the levels
     - 5
   * - ``make antenna-check``
     - PASS at both levels: no gate over a limit
     - 1,362
   * - ``make clock-check``
     - PASS: register skew 0.148 ns (slice) and 0.133 ns (top), hclk 0.005
       ns; insertion 2.347 ns (slice), 3.524 ns flat; memories 0.745 to
       0.850 ns and 0.831, 0.756 ns early; slices' mean 0.100 ns before the
       top's
     - 40
   * - ``make banned-check``
     - PASS: no banned cell among 79,660 (slice) and 116,367 (top) instances
     - 2
   * - ``make equivalence``
     - PASS: both final netlists equal to their RTL
     - 32
   * - ``make handoff``
     - PASS
     - 150
   * - ``make handoff-readback``
     - PASS: every view within 0.008 ns of sign-off, equal wire capacitance
     - 55

The final layouts hold 535 diodes in the slice and 844 at the top. On the
fifth trial's build, whose final DEF files equal the record's, ``make
flow-check`` passed (``190 pins against 190 ... 0 differ``, ``317 pins
against 317 ... 0 differ``) and ``make route-overflow`` read::

    ROUTE_OVERFLOW layout=cse_slice verdict=PASS routes=19 over_capacity=0 routes_over=none
    ROUTE_OVERFLOW layout=uvira_cse stage=detail_route route=1 kind=full line=445 edges=1 tracks=1 held=0 left=- carried=- after="VIA TopVia2 resistance 2.200 ohm, was 0.220"
    ROUTE_OVERFLOW layout=uvira_cse verdict=FAIL routes=20 over_capacity=1 routes_over=1

The top's one edge lies east-west at x = 1,836.0 to 1,843.2 um, y = 2,052.0
to 2,059.2 um, west of the mouth of ``u_slice1``'s east channel, among the
diodes beside its inputs.

The pictures in doc/img were drawn by ``make images`` from the record's GDS
files (``IMAGE_BUILD`` naming the record clone's build).
In the slice's picture the memory diodes show as a row along each memory's pin
edge.

No release run (``signoff run --release``) was made of these layouts.
