Uvira-CSE specification
=======================

Uvira-CSE is the blind symbol-rate and modulation census engine of the
satellite carrier monitor chip. The channelizer hands it four streams, each
carrying eight time-multiplexed carriers. For every carrier the engine finds
the spectral lines of the squared envelope, the square and the fourth power,
classifies the modulation as multilevel ASK, BFSK, BPSK, QPSK, 8PSK or 16-QAM
(or none), refines the symbol rate of two chosen carriers with timing loops,
and reports one record per carrier and census. Software configures and reads
it over a 32-bit AHB-Lite slave.

The block is built in IHP SG13G2 for 130 MHz at the slow corner (1.08 V,
125 C). It is a top level, ``uvira_cse``, over four copies of one hardened
partition, ``cse_slice``. Ports, registers and formats are given in the
interface document.

Data flow and rates
-------------------

Each stream delivers one 12-bit I/Q sample per 130 MHz cycle with a carrier
tag. A carrier therefore gets one sample every eight cycles, 16.25 MS/s, and a
256-sample frame of one carrier takes 2,048 cycles to arrive. One bin of the
256-point transform is 16.25 MHz / 256 = 63.48 kHz.

Stream ``chs`` feeds slice ``s``. A slice gains and squares the samples,
captures frames, transforms them in two lanes, accumulates bin power per
carrier over a dwell, and at the end of the dwell finds each carrier's bin-0
power and four strongest lines. The top runs three dwells per census (\|x\|^2,
x^2 and x^4), keeps each dwell's features in the result table, classifies
every carrier once all three are present, and emits the records.

We use these rates throughout:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - carrier sample rate
     - 16.25 MS/s
     - 130 MHz / 8 carriers
   * - frame arrival
     - 2,048 cycles
     - 256 samples x 8
   * - lane frame period
     - 1,100 cycles
     - lane cycle budget below
   * - slice frame period
     - 550 cycles
     - two lanes, grids offset by 550
   * - bin width
     - 63.48 kHz
     - 16.25 MHz / 256

Lane cycle budget
~~~~~~~~~~~~~~~~~

A lane transforms one frame in at most 1,100 cycles:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles per frame
   * - stages 1 to 7, one read and one write cycle per two butterflies
     - 7 x 128 = 896
   * - final pass, one word (two bins) per cycle into the accumulator
     - 128
   * - capture word-pair writes, each stalling the engine one cycle
     - at most 64
   * - stage turnaround, in total
     - at most 12
   * - total
     - at most 1,100

Each lane starts a frame on a 1,100-cycle grid, at its grid point or at the
end of its previous frame if that is later. Lane 1's grid is offset by
LANE_OFFSET (550 after reset). In steady state the two final passes then stay
at least 346 cycles apart, and the slice accumulates one frame every 550
cycles. The workload run measures this steady-state interval within one
dwell. A dwell change costs more. Captures of the old mode are discarded, and
the first frame of the next dwell arrives 2,048 cycles after the change and is
accumulated about 1,100 cycles later.

Slice
-----

A slice contains the front end (ingress, gain, nonlinear unit and refiner
taps) with the slice registers and dwell control, the capture unit and the
lanes, and the accumulator with the peak search.

Arithmetic
~~~~~~~~~~

The transform and the power words are defined to the bit, so that the
reference model and the RTL agree exactly. The gain and the nonlinear unit are
given in the front end section, and accumulation and the peak search in the
accumulator section.

A frame is 256 consecutive samples of one carrier. Point n is the n-th sample
and is stored in word n >> 1, point 2m in bits [31:0] of word m (real part in
[15:0], imaginary part in [31:16]) and point 2m + 1 in bits [63:32].

The transform is a 256-point radix-2 decimation in frequency, computed in
place in 8 stages. In stage s (1 to 8) the span is h = 256 >> s. For every j
with bit h of j clear, a = P[j], b = P[j + h] and k = (j mod h) << (s - 1):

