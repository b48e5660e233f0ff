Uvira-CSE interface
===================

Uvira-CSE takes four channelizer streams, is configured and read through a
32-bit AHB-Lite slave on the fabric clock, and sends its results as a 64-bit
valid/ready record stream. The top level, ``uvira_cse``, holds four copies of
the slice partition, ``cse_slice``, and the ports of both levels are given
below. The testbench is written from this document, and the function behind
the ports is in the specification.

All widths are in bits. Every port name is given without its index range where
the width column gives it. Signed values are two's complement.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 130 MHz in ``func``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     - AHB clock, 50 MHz in ``func``, unrelated to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asynchronous
   * - ``chs_valid``
     - in
     - 1
     - stream s (s = 0..3) sample valid, one sample per valid cycle of ``clk``
   * - ``chs_tag``
     - in
     - 3
     - carrier tag of the sample
   * - ``chs_i``, ``chs_q``
     - in
     - 12, 12
     - sample, signed
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - only 2 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - bus ready (the multiplexed HREADY of the fabric)
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's ready: 1 in reset and with no transfer open, 0 in
       wait states
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR, from a flop
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, from flops; 0 except in the last cycle of an OKAY read
   * - ``rec_valid``
     - out
     - 1
     - record beat valid, from a flop
   * - ``rec_data``
     - out
     - 64
     - record beat, from flops
   * - ``rec_last``
     - out
     - 1
     - second beat of a record, from a flop
   * - ``rec_ready``
     - in
     - 1
     - receiver accepts; a beat moves when ``rec_valid`` and ``rec_ready``
       are both 1 at a rising edge of ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 20
     - chains 0 to 2 top ``clk`` flops, 3 top ``hclk`` flops, 4 + 4s to
       7 + 4s slice s
   * - ``scan_out``
     - out
     - 20
     - same chains; 0 in the RTL, stitched after placement

The streams are ``ch0_`` to ``ch3_``, and stream s feeds slice ``u_slices``.

Slice ports
-----------

Every slice input is registered at the slice edge and every slice output is
driven from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``; any length of 4 cycles or
       more resets the slice
   * - ``in_valid``, ``in_tag``, ``in_i``, ``in_q``
     - in
     - 1, 3, 12, 12
     - stream: one sample per valid cycle
   * - ``cfg_valid``
     - in
     - 1
     - register request, at most one per cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 6
     - word address in the slice register map
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - read response, in cycle t + 3 for a request at the pins in cycle t
   * - ``cfg_rdata``
     - out
     - 32
     - read data with ``cfg_rvalid``, 0 otherwise
   * - ``pk_valid``
     - out
     - 1
     - peak word valid
   * - ``pk_ready``
     - in
     - 1
     - top accepts; a word moves when ``pk_valid`` and ``pk_ready`` are both 1
       at the pins in one cycle
   * - ``pk_carrier``
     - out
     - 3
     - carrier tag of the word
   * - ``pk_index``
     - out
     - 3
     - 0 bin-0 power and the symbol-rate bin (see Peak words), 1 line of
       highest score, 2 to 4 further lines by falling rank, 5 status
   * - ``pk_data``
     - out
     - 32
     - peak word
   * - ``pk_last``
     - out
     - 1
     - last word of the dwell (carrier 7, index 5)
   * - ``tap_valid``
     - out
     - 2
     - tap k sample valid, one-cycle pulse
   * - ``tap_data``
     - out
     - 32
     - tap k sample at [16k+15:16k], signed, held between pulses
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, 0 in the RTL

While ``rst_n`` is low the slice drops stream samples and ``cfg_`` requests,
holds ``cfg_rvalid``, ``pk_valid`` and ``tap_valid`` low, holds its SRAM
enables low and opens its clock gates. After release it writes zero to both
accumulator banks (512 cycles, STATUS.clear_busy) before any frame is
accumulated.

AHB-Lite transfers
------------------

The slave samples an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1 at a rising edge of ``hclk``. IDLE and BUSY transfers
and unselected cycles get a zero-wait OKAY and have no effect.

An address phase gets ERROR, with no access made, when any of these holds:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0
- the address is not in the register map below
- the core is in reset, as seen by the ``hclk`` side through a two-flop
  synchronizer of the core's ready state.

