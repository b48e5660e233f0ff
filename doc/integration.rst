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

``make handoff`` writes the views of both levels under
``build/handoff/LEVEL/`` from the final layout of each level. The layouts are
read from ``build/flow`` unless ``HANDOFF_BUILD`` names another folder, such as
that of an ECO. A view is written again only when the content of its layout,
the scripts or the constraints has changed. ``build/handoff/MANIFEST.txt``
lists each view with its size and SHA-256 and the commit at which it was built,
and the target fails if a view is missing or empty.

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
     - Extracted wires, for timing with the netlist.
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
  at the next level. At the top's ``rec_valid`` the clock-to-output is 4.59 ns
  at slow, 2.90 ns at typical and 1.93 ns at fast.
- The views are written without the port drivers of the block's constraints,
  which the timing model would otherwise count into every arc. The scan
  controls are left free, so the arcs cover both modes.
- The top's views are timed through the slice's own hand-off views.
- The kit's extraction rules hold one model, so the three SPEF files carry the
  same wires. The corners differ only in their cells' Liberty.
- For flat timing the chip reads the top's netlist and SPEF, and the slice's
  netlist and SPEF once for each of the four instances (``read_spef -path``).
- The SPEF comes from the layout program's extraction. It gives the slice
  0.18 ns more setup slack at the slow corner than the sign-off extraction
  does (table below). Sign-off's figures bind.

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
  ``_8``) at both levels and the 754 antenna diodes (``sg13g2_antennanp``) of
  the top. These cells have no function. The design has no tap, end cap or
  decap cells. The top's netlist instantiates ``cse_slice`` four times, so the
  slice's netlist must be simulated with it.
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

The first hand-off, after the first sign-off, was built at commit ``0650f31``
from the final layouts of commit ``e1fbc5f``, the layouts that sign-off passed
at commit ``c84daed``. It took 37 s with three sessions at a time.
The hand-offs of release 1.0, both the first layouts' and the ECO'd ones,
were built together by ``make handoff eco-handoff THREADS=4`` in a clean
clone at commit ``1653784``, after that clone's ``make signoff`` run, in
67.5 s: 569 MB under build/handoff and 584 MB under build/handoff_eco.

An earlier run, at commit ``eb95df8`` from the final layouts of commit
``90ba97d``, gave the figures below. The run took 29.5 s with three sessions at a time, each on one
thread. A corner's session took 8 to 9.5 s, a mode's 3.6 to 4.5 s and the
netlists 1.1 to 1.4 s.

.. list-table::
   :header-rows: 1

   * - View (MB)
     - ``cse_slice``
     - ``uvira_cse``
   * - GDS
     - 52.1
     - 100.5
   * - LEF
     - 0.06
     - 0.19
   * - Liberty, each corner
     - 0.57
     - 1.05 to 1.06
   * - SPEF, each corner
     - 68.3
     - 58.9
   * - Netlist, simulation
     - 5.6
     - 4.7
   * - Netlist, LVS
     - 8.6
     - 10.2
   * - SDC, each mode
     - 0.07
     - 0.91

All views together take 545 MB. We read each level's hand-off views back, one
corner a session, with the hand-off SDC and SPEF, and compared the worst slack
of the ``func`` mode with the sign-off runs on the same layouts.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup (ns), hand-off
     - Setup (ns), sign-off
     - Hold (ns), hand-off
     - Hold (ns), sign-off
   * - ``cse_slice`` slow
     - +0.314
     - +0.138
     - +0.254
     - +0.263
   * - ``cse_slice`` fast
     - +2.220
     - +2.171
     - +0.057
     - +0.048
   * - ``uvira_cse`` slow
     - +0.551
     - +0.408
     - +0.182
     - +0.253
   * - ``uvira_cse`` fast
     - +2.501
     - +2.498
     - +0.061
     - +0.072

The sign-off extraction of the slice, read with the hand-off SDC at the slow
corner, gives +0.137 ns of setup slack, so the slice's setup difference comes
from the extraction. The top's differences were not traced. The top's SDC
also carries the reset bounds to the clear pins, which came after its sign-off
run.

After the kit-update ECO
------------------------

``make eco-handoff`` writes the same views of the ECO'd layouts under
``build/handoff_eco/LEVEL/``, on the updated kit: its Liberty, technology LEF,
layer RC and extraction rules, with 10% more capacitance per unit length on
Metal1 to Metal5 and 6% more on the top metals. The second hand-off was built
at commit ``6538376`` from the ECO'd layouts of the first hand-off's
databases. For the integrator the ECO changed the following:

- The outline, the macros, every pin with its shape, layer and order, and
  the slice's LEF are unchanged (sign-off's frozen check on each level, and a
  byte comparison of the slice's LEF).
- Inside, every delay cell became ``sg13g2_buf_1`` and every
  ``sg13g2_mux2_1`` became ``sg13g2_mux2_2``, in place. Hold repair then added
  779 buffers in the slice and 377 at the top, and 27 and 1 cells were
  resized. No banned cell is left at either level (``make eco-budget``).
- The Liberty, SPEF and SDC views are those of the updated kit. The chip must
  time the ECO'd views with the updated kit's cell Liberty and extraction
  rules, and must not mix them with the first hand-off's views.
- The GDS differs from the first hand-off wherever cells were swapped, added
  or resized and their nets routed again. The netlists name the new cells, so
  a netlist of the first hand-off does not match the ECO'd GDS.