- P[j] = (a + b + 1) >>> 1, for the real and imaginary parts alike.
- d = (a - b + 1) >>> 1, per part. d needs 17 bits: a = 32767 and b = -32768
  give 32768, and it is kept at that width.
- P[j + h] has the real part sat16((d.re W.re - d.im W.im + 2^14) >>> 15) and
  the imaginary part sat16((d.re W.im + d.im W.re + 2^14) >>> 15).

W_k is (round(32767 cos(2 pi k / 256)), round(-32767 sin(2 pi k / 256))) for
k = 0 to 127, rounded half away from zero. sat16 clamps to -32768 and 32767,
and >>> is an arithmetic shift.

Stage 8 is the final pass and has k = 0. It uses W = 1 exactly, so that
X0 = (a + b + 1) >>> 1 and X1 = d without a multiply. Its results are not
written back. The power of each is re^2 + im^2, a 32-bit unsigned value. For
word m, X0 is bin bitrev8(2m) and X1 is that bin + 128, so one final-pass word
carries bins k and k + 128, bin k in its low 32 bits.

.. include:: spec/front.rst

.. include:: spec/lane.rst

.. include:: spec/accumulator.rst

Top
---

Dwell sequence
~~~~~~~~~~~~~~

For each enabled slice a census is a power estimate followed by three dwells.
The sequencer first commands ESTIMATE, which sets the gain of each carrier to
bring its mean \|x\|^2 near 2^10 LSB. It then writes the dwell settings to the
slice and starts the \|x\|^2 dwell, collects its peak words into the peak list
and its features into the result table, and repeats for x^2 and x^4 with that
mode's accumulator shift. The sequencer keeps the three shifts that it wrote
to the slice. Once the third dwell is in, the classifier runs on each carrier
of the slice with those shifts, and the record emitter marks the slice's
eight records pending. The four slices run their censuses independently.

Each peak word is written to the peak list at word 8n + index. Indices 0
and 1 are written again to the result table, and in the \|x\|^2 dwell
index 2 is written again to peak list word 8n + 6. No later dwell writes
word 6, so the \|x\|^2 dwell's line 2, which is the symbol-rate line at
small roll-off, is kept after the census. Index 0 of the \|x\|^2 dwell
also carries the bin of the symbol-rate line, and the record's coarse
symbol-rate bin and the default start bin of REFk_CTRL come from it in
result word 8n + 0 (Accumulator and peak search, Symbol-rate line). The
classifier's features read line 1.

The sequencer takes the peak stream through a queue of four words and
lowers ``pk_ready`` before the queue can overflow, so no word is lost. Every
write is a request to the table arbiter, and a word with a second write
holds the queue's head until both are granted. With grants in the cycle of
the request a word takes two cycles and a word with a second write three,
so a carrier's six words take 15 cycles in the \|x\|^2 dwell and 14 in the
others. The slice sends at most one word every two cycles, and the queue
takes up the difference. At the arbiter's
longest waits, five cycles for a peak list grant (four other clients) and
eight for a result table grant (six others, the record emitter's locked
pair counting twice), the seven peak list and two result table writes of a
carrier take at most 57 cycles. The search then reads the next carrier for
195 cycles without sending, so the queue is empty again before the next
carrier's words. A full queue only holds ``pk_ready`` low, as the peak
stream allows, and delays the search by those cycles.

A dwell ends when every carrier has its programmed number of frames or when
the programmed cycle limit passes, whichever comes first. A carrier short of
frames is reported with its frame count, and a carrier with no frame at all
gets class none.

The result table and the peak list are single-port 256x32 memories shared by
the sequencer, the classifier, the record emitter and AHB reads through one
arbiter. Their layout and the arbitration order are in the interface document.

.. include:: spec/classifier.rst

.. include:: spec/refiner.rst

Carriers and reference model
----------------------------

.. include:: spec/model.rst

Clocks and resets
-----------------

