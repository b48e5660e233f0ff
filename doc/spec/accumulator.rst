Accumulator and peak search
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator adds every final-pass word of both lanes into the bin power of
its carrier, and at the end of a dwell the peak search reads and clears the
sums, keeps each carrier's bin-0 power and four strongest lines, and sends
them to the top over the ``pk_`` stream.

Banks
^^^^^

The sums of 8 carriers x 256 bins x 32 bits sit in two single-port 512x64
banks (``u_bank0``, ``u_bank1``), two bins to a word. The word of carrier c
and pair k (0..127) holds bin k in [31:0] and bin k + 128 in [63:32], exactly
as the final pass delivers them. Its word address is {c[2:0], k[6:0]}, its bank
is the XOR of those ten bits, and its address within the bank is the word
address shifted right by one, {c, k[6:1]}. Two words whose addresses differ in
one bit are always in different banks.

A read-add-write costs a bank two cycles, a read and a write. The banks work
on a fixed schedule from a phase bit that toggles every cycle: bank 0 reads in
phase 1 cycles and writes in phase 0 cycles, bank 1 the other way round. So
the two banks together take one word per cycle, which is one lane's full
final-pass rate.

Ports
^^^^^

``accumulator`` imports ``uvira_pkg``. The lane ports are packed arrays over
LANES (1 or 2). ``clk`` and ``rst_n`` are the slice's clock and synchronous
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - opens both clock gates in shift
   * - ``fp_valid``
     - in
     - LANES
     - final-pass word valid
   * - ``fp_ready``
     - out
     - LANES
     - word taken when ``fp_valid`` and ``fp_ready`` are 1 in one cycle;
       driven from a flop, 0 in reset and during the post-reset clear
   * - ``fp_carrier``
     - in
     - LANES x 3
     - carrier of the word
   * - ``fp_pair``
     - in
     - LANES x 7
     - pair k of the word
   * - ``fp_power``
     - in
     - LANES x 64
     - \|X\|^2 of bin k in [31:0] and of bin k + 128 in [63:32]
   * - ``fp_last``
     - in
     - LANES
     - last word of the frame
   * - ``acc_shift``
     - in
     - 5
     - right shift of each power before it is added (ACC_SHIFT)
   * - ``mode``
     - in
     - 2
     - mode of the dwell, taken at ``peak_start``
   * - ``dwell_start``
     - in
     - 1
     - pulse: clears the saturation flags
   * - ``dwell_short``
     - in
     - 1
     - dwell ended by the cycle limit or ABORT, for the status words
   * - ``frames``
     - in
     - 8 x 13
     - frame count of carrier c at [13c+12:13c], for the status words
   * - ``peak_start``
     - in
     - 1
     - pulse: start the peak search (ignored while it runs)
   * - ``peak_busy``
     - out
     - 1
     - peak search running, from ``peak_start`` until ``peak_done``
   * - ``peak_done``
     - out
     - 1
     - pulse: the last peak word has been taken by the top
   * - ``clear_busy``
     - out
     - 1
     - post-reset clear running (STATUS.clear_busy), 1 in reset
   * - ``frame_done``
     - out
     - 1
     - pulse: the last word of a frame has been written
   * - ``frame_carrier``
     - out
     - 3
     - carrier of the frame, valid with ``frame_done``
   * - ``sat``
     - out
     - 8
     - saturation flag per carrier, set when a sum of carrier c saturates
   * - ``pk_valid``, ``pk_ready``, ``pk_carrier``, ``pk_index``,
       ``pk_data``, ``pk_last``
     - out, in, out, out, out, out
     - 1, 1, 3, 3, 32, 1
     - peak stream, as at the slice pins

Every output is driven from a flop. ``dwell_short`` and ``frames`` must hold
from ``peak_start`` until ``peak_done``, and ``acc_shift`` must hold while a
dwell accumulates.

Lane queues and arbitration
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane's words enter a two-entry queue. In every cycle one bank
arbitrates, and the queue offers it its oldest word for that bank, which may
overtake an older word for the other bank. Words of one bank, and so all
updates of one word, keep the order in which the lane sent them.

