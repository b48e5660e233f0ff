Integration notes
=================

Uvira-CSE is delivered as one hard block, ``uvira_cse``, which contains four
copies of the hardened slice ``cse_slice``. The chip must provide the clocks,
resets, stream timing, supply and test access described below. Ports and
registers are given in the interface document.

Clocks
------

- ``clk`` is the 130 MHz core clock and ``hclk`` the AHB fabric clock
  (50 MHz). They may come from unrelated sources, because each path between
  them runs through the synchronizers and handshake of the block.
- In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
  at 1.
- Port timing counts from the mean arrival of the clock at the port registers
  of the block. The clock latency of the block is given in its timing views,
  and the clock tree of the chip should balance the block clock pin against
  the registers that drive and capture the block ports.

Resets
------

- ``rst_n`` and ``hresetn`` are asynchronous, active-low inputs. Each is
  released inside the block by the synchronizer of its domain.
- ``hresetn`` must follow the fabric's reset. The block answers AHB-Lite
  correctly after it, but the AHB master must not hold a transfer open across
  a reset of the slave alone.
- Each reset must be held for at least the minimum length given in the
  interface document. Resets of one domain alone are allowed.
- In test mode the reset synchronizers are bypassed and the reset ports clear
  the flops directly.

Streams and records
-------------------

- The four channelizer streams enter on the south edge, stream ``s`` under
  slice ``s``. Inputs must be valid 3.5 ns after the clock at the port
  registers of the block.
- ``clk`` enters on the north edge at x = 2,557.92 um, on Metal2, east of
  the memories.
- The record stream and AHB-Lite leave on the north edge. The record stream
  is valid/ready. ``rec_ready`` may stay low for any time, and the census goes
  on and counts overruns.

Power
-----

- The supply pins of the block are its TopMetal1 straps, which run north and
  south. The chip joins them from TopMetal2.
- The block draws nothing on TopMetal2. The TopMetal2 straps of the chip
  should cross the TopMetal1 straps of the block at the points assumed by the
  IR-drop analysis of the block, which the analysis report of each release
  lists.
- The static IR-drop budget is 3% per rail. The block uses 1.5% for the top
  and 1.5% inside each slice. Between its pads and the assumed crossing
  points, the chip grid must add no more drop than the chip budget holds.

Test
----

- Scan ports: ``scan_in`` and ``scan_out``, 20 chains. Chains 0 to 2 hold the
  ``clk`` flops of the top, chain 3 its ``hclk`` flops, and chains 4 + 4s to
  7 + 4s the flops of slice ``s``.
- Each clock gate opens when ``scan_en`` is 1.
- The BIST ports of the SRAMs are tied off inside the block. The memories are
  tested through their functional ports.

Hand-off views
--------------

Both levels are laid out in one run on the updated kit: its cell Liberty, which
marks the banned cells ``dont_use``, its cell and technology LEF, layer RC and
extraction rules, with 10% more capacitance per unit length on Metal1 to Metal5
and 6% more on the top metals. The chip must time the views with the updated
kit's cell Liberty.

``make handoff`` writes the views of both levels under
``build/handoff/LEVEL/`` from the final layout of each level. The layouts are
read from ``build/flow`` unless ``HANDOFF_BUILD`` names another folder. A view
is written again only when the content of its layout, the scripts or the
constraints has changed. ``build/handoff/MANIFEST.txt`` lists each view with
its size and SHA-256 and the commit at which it was built, and the target fails
if a view is missing or empty.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``LEVEL.gds``
     - The drawn layout. The top's holds the four slices and the memories.
   * - LEF
     - ``LEVEL.lef``
     - The abstract for placement and routing at the next level.
   * - Liberty
     - ``LEVEL.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - The block as one timing cell at each corner.
   * - SPEF
     - ``LEVEL.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - Extracted wires of each corner as sign-off times them, for timing with
       the netlist.
   * - Netlist
     - ``LEVEL.v``
     - Simulation, without physical cells or supplies.
   * - Netlist
     - ``LEVEL.physical.v``
     - LVS, with every cell and the VDD and VSS connections.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode, with the netlist.