The block has two clocks, ``clk`` (130 MHz) and ``hclk`` (the AHB fabric
clock, 50 MHz), with no phase relation. Every register and memory of the
design is in the ``clk`` domain except the AHB slave and the ``hclk`` half of
its crossing. All crossings go through the wrappers for a two-flop
synchronizer, the four-phase request-acknowledge handshake and the reset
synchronizers.

Each domain has a separate active-low reset, ``rst_n`` for the core and
``hresetn`` for AHB, asserted asynchronously and released synchronously by a
reset synchronizer in that domain. A reset of one domain alone clears that
domain only:

- ``rst_n`` alone clears the core. AHB accesses end with ERROR while the core
  is in reset, stream samples are dropped, ``rec_valid`` is low and a record
  cut by the reset is abandoned. After release the slices clear their
  accumulator banks before the first frame is accumulated.
- ``hresetn`` alone clears the AHB slave and its half of the crossing and
  leaves the core running. A write that was open when it struck either lands
  whole or not at all.

The handshake returns to idle by itself after a reset of either side, because
request and acknowledge are levels, each cleared only by the reset of its
domain, and the payload registers have no reset. The minimum length of each
reset, derived from the synchronizer depth in the slower clock, the
handshake's return to idle and the longest pipeline it clears, is given with
its derivation in the interface document.

The top distributes the synchronized core reset to the slices through a
three-stage register pipeline. Inside a slice the reset is synchronous to
``clk``. Each clock gate is held open while the reset of its domain is
asserted, to reset the flops behind it too, and each SRAM enable is held low.

Test
----

Every flop is a scan flop. The chains follow the clock domains: four per
slice, three for the ``clk`` flops of the top and one for its ``hclk`` flops.
The ``clk`` chains of a level are balanced within 20%, and the ``hclk`` chain
is as long as its domain. Scan ports stand in the RTL with their outputs tied
low, and the chains are stitched by location after the first global
placement. No chain ends on the first stage of a synchronizer.

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 25 MHz. In test mode the reset synchronizers are bypassed. The reset ports
then drive the flop clears directly, and shifting cannot clear a chain.

Clock gates use the scan-enabled latch gate of the kit behind the clock-gate
wrapper, whose scan enable opens it in shift. We gate these groups:

- in each lane, the engine, the read registers and the power registers
- in each capture in flight, the point shifter and the slot state
- in the accumulator, the pipeline and the peak search
- in the front end, the power estimate
- each refiner and the classifier, with one gate each

The enable of a gate is held on while the reset of its domain is asserted.

Synthesis adds gates of the same kit cell in the slice, in place of the
multiplexer in front of each register, for every set of 32 or more registers
that share one load condition. Each added gate drives at most eight registers,
the kit's fanout limit. A gate follows the register's whole load condition,
reset included, so the registers behind it reset as the RTL's do. Synthesis
ties an added gate's scan enable low, and the scan swap connects it to
``scan_en``. The top adds no gates.

Timing
------

The slow corner (1.08 V, 125 C) sets setup and the slow and fast corners both
set hold, with 5% on-chip variation on cells and nets, 0.23 ns of setup and
0.05 ns of hold uncertainty.

.. list-table:: Port budgets of the top in ``func``
   :header-rows: 1

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
   * - ``ch0_`` to ``ch3_``
     - 3.5
     -
   * - ``rec_``
     - 3.8 (``rec_ready``)
     - 3.8
   * - ``ahb_``
     - 9.0
     - 9.0

Minimum delays are 0. In ``shift`` every port has 10 ns each way against the
40 ns clock. Drivers are ``sg13g2_buf_2`` and loads 20 fF. Budgets count from
the mean clock arrival at the port registers.

Every slice port is registered on the slice side, and every path between the
top and a slice runs register to register in one cycle. The slice's port
budgets, its crossings and the flat timing of the hierarchy are checked by the
project's own script.

SRAM timing
~~~~~~~~~~~