While ``hresetn`` is low, and from the first ``hclk`` edge of a reset,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0. The synchronized reset of the
slave is released two ``hclk`` edges after ``hresetn`` rises. An address
phase in either of those two cycles is accepted with ``ahb_hreadyout`` 1 like
any other; its data phase has wait states until the slave's transfer state
runs, and then goes on as that of a transfer presented in the first cycle
after the release, with the same ERROR rules.

ERROR takes two cycles as AHB-Lite requires: ``ahb_hreadyout`` 0 with
``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 with ``ahb_hresp`` 1. A cancelled
transfer in the second cycle of an ERROR is taken like any other.

Every other transfer is carried to the core through the crossing and
completes with OKAY after wait states (``ahb_hreadyout`` 0, ``ahb_hresp`` 0).
The data phase starts with at least one wait state. A register access
typically has 7 to 10 wait states. An access to a slice register, the result
table or the peak list waits in addition for its bus or memory. No access
takes more than 32 wait states, except during the 256 ``clk`` cycles after a
core reset in which the result table and the peak list are cleared, when an
access to them waits for the clearing to end. If the
core enters reset while a transfer waits, the transfer ends with ERROR (see
Resets). The next address phase may be presented in the last cycle of a
transfer, and its data phase waits until the crossing is idle again.

Writes to read-only registers are ignored and answered OKAY. Read data of a
write-only field reads as 0. ``ahb_hrdata`` is 0 except in the last cycle of
an OKAY read.

Crossing
~~~~~~~~

One four-phase request-acknowledge handshake carries every transfer between
``hclk`` and ``clk``. The request is a level in ``hclk`` and the acknowledge a
level in ``clk``. Each is reset to 0 only by the reset of its domain. The
``hclk`` side opens a request only while it sees the acknowledge low, loading
the address, direction and write data into payload registers that have no
reset. The ``clk`` side copies these into its payload registers, which also
have no reset, when it sees the request rise, makes the access, loads the
read data into a read-data register with no reset, and raises the acknowledge
one cycle later. It holds the acknowledge until it sees the request fall. The
``hclk`` side takes the read data when it sees the acknowledge, ends the
transfer and drops the request.

The synchronizers that carry the request, the acknowledge and the core's
ready state have no reset, and each side sees the real level of the other.
After a core reset the ``clk`` side holds its ready state (the one the
``hclk`` side samples for the ERROR rule above) low until it has seen, through
a synchronized echo, that the ``hclk`` side knows of the reset, and has then
seen the request low. Only then does it take a request. A request that the
``hclk`` side opened on a stale ready state, before it saw the reset, is
therefore never served. An access that the ``clk`` side has copied always
completes. If the request fell before the access completed, the ``clk`` side
raises no acknowledge for it.

AHB register map
----------------