``fp_ready`` is a flop, set when the queue will have a free entry in the next
cycle or when the arbiter will take one of the queue's words in the next
cycle. The next cycle's grant is known one cycle ahead, because it depends
only on what the queues will hold then and on the turn bit of the bank that
arbitrates next, which the current cycle cannot change. The final pass sends the pairs
bitrev8(2m) for m = 0 to 127, whose banks follow the parity of m and often
repeat a bank twice in a row. With the overtaking and this ready the queue
still takes one word per cycle, and a lane alone on the banks does not see
``fp_ready`` low.

When the last word of a frame overtakes an older word of its frame, the older
word takes over the last-word mark, so the frame's last write is always the
one that carries it.

One arbiter grants one read in every cycle, to the bank whose read cycle
follows, so each bank gets a grant every second cycle. Its clients are the
lane queues and the peak search. The post-reset clear owns both banks while
it runs and nobody else is granted. Otherwise:

1. A lane word for the bank is granted before the peak search.
2. When both lanes offer a word to the bank in one arbitration cycle, the
   lane that lost the previous such conflict on this bank wins. After reset
   lane 0 wins first. The other lane keeps its word, and its ``fp_ready``
   falls while its queue is full and not served.
3. The peak search is granted only in a cycle where no lane queue holds a word
   for the bank.

Writes land in the order of the grants, since every read is written back
exactly three cycles later.

Read-add-write pipeline
^^^^^^^^^^^^^^^^^^^^^^^

The banks share one read-add-write pipeline. Its stages hold operations of
the two banks in turn, and one register drives the data pins of both banks,
since only one bank writes in any cycle. For a word granted in cycle t - 1 the
bank works as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - t - 1
     - grant; address and operation registered at the bank's pins
   * - t
     - bank read; the power is shifted right by ACC_SHIFT
   * - t + 1
     - bank output captured in flops with no logic before them
   * - t + 2
     - old sum (captured or forwarded) plus power, saturated; the result is
       registered at the banks' data pins
   * - t + 3
     - bank write
   * - t + 4
     - ``frame_done`` if the word was the last of its frame

The next word of the same bank is read in cycle t + 2, before the write of
cycle t + 3 has landed. If it has the same address, its old sum is taken from
the registered result of the previous word instead of the bank. The pipeline
keeps a copy of the result register from one cycle earlier for this, because
the result register itself holds the other bank's sum by then. A word read in
cycle t + 4 or later sees the write. Forwarding from the one previous word of
the bank is therefore enough, and two updates of one word always leave exactly
the sum of both, whichever lanes they came from and however close together
they come.

Each half of the word is added separately:

- sum = min(sum + (power >> ACC_SHIFT), 2^32 - 1)

When the unclamped sum exceeds 2^32 - 1 the flag ``sat[c]`` of the word's
carrier is set. The flags stay set until ``dwell_start`` clears them, and a
saturation in the same cycle as ``dwell_start`` is kept. With the gain set by
the power estimate a line adds at most 2^20 per frame, so a dwell of 4,096
frames fits and the clamp is only a guard.

``frame_done`` is one cycle high in the cycle after the write of a word with
``fp_last``. Without waiting in the queue or for the bank, that is six cycles
after the word was taken at the ``fp_`` ports. Only one bank writes in any
cycle, so two frames never finish in the same cycle.

Post-reset clear
^^^^^^^^^^^^^^^^

While ``rst_n`` is low the bank enables are held low and both clock gates are
open. ``fp_ready`` and ``pk_valid`` are flops with the synchronous reset, so
they are 0 from the first clock edge that sees ``rst_n`` low. In the first cycle after
release the clear starts and writes zero to address 0 to 511 of both banks,
one address per cycle, so the banks hold zero after 512 cycles whatever they
held before. ``clear_busy`` is 1 from reset until the cycle in which the last
address is written, and lanes are held off by ``fp_ready`` until the cycle
after. A ``peak_start`` during the clear waits for it to end.

Peak search
^^^^^^^^^^^

``peak_start`` is given by the dwell control once the lanes are idle. The
search begins in the next cycle, or when the clear has ended if it still
runs. A word that a lane queue holds is granted before any read of the search
in its bank, so every word taken from a lane before ``peak_start`` is in the
sums the search reads.