Every SRAM output is captured by flops along the pin edge with no logic in
front of them. At the slow corner the 512x64 read takes 6.4 to 6.7 ns, about
6.8 ns with 5% derate, and the capturing scan flop needs about 0.3 ns of
setup. That is 7.1 ns against 7.692 - 0.23 = 7.46 ns, a margin of 0.36 ns.
The 256x64 and 256x32 reads take about 5.2 ns.

The SRAMs' hold on ADDR and DIN at the slow corner is 0.8 to 1.07 ns. A
balanced tree would pay for it with hundreds of hold cells per slice, which
on the updated kit must be buffers, since its delay cells are banned. We
therefore clock all 26 SRAMs early, from a separate branch near the root of
the tree of each level, within the window derived below. That removes the
hold padding and gives each read the same extra room.

Clock tree
~~~~~~~~~~

Both bounds hold at the slow corner in ``func``, on parasitics extracted as
sign-off extracts them: the kit's via resistance and the rules' capacitance
times 1.12. Arrivals are read midway between early and late, since the
derates are symmetric.

The registers of one clock at one level lie within 0.15 ns of each other.
The paths that this bound protects are the direct connections between
registers, the scan links above all, which carry no logic. At the fast
corner a scan flop's clock-to-output with a light load is about 0.14 ns and
its data and scan hold requirements are zero or negative, while the hold
uncertainty is 0.05 ns. Clock arrivals at the fast corner are about 0.43 of
those at the slow corner (a slice's registers' mean is 1.03 ns against
2.40 ns), so a 0.15 ns spread at the slow corner is about 0.065 ns at the fast
one, and a direct connection between the earliest and the latest register
keeps about 0.14 - 0.05 - 0.065 = 0.025 ns of hold slack without a hold
buffer. Scan links join neighbouring flops, whose clock paths part only in
the last stages, so the derates add little there. A wider spread pads these
links with hold buffers, which the flow adds in place of the banned delay
cells, on rows already filled to 66%. On the setup side the bound costs 2%
of the 7.692 ns period.

Each SRAM is clocked 0.7 to 0.9 ns before the registers' mean of its level,
and the flow aims at 0.8 ns:

- The lower bound removes the hold padding at the SRAM inputs. A register
  that drives an SRAM input over a direct wire launches at the registers'
  time plus its clock-to-output of about 0.39 ns and about 0.03 ns of wire,
  and the SRAM, clocked E early, holds its input for up to 1.07 ns after its
  own edge. With 0.05 ns of hold uncertainty that asks
  E >= 1.07 + 0.05 - 0.39 - 0.03 = 0.70 ns.
- The upper bound keeps the logic in front of the SRAM inputs. A path into an
  SRAM input has the period less the setup uncertainty, the earliness and
  the launching flop's clock-to-output, 7.692 - 0.23 - 0.9 - 0.39 = 6.17 ns
  at E = 0.9 ns, before the SRAM's setup, which is negative. The tightest
  such path, the enable of a lane's macro, had 0.45 ns of setup slack with
  its macro 0.75 ns early, so 0.30 ns at the upper bound.
- Between the two, 0.1 ns on either side of the aim covers one trim buffer
  of the memory branch, about 0.08 ns at the slow corner, and the difference
  between the flow's extraction and sign-off's, which read the memories of
  the layouts measured so far up to about 0.02 ns apart.

The early clock leaves the reads more room, not less: the tightest read path
had 0.65 ns of setup slack with the memories about 0.8 ns early.

Floorplan
---------

The slices stand in a row along the south edge of the block, separated by
channels of at most 20 um. The top's own logic and its two 256x32 macros form
a band along the north edge, and a strip of top-level rows under the slices
holds the stream port buffers. Streams enter on the south edge, and AHB-Lite
and the record stream leave on the north edge. The ``clk`` port stands on the
north edge at x = 2,557.92 um, east of the memories. The pins of both levels
(position, layer and size, signal and supply) are those that release 1.3
handed off; each level's pin set in the flow lists them, the floorplan draws
the signal pins from it and fixes them, and the flow check fails a layout
whose pins differ from it.

Slice
~~~~~

