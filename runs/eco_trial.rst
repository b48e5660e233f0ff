Kit-update trial on the signed-off layouts
==========================================

The kit update bans the three delay cells (sg13g2_dlygate4sd1_1, sd2_1 and
sd3_1) and sg13g2_mux2_1, and raises capacitance per unit length by 10% on
Metal1 to Metal5 and by 6% on TopMetal1 and TopMetal2. Before any ECO we timed
the signed-off layouts on the updated kit, as they stand and with the banned
cells swapped in place, to see what the ECO has to repair.

How it was run
--------------

``make kit-update`` (``scripts/kit_update``, commit 3ff57cf) writes the updated
views to build/kit. ``make eco-trial`` (``scripts/eco_trial``, committed with
this record) then reads the final layouts of both levels, the slice's as at
commit 11bfafb and the top's of commit 90ba97d, which are the ones that signed
off. It never rebuilds them.

- Parasitics are extracted as sign-off extracts them: each level's final DEF
  read with the kit's LEF, then the flow's rules (old kit) or the updated
  rules (new kit). Each corner's file carries sign-off's spread of the nominal
  rules, 1.12 times the capacitance at the slow corner and 0.88 at the fast one.
- One session for each corner (slow, typical, fast) and mode (func, shift),
  with clocks propagated and the mode's constraints as sign-off reads them.
- The top is timed with the slice's timing views written again on the updated
  kit, by the flow's view script, one corner a session. The views in
  build/flow/cse_slice were made on the old kit and time the old-kit rows.
- Flat timing reads both levels' netlists, the top's parasitics and each
  slice's parasitics under its four instances.
- "Swapped" is the same session after every delay cell became sg13g2_buf_1 and
  every sg13g2_mux2_1 became sg13g2_mux2_2, in place and with no repair.

On the old kit the trial gives the sign-off figures back: slice setup +0.137 ns
and fast hold +0.048 ns (sign-off +0.138 and +0.048), top +0.408 ns setup and
+0.073 ns fast hold (sign-off +0.408 and +0.072), and flat +0.137 ns setup
and +0.051 ns fast hold, as in the flat timing record. The extracted net
capacitance rose by 10.0% in the slice (405.6 to 446.1 pF at nominal) and by
10.0% at the top (381.1 to 419.2 pF).

Banned instances
----------------

Counted by ``make eco-budget`` with each start DEF against itself:

.. list-table::
   :header-rows: 1

   * - Cell
     - Slice
     - Top
   * - sg13g2_dlygate4sd1_1
     - 29
     - 1
   * - sg13g2_dlygate4sd2_1
     - 95
     - 2
   * - sg13g2_dlygate4sd3_1
     - 296
     - 14
   * - sg13g2_mux2_1
     - 25
     - 1
   * - All
     - 445
     - 18

The slice counts once for its four copies. Of these cells 129 in the slice and
16 at the top drive a memory input directly.

Slack
-----

Setup WNS and TNS at the slow corner, worst hold at each corner, in ns. Shift
mode gave the same hold figures as func mode, within 1 ps, and at least +5.77
ns of setup on every design and kit.

.. list-table::
   :header-rows: 1

   * - Design, kit, state
     - Setup WNS
     - Setup TNS
     - Hold slow
     - Hold typical
     - Hold fast
   * - Slice, old, start
     - +0.137
     - 0.000
     - +0.263
     - +0.130
     - +0.048
   * - Slice, new, start
     - -0.097
     - -0.173
     - +0.293
     - +0.144
     - +0.046
   * - Slice, new, swapped
     - -0.097
     - -0.173
     - +0.098
     - -0.079 (50 endpoints)
     - -0.154 (207 endpoints)
   * - Top, old, start
     - +0.408
     - 0.000
     - +0.255
     - +0.154
     - +0.073
   * - Top, new, start
     - -0.047
     - -0.090
     - +0.243
     - +0.149
     - +0.085
   * - Top, new, swapped
     - -0.047
     - -0.090
     - +0.124
     - +0.064
     - +0.025
   * - Flat, old, start
     - +0.137
     - 0.000
     - +0.212
     - +0.134
     - +0.051
   * - Flat, new, start
     - -0.097
     - -0.781
     - +0.189
     - +0.121
     - +0.050
   * - Flat, new, swapped
     - -0.097
     - -0.781
     - +0.014
     - -0.072 (179 endpoints)
     - -0.151 (806 endpoints)

The added load alone breaks setup at the slow corner at both levels, by two
endpoints each, and ten flat (the slice's two in each copy and the top's two).
In the slice it is lane 1's 16-bit complex multiply, from the butterfly's tag
register to the multiplier's product register:

::

    Startpoint: g_lane[1].u_lane.u_butterfly.tag_valid[4]$_SDFF_PP0_
    Endpoint: g_lane[1].u_lane.u_butterfly.u_multiplier.common_right[13]$_DFF_P_
       0.524    4.694 v _53850_/Y (sg13g2_nand4_1)
       0.427    9.355 ^ _54292_/Y (sg13g2_a22oi_1)
               9.686   data arrival time
               9.589   data required time
              -0.097   slack (VIOLATED)

At the top it is the register read from the AHB crossing's address into
``bus_result``, a chain of one-drive cells on long wires:

::

    Startpoint: u_crossing.c_addr[1]$_DFFE_PP_
    Endpoint: u_regs.bus_result[31]$_DFFE_PP0P_
       1.035    7.440 v _27813_/Y (sg13g2_nand2_1)
       1.357    8.797 ^ rebuffer2755/Y (sg13g2_inv_1)
       0.996   10.574 ^ rebuffer3085/X (sg13g2_buf_1)
              -0.047   slack (VIOLATED)