Addresses are byte addresses. Each register is 32 bits wide. Unlisted bits
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - R
     - 0x4353_4531
     - constant
   * - 0x0004
     - CTRL
     - RW
     - 0x0000_00F0
     - [0] RUN, [1] START (reads 0), [7:4] SLICE_EN
   * - 0x0008
     - STATUS
     - R
     - 0x0000_0000
     - [3:0] slice census busy, [4] any census busy, [31:16] censuses
       completed
   * - 0x000C
     - DWELL_FRAMES
     - RW
     - 0x0000_0040
     - [12:0] frames per carrier per dwell
   * - 0x0010
     - DWELL_CYCLES
     - RW
     - 0x0100_0000
     - [31:0] cycle limit of a dwell
   * - 0x0014
     - SILENCE
     - RW
     - 0x0000_0400
     - [15:0] silence limit of a capture slot
   * - 0x0018
     - LANE_OFFSET
     - RW
     - 0x0000_0226
     - [10:0] lane 1 grid offset
   * - 0x001C
     - ACC_SHIFT
     - RW
     - 0x000B_0606
     - [4:0] \|x\|^2 dwell, [12:8] x^2 dwell, [20:16] x^4 dwell
   * - 0x0020 + 4k
     - THRESHk, k = 0..7
     - RW
     - see below
     - [31:0] classifier threshold k
   * - 0x0040
     - REF0_CTRL
     - RW
     - 0x0000_0000
     - [4:0] carrier, [8] enable, [23:16] start bin, [27:24] tap shift
   * - 0x0044
     - REF0_GAIN
     - RW
     - 0xE915_0A16
     - [4:0], [11:8], [20:16], [31:24] loop gains of refiner 0 (fields in the
       refiner section of the specification)
   * - 0x0048
     - REF0_FREQ
     - R
     - 0x0000_0000
     - [31:0] frequency word of refiner 0
   * - 0x004C
     - REF0_STATUS
     - R
     - 0x0000_0000
     - [0] locked, [31:1] from refiner 0
   * - 0x0050 to 0x005C
     - REF1_CTRL, REF1_GAIN, REF1_FREQ, REF1_STATUS
     - as REF0
     - as REF0
     - as REF0, for refiner 1
   * - 0x0060
     - OVERRUN
     - R/W1C
     - 0x0000_0000
     - [15:0] records overwritten before they were copied, saturating
   * - 0x0064
     - PENDING
     - R
     - 0x0000_0000
     - [n] record of carrier n pending
   * - 0x0080 + 4s
     - FRAME_COUNT[s]
     - R
     - 0x0000_0000
     - slice s FRAME_COUNT
   * - 0x0090 + 4s
     - STALL_COUNT[s]
     - R
     - 0x0000_0000
     - slice s STALL_COUNT
   * - 0x0100 + 4n
     - GAIN[n], n = 0..31
     - RW
     - 0x0000_0000
     - [3:0] gain exponent of carrier n, the slice n / 8 GAIN[n mod 8]
       register
   * - 0x0400 + 4w
     - RESULT[w], w = 0..255
     - R
     - 0 after clearing
     - result table word w
   * - 0x0800 + 4w
     - PEAKS[w], w = 0..255
     - R
     - 0 after clearing
     - peak list word w

Carrier n is slice n / 8, tag n mod 8. Every other address in 0x0000 to
0xFFFF, including 0x0068 to 0x007C, 0x00A0 to 0x00FC, 0x0180 to 0x03FC and
0x0C00 to 0xFFFC, is unmapped and gets ERROR.

Register details
~~~~~~~~~~~~~~~~

CTRL.
  Writing START = 1 starts one census on every slice that is enabled in
  SLICE_EN (the value written in the same write) and not busy. While RUN is
  1, an enabled slice starts a new census as soon as it is idle. SLICE_EN is
  sampled when a slice starts a census. Clearing the bit of a slice lets a
  running census finish. Clearing RUN lets running censuses finish.

STATUS.
  Bit s is 1 from the start of a census on slice s until its records are
  marked pending. Bit 4 is the OR of bits 0 to 3. The count in [31:16] adds 1
  for each slice census completed and wraps at 2^16.

DWELL_FRAMES, DWELL_CYCLES, SILENCE, LANE_OFFSET, ACC_SHIFT.
  The sequencer copies these to the slice before each dwell (see Census), so
  a write applies from the next dwell that is configured after it. The
  slice stores DWELL_FRAMES 0 as 1 and values above 4096 as 4096, while the
  AHB register reads back what was written. The ACC_SHIFT defaults are 6 for
  \|x\|^2 and x^2 and 11 for x^4. At the gain that the power estimate sets, the
  reference model's carriers add up to 2^25.5 per frame to a bin in \|x\|^2 and
  up to 2^30 in x^4. Without a shift a dwell saturates long before 4,096
  frames. The classifier section of the specification derives the defaults.

THRESHk.
  Held for the classifier and passed to it unchanged. The classifier section
  of the specification gives their meaning and derives the reset values:
  THRESH0 0x0000_FFBD, THRESH1 0x0000_0053, THRESH2 0x0000_FF5F, THRESH3
  0x0000_FEA1, THRESH4 0x0000_0082, THRESH5 0x0000_FF77, THRESH6
  0x0000_FEAE, THRESH7 0x0000_FEFD.

