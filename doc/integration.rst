Integration notes
=================

Uvira-CSE is delivered as one hard block, ``uvira_cse``, which contains four
copies of the hardened slice ``cse_slice``. These notes list what the chip
must provide around it. Ports and registers are in the interface document.

Clocks
------

- ``clk`` is the 130 MHz core clock and ``hclk`` the AHB fabric clock
  (50 MHz). They may come from unrelated sources; every path between them is
  inside the block's synchronizers and handshake.
- In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
  at 1.
- Port timing counts from the mean arrival of the clock at the block's port
  registers. The block's clock latency is given in its timing views, and the
  chip's tree should balance the block's clock pin against the registers that
  drive and capture the block's ports.

Resets
------

- ``rst_n`` and ``hresetn`` are asynchronous, active-low inputs. Each is
  released inside the block by its own domain's synchronizer.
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
  slice ``s``. Inputs must be valid 3.5 ns after the clock at the block's
  port registers.
- The record stream and AHB-Lite leave on the north edge. The record stream
  is valid/ready; ``rec_ready`` may stay low for any time and the census goes
  on, counting overruns.

Power
-----

- The block's supply pins are its TopMetal1 straps, which run north and
  south. The chip joins them from TopMetal2.
- The block draws nothing on TopMetal2. The chip's TopMetal2 straps should
  cross the block's TopMetal1 straps at the points assumed by the block's
  IR-drop analysis, which the analysis report of each release lists.
- The static IR-drop budget is 3% per rail; the block uses 1.5% for the top
  and 1.5% inside each slice, so the chip's own grid must add nothing between
  its pads and the assumed crossing points beyond what the chip's budget
  holds.

Test
----

- Scan ports: ``scan_in`` and ``scan_out``, 20 chains. Chains 0 to 2 hold the
  top's ``clk`` flops, chain 3 its ``hclk`` flops, and chains 4 + 4s to
  7 + 4s the flops of slice ``s``.
- Every clock gate opens when ``scan_en`` is 1.
- The SRAMs' BIST ports are tied off inside the block; the memories are
  tested through their functional ports.

Hand-off views
--------------

For each release the block and the slice are delivered as GDS, LEF, Liberty
for the slow, typical and fast corners, a Verilog netlist, SPEF and the SDC
of each mode.