The search then reads and clears every word of both banks, one carrier after
the other. Words 2j and 2j + 1 of a carrier (pairs k = 2j and 2j + 1) differ
in one address bit, so they sit at the same address {c, j} of the two banks.
The search reads them as a group. When both words have arrived, one test
unit checks bins 2j - 1 and 2j of the low halves in one cycle and those of the
high halves in the next. The search asks for the next group one cycle after
both reads of a group were granted, so the next words never arrive before the
high halves have been tested, and a group takes three cycles. A carrier takes
65 groups, 195 cycles: j = 0 to 63 and then j = 0 again, which brings bins 0,
1, 128 and 129 back as the neighbours of bins 127, 128, 255 and 0. The first
read of words 0 and 1 leaves them as they were, and each later read writes
zero.

For each carrier the search finds, in the sums P[0..255] of the dwell, the
candidates k that are local maxima, P[k] > P[k-1] and P[k] >= P[k+1] with bin
indices modulo 256. In MODE_ENV only k = 2..127 are candidates, and in MODE_SQ
and MODE_QUAD all k are. Mode 3 is treated as MODE_ENV, as in the nonlinear
unit. Each candidate has a score and a rank:

- score S = P[k] + max(P[k-1], P[k+1]), 33 bits, at least 1
- rank R = S - P[k-2] - P[k+2] in MODE_ENV, but R = S - 2 P[125] at k = 127,
  and R = S in the other modes

Line 1 is the candidate with the highest score. Lines 2 to 4 are the three
other candidates with the highest ranks, in falling order of rank. Of two
equal scores or ranks the lower bin comes first. Every line reports its
score, so in MODE_SQ and MODE_QUAD the four lines are the four highest
scores.

The rank serves the \|x\|^2 dwell. Its continuous part, the self-noise of
the symbols, is a broad hump that peaks near half the symbol rate. At
roll-off 0.2 the symbol-rate line is about as high as the top of the hump
and stands on a background several times lower. The hump's local maxima have
a neighbour of almost their own height, so their scores beat the line's at
every dwell length, while the line is narrow and its bins two away hold only
its background. R takes that background out, and the highest ranks go to
narrow lines.

At k = 127 the bin two above is bin 129, which for the real \|x\|^2 is the
mirror of bin 127, so S - P[125] - P[129] would take a line at bin 127 away
by its own power. The rank there takes the bin below twice. The search lists
the \|x\|^2 line up to about 127.4 bins (8.09 MBd). A line at 127.5 bins
lies half-way between bins 127 and 128, and bin 128 is no candidate.

Line 1 stays the highest score because the classifier reads its value as the
strength of the envelope's variation. Bin 1 is no candidate because a
symbol-rate line there lies below the range the search serves (bins 2 to
about 127.4, Model, line positions), and leaving it out keeps both bins two
away inside the bins the search holds. The non-negative \|x\|^2 alone does
not keep bin 1 below bin 0 in the fixed-point transform, but it rose above
only where P[0] was 4 or less, which ACC_SHIFT 6 removes.

Every P is below 2^32, so S and the background, P[k-2] + P[k+2] or
2 P[125], are at most 2^33 - 2 and R lies in -(2^33 - 3) to 2^33 - 2. The
search stores R + 2^33, which is 3 to 2^34 - 2 in 34 bits and compares
unsigned, and the background is formed in 33 bits before it is taken from
the score. Neither can overflow.

The test unit finds at most one candidate per pair of bins and passes it with
its score and its background to the line list in the next cycle.
The list holds line 1 and lines 2 to 4, each with its rank, score and bin. A
candidate with a higher score than line 1 takes its place and sends the old
line 1 into lines 2 to 4 by its rank, and any other candidate goes there
itself. In MODE_ENV only the low halves hold candidates, and the window of
the test moves only with them. It then holds bins 2j - 4 to 2j - 1 when the
words of pairs 2j and 2j + 1 arrive, and the unit tests bins 2j - 2 and
2j - 1, whose bins two away are all present. In the last group (j = 64) it
takes bin 125 in place of bin 129 as bin 127's bin above, so bin 127's
background is 2 P[125]. That is a choice of word before the adder and adds
no cycle. The search reads the same groups in every mode, so its timing does
not depend on the mode.