REFk_CTRL.
  Carrier [4:0] selects tap k of slice [4:3] with carrier tag [2:0]. Every
  write to REF0_CTRL or REF1_CTRL makes the top write TAP_SEL and TAP_SHIFT of
  all four slices: slice s gets TAP_SEL = {REF1 enable and REF1 slice = s,
  REF1 tag, REF0 enable and REF0 slice = s, REF0 tag} and TAP_SHIFT = REF1
  tap shift at [11:8] and REF0 tap shift at [3:0]. The write then restarts
  refiner k from its start bin: the written [23:16], or when that is 0 the
  carrier's symbol-rate bin, result word 8n + 0 [31:24] as it stands at the
  grant of the top's read of the result table (see Arbitration). A start
  bin of 0 there (no line, no frame or no census) starts the refiner from
  bin 0. The transfer ends OKAY after the slice writes have been issued.

  The tap shift field [27:24] carries the line-to-DC scaling of the tap and is
  set by software from the score of the line it starts from. For the
  symbol-rate line that score is result word 8n + 1 [23:0] when result word
  8n + 1 [31:24] equals result word 8n + 0 [31:24], and otherwise peak list
  word 8n + 6 [23:0], the \|x\|^2 dwell's line 2. The sequencer rewrites
  result words 8n + 0 and 8n + 1 and peak list word 8n + 6 in the \|x\|^2
  dwell of every later census of the slice. Software that sets TAP_SHIFT
  from a line's score should therefore write that line's bin into [23:16] in
  the same write, so that the start bin and the tap shift come from one
  census.

REFk_FREQ, REFk_STATUS.
  Read live from refiner k.

OVERRUN.
  Adds the number of carriers whose record was still pending (not yet copied
  by the record emitter) when their slice completed another census, and
  stops at 0xFFFF. A write clears the bits that are 1 in [15:0] of the write
  data. A write and an increment in the same cycle give (old value with the
  written bits cleared) plus the increment, saturated.

PENDING.
  Bit n is set when carrier n's slice completes a census and cleared when the
  record emitter copies carrier n's record.

FRAME_COUNT[s], STALL_COUNT[s], GAIN[n].
  Reached over slice s's ``cfg_`` bus (slice addresses 0x18, 0x19 and
  0x08 + n mod 8). An ESTIMATE, which the sequencer commands at the start of
  each census, overwrites all eight GAIN registers of its slice.

RESULT[w], PEAKS[w].
  Read through the table arbiter (see Result table and peak list).

Slice register map
------------------

Word addresses on ``cfg_addr``. Unlisted addresses read 0 and ignore writes,
as do the read-only registers.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL / STATUS
     - W / R
     - 0
     - W: [0] DWELL_START, [2:1] MODE, [3] ESTIMATE, [4] ABORT.
       R: [0] dwell_busy, [1] estimate_busy, [2] peak_busy, [3] clear_busy,
       [5:4] current mode
   * - 0x01
     - DWELL_FRAMES
     - RW
     - 64
     - [12:0] frames per carrier per dwell; 0 is stored as 1, above 4096 as
       4096
   * - 0x02
     - DWELL_CYCLES
     - RW
     - 0x0100_0000
     - cycle limit of a dwell
   * - 0x03
     - SILENCE
     - RW
     - 1024
     - [15:0] a capture slot whose carrier delivers no sample for this many
       cycles is released
   * - 0x04
     - LANE_OFFSET
     - RW
     - 550
     - [10:0] lane 1 grid offset
   * - 0x05
     - ACC_SHIFT
     - RW
     - 0
     - [4:0] right shift of \|X\|^2 before accumulation
   * - 0x06
     - TAP_SEL
     - RW
     - 0
     - [2:0] tap 0 carrier, [3] tap 0 enable, [6:4] tap 1 carrier, [7] tap 1
       enable
   * - 0x07
     - TAP_SHIFT
     - RW
     - 0
     - [3:0] tap 0 right shift, [11:8] tap 1 right shift
   * - 0x08 + c
     - GAIN[c]
     - RW
     - 0
     - [3:0] signed gain exponent of carrier c (-8 to 7)
   * - 0x10 + c
     - FRAMES[c]
     - R
     - 0
     - [12:0] frames accumulated for carrier c in the current or last dwell,
       [16] a sum of carrier c saturated
   * - 0x18
     - FRAME_COUNT
     - R
     - 0
     - frames accumulated since reset, both lanes, wrapping
   * - 0x19
     - STALL_COUNT
     - R
     - 0
     - engine cycles lost to capture writes, both lanes, wrapping
   * - 0x1A
     - DWELL_USED
     - R
     - 0
     - cycles taken by the last dwell

MODE is 0 for \|x\|^2, 1 for x^2 and 2 for x^4.

Peak words
----------