Timing views
~~~~~~~~~~~~

- The chip reads the slow Liberty for setup and the fast Liberty for hold.
  The typical Liberty serves power and typical-case estimates. Each file names
  its library after the block, so each must be read for its own corner
  (``read_liberty -corner``).
- Each corner is written in a session of its own. With several corners loaded,
  the fast view takes the slow corner's clock-to-output and hides hold misses
  at the next level. At the top's ``rec_valid`` the arc from ``clk``, clock
  latency included, is 4.45 ns at slow, 2.73 ns at typical and 1.77 ns at
  fast at the smallest slew and load of its table.
- The views are written without the port drivers of the block's constraints,
  which the timing model would otherwise count into every arc. The scan
  controls are left free, so the arcs cover both modes.
- The top's views are timed through the slice's own hand-off views.
- Each SPEF holds the parasitics that sign-off times its corner with, and each
  corner's Liberty is written from that corner's SPEF. Sign-off extracts the
  routed DEF once, with the kit's nominal rules (the kit update's copy of
  ``IHP_rcx_patterns.rules``) and the via resistance of the technology LEF. It
  times the slow corner (maximum RC) on 1.12 times that capacitance and the
  fast corner (minimum RC) on 0.88 times. The typical corner is nominal, and
  resistance is the same at every corner.
- The hand-off runs sign-off's own extractor on the same DEF, LEF and rules, so
  the typical SPEF equals sign-off's but for its date. Sign-off applies its
  factor through the capacitance unit (``*C_UNIT 1.12 PF``). Our files carry
  the scaled values under ``*C_UNIT 1 PF`` instead, so that a timer which
  ignores the factor of the unit still reads the right capacitance.
- The layout program's own extraction, which the flow times with, is not used
  for the views. On release 1.3's final slice it gave 1.5% more wire
  capacitance than sign-off's extractor, and its SPEF read back 65 ps less
  setup slack than sign-off at slow but 15 ps more at fast.
- For flat timing the chip reads the top's netlist and SPEF, and the slice's
  netlist and SPEF once for each of the four instances (``read_spef -path``).

Constraints
~~~~~~~~~~~

- ``func`` holds ``scan_en`` and ``test_mode`` at 0 and runs ``clk`` at
  130 MHz and ``hclk`` at 50 MHz. ``shift`` holds both at 1 and runs the clocks
  at 25 MHz.
- The files are written from the loaded layout with every corner and its
  extracted wires loaded. Each port delay therefore refers to one register
  clock pin (``-reference_pin``), the one nearest the mean clock arrival at all
  three corners. Sign-off picks one for each corner, so the files name internal
  pins and need the netlist.
- The files set no driving cell, because the slow library would be named in it
  and the files could not be read at the other corners. The chip's own drivers
  take its place. The 20 fF output load stays.

Netlists
~~~~~~~~

- ``LEVEL.v`` leaves out the fill cells (``sg13g2_fill_1``, ``_2``, ``_4`` and
  ``_8``) and the antenna diodes (``sg13g2_antennanp``: 535 in the slice, 844
  at the top) at both levels. These cells have no function. Each level's SPEF
  still names the diodes' pins, so a timer that reads ``LEVEL.v`` warns of
  them and leaves out their pin capacitance, about 1.1 fF each. The design has no tap, end cap or decap cells.
  The top's netlist instantiates ``cse_slice`` four times, so the slice's
  netlist must be simulated with it.
- ``LEVEL.physical.v`` keeps every cell and adds the supply connections, for
  LVS against the GDS.

Layout views
~~~~~~~~~~~~