The model test ``tests/model/rate_line_tb.sv`` counts how often the
\|x\|^2 dwell's list holds the symbol-rate line (a listed bin within one
bin of the line). Each roll-off has 36 carriers: BPSK, QPSK, 8PSK and 16-QAM
at -3, -15 and -30 dBFS, lines from 16 to 120 bins (1.02 to 7.62 MBd) and
offsets from -4 to +4 bins on fixed low-discrepancy sequences, 30 dB
signal-to-noise ratio, the gain from a one-frame estimate and ACC_SHIFT 6.
The dwells of 64, 256, 1,024 and 4,096 frames are the first frames of one
run. The table gives the carriers, of 36, with the line among the four,
as line 1, and as line 1 or 2, for seeds 1, 2 and 3 at commit c392230, and
the same at commit ab103c6:

.. list-table::
   :header-rows: 1
   :widths: 12 12 25 25 26

   * - Roll-off
     - Frames
     - In the list
     - Line 1
     - Line 1 or 2
   * - 0.2
     - 64
     - 35, 35, 34
     - 2, 2, 2
     - 32, 33, 32
   * - 0.2
     - 256
     - 36, 36, 36
     - 2, 2, 2
     - 36, 36, 35
   * - 0.2
     - 1,024
     - 36, 36, 36
     - 2, 2, 2
     - 35, 35, 36
   * - 0.2
     - 4,096
     - 36, 36, 36
     - 2, 2, 2
     - 36, 36, 36
   * - 0.35
     - 64
     - 36, 36, 36
     - 29, 26, 28
     - 36, 36, 36
   * - 0.35
     - 256 to 4,096
     - 36, 36, 36
     - 30 to 32
     - 36, 36, 36
   * - 0.5
     - 64
     - 36, 36, 36
     - 36, 35, 36
     - 36, 36, 36
   * - 0.5
     - 256 to 4,096
     - 36, 36, 36
     - 36, 36, 36
     - 36, 36, 36

Ranked by score alone (the model of commit 8e09fc7, same test and seeds) the
list held the line at roll-off 0.2 for only 4 to 13 of 36 carriers, and at
0.35 for 31 to 35. The test fails when a figure falls below the least of the
three seeds: at roll-off 0.2, 34, 36, 36 and 36 in the list and 32, 35, 35
and 36 as line 1 or 2 for 64 to 4,096 frames. For lines of 32 bins and up
(29 of the 36 carriers) every seed has the line in the list at every length
and as line 1 or 2 from 256 frames on (28 of 29 at 64 frames).

What remains:

- Line 1 is still the highest score, which at roll-off 0.2 is nearly always
  a maximum of the hump. A rate bin taken from line 1 lies on the symbol
  rate for only 2 of those 36 carriers, so index 0 marks the symbol-rate
  line (Symbol-rate line, below).
- Below the test's 16 bins, at roll-off 0.2, the line sits on the steep
  side of the hump and can be no local maximum at all, which no ranking can
  mend. The test does not cover that range.
- Where the line lies exactly half-way between two bins the listed bin can
  be either of them.

The test also places lines at the top of the range, at 120 bins and at
126.4 to 127.4 bins in steps of 0.1 bin: 12 carriers per position (BPSK,
QPSK, 8PSK and 16-QAM, three each) at roll-off 0.2, offset 1.3 bins,
-15 dBFS and 256 frames. It fails when fewer than 12 are in the list at any
position.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Line (bins)
     - Rank with 2 P[125] at k = 127, seeds 1, 2, 3 (commit ab103c6)
     - Rank with P[129] at k = 127, seed 1 (commit d2c03d0)
   * - 120, 126.4 to 126.6
     - 12, 12, 12
     - 12
   * - 126.7
     - 12, 12, 12
     - 10
   * - 126.8 to 127.2
     - 12, 12, 12
     - 6
   * - 127.3, 127.4
     - 12, 12, 12
     - 12

After a carrier has been searched the search sends its six words and then
moves to the next carrier. The words are those of the peak stream
format in the interface document: index 0 FLOAT24(P[0]) with the bin of
the symbol-rate line at [31:24], index 1 line 1,
indices 2 to 4 lines 2 to 4 by falling rank (the word 0 for a missing
line), index 5 the status
word with ``frames[c]``, ``sat[c]`` and ``dwell_short``. A carrier with
``frames[c]`` = 0 sends 0 for index 0 to 4. ``pk_last`` goes with carrier 7
index 5. FLOAT24 of a score is taken from the exact 33-bit value.