FLOAT24(v), for v unsigned of up to 33 bits: if v < 2^18 then e = 0 and m = v,
else e = msb_index(v) - 17 and m = v >> e (truncated). The field is
[23:18] = e and [17:0] = m, standing for about m * 2^e.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Index
     - Word
   * - 0
     - [31:24] symbol-rate bin in MODE 0 and 3, 0 in MODE 1 and 2, [23:0]
       FLOAT24(P[0])
   * - 1 to 4
     - [31:24] bin k, [23:0] FLOAT24(P[k] + max(P[k-1], P[k+1])), bins
       modulo 256; a missing line is the word 0
   * - 5
     - [12:0] frames accumulated, [13] a sum saturated, [14] dwell ended by
       the cycle limit or ABORT, other bits 0

Index 1 is the line of highest score. Indices 2 to 4 are the three other
lines of highest rank, in falling order of rank. In MODE 0 the rank is the
score less P[k-2] + P[k+2], and in MODE 1 and 2 it is the score, so there the
four lines come by falling score. Of two equal scores or ranks the lower bin
comes first. The rank itself is not sent. The specification gives the
candidates and the rank (Accumulator and peak search, Peak search).

In MODE 0, and in MODE 3, which the slice treats as MODE 0, index 0
[31:24] is the symbol-rate bin. With R1 and R2 the ranks of the lines sent
as index 1 and index 2, signed values formed as the specification gives
them (line 1's too, although line 1 is chosen by score), it is:

- the bin of index 2 when index 2 is not the word 0, its bin is above
  index 1's and 2 R2 >= R1 (equality gives index 2)
- the bin of index 1 otherwise, also when index 2 is the word 0
- 0 when index 1 is the word 0, so the carrier has no line

A line bin in MODE 0 is 2 to 127, so 0 never names a line. In MODE 1 and 2
[31:24] is 0, and a carrier with no frame sends index 0 as the word 0 in
every mode.

A slice sends its words in order: carrier 0 indices 0 to 5, then carrier 1, up
to carrier 7 index 5 with ``pk_last``. A carrier with no frame sends index 0
to 4 as 0 and its status word.

Result table and peak list
--------------------------

Both are 256 x 32 single-port memories in the ``clk`` domain. Carrier n
(slice n / 8, tag n mod 8) owns words 8n to 8n + 7 of each.

.. list-table:: Result table, word 8n + k
   :header-rows: 1
   :widths: 8 22 70

   * - k
     - Written by
     - Content
   * - 0
     - sequencer, \|x\|^2 dwell
     - peak word index 0 of the \|x\|^2 dwell: [31:24] symbol-rate bin,
       [23:0] bin-0 power
   * - 1
     - sequencer, \|x\|^2 dwell
     - peak word index 1 of the \|x\|^2 dwell (line 1)
   * - 2
     - sequencer, x^2 dwell
     - peak word index 0 of the x^2 dwell
   * - 3
     - sequencer, x^2 dwell
     - peak word index 1 of the x^2 dwell
   * - 4
     - sequencer, x^4 dwell
     - peak word index 0 of the x^4 dwell
   * - 5
     - sequencer, x^4 dwell
     - peak word index 1 of the x^4 dwell
   * - 6
     - sequencer, after the x^4 dwell
     - [12:0] fewest frames of the three dwells, [13] a sum saturated in any
       of them, [14] any of them ended by the cycle limit or ABORT, [19:16]
       gain exponent after the census's ESTIMATE, other bits 0
   * - 7
     - classifier
     - [2:0] class, [15:8] coarse symbol-rate bin, other bits 0. The bin is
       word 8n + 0 [31:24] for every class, class 0 included.

Classes: 0 none, 1 ASK, 2 BFSK, 3 BPSK, 4 QPSK, 5 8PSK, 6 16-QAM.

The classifier serves 1 to 4 MBd, while the peak search lists the
\|x\|^2 line up to about 8.09 MBd, so a carrier of 4.9 to 7.3 MBd can be
class 0 and still have its symbol-rate line in word 7. The bin of a class 0
record makes no claim that a carrier is present. For noise alone it is the
bin of a noise maximum. Software must read it together with the class and
the frame counts.

.. list-table:: Peak list, word 8n + k
   :header-rows: 1
   :widths: 8 92

   * - k
     - Content
   * - 0 to 5
     - peak word index k of carrier n's latest dwell. After a census that
       is the x^4 dwell, and word 0 [31:24] is 0. Word 0 [31:24] holds the
       symbol-rate bin from the \|x\|^2 dwell's words until the x^2
       dwell's words replace them.
   * - 6
     - peak word index 2 of the \|x\|^2 dwell (its highest-ranked line other
       than line 1), written by the sequencer in the \|x\|^2 dwell
   * - 7
     - 0

Word 6 keeps the \|x\|^2 dwell's line 2 after the census, since no later
dwell writes it. At small roll-off line 1 is nearly always a maximum of the
self-noise hump, and the symbol-rate line is then line 2. Result word
8n + 0 [31:24] names the symbol-rate line, and software reads word 6 for its
score when that bin is not line 1's (see REFk_CTRL).

After a core reset the top writes zero to every word of both memories in the
first 256 ``clk`` cycles after release. The sequencer, the classifier, the
record emitter and AHB wait for the clearing to end.

Arbitration
~~~~~~~~~~~

One arbiter serves both memories with one access per memory per cycle. Its
clients are the four sequencers, the classifier, the record emitter and AHB.
Each memory grants its requesting clients in round-robin order, the client
granted last going last. The record emitter reads a carrier's words 6 and 7 in
two consecutive cycles with nothing between them. A read returns its word as
it stands at its grant: a write granted earlier is seen and one granted later
is not. Every access moves a whole 32-bit word, so a read never returns part
of a write.

Census
------

A census on slice s runs these steps, independently of the other slices:

1. Write slice CTRL = 0x08 (ESTIMATE). Read STATUS until estimate_busy is 0.
   Read GAIN[0] to GAIN[7] of the slice and keep them for the records.
2. For MODE = 0, 1, 2 in turn: write the slice's DWELL_FRAMES, DWELL_CYCLES,
   SILENCE, LANE_OFFSET and ACC_SHIFT (the MODE's field of the AHB ACC_SHIFT
   register) from the AHB registers, then CTRL = 1 | MODE << 1. Take the 48
   peak words of the dwell into the peak list and the result table, and in
   the \|x\|^2 dwell each carrier's index 2 also into peak list word
   8n + 6. Read STATUS until dwell_busy is 0.
3. Write result word 6 of the slice's eight carriers.
4. Ask the classifier to classify the eight carriers of the slice. It writes
   result word 7 of each.
5. Mark the eight records pending and add 1 to STATUS[31:16] and to the
   census number of the slice.

STATUS polls are at least 16 cycles apart. The classifier takes one slice at a
time. Slices that ask together are served in the order slice 0 to 3, starting
after the slice served last.

Record stream
-------------

Each completed census of a slice gives one record per carrier of the slice,
two beats of 64 bits:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Beat
     - Bits
     - Content
   * - 0
     - [63:56]
     - 0xA5, start marker
   * - 0
     - [55:51]
     - carrier n
   * - 0
     - [50:48]
     - class (result word 7 [2:0])
   * - 0
     - [47:40]
     - coarse symbol-rate bin (result word 7 [15:8]): result word 8n + 0
       [31:24] of the census for every class
   * - 0
     - [39:36]
     - gain exponent (result word 6 [19:16])
   * - 0
     - [35]
     - a sum saturated (result word 6 [13])
   * - 0
     - [34]
     - a dwell ended by the cycle limit or ABORT (result word 6 [14])
   * - 0
     - [33]
     - refined frequency valid
   * - 0
     - [32:29]
     - 0
   * - 0
     - [28:16]
     - fewest frames of the three dwells (result word 6 [12:0])
   * - 0
     - [15:0]
     - the slice's census number (censuses the slice completed since reset,
       this one included, wrapping)
   * - 1
     - [63:56]
     - 0x00
   * - 1
     - [55:32]
     - 0
   * - 1
     - [31:0]
     - refined frequency: REFk_FREQ of a refiner k that is enabled, locked
       and set to carrier n (refiner 0 first), else 0