- Pin shapes are drawn on datatype 2 of their metal and pin labels on
  datatype 25: Metal2 (10/2) and Metal4 (50/2) for signals, TopMetal1 (126/2)
  for the supply straps and Metal1 (8/2) for the ends of the rails.
- Neither GDS draws on TopMetal2, which belongs to the chip.
- The slice's LEF is the abstract that the top was placed and routed against.
- The top's LEF blocks Metal1 to TopMetal1 over the whole block. TopMetal1
  carries signals between the straps. The supply pins are the 44 VDD and
  44 VSS TopMetal1 straps over the full height, the slices' columns included,
  and the TopMetal1 blockage leaves them open, so that the chip's TopMetal2
  straps can land anywhere along them. Each signal pin has a 0.22 um notch in
  the blockage of its layer.

Hand-off runs
~~~~~~~~~~~~~

Release 1.3's hand-off was built by ``make signoff`` in a clean clone of
commit ``dde190f`` (``make handoff``, 109 s on 8 threads; runs/release_1_3.rst),
and its read-back there against the recorded sign-off runs gave the figures
below. An earlier build of the same layouts (those of commit ``d43cbf4``, whose
DEF files are equal) by ``make -j3 handoff THREADS=1``, three sessions at a
time, each on one thread, took 85 s: a corner's parasitics 28 to 31 s, a
corner's Liberty 5.5 to 8.4 s, a mode's SDC 5.4 to 5.5 s and the netlists
1.0 to 1.8 s. All views together take 465 MB.

.. list-table::
   :header-rows: 1

   * - View (MB)
     - ``cse_slice``
     - ``uvira_cse``
   * - GDS
     - 50.6
     - 101.7
   * - LEF
     - 0.06
     - 0.19
   * - Liberty, each corner
     - 0.57 to 0.59
     - 1.05 to 1.09
   * - SPEF, each corner
     - 46.3
     - 45.6
   * - Netlist, simulation
     - 5.6
     - 4.9
   * - Netlist, LVS
     - 8.4
     - 10.7
   * - SDC, each mode
     - 0.07
     - 0.92

``make handoff-readback`` reads each level's views back as the chip would
time them, one corner a session: the hand-off netlist, ``func`` SDC and SPEF
of the corner with the kit's cell and memory Liberty and, at the top, the
slice's hand-off Liberty. An ``sg13g2_buf_2`` drives every input in place of
the chip's drivers, as in sign-off. The worst setup and hold slack and the
total wire capacitance are compared with a sign-off run of the same layout
(``build/signoff/LEVEL``, or the folder that ``HANDOFF_SIGNOFF_LEVEL``
names). The target fails where a slack reads more than 10 ps better than
sign-off's, where the capacitance differs by more than 0.1%, where the
sign-off run read another DEF, or where a session gives no figure.

The read-back of the record, and that of the earlier build against
``signoff run signoff/LEVEL.toml --only slack`` on the same layouts, gave the
same figures. The wire capacitance of each SPEF equals that of
sign-off's extraction (527.39 pF at slow and 414.37 pF at fast in the slice,
648.32 pF and 509.39 pF at the top), and every slack agrees within 1 ps but
one. The top's hold at slow reads 5 ps less on the views, because its worst
path starts at ``rec_ready``, whose input delay refers to another register
than the one sign-off picks at the slow corner (see Constraints). The
read-back took 43 s with three sessions at a time.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup (ns), hand-off
     - Setup (ns), sign-off
     - Hold (ns), hand-off
     - Hold (ns), sign-off
   * - ``cse_slice`` slow
     - +0.123
     - +0.123
     - +0.141
     - +0.141
   * - ``cse_slice`` fast
     - +2.000
     - +2.000
     - +0.026
     - +0.026
   * - ``uvira_cse`` slow
     - +0.371
     - +0.371
     - +0.245
     - +0.250
   * - ``uvira_cse`` fast
     - +2.501
     - +2.501
     - +0.079
     - +0.079
