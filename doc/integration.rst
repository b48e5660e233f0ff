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

For each release the block and the slice are delivered as GDS, LEF, Liberty
for the slow, typical and fast corners, a Verilog netlist, SPEF and the SDC
of each mode.