``rec_last`` is 1 with beat 1 and 0 with beat 0. ``rec_valid`` stays 1 from
the first beat until the second has moved, and the record emitter keeps no
gap between the two beats of a record except while ``rec_ready`` is low.

The record emitter scans the carriers in turn, one per cycle, and copies each
pending carrier it reaches. Which carrier of a census comes first is free. It
copies a record, reading result words 6 and 7 together and the refiners' state
in the same cycles, into a holding register of both beats, and clears the
carrier's pending bit, before it raises ``rec_valid``. It does not copy a
carrier of a slice that is between step 3 of its census and the marking of its
records pending, so a copied record never mixes two censuses. The stream
never holds back a census: with ``rec_ready`` low, records wait and censuses
go on.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - both lanes' final passes on one accumulator bank
     - The bank's arbiter takes one lane and stalls the other by
       back-pressure. Each update is added. Saturating addition of
       non-negative terms gives the same sum in either order, and the order
       is free.
   * - back-to-back updates of one accumulator word
     - The read-add-write pipeline forwards the pending sum. The word ends
       with both updates added, as if they were a cycle apart.
   * - capture write against the engine on a frame macro
     - The capture word-pair write goes first and the engine stalls that
       cycle. The stall is counted in STALL_COUNT. The engine access then
       proceeds unchanged.
   * - AHB read against a sequencer, classifier or record emitter access to
       the result table or peak list
     - Round-robin per memory. The read returns the word fully before or
       fully after the write of the other client, as granted. The order is
       free.
   * - REFk_CTRL write with start bin 0 against the sequencer's write of
       result word 8n + 0 in a later census's \|x\|^2 dwell
     - Round-robin on the result table. The refiner starts from word
       8n + 0 [31:24] as it stands at the grant of the top's read, from the
       earlier census or the later one. The order is free. Software that
       writes the start bin avoids this (see REFk_CTRL).
   * - two sequencers on one memory
     - Round-robin. Each write lands whole, on the words of its carrier.
   * - AHB slice register access against the sequencer on one ``cfg_`` bus
     - The two alternate, one request each per cycle when both wait. A GAIN
       write from AHB and an ESTIMATE of the same slice: the one that reaches
       the slice later wins.
   * - AHB write of a dwell setting during a census
     - The order is free. The sequencer takes the value it finds when it
       configures each dwell, and the classifier takes back the ACC_SHIFT
       fields with which the census's dwells were configured.
   * - THRESHk write during a census
     - The classifier uses the values it finds as it classifies each carrier.
       The order is free.
   * - a census completing while its carrier's record waits in the holding
       register
     - The waiting record is sent unchanged. The pending bit is set again and
       a record with the new census follows. No overrun is counted.
   * - a census completing while its carrier's record is still pending (not
       copied)
     - The record carries the new census, the pending bit stays set, and
       OVERRUN adds 1.
   * - OVERRUN write and an overrun in the same cycle
     - The written bits are cleared, then the increment is added.
   * - START written while a slice is busy
     - That slice ignores it, and idle enabled slices start.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and released in their