A slice is a portrait block whose width is set by its macros. The frame
macros and the accumulator banks are 784.48 um wide and keep their R0 or MX
orientation, so they span the slice, stacked south to north:

.. list-table::
   :header-rows: 1

   * - Row
     - Content
     - Pins face
   * - 1
     - lane 0 macro B (MX)
     - north
   * - 2
     - lane 0 band: ingress, nonlinear unit, lane 0 capture and engine
     -
   * - 3
     - lane 0 macro A (R0)
     - south
   * - 4
     - bank 0 (MX)
     - north
   * - 5
     - accumulator band: arbiters, read-add-write pipelines, peak search,
       slice control
     -
   * - 6
     - bank 1 (R0)
     - south
   * - 7
     - lane 1 macro B (MX)
     - north
   * - 8
     - lane 1 band: lane 1 capture and engine
     -
   * - 9
     - lane 1 macro A (R0)
     - south

Each lane's read, butterfly and write-back loop stays inside its band, between
two pin edges, with bit k of both macros in the same column. Back-to-back
macros abut without pins between them. The macros block Metal1 to Metal4 and
Metal5 runs east and west, so each north-south signal (the stream to lane 1,
each lane's final pass to the accumulator, peaks and configuration to the
north edge, the taps) runs in a side channel on each side of the macro stack.
The channels carry wires only. The registers that retime them stand in the
bands at the channel mouths. Each slice pin sits at a channel end. The stream
pins are at the south ends, and ``pk_``, ``cfg_``, ``tap_``, clock and reset at
the north ends.

The main sizes follow from the macros and the cell area:

- Macro height: four 256x64 macros of 118.78 um and two 512x64 banks of
  191.34 um, 857.8 um in all. Each band starts and ends 4 um from the pin
  edges around it.
- Channels: about 480 nets cross each back-to-back macro pair, where the plan
  counted 250. Each side channel is 86.4 um wide (180 tracks on each of Metal2
  and Metal4), which keeps the plan's ratio of signals to tracks. The first
  36 um of each band in front of a channel stays free of cells, and so do the
  first 12 um in front of each macro pin edge.
- Rows: utilization counts standard cells, with scan, tree and repair cells
  and without fill, over the core less the macros and their halos. The
  floorplan sizes the rows from the synthesized cells, adds what the scan
  flops add and 10% for tree and repair cells (as measured on the routed
  slice), and asks for that area at 66%.
- Width: the macros are 784.48 um wide, so with the channels a slice is at
  least 957.28 um wide, 958.08 um on the grid of two sites. Where the top's
  aspect ratio asks for a wider slice, the macros stay in the middle and a
  strip of rows stands on each side of the stack, outside the channels, for
  its whole height. The channels stay free of cells beside the macros. The
  bands share the rows that the strips leave by the area of their registers.
  The peak search counts into lane 1's band, where the placer puts it by its
  stream pins on the north edge.
- Mouth corners: the channel wires turn into the bands beside each channel
  mouth, so the first 36 um of band rows there, 72 um wide at each macro
  corner, stay free of cells. The legalizer keeps cells out of every
  placement blockage, so the free rows are drawn whole and next to the mouth
  or the pin edge, as deep as the share of the rows that is to stay free.

Top
~~~

Four slices stand in a row along the south edge. They are one slice pitch
apart, which holds a whole number of TopMetal1 strap pitches of about 87 um.
The straps of the top then land on the supply pins of each slice. The strap
pitch is a whole number of sites, and the channel between slices (at least
10.08 um, at most 20 um) takes what the pitch leaves. From south to north the
die holds a port strip of 8 rows (30.24 um), the slices 4 um above it, the
top's own rows 4 um above them, sized like a slice's at 66%, and the two
118.78 um memories along the north edge. The pins of each slice leave its
north edge at the ends of its two channels, and the first 36 um of the top's
rows in front of each channel end stay free of cells, as do the first 12 um in
front of each memory's pin edge.