A word that a lane writes during a search is added once. It is reported in
this dwell if its bank grant comes before the search's read of that word and
lands in the next dwell's sum otherwise. The dwell control never starts a
search while frames are in flight, so this only happens in tests.

Symbol-rate line
^^^^^^^^^^^^^^^^

In MODE_ENV, and in mode 3, which is treated as MODE_ENV, index 0 carries
at [31:24] the bin of the symbol-rate line (design review R3.2). With R1
and R2 the ranks of lines 1 and 2, compared as signed values, the field
holds:

- the bin of line 2 when its bin is above line 1's and 2 R2 >= R1
  (equality gives line 2)
- the bin of line 1 otherwise, and also when the carrier has no line 2
- 0 when the carrier has no line

A carrier with ``frames[c]`` = 0 still sends index 0 as the word 0, and in
MODE_SQ and MODE_QUAD the field is 0. The sequencer stores the \|x\|^2
dwell's index 0 in result word 8n + 0, and from there the classifier takes
the census record's coarse symbol-rate bin and REFk_CTRL its default start
bin.

The list holds every rank as R + 2^33 (Peak search), so the search tests
2 (R2 + 2^33) >= (R1 + 2^33) + 2^33 as unsigned values of 35 bits. That is
the same comparison, and neither side can overflow. The bins are held as
their complement, so line 2 lies above line 1 when its held bin is the
smaller. An empty line 2 holds 0 in the list and never passes. The test and the choice of bin lie between
the line list and the output word, and no register is added.

At roll-off 0.2 line 1, the highest score by construction, is nearly
always a maximum of the self-noise hump, while the symbol-rate line is
line 1 or line 2 for 32 to 36 of the 36 carriers of the line position test
(table above). The rank is not sent, so only the slice can tell the two
apart, and its list already holds both ranks. The hump's maxima keep their
background in the bins two away and the narrow line does not, so the line
mostly ranks higher. For low-rate carriers, however, the hump is only a few
bins wide, and its maximum can rank close to the line. Taking line 2 from
half of line 1's rank on removed most of those misses. The hump peaks near
half the symbol rate, so its maxima lie below the line, and line 2 is taken
only above line 1. That keeps a true line 1 where a narrow hump below it
reaches half its rank, as a carrier at roll-off 0.35 or 0.5 with a line
below the test's 16 bins could. On seeds 1 to 13 of the test below the
condition changed no figure. The run record
"Symbol-rate line rule for release 1.2" compares the rules that were tried.

The model test ``tests/model/rate_record_tb.sv`` (file list
``tests/model/rate_record.f``, seeds 1 to 3 in ``make benches``) runs a
census of each of the 36 carriers per roll-off of the line position test,
one census for each dwell length of 64, 256, 1,024 and 4,096 frames, so
that each \|x\|^2 dwell sees the same frames as in that test. It counts the
carriers whose start bin (result word 0 [31:24]) and whose record bin
(result word 7 [15:8]) lie within one bin of the line. Beside them it counts
line 1, and a record bin of line 1 with 0 for class none, the rule that
design review R3.2 replaced. It also checks that the record bin equals
result word 0 [31:24], that this bin is line 1's or line 2's, and that the
x^2 and x^4 dwells send 0 there. The test fails when a count misses its target:

- at roll-off 0.2, at least 30 of 36 at 64 frames and at least 34 of 36
  from 256 frames on, for the start bin and the record
- at roll-off 0.35 and 0.5, at least line 1's count of the same seed and
  length

