Kit-update ECO, round 1
=======================

The kit update bans the three delay cells and sg13g2_mux2_1 and adds 10% to the
capacitance of Metal1 to Metal5 and 6% to the top metals. We applied it as an
ECO on each level's signed-off database: the slice first, then the top on the
slice's ECO'd views. This round decided how the ECO repairs hold and setup,
and the figures below are from its last run.

How it was run
--------------

``make eco`` (the rules in mk/eco.mk, the script eco/eco.tcl with its settings
in eco/config.tcl, commit 66cac77) read the final layouts of commit e1fbc5f,
written to build/flow at 22:16 UTC. Each level's session:

- reads the start database with the updated kit in place of the platform, and
  sets the banned cells dont_use;
- extracts with the updated rules and times each corner as sign-off extracts
  it, with the capacitance unit at 1.12 at the slow corner and 0.88 at the
  fast one;
- takes out the fill and swaps every delay cell for sg13g2_buf_1 and every
  sg13g2_mux2_1 for sg13g2_mux2_2, in place;
- moves a memory's clock by one trim buffer where hold or the clock window asks
  for it and the window allows it;
- repairs slew and capacitance, pads hold to 0.02 ns where it fails, and, where
  setup fails, clocks failing registers later by a trim buffer and sizes cells
  on the worst path one drive stronger;
- legalizes with every unchanged cell locked, takes the wires off each net
  whose pins changed or moved, and routes those nets incrementally;
- extracts again and repeats the repair while anything fails, then fills and
  writes the final database, DEF, netlist, SPEF and reports.

The slice's timing views are written again on the updated kit by the flow's
view script, one corner a session, from the ECO'd layout. Its abstract is
written from the unchanged grid database and must equal the signed-off one.
Both GDS are streamed as the flow streams them. The whole chain took about one
minute for both levels.

Banned cells and budget
-----------------------

``make eco-budget`` on each ECO'd DEF against its start:

.. list-table::
   :header-rows: 1

   * - Level
     - dlygate4sd1_1
     - dlygate4sd2_1
     - dlygate4sd3_1
     - mux2_1
     - Banned left
     - Added
     - Resized
     - Counted of limit
   * - Slice
     - 28
     - 107
     - 229
     - 34
     - 0
     - 779
     - 27
     - 806 of 1,354 (1.78%)
   * - Top
     - 5
     - 8
     - 15
     - 3
     - 0
     - 377
     - 1
     - 378 of 1,106 (1.02%)

The slice counts once for its four copies. Nearly all of the added cells are
hold buffers (778 in the slice, 359 at the top).

Slack
-----

In ns. "Start", "swapped" and "ECO session" are the ECO session's own timing on
sign-off's extraction spread; "sign-off" is ``signoff run
signoff/eco_<level>.toml --only slack,electrical,frozen`` on the ECO'd layouts.
Setup is at the slow corner, hold at the fast corner, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Level, state
     - Setup WNS
     - Setup TNS
     - Hold
   * - Slice, start on the updated kit
     - +0.018
     - 0.000
     - +0.044
   * - Slice, banned cells swapped
     - +0.018
     - 0.000
     - -0.143
   * - Slice, ECO session
     - +0.050
     - 0.000
     - +0.029
   * - Slice, sign-off
     - +0.139
     - 0.000
     - +0.037
   * - Top, start on the updated kit
     - +0.305
     - 0.000
     - +0.023
   * - Top, banned cells swapped
     - +0.305
     - 0.000
     - +0.003
   * - Top, ECO session
     - +0.306
     - 0.000
     - +0.079
   * - Top, sign-off
     - +0.345
     - 0.000
     - +0.087

Sign-off passed slack, electrical and frozen at both levels. Its frozen table
holds ports, pins, pin order, outline and logic against the start DEF.
Sign-off's frozen figures were 779 cells added, 425 resized and 207 moved in
the slice, and 377, 32 and 2 at the top; its resized cells include the swaps,
and the moved ones are cells that were resized or swapped and then legalized.

The slice's worst setup path is lane 0's multiply, before and after, and its
worst hold is a frame memory's write data:

::

    start   g_lane[0].u_lane.operation[5] -> u_multiplier.re_right[15]    +0.018
    swapped g_lane[0].u_lane.mem_b_wdata[11] -> u_mem_b.u_macro/A_DIN[11]  -0.143
       0.135    1.132 ^ g_lane[0].u_lane.mem_b_wdata[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.054    1.186 ^ hold12382/X (sg13g2_buf_1)
       0.893    0.893   clock network delay (propagated)
       0.386    1.329   library hold time
    sign-off, after: setup +0.1388 on the same multiply path,
                     hold +0.0367 at g_lane[1].u_lane.mem_b_wdata[1] -> u_mem_b.u_macro

Router violations were 0 and check_antennas found no violation after each
route, at both levels.

The memories' early clock
-------------------------

The hold misses after the swap are the memories' branch. At the fast corner
the slice's memories are clocked only 0.195 to 0.328 ns before the registers'
mean, against a write-data hold time of 0.386 ns, so write data launched at the
registers' edge must still be delayed, and the delay cells did that. The hold
repair found 157 endpoints within its 0.02 ns margin. Of the inputs that failed
outright, 116 were memory inputs: 55 of lane 0's first frame memory, 48 of its
second, 10 of accumulator bank 1, 2 of bank 0 and 1 of lane 1's second frame
memory.

Clocking a memory earlier mends all its inputs at once, and the branch has a
trim buffer ahead of each memory's leaf. Taking it out moves the memory by its
measured delay, 0.11 to 0.12 ns at the slow corner. On the nominal extraction that
the clock check reads, the five memories were 0.776 to 0.870 ns early, and each
would have left the 0.7 to 0.9 ns window, less a 0.02 ns guard. We padded
instead.

The top shows the opposite effect of the update: the added capacitance slows
its long register tree more than its memory branch, and the peak list memory
was 0.928 ns early. The ECO gave it a trim buffer by its leaf, which brought it
to 0.832 ns.

Clock check
-----------

``make clock-check`` with the ECO's layouts (CLOCK_CHECK_FLOW=build/eco) and
the updated kit passed every target, flat timing included:

.. list-table::
   :header-rows: 1

   * - Level
     - Register skew (limit 0.150)
     - Memories early (0.7 to 0.9)
   * - Slice
     - 0.124
     - 0.772 to 0.864
   * - Top
     - 0.126
     - 0.822 and 0.835

The top's register mean lies 0.137 ns after the slices' in flat timing (limit
0.150).

What failed on the way
----------------------

Earlier runs of this round, on the layouts written to build/flow at 21:18 and
21:57 UTC:

- The layout program's own setup repair took back every sizing step on lane 1's
  multiply, and each try took the wires off about 430 nets, which were then
  routed anew and moved the slack. The ECO sizes cells itself.
- With their neighbours locked, sized cells that no longer fitted were moved
  up to 85 um, and the routed slack moved by 0.1 to 0.35 ns from the estimate.
  Clocking failing registers later by a trim buffer at their clock pin, with
  short new wires, converged where sizing alone did not.
- On the nominal extraction the 21:57 slice met setup by 0.042 ns, and sign-off
  read -0.166 ns. The ECO now times each corner on sign-off's spread.
- Trims stacked on the same registers took the slice's register skew to 0.583
  ns against the clock check's 0.150. A register is now trimmed only while it
  stays within 0.13 ns of the earliest register.
- The first memory retrim made a memory later, which made its hold worse
  (-0.069 to -0.125 ns): a memory's inputs need the memory clocked earlier. A
  later retrim took out a trim buffer of 0.115 ns where 0.08 ns was assumed and
  left accumulator bank 1 0.912 ns early; the ECO now uses each trim buffer's
  measured delay.
- Padding with the flow's hold margin of 0.05 ns took 894 buffers in the
  slice; 0.02 ns on sign-off's extraction took 778.

Not checked
-----------

- No whole sign-off ran on the ECO'd layouts: DRC, LVS, antennas, routing, IR
  drop, equivalence and the benches are open.
- The top's timing rests on the slice's ECO'd timing views, not flat timing.
- Hold padding buffers are most of the added cells, also where hold passed
  narrowly; no margin below 0.02 ns was tried.