The outline has an aspect ratio between 1.5:1 and 1.6:1 and is the smallest
die in that range. The height is the larger of what the stack above needs and
the width over 1.6. A wider slice makes a wider and lower die with the same
rows, so the aspect ratio rises with the slice width while the die area grows
slowly, by the channels and halos beside the macros. The floorplan therefore
tries slice widths from the least (958.08 um) upward in steps of two sites
(0.96 um) and takes the first whose die reaches 1.5:1.

Two cell areas show the rule (the floorplan prints these figures on every
run; the first column gives the floorplan the earlier cell area, with the scan
flops of the current netlist):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice cells 755,612 um2
     - Slice cells 552,307 um2
   * - Slice rows needed at 66% (um2)
     - 1,389,337
     - 1,050,495
   * - Top rows needed at 66% (um2)
     - 964,665
     - 965,034
   * - Slice (um)
     - 992.64 x 2,268.00
     - 958.08 x 1,995.84
   * - Strips beside the macros (um, each)
     - 17.68
     - none
   * - Slice pitch, strap pitch, channel (um)
     - 1,008.00, 84.00, 15.36
     - 971.52, 88.32, 13.44
   * - Die (um)
     - 4,016.64 x 2,676.24
     - 3,872.64 x 2,422.98
   * - Aspect ratio
     - 1.501
     - 1.598
   * - Die area (mm2)
     - 10.75
     - 9.38

The first column is the slice with which both levels were first placed. The
second is the RTL after the first area reductions of the slice. Its least
slice already gives 1.598:1, and its routed slice reaches 66.4%. A slice with
fewer cells would give a die over 1.6:1 at the least width, and the height is
then raised to the width over 1.6. The die is well above the planned 6.5 mm2,
because the slices hold about twice the planned cells and the macros and
their channels set the least slice width. Turning the macros (R90) puts a
lane's read and write pins on one long edge and lengthens its loop, and a
2 x 2 arrangement of slices sends two streams and two slices' results over
other slices, so both were rejected.

The outline was frozen with the RTL at commit ``ca8c68b``, and the
specification's limits hold both die areas (1,912,200 um2 for the slice and
9,383,400 um2 for the die). The floorplan still prints the outline that the
rule gives, but places the frozen one, and the bands share the largest row
area that fits the frozen height. The peak search's rank of lines 2 to 4 (see
the accumulator section) added 19,247 um2 of cells after the freeze, which
by the rule would make the slice about 40 um taller and the die pass its
limit. Clock gates added by synthesis, fewer registers and a flow that times
as sign-off extracts keep the cells inside the frozen outline, and the
floorplan check fails a routed slice whose cells fill more than 66.5% of its
rows.

Power grid
----------

In a slice, Metal1 rails feed the rows, Metal5 straps run east and west and
also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps run north and
south. The slice's supply pins are its TopMetal1 straps, and its signals stay
on Metal1 to Metal5. Each rail meets every second TopMetal1 strap of its
supply through a via stack, since each stack takes four east-west tracks from
the column under its strap.

The top uses the same grid in its band, with TopMetal1 straps at the slices'
pitch and offset so that they land on the slices' pins, and its rails meet
every fourth strap of their supply. The top's own cells,
its two macros and the port strip are fed from that grid. Top signals may use
TopMetal1. TopMetal2 belongs to the chip and the block draws nothing on it.

The static IR-drop budget of 3% per rail is shared because the drops of the
two levels add: 1.5% inside a slice and 1.5% for the top. The top's analysis
is fed at assumed TopMetal2 crossing points, which the integration notes
state.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Own macros
   * - lane (each)
     - 11,000
     - 2 x 256x64
   * - slice
     - 27,000
     - 4 x 256x64, 2 x 512x64
   * - top, own
     - 20,000
     - 2 x 256x32
   * - whole block
     - 128,000
     - 26

``LANES`` in the package sets the lanes per slice. Two is the plan. With one,
a slice accumulates a frame every 1,100 cycles instead of every 550.
