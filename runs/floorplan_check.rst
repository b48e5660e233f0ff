Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` reads a level's placed DEF with the flow's settings
and holds it to the floorplan and scan targets: slice utilization, outline and
aspect ratio, channels between slices, macro orientation, keep-outs, pin sides,
routing layers and scan chains. ``make check`` runs it on both levels.

It was first run on ``tests/cases/floorplan_bad_slice.def``, a slice outline with one
frame macro turned, a stream pin on the north edge, a pin on TopMetal1, no rows and
no chains. It failed there, as it must, and exited with 1:

::

    CHECK utilization              FAIL  no rows
    CHECK macro_orientation        FAIL  6 macros; u_lane0.u_mem_b.u_macro R0 (wants MX)
    CHECK pin_sides                FAIL  3 pins; in_valid on top at x 400.0
    CHECK routing_layers           FAIL  signals Metal2 to Metal5; pin clk on TopMetal1
    CHECK scan_chains              FAIL  lengths 0/0/0/0; chain 0 does not reach scan_out[0], ...
    CHECK cse_slice: 5 failed

Without a DEF, or with one that does not read, it also exits with 1.

On the placed two-lane slice it passed every item:

::

    CHECK utilization              PASS  59.8% of 1503826 um2 rows, allowed 54.4% to 68.0% at this stage
    CHECK outline                  PASS  861.12 x 2638.44 um, portrait, width 861.12 expected
    CHECK scan_chains              PASS  lengths 1767/1768/1767/1768;

Its first version read only direct links between flops and stopped at the
buffers that repair puts on scan links (lengths 0/0/0/51 on a placed slice); it now
follows chains through buffers and inverters.