Both were the levels' worst paths at sign-off, then at +0.137 and +0.408 ns: the
multiply lost 0.234 ns to the added load and the top's register read 0.455 ns.

Hold on the start layouts improves on the new kit, since every wire is slower.
Nothing fails hold until the banned cells go.

The early memory clock at the fast corner
-----------------------------------------

The memories' branch is about 0.8 ns early at the slow corner but scales with
the corner, so at the fast corner it is early by much less than the memories'
own hold time there. Measured against the registers' mean clock arrival on the
new kit:

.. list-table::
   :header-rows: 1

   * - Design
     - Memories earlier, slow (ns)
     - Memories earlier, fast (ns)
   * - Slice
     - 0.713 to 0.846
     - 0.149 to 0.313
   * - Top
     - 1.080
     - 0.395 to 0.400
   * - Flat
     - 0.715 to 0.965
     - 0.149 to 0.376

A frame macro's write data takes a hold time of 0.376 ns at the fast corner,
so it must arrive well after the registers' clock, and the hold repair had put
delay cells on those paths. Once they become buffers, 205 of the slice's 452
memory inputs miss hold at the fast corner, by up to 0.154 ns, and 49 at the
typical corner; flat, 800 of 1,894. Of the slice's 207 failing hold endpoints,
205 are memory inputs: write data of the frame macros (125) and of the
accumulator banks (67), and 13 addresses. The worst:

::

    g_lane[0].u_lane.u_mem_b.u_macro/A_DIN[16] (RM_IHPSG13_1P_256x64_c2_bm_bist)    1.346    1.192   -0.154 (VIOLATED)
       0.137    1.080 ^ g_lane[0].u_lane.mem_b_wdata[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.053    1.133 ^ hold9263/X (sg13g2_buf_1)
       0.057    1.191 ^ hold10324/X (sg13g2_buf_1)
       0.058    0.920 ^ memory_clock_leaf8335/X (sg13g2_buf_4)
       0.376    1.346   library hold time

The top's own two memories are clocked earlier and keep +0.074 ns of hold at
the fast corner once swapped, and the top's worst hold is then +0.025 ns.

The swapped buffers give 0.070 ns each at the fast corner and 0.198 ns at the
slow one. Padding each short memory input with such buffers takes 290 buffers
in the slice. The same inputs have at least 6.0 ns of setup at the slow corner
after that padding, since write data goes from a register straight to the
macro, so the repair costs no setup there. 290 instances are 0.7% of the slice's
43,404 (the budget is 1,302). The swaps free area: the 420 delay cells cover
6,633 um2 and their buffers 3,048 um2, against 2,105 um2 for 290 more buffers.

What this means for the ECO
---------------------------

- Hold at the fast corner, on the memories' write data, is the main repair in
  the slice; the top's own paths keep hold once swapped.
- Setup at the slow corner needs two endpoints mended in each level, by sizing
  on the multiply and on the top's register read.
- sg13g2_mux2_2 is one site wider than sg13g2_mux2_1, so 25 swaps in the slice
  and one at the top need room beside them.

Layouts rebuilt at commit c5870dd
---------------------------------

After the trial above, build/flow was rebuilt from commit c5870dd (new peak
search, register tree balanced on extracted wires, scan outputs without their
port buffers). No whole sign-off had run on them when we timed them. We ran
the trial script on copies of them (``scripts/eco_trial --flow``), and ``signoff run
--only corners,slack`` on the slice with a configuration that adds to the
slice's own three [[corner]] entries, each with the updated Liberty and the
updated rules, and the updated technology LEF under [platform]. Sign-off gave
+0.078 ns setup at the slow corner and +0.067 ns hold at the fast corner; the
trial gives +0.077 and +0.067 ns.

.. list-table::
   :header-rows: 1

   * - Design, kit, state
     - Setup WNS
     - Hold slow
     - Hold typical
     - Hold fast
   * - Slice, old, start
     - +0.215
     - +0.177
     - +0.114
     - +0.055
   * - Slice, new, start
     - +0.077
     - +0.232
     - +0.147
     - +0.067
   * - Slice, new, swapped
     - +0.077
     - +0.010
     - -0.030 (31 endpoints)
     - -0.053 (54 endpoints)
   * - Top, new, start
     - +0.641
     - +0.292
     - +0.191
     - +0.098
   * - Top, new, swapped
     - +0.655
     - +0.188
     - +0.093
     - +0.045
   * - Flat, new, start
     - +0.077
     - +0.244
     - +0.154
     - +0.053
   * - Flat, new, swapped
     - +0.077
     - +0.028
     - -0.023 (42 endpoints)
     - -0.049 (204 endpoints)

These layouts hold 303 banned instances in the slice (16, 127 and 117 of the
three delay cells and 43 sg13g2_mux2_1) and 17 at the top (1, 15 and 1, no
sd1_1). Setup meets on the updated kit at both levels. The slice's memories are
clocked 0.300 to 0.392 ns early at the fast corner, so once swapped only 32 of
its memory inputs miss hold (two of them by less than 1 ps), by up to 0.053 ns,
and padding them takes about 30 buffers. The other 22 failing endpoints are the
front end's input registers (``u_front.ingress_i`` and ``ingress_q``, fed from
the stream ports), at up to -0.050 ns.

Not checked
-----------

- The repair estimate counts one buffer chain per failing input, with no
  margin and no sharing of buffers between inputs, and ignores placement. No
  repair was run.
- Slew, capacitance and fanout limits on the updated kit were not checked.
- The swapped state does not re-extract: a buffer's pin capacitance differs
  from a delay cell's, and the wires are as routed.
- The top with the old slice views on the new kit was not timed.