domain by a two-flop reset synchronizer, which ``test_mode`` bypasses. The
synchronized core reset clears the ``clk`` flops of the top at once and
reaches the slices through a three-stage pipeline whose stages are also
cleared at once. The reset of a slice therefore begins with ``rst_n`` and ends
2 + 3 ``clk`` edges after its release (3 in test mode).

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears every register of the top's ``clk`` domain and the slices: the
       AHB registers return to their reset values, censuses stop, pending
       bits and OVERRUN clear, ``rec_valid`` falls and a record cut by the
       reset is abandoned (the next record starts with its 0xA5 beat). The
       ``clk`` side of the crossing drops its acknowledge. Stream samples are
       dropped. AHB transfers end with ERROR while the ``hclk`` side sees the
       core in reset. After release the result table and peak list are
       cleared (256 cycles) and the slices clear their accumulator banks (512
       cycles).
   * - ``hresetn``
     - Clears the AHB slave and the ``hclk`` side of the crossing, and the
       request falls. The core runs on. An access that the ``clk`` side
       copied before it saw the request fall completes whole, a write
       landing in full, and no acknowledge is raised for it. An access that
       it had not copied is not made. The ``hclk`` payload registers keep
       their contents, and the next transfer completes normally.

Transfers that overlap the start of a core reset end in one of two ways:

- OKAY: the ``hclk`` side saw the acknowledge before it saw the core in
  reset. The access was made before the reset. Read data is the value from
  before the reset. A write landed and was then returned to its reset value
  by the reset.