The targets of 30 and 34 are the lowest counts that seeds 1 to 3 gave at
64 and 256 frames with the plain comparison of ranks, the rule first proposed.
A seed other than those can therefore fall below them with no change in the
design. The test runs seeds 1 to 3, which give, at commit bf3451e:

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Roll-off
     - Frames
     - Start bin and record
     - Line 1
     - Line 1, 0 for none
     - Line 1 or 2
     - Class none
   * - 0.2
     - 64
     - 32, 33, 32
     - 2, 2, 2
     - 0, 0, 0
     - 32, 33, 32
     - 3, 4, 2
   * - 0.2
     - 256
     - 35, 36, 35
     - 2, 2, 2
     - 0, 0, 0
     - 36, 36, 35
     - 5, 3, 4
   * - 0.2
     - 1,024
     - 35, 35, 36
     - 2, 2, 2
     - 0, 0, 0
     - 35, 35, 36
     - 6, 7, 7
   * - 0.2
     - 4,096
     - 36, 36, 36
     - 2, 2, 2
     - 0, 0, 0
     - 36, 36, 36
     - 7, 7, 6
   * - 0.35
     - 64
     - 36, 36, 36
     - 29, 26, 28
     - 26, 24, 25
     - 36, 36, 36
     - 3, 2, 3
   * - 0.35
     - 256
     - 36, 36, 36
     - 30, 31, 30
     - 26, 26, 25
     - 36, 36, 36
     - 4, 5, 5
   * - 0.35
     - 1,024
     - 36, 36, 36
     - 32, 31, 30
     - 27, 24, 25
     - 36, 36, 36
     - 5, 7, 5
   * - 0.35
     - 4,096
     - 36, 36, 36
     - 31, 31, 30
     - 26, 25, 24
     - 36, 36, 36
     - 5, 6, 6
   * - 0.5
     - 64
     - 36, 36, 36
     - 36, 35, 36
     - 33, 31, 33
     - 36, 36, 36
     - 3, 4, 3
   * - 0.5
     - 256
     - 36, 36, 36
     - 36, 36, 36
     - 32, 32, 32
     - 36, 36, 36
     - 4, 4, 4
   * - 0.5
     - 1,024
     - 36, 36, 36
     - 36, 36, 36
     - 30, 31, 30
     - 36, 36, 36
     - 6, 5, 6
   * - 0.5
     - 4,096
     - 36, 36, 36
     - 36, 36, 36
     - 30, 30, 29
     - 36, 36, 36
     - 6, 6, 7

The start bin and the record are one count, since the classifier writes the
rate bin for every class. At roll-off 0.2 they reach the count of line 1 or
2 except at 256 frames on seed 1 (35 of 36). The line 1 record falls below
line 1 because it gives 0 for class none. The test places no line below 16
bins, where the line can be no local maximum (Peak search).

On seeds 4 to 13 the chosen rule met every target on 9 of the 10 seeds.
Seed 8 gave 29 of 36 at roll-off 0.2 and 64 frames, where line 1 or 2 also
holds the line for only 29. The plain comparison of ranks (line 2 when
R2 >= R1) met every target on seeds 1 to 3, but on seeds 4 to 13 only on 5
of the 10, with 28 to 31 of 36 at 64 frames and 33 to 36 at 256 frames.
The factor of two was proposed from seeds 1 to 3 and then compared with the
plain rule on seeds 4 to 13, so those seeds decided between the two rules
and are not held out for the chosen one. At roll-off 0.35 and 0.5 both
rules put the start bin on the line for 36 of 36 on all 13 seeds.

Peak stream
^^^^^^^^^^^

``pk_ready`` is registered at the slice edge, so the slice learns in cycle
t + 1 whether a word offered in cycle t moved. It therefore offers each word
for one cycle and leaves ``pk_valid`` low in the next: if the word did not
move it is offered again one cycle later, and otherwise the next word is
offered. ``pk_valid`` is never high in two cycles in a row, so with
``pk_ready`` held high the stream carries one word every two cycles. The
search's output register holds the word behind the one being offered.
``peak_done`` is high for one cycle, two cycles after the ``pk_last`` word
moved.

With ``pk_ready`` held high and no lane traffic a search takes 1,694 cycles
from ``peak_start`` to ``peak_done`` (measured by the unit bench, seeds 1 to
3 at commit ce382b2), of which
1,560 are the 8 x 65 groups of three cycles. Most of the rest is the six
words per carrier at two cycles each, which the search sends before it reads
the next carrier.

Clock gating
^^^^^^^^^^^^

The queues, the arbiter, the read-add-write pipeline and the clear run on one
gated clock that is open while a lane presents or holds a word, a bank
operation is in flight, the peak search has a request waiting, the clear
runs, or ``rst_n`` is low. The peak search runs on a second gated clock, open from
``peak_start`` until the search is idle again, and while ``rst_n`` is low. The
banks, the ``pk_`` stream, the flags and the ``frame_done`` flop run on the
slice clock.
