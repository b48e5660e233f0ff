Routing of both levels
======================

Both levels ran from synthesis through the clock tree, global and detailed
routing, fill and GDS, at full size and the real clocks, on 8 threads. The
slice was routed first; its timing views were then written from the routed and
extracted slice, each corner in a session of its own from constraints without
port drivers, and the top was routed on them.

Steps after the clock tree:

- Global route, with the capacity by region of ``congestion.rst``. Setup and
  hold are repaired on the global routes (hold margin 0.05 ns) and the moved
  cells are routed again incrementally.
- At the top, before global routing, an sg13g2_antennanp beside each of the
  308 slice inputs and beside each of the 444 gate inputs that slice outputs
  drive (752 diodes), since the slice's abstract has no antenna values.
- Detailed route, the antenna check, and a repair with diodes and a second
  route where it finds a violation.
- Hold and setup on extracted wires, with a repair and an incremental route
  where either fails.
- Plain fill (no decap cells), the final database, DEF and netlist before any
  extraction, then timing on extracted wires at both corners, and the GDS from
  the final DEF with the cells' and memories' layouts (the slice's own GDS at
  the top).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Overflow at global route (tracks)
     - 95
     - 4
   * - Router violations
     - 0
     - 0
   * - Antenna violations after routing
     - 0
     - 0
   * - Unrouted nets
     - 0
     - 0
   * - Setup WNS, extracted (ns)
     - +0.328
     - +0.599
   * - Hold WNS, extracted, both corners (ns)
     - +0.055
     - +0.079
   * - Utilization (cells over rows)
     - 66.4%
     - 41.5% of the top's rows
   * - Outline (um)
     - 958.08 x 1,995.84
     - 3,872.64 x 2,422.98 (1.598:1, 9.38 mm2)
   * - Wire length (um)
     - 2.58 million
     - 2.43 million

The slice's first detailed route ended with hold at -0.048 ns on extracted
wires: lane write data into the frame macros at the fast corner, where the
routed memory branch came 0.17 ns closer to the registers than estimated.

::

    g_lane[1].u_lane.mem_b_wdata[40]$_DFF_P_/CLK   0.931   (clock at the register)
    g_lane[1].u_lane.u_mem_b.u_macro/A_CLK         0.765   (clock at the memory)
    library hold time 0.385                        -0.048   slack (VIOLATED)

The repair on extracted wires added hold buffers and routed them in place:
+0.056 ns.

Sign-off runs of the layout and timing groups (placement, macros, grid,
routing, antenna, slack, clocks, electrical) passed every item at both levels,
with the router's checker clean:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Slice
     - Top
   * - Setup slack, every mode and corner (ns)
     - +0.157
     - +0.559
   * - Hold slack (ns)
     - +0.059
     - +0.055
   * - Items passed
     - 87 of 87
     - 108 of 108

The top is timed there through the slice's Liberty views, not flat, and its
antenna check leaves out the slice inputs, whose abstract has no antenna
values (the diodes above stand for that). Power and IR drop were not run.

The slice's GDS then passed the kit's DRC deck (3 of 3 items, 16 minutes on
the shared machine, density not checked) and LVS (11 of 11 items, 8 minutes),
with the memories as the kit's black boxes.

The top's GDS passed DRC (38 minutes) but failed LVS with 5 shorts between top
nets just north of the slices, all at slice pins:

::

    fail shorts: 5 shorts: u_sequencer0.cfg_wdata[21] [_37157_/A (497.04, 2084.67)]
        with u_sequencer0.cfg_wdata[31] [_37188_/A (513.84, 2058.21)], ...

The slice pins cfg_wdata[21] and [31] stand 0.76 um apart on Metal2. The
notches of 0.6 um around each pin in the slice's abstract overlapped, so the
top saw free metal between the pins where the slice's own wires run. The
notches now keep only the pin layers' least spacing (0.22 um). The top then
routed with no router violation again (+0.699 ns, hold +0.066 ns, 15 tracks of
overflow at global route), and its LVS passed, 11 of 11 items. DRC passed again on that GDS, 3 of 3
items (39 minutes, density not checked).

The first routed top had 4,436 router violations. The slice's supply pins
include the ends of its Metal1 rails, and the top's grid carried them, like the
straps, over the whole height of the die, so VDD and VSS met on Metal1. The
top's wires into the slice pins touched the slice's blockages on the pin
layers. The grid now carries only the slice's TopMetal1 straps, the
slice's abstract has a notch in its blockages around each signal pin, and the
top's pins keep clear of the supply straps' via stacks (6 left at the north
edge before that). Then both levels routed with no violation.

Run time
--------

``make ci`` from an empty build folder took 2 minutes 14 seconds. Its flow
stages (synthesis to GDS, both levels) took 63 seconds in all, the slice's
views, pictures and GDS a few more; the rest is the floorplan and flow checks
and the early sign-off run of both levels:

::

    synth 10.5 s   floorplan 1.3   power_grid 0.7   scan_swap 0.6   global_place 7.8
    scan_stitch 0.8   detail_place 3.6   clock_tree 17.1   global_route 4.9
    detail_route 12.8   finish 3.1

The CI run then stopped at the slice bench, which does not build with the
sources of the slice's design description (the 256x32 memory wrapper is listed
without its memory); that lies outside the flow.