- ERROR: the ``hclk`` side saw the core in reset first. A write may or may not
  have landed before the reset. In both cases the register holds its reset
  value after it. No access is made after the reset for a request opened before it.

The read-data register of the crossing has no reset and changes only when an
access completes. The ``clk`` side makes no access until it has seen the
request low after its reset. A core reset therefore cannot change the read
data while the ``hclk`` side takes it.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 4 ``clk`` cycles (31 ns in ``func``)
     - The top's flops and the reset pipeline clear at once. A slice needs
       its synchronous reset low at 4 rising edges; the pipeline adds 3
       edges after release (the synchronizer 2 more outside test mode), so
       4 cycles of ``rst_n`` give a slice at least 7. The crossing needs no
       length of its own: the ``clk`` side keeps its ready state low until the
       echo shows that the ``hclk`` side has seen it low, so the ``hclk`` side
       sees every core reset however short.
   * - ``hresetn``
     - 2 ``hclk`` cycles (40 ns in ``func``)
     - The ``hclk`` flops clear at once, and the synchronizer holds them 2
       more edges after release, so the request stays low for at least 3
       ``hclk`` cycles (60 ns, 7 ``clk`` cycles). The ``clk`` side needs 3
       ``clk`` cycles to see it low (two synchronizer stages and its own
       flop), so it cancels any open access or drops its acknowledge before
       the ``hclk`` side can open the next request.

The same lengths hold when both resets are applied together, in either order.
An access in the first ``hclk`` cycle after ``hresetn`` ends is taken
normally. One in the first cycles after ``rst_n`` ends gets ERROR until the
``hclk`` side sees the core ready, about 7 ``clk`` and 3 ``hclk`` cycles after
release when the reset was long enough for the ``hclk`` side to see it, and
up to 4 ``hclk`` cycles more when it was not.

Internal interfaces
-------------------

These ports join the top's units. Widths follow the tables above.

Classifier
~~~~~~~~~~

Instance ``u_classifier`` of module ``classifier``. It gates its own clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, asynchronous clear
   * - ``scan_en``
     - in
     - 1
     - opens the clock gate in shift
   * - ``start``
     - in
     - 1
     - pulse: classify the eight carriers of slice ``slice``
   * - ``slice``
     - in
     - 2
     - slice to classify, held from ``start`` to ``done``
   * - ``thresholds``
     - in
     - 256
     - THRESHk at [32k+31:32k]
   * - ``acc_shift``
     - in
     - 15
     - ACC_SHIFT fields with which the three dwells of slice ``slice`` were
       configured: x^4 at [14:10], x^2 at [9:5], \|x\|^2 at [4:0]
   * - ``done``
     - out
     - 1
     - pulse: word 7 of all eight carriers written
   * - ``tbl_req``
     - out
     - 1
     - result table request, held until granted
   * - ``tbl_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``tbl_addr``
     - out
     - 8
     - result table word
   * - ``tbl_wdata``
     - out
     - 32
     - write data
   * - ``tbl_gnt``
     - in
     - 1
     - the request is taken in this cycle
   * - ``tbl_rvalid``
     - in
     - 1
     - read data valid, 3 cycles after the grant
   * - ``tbl_rdata``
     - in
     - 32
     - read data, 0 without ``tbl_rvalid``

The classifier reads words 0 to 6 and writes only word 7 of carriers
8 ``slice`` to 8 ``slice`` + 7.

Refiner
~~~~~~~

Instances ``u_refiner0`` and ``u_refiner1`` of module ``refiner``. Each gates
its own clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - as for the classifier
   * - ``enable``
     - in
     - 1
     - REFk_CTRL[8]
   * - ``restart``
     - in
     - 1
     - pulse: load ``start_bin`` and acquire again
   * - ``start_bin``
     - in
     - 8
     - starting bin of the symbol-rate line
   * - ``gain``
     - in
     - 32
     - REFk_GAIN
   * - ``tap_valid``
     - in
     - 1
     - tap sample valid, one cycle after the slice's ``tap_valid[k]``
   * - ``tap_data``
     - in
     - 16
     - tap sample, signed, registered from the slice's tap k
   * - ``freq``
     - out
     - 32
     - frequency word, read as REFk_FREQ
   * - ``status``
     - out
     - 32
     - [0] locked, read as REFk_STATUS
