.. ============================================================================
.. spec.rst: tdmr_det specification
.. ============================================================================

=====================================================
tdmr_det: Joint Two-Track Soft Detector Specification
=====================================================

1 Design
========

tdmr_det detects two adjacent tracks of a two-dimensional magnetic recording
read channel together. Two readers straddle the tracks. The block takes both
readers' equalized samples, runs an M-algorithm over pattern-dependent,
noise-predictive branch metrics on the joint bit pair, and sends a 6-bit
log-likelihood ratio (LLR) for every bit of each track to the LDPC decoder.
The SoC places the block twice, once per actuator, between the equalizer
(west) and the decoder (east).

The block is one flat level in ASAP7 on a seven-layer stack (M1 to M7).
det_clk runs at 850 MHz at the slow corner (SS, 0.63 V, 100 C). Within a
sector the block sustains 1.75 joint bit pairs per cycle, which is 2.975 Gb/s
over both tracks. It holds 21 SRAM macros and about 87,000 cells at M = 6,
against the requirements' estimate of 51,000 (section 9). This specification
covers release 1.5, whose base layers are version 0x02 (section 10.1).

The main figures are listed below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Survivors kept per step (M)       6
Candidates per step               24
Block length                      512 steps (448 kept)
Steady-state rate                 1.75 pairs per det_clk cycle
Whole-sector rate (36,000 steps)  1.7494 pairs per cycle
LLR                               6 bits per track, two's complement
det_clk                           1.176 ns (func), 10 ns (shift)
ring_clk                          10 ns
SRAM macros                       8 x 256x32, 1 x 64x256, 12 x 128x64
================================  ==========================================

2 Detection Schedule
====================

2.1 Steps, sectors and blocks
-----------------------------

A step is one bit period. It carries one bit on each track, a[k] on track a
and b[k] on track b (the joint bit pair), and one sample y_r[k] from each
reader r. A sector of W input words has S = 2W steps.

The splitter cuts each sector into blocks of at most 512 steps that overlap by
64 steps. Block b of a sector covers sector steps 448b to 448b + L_b - 1,
where L_b = min(512, S - 448b). Block b exists only if 448b + 32 < S, so it
keeps at least one step. Its first 32 steps are warm-up. It keeps block steps
32 to min(480, L_b) - 1, and any later steps are tail. A sector of 32 steps or
fewer produces no block and no output. A sector's last block has 33 to 480
steps. The block before it has 481 to 512 steps.

Blocks are numbered by a running count n that starts at 0 after det_rst_n and
continues across sectors. Block n runs in context c = n mod 4, which belongs
to lane c mod 2 as its thread c div 2. Inside a block, steps are numbered
k = 0 to L - 1, and the sample before step 0 is taken as 0.

2.2 Contexts and lanes
----------------------

Each lane closes its expand-compare-select (ECS) recursion in two det_clk
cycles and alternates its two threads cycle by cycle. Thread 0 of a lane owns
the even cycles of a free-running parity bit and thread 1 the odd ones, so
each context advances at most one step every two cycles and each lane at most
one step per cycle. A context starts its next block in the first slot after
the last step of the previous one, as soon as that block's buffer is closed.
A slot in which a context does not step is a bubble.

The figures below follow from this schedule and do not depend on M.

============================  =================  =========================
Figure                        Value              Derivation
============================  =================  =========================
Cycles per block per context  1,024              512 steps x 2 cycles
Kept steps per 1,024 cycles   1,792              4 contexts x 448
Steady-state rate             1.75 pairs/cycle   1,792 / 1,024
Bit rate                      2.975 Gb/s         1.75 x 2 tracks x 850 MHz
Input demand                  0.875 words/cycle  1.75 steps per cycle / 2
============================  =================  =========================

2.3 Rate of a whole sector
--------------------------

A sector's first 32 steps are warm-up only and its last block is short, so a
whole sector runs slightly below the steady-state rate. A sector of S steps
has B = ceil((S - 32) / 448) blocks and keeps S - 32 steps. Its blocks take
2 x (512 (B - 1) + L_last) context cycles, plus one flush slot of two
cycles when L_last is 480 or less (section 3.4), shared over four contexts.
For S = 36,000 this gives B = 81, L_last = 160, 35,968 kept steps and
(2 x 41,120 + 2) / 4 = 20,560.5 cycles, so 1.7494 pairs per cycle when
sectors follow back to back.

2.4 Chunks
----------

The steps of a block form chunks of 32: chunk j holds steps 32j to
32j + 31 (fewer in the block's last chunk). Chunk 0 is warm-up and is never
decoded. Chunk 15 of a block of more than 480 steps is tail and is never
decoded. The chunks between them are decoded (section 3.4). Each context also
numbers its chunks with a running count q that continues across blocks, and
that count selects where the chunk's history rows are stored.

3 Units
=======

The RTL has the units listed below, one module per file. Cell counts are in
section 9.

==================================  ============  ==========  ======
Unit                                Module        Clock       Copies
==================================  ============  ==========  ======
Sample splitter and step sequencer  smp_split     det_clk     1
Branch metrics and coefficients     bm_unit       det_clk     2
Expand-compare-select               ecs           det_clk     2
Survivor history and traceback      traceback     det_clk     2
Coefficient loader and table        coef_load     det_clk     1
Register ring node                  ring_node     ring_clk    1
Wrappers                            sram_*,       both
                                    clk_gate,
                                    sync_2ff,
                                    reset_sync
==================================  ============  ==========  ======

3.1 Sample splitter and step sequencer
--------------------------------------

An input beat is one 32-bit word that holds two consecutive steps for both
readers. Beats pass an input register and a four-word buffer. smp_ready is
registered. It is high while that buffer can take two more words, unless a new
sector must wait for its number (below) or for a zone load (section 3.6). Both
holds follow the sector framing at the port, so a sector is open from the
cycle in which its first beat is taken there, also while that beat still waits
in the input register or the buffer.

A sector opens at a beat with smp_first when no sector is open, and closes at
the beat with smp_last (the same beat is allowed). A beat taken while no
sector is open and without smp_first is discarded. smp_first on a beat inside
an open sector is ignored. Each opened sector takes the next value of a 4-bit
sector number, which starts at 0 after det_rst_n, including a sector too short
to give a block. The 7-bit block tag limits a sector to 128 blocks, which is
57,376 steps (448 x 127 + 480). A longer sector has a block 128, whose beats
carry the tags of block 0.

Each context owns two 256x32 buffers, 2c and 2c + 1, used as a ping-pong pair.
Block n uses buffer 2c + ((n div 4) mod 2). Word w of a sector belongs to
block floor(w / 224) and, when w mod 224 is below 32 and w is 224 or more,
also to the block before it. The splitter writes each word to the buffers of
all its blocks in the same cycle, at address w - 224b. It does not take a
word while any buffer that the word needs still holds a block whose steps have
not all been issued. A block opens at its first word and closes when its
256th word is written or its sector closes. At a sector's close, a block of 32
or fewer steps is discarded and its number is given to the next block.

A block is in flight from the cycle in which its first word leaves the buffer
until traceback reports that its last beat has been taken at the port (section
3.5). A discarded block leaves the count when its sector closes. The splitter
counts the blocks in flight of each context and keeps their sector numbers,
oldest first, and holds the input in two cases:

- A word that opens a block is not taken while the block's context has three
  blocks in flight.
- The splitter follows the sector framing at the port as well, ahead of the
  buffer. While no sector is open there, smp_ready is low as long as a block
  in flight carries the next sector number, so the first beat of that sector
  waits at the port. After a beat that opens and closes a sector by itself,
  smp_ready is low for one cycle, because the new number reaches the check
  only then.

The sequencer issues one slot per lane per cycle for the thread that owns the
cycle. A context issues a step when its block is closed and, at the first step
of a chunk, when it holds at most four chunks that are not yet freed by
traceback (section 3.4). Otherwise the slot is a bubble. After the last step
of a block of 480 steps or fewer, the context's next slot is a flush slot.
Each slot carries the descriptor below, and samples y_r[k] and y_r[k-1] of
both readers. Word i of a block holds steps 2i (bits 7:0 for reader 0, 23:16
for reader 1) and 2i + 1 (bits 15:8 and 31:24).

=============  =====  ======================================================
Field          Bits   Meaning
=============  =====  ======================================================
valid          1      a step or a flush slot
flush          1      flush slot: no ECS step, history row L - 1 is formed
thread         1      thread within the lane
first          1      k = 0
last           1      k = L - 1
chunk_start    1      k mod 32 = 0
chunk_end      1      k mod 32 = 31, or k = L - 1
final_kept     1      L is 480 or less
step           9      k (L - 1 in a flush slot)
sector         4      sector number
block          7      block b within its sector
=============  =====  ======================================================

3.2 Branch metrics
------------------

A pattern is p = 8 a[k-1] + 4 b[k-1] + 2 a[k] + b[k]. Bits map to the
amplitudes A = +1 for a = 1 and A = -1 for a = 0, likewise B. For each reader
r the target response holds four signed 8-bit taps, h0a, h1a, h0b and h1b,
which give the noiseless sample and the mean of the previous sample:

::

    m_r(p) = h0a A[k] + h1a A[k-1] + h0b B[k] + h1b B[k-1]
    n_r(p) = h0a A[k-1] + h0b B[k-1]

The predictor table supplies, for each reader r and pattern p, a signed
8-bit tap c, an unsigned 8-bit bias beta and a 2-bit weight shift w. The
branch metric of a pattern on one reader and the joint metric are computed
at full precision:

::

    e          = y_r[k] - m_r(p) - floor(c (y_r[k-1] - n_r(p)) / 16)
    lambda_r(p) = min(255, floor(|e| 2^w / 4) + beta)
    BM(p)      = lambda_0(p) + lambda_1(p)            (9 bits, 0 to 510)

The widths that follow from the 8-bit samples and taps are listed below.

=================  =================  =========
Quantity           Range              Width
=================  =================  =========
m_r(p)             -512 to 512        11 signed
y_r[k-1] - n_r(p)  -384 to 383        10 signed
c (y - n)          -49,024 to 49,152  17 signed
e                  -3,712 to 3,711    13 signed
lambda_r(p)        0 to 255           8
BM(p)              0 to 510           9
=================  =================  =========

Each lane keeps its own register copy of the zone's 1,024 coefficient bits
and of the 64-bit target response. The loader writes the two copies in
different cycles. The metrics depend only on samples and coefficients, so
their pipeline runs ahead of the ECS.

3.3 Expand-compare-select
-------------------------

A survivor i (0 to M - 1) has a 12-bit path metric PM_i, its last bit pair
D_i = 2 a + b, the slot P_i of its parent at the previous step, and a trace
field T_i. Each context keeps its own survivors.

Before step 0 of a block, survivors 0 to 3 take PM = 0 and D = i, survivors 4
and 5 take PM = 1020 (twice the largest joint metric) and D = i mod 4, and P
and T are 0. The first step removes the loaded survivors 4 and 5, because
every candidate from survivors 0 to 3 scores 510 or less.

At each step, candidate j = 4i + d extends survivor i by the new pair d:

::

    C_j = (PM_i + BM(4 D_i + d)) mod 4096

Candidate j beats candidate j' if the 12-bit difference C_j - C_j', read as a
signed number, is negative, or if C_j = C_j' and j < j'. Metrics are compared
only by this sign, so they wrap freely. The spread among candidates is at most
three joint metrics (1,530), below 2,048.

The group of candidate j is its new pair d = j mod 4. A candidate is its
group's best if it beats every other candidate of its group. The ranking puts
the four group bests first:

::

    rank_j = #{ j' : gb(j') = gb(j), j' beats j } + (gb(j) ? 0 : 4)

New survivor r (0 to M - 1) is the candidate with rank r. It takes
PM'_r = C_j, D'_r = j mod 4 and P'_r = j div 4. Its trace field is
T'_r = j div 4 at the first step of a chunk and T_(j div 4) otherwise. Slot 0
therefore always holds the best survivor, and every last bit pair keeps at
least one survivor, so a wrong decision among near ties cannot remove every
path that ends in the correct pair.

**Merge values.** The joint metric depends only on the previous and the new
pair, so the last pair D is the trellis state of a four-state trellis that
holds every path. Slots 0 to 3 always hold the four group bests, one per
state, so each holds the best path into its state. A group best always
descends from one of slots 0 to 3, because an extension of slot 4 to M - 1
trails the extension of its own state's group best by the same joint metric
and with a higher index. The best path through any state at any step
therefore passes through slots 0 to 3 alone, and so do the decided path and
every best competing path. Slots 4 to M - 1 need no record, and P and T are
kept for slots 0 to 3 only, in 2 bits. The decisions and LLRs are therefore
the same for every M of 4 or more, and slots 4 to M - 1 serve only the
ranking of the M-algorithm.

After the ranking, each group best r (slot 0 to 3, group d = D'_r) records
how far behind it the extension of each previous slot i of 0 to 3 reaches
its state:

::

    DELTA_r[i] = clamp(C_(4i+d) - C_r, 0, 2^MW - 1)

The difference is the 12-bit wrapping difference read as signed, and
DELTA_r[P'_r] is 0.

**Window matrix.** Each context keeps a matrix W of 4 x 4 merge values.
W_r[a] is the smallest cost, relative to group best r, of a path that ends
in r's state at the current step and passes through slot a at the last step
of the previous chunk. Such a path reaches r's state from one of the four
previous states, so with sat an addition that saturates at 2^MW - 1:

::

    first step of a chunk:  W'_r[a] = DELTA_r[a]
    other steps:            W'_r[a] = min over i in 0..3 of sat(W_i[a] + DELTA_r[i])

The merge values are not negative, so the saturating additions and minima
give the exact cost wherever it is below 2^MW - 1, and 2^MW - 1 otherwise.
The merge values and the window matrix are formed after the two-cycle loop
from its registers and do not feed it back, so the recursion and its timing
are unchanged.

3.4 Survivor history and traceback
----------------------------------

**Record.** Each step k gives one history row. For each group best r (slots
0 to 3) of step k the row holds its parent P_r, its last pair D_r and its
merge values DELTA_r[0] to DELTA_r[3] of section 3.3. Slots 4 to M - 1 are
not recorded, so a row has 4 (4 + 4 MW) bits. MW is 6 bits up to M = 8 and
4 bits at M = 9. The record widths are listed below.

====  =============  ===========  ============
M     DELTA bits MW  bits/slot    record bits
====  =============  ===========  ============
6     6              28           112
7     6              28           112
8     6              28           112
9     4              20           80
====  =============  ===========  ============

Slot r occupies a field of 4 + 4 MW bits starting at bit r (4 + 4 MW),
holding from its low end P (2 bits), D (a in the upper bit) and DELTA_r[0]
to DELTA_r[3]. At MW = 6 slot r occupies bits [28 r + 27 : 28 r], with P in
its bits 1:0, D in bits 3:2 and DELTA_r[i] in bits [6 i + 9 : 6 i + 4].
Unused row bits are 0. tdmr_pkg derives the layout from MW, and traceback
refuses to elaborate a record wider than 128 bits. The row of step k is
written in the slot of step k + 1, or in the flush slot for a block's last
step, as the schedule of the banks requires.

**Flush.** A block of 480 steps or fewer ends inside a kept chunk, and step
L has no successor. The context's flush slot writes the row of step L - 1
and queues the job for the block's last chunk. The slot does not step the
ECS, so the context's next block starts one slot later.

**Banks.** A lane has three banks of two 128x64 macros each (bits 63:0 and
127:64). Chunk q of a context is stored in bank (q div 2) mod 3 at row
address {thread, q mod 2, k mod 32}, so each context has six chunk slots.
Each cycle a lane writes at most one row, for the thread that owns the cycle,
and reads at most one.

**Decoding.** At the end of chunk j (the step that has chunk_end), the best
survivor's trace field T_0 names the slot at the last step of chunk j - 1
from which it descends. If chunk j - 1 is kept (1 to 14), a decode job is
queued for it, starting at that slot and at its row 31. After a flush slot, a
job is queued for the block's last chunk, starting at slot 0 and row
(L - 1) mod 32. Each job carries a start vector V of four merge values. V[a]
is the cost, relative to the best survivor at the job's start, of the best
path that passes through slot a of the job's first row and ends at the job's
start. With G_s = clamp(PM_s - PM_0, 0, 2^MW - 1):

::

    chunk end:   V[a] = min over s in 0..3 of sat(G_s + W_s[a])
    flush slot:  V[a] = G_a

A job reads its rows from the last to the first, one row per step. With n
the job's slot in row k and a(i), b(i) the bits of D_i, it emits the pair D_n
with two margins, and then moves to the row below:

::

    MA    = min over i in 0..3 with a(i) != a(n) of V[i]
    MB    = min over i in 0..3 with b(i) != b(n) of V[i]
    V'[p] = min over r in 0..3 of sat(V[r] + DELTA_r[p])
    n'    = P_n

A minimum over no slot would be 2^MW - 1, but slots 0 to 3 hold the four
states, so two slots differ from n in each bit. V[n] stays 0 along the
decided path. Every path through slot i of row k carries the bits a(i) and
b(i) at step k, so MA and MB are the exact max-log margins of the four-state
trellis over the block from its first step to the job's start, clamped at
2^MW - 1. The depth from the bit to the job's start is 33 to 64 steps (a
block's last chunk is compared up to its last step). On noisy sectors in the
reference model, every window of 7 steps or more changes fewer than 1% of
the LLRs against a window of 96 steps, and no window of 18 steps or more
changes any (run record "Soft-Output Window"). The chunk structure
therefore gives the update enough depth, and no separate window length is
needed.

A thread reads only in its own cycles, and only when its own write in that
cycle goes to another bank. Decoding normally runs two chunks behind writing.
The cases in which a job's bank is written, one row late at a chunk start or
by the next block while a block's last chunk is decoded, are therefore
delayed rather than lost. A chunk is freed when its job ends. Chunk 0, which
is never decoded, is freed when chunk 1 ends, and chunk 15 of a block of more
than 480 steps when the block ends, but each of these waits until every
earlier chunk of the context has been freed. Frees are therefore released in
chunk order, and the unfreed chunks of a context always occupy consecutive
slots. The sequencer stops a context before it would hold a sixth unfreed
chunk, so no job ever falls more than four chunks behind and no row is
written into a slot that a job still reads.

**Structure.** The backward pass needs the merge values of every slot at
every step between the bit and the job's start, and the decided path is
known only to the job. The row of 112 bits at M = 6 holds them next to P
and D, so one row read per released pair carries everything the backward
pass needs, as the plain traceback did. Each lane releases 0.875 pairs per
cycle at the rate of 1,750 pairs per 1,000 cycles, against at most one read
per cycle, since each single-port bank serves either the write or a read. A
second pass over the rows, as a separate update unit would need, doubles
the reads to 1.75 per cycle per lane and does not fit. The rows of the chunk
that follows the decoded one are not read from the banks. The ECS folds
their merge values into the window matrix as they happen, and the job takes
them in its start vector. The window matrix holds 16 MW bits per context (96
at M = 6) and the job queue 4 MW bits per job.

Both recursions are pipelined per thread. The ECS reads a thread's window
matrix, updates it and writes it back in one cycle, and the other thread's
step follows in the next cycle. The backward pass does the same with a
job's vector, because a thread's reads are at least two cycles apart. Each
recursion takes one MW-bit saturating addition and a minimum of four.

3.5 LLR output
--------------

Each decoded pair becomes two LLRs, with the scales scale_a and scale_b of
the ring's SCALE register (interface specification, section 3.2):

::

    mag_a = min(31, floor(MA scale_a / 2^MW))
    llr_a = a ? -mag_a : mag_a

MA and MB are the margins of the backward pass (section 3.4). A positive LLR
favours a 0 bit. A scale of 32 maps the full margin range onto the full LLR
range. Each lane sends its pairs on its own channel with a tag:
the sector number, the block within the sector and the block step k. Pairs of
one chunk leave in descending step order. The two threads of a lane may
interleave on the channel, and the two channels are independent.

Traceback marks the last beat of each block and reports to the splitter, per
thread, the cycle after that beat is taken at the port. With the holds of
section 3.1, at most twelve blocks are in flight (per context one being
decoded, one running and one buffered), and no sector number is given to a
new sector while an earlier sector with that number still has a beat to come.
The decoder can therefore tell sectors apart by their numbers. Sectors too
short to give a block take a number but hold no block, which is why the
numbers need their own hold.

Neither hold can stop the detector, because each waits only for blocks that
have closed. The block hold waits for earlier blocks of the same context,
which close before a later block of that context opens. The number hold waits
for blocks of the sector sixteen numbers back, which closed at least fifteen
sectors earlier. A closed block runs, is decoded and is sent without further
input, given llr_ready. Neither hold acts in steady state. At the peak input
rate a block opens when the block two before it in its context has issued its
last step, about 1,024 cycles after the block three before it did, and that
block's last chunk is decoded about two chunks (128 cycles) after its last
step. The number hold acts only when sixteen sectors open while one block is
in flight, which takes sectors much shorter than a block.

**Directed cases.** Two streams check the update over the decision depth.
Both run in one sector of 480 steps in zone 6 with scale_a = scale_b = 32.
The zone's table rows 24 and 25 (reader 0) hold the entry 0x0002_0000 and
rows 26 and 27 (reader 1) the entry 0x0003_0000, which is predictor 0, bias
0 and weight shift 2 and 3, so reader 1 counts twice. The target response and
the channel have the taps (h0a, h1a, h0b, h1b) = (32, 32, 0, 0) on reader 0
and (24, -24, 64, 0) on reader 1. The samples are the noiseless channel
output of the bits, with the changes given below. Bits outside the given
ranges are free, and the expected values held for 40 random fills of them in
the model.

=============  ==================  =================================  ===========  ===========
Case           Bits                Samples changed                    llr_a        One-step
                                                                                   margin
=============  ==================  =================================  ===========  ===========
Limit          a = 1 at 298-303    y0[300] = 32, y0[301] = 0,         -16 at 300   0 at 300
                                   y1[300] lowered by 24
Fading lead    a = 1 and b = 1     y0[400] = 36, y0[402] = 0,         -4 at 400,   -31 at 400,
               at 398-404          y1[400] lowered by 24,             -4 at 401    -4 at 401
                                   y1[402] raised by 40
=============  ==================  =================================  ===========  ===========

In the limit case the path with a[300] and a[301] inverted ties with the
decided path at step 301 and loses by 160 at step 302, but the path with
a[300] alone inverted merges at step 301 with a gap of 32, so bit 300 leaves
with a margin of 32. In the fading-lead case the path with a[400] and a[401]
inverted trails by 136 at step 401, which saturates the one-step margin, and
merges at step 402 only 8 behind, so both bits leave with a margin of 8.
These are the exact max-log margins of the 4-state trellis over the whole
sector. Both cases can be sent in the same sector.

3.6 Coefficient loader
----------------------

The predictor table holds 16 zones of four 256-bit rows. Zone z uses rows 4z
to 4z + 3. Entry e = 16 r + p (reader r, pattern p) is in row 4z + e div 8 at
bits [32 (e mod 8) + 31 : 32 (e mod 8)]. An entry holds c in bits 7:0, beta
in bits 15:8 and w in bits 17:16. Bits 31:18 are stored but unused.

The loader serves three commands from the ring node: write a staged row to the
table, read a table row back to the staging register, and load a zone. A zone
load copies the zone's four rows to lane 0 and then to lane 1, copies the
target response and scales, and acknowledges.

Within three cycles of the request reaching det_clk, smp_ready falls, and no
new sector opens until the load has run (section 3.1), so the load cannot be
starved by back-to-back sectors. A sector whose first beat was taken at the port before
then is open, and the load waits for it. The copy starts once no sector is
open at the port, the splitter and the lane pipelines are empty and traceback
has decoded every pair, for eight cycles in a row. Up to nine beats per lane
(eight in the traceback output buffer and one in the port register) may then
still wait at the port, and they carry the old scales. The load is cancelled
if its request falls before copying starts.

A copy that has started always completes, in ten det_clk cycles, whatever
reset acts (section 5.2).

The loader reads the crossing registers on det_clk: ZONE when it takes a
request, STAGE two cycles after it takes WRITE_ROW, and TARGET0, TARGET1 and
SCALE during a copy. A read follows a cycle in which the synchronized request
was high by at most 14 det_clk cycles, so it falls at most 18 det_clk cycles
(21.2 ns) after the ring node last held the request. The node holds the
registers from then on. It stays busy until the acknowledge, which follows the
read, and a det_clk reset neither stops a copy nor raises the acknowledge. A
ring_clk reset that drops the request keeps the node in reset for at least
seven ring_clk cycles (70 ns), which outlasts the read.

3.7 Register ring node
----------------------

The ring passes through the block with one ring_clk register stage and carries
two-beat frames addressed by hop count (interface specification, section 3).
The node holds the zone, the target response, the LLR scales, the 256-bit
staging register, the command and the status. A command runs as a four-phase
request and acknowledge to det_clk. While the request or its synchronized
acknowledge is high the node is busy. Writes to the staging register, zone,
target response, scales or command are then dropped and set the sticky
overrun bit, and a dropped command write also sets the sticky cmd_lost bit
(interface specification, section 3.2). These registers have no reset, so
data that crosses to det_clk stays stable through a reset of either side.
The ID register holds the block code, a version that names the base layers
and a revision that names the metal set (section 10.1).

4 Memories
==========

All 21 macros are the kit's fakeram7 abstracts. Their pins lie on one vertical
edge on M4, and their timing views are typical only, so every figure that
rests on them is an estimate and they carry a 10% derate.

==================  ===============  =====  ======================================
Group               Macro            Count  Access per cycle
==================  ===============  =====  ======================================
Sample buffers      fakeram7_256x32  8      one write (splitter) or one read (lane)
Predictor table     fakeram7_64x256  1      ring write or read, zone-load read
Survivor history    fakeram7_128x64  12     one write or one read per bank
==================  ===============  =====  ======================================

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The two clocks are asynchronous to each other.

========  =====================  ===========  ============  =======================
Clock     Pin                    func period  shift period  Setup / hold uncertainty
========  =====================  ===========  ============  =======================
det_clk   south edge, middle     1.176 ns     10 ns         35 / 8 ps (shift 300 / 8)
ring_clk  north edge             10 ns        10 ns         300 / 8 ps
========  =====================  ===========  ============  =======================

Each crossing is a two-stage synchronizer (the command request and its
acknowledge) or data held stable while the synchronized request or
acknowledge qualifies it. Every crossing path and both reset inputs are
bounded by a maximum delay of one det_clk period with clock latency ignored.

det_clk is distributed by a trunk to ten region trees. The pin drives a
buffer beside it, and that buffer drives one branch buffer for each
region, all of one cell and all placed at the core centre. Each branch
runs on the clock layers, M6 and M7, to its region's root at the centre of
the region's clock sinks. A branch whose straight run from the hub would
cross an SRAM takes a buffer 4 um beyond the SRAM's corner on the root's
side, so that it runs round the SRAM band, where the denser M6 straps
leave few tracks. The router takes one layer range for every clock net,
so the region trees run on M6 and M7 too. The regions follow
the bands of section 6, the middle band in two columns, and each band is
split at the centreline into its lane 0 and lane 1 halves. A register or
clock gate of a lane unit (the splitter lanes, branch metrics, ECS and
traceback) belongs to its lane's half wherever it stands, so that no
register pair of one lane spans two regions.

==================  ====================================================
Region              Contents
==================  ====================================================
west                splitter, sample buffers, west input registers
centre_west         predictor table, coefficient copies, branch metrics
ecs_west, ecs_east  each lane's ECS and the branch-metric products
east                traceback, history banks, output registers
==================  ====================================================

Each root drives two buffers beside it. One heads the tree of the region's
ungated registers and the other drives the region's clock gates directly.
Each clock gate stands at the centre of the registers that it gates and
heads their tree. A gate more than 25 um from the gate head takes its
clock from a head of its own, driven by the root and placed at the centre
of the distant gates within 20 um of the farthest, so that no gate clock
pin hangs at the end of a long wire. The tree builder builds below the
register heads and below each gate. ring_clk's gates, spread over the
north strip, keep a tree above them. The ungated tree and each gate then
take up to six pad buffers at their head, so that every group of
registers in a region arrives with the latest group of that region, and
each branch takes up to five pads ahead of its root, so that every region
arrives with the latest region. ring_clk has the same register and gate
heads below a buffer beside its pin.

The ECS expand gate of each lane is the one exception. Its registers take
stage A from the branch-metric registers, so the gate hangs on the
ecs_west region of its lane, whose root the launching registers share, and
takes the pads that bring its registers' mean arrival nearest the mean
arrival of the branch-metric registers that launch into them.

Each SRAM clock pin is driven by a buffer centred between a VDD and a VSS
M7 strap beside the pin, fed from its region's root by a chain of one to
four buffers, the first beside the root. The chain length is chosen so that the SRAM clock leads, at
FF, the mean arrival of the registers that take its read data by 40 ps.
The lead covers the macro's 50 ps input hold and the 8 ps hold uncertainty,
less the 29 ps minimum clock to output of the scan flop at FF, with the
10 ps margin that hold repair keeps (39 ps, rounded to 40 ps). It costs the
paths into the SRAM 40 ps at FF (about 70 ps at SS) of a full period, and
gives the same to the read path out of it.

5.2 Resets
----------

det_rst_n and ring_rst_n are active low and asynchronous at the pin. Each
passes a two-stage synchronizer and one distribution register in its own
domain, so it acts three clock edges after the pin changes, or four when the
change reaches the first stage inside its setup window. The logic then resets
synchronously. Datapath registers that are written before use have no reset.

A det_clk reset alone ends every sector, block, decode and command on det_clk,
except a zone-load copy that has started. That copy runs on through the reset
and completes, so the lanes never hold part of a zone. smp_ready and llr_valid
are low while the reset lasts. The coefficient and target copies, the scales
and every SRAM keep their contents. A command that the ring node still
requests is executed again after the reset, which is harmless for each
command. The loader ignores the request for 31 det_clk cycles after its reset
ends (36 ns, more than three ring_clk periods). A command that was
acknowledged just before the reset has then been released by the ring node,
so it cannot be executed again and acknowledge the node's next command.
smp_ready stays low over the same 31 cycles and one more, so a zone load that
the node still requests holds the port before a sector can open.

So that a copy can run on through a reset, the copy phases and the lane copy
strobes have no reset. They shift out an unknown power-up state within ten
det_clk cycles of the reset and drive only the table read and the lane copies,
so no control output is unknown after both resets.

A ring_clk reset alone clears the ring node's frame state, request, overrun
and cmd_lost bits and output, and ring frames are ignored while it lasts.
The crossing registers keep their values. The loader sees the request fall.
It cancels a zone load that has not started copying, completes one that has,
and then drops its acknowledge.

Both resets may be asserted together, in any order and overlap. Around a zone
load the lanes then hold the new zone if its copy started before the request
fell, and the old zone otherwise.

The minimum lengths below cover synchronization, a started copy (10 cycles)
and the acknowledge's return before the ring node leaves reset.

==========  =====================  ==============================================
Reset       Minimum low time       Derivation
==========  =====================  ==============================================
det_rst_n   8 det_clk cycles       4 edges to act, 1 cycle to clear, margin
ring_rst_n  8 ring_clk cycles      4 edges to act, then 4 + 10 + 2 det_clk cycles
                                   (18.8 ns) for the loader to see the request
                                   fall, finish a started copy and drop its
                                   acknowledge, before the node's release
==========  =====================  ==============================================

5.3 Modes
---------

The signed-off modes are func and shift. In func, scan_en is held at 0 and
the clocks run at their functional periods. In shift, both clocks run at
100 MHz and scan_en is left free, so the one mode times the shift cycles
(scan_en = 1), the capture cycles (scan_en = 0) and every path from scan_en
to a scan flop's SE pin or a clock gate's test enable. Clock gates are the
kit's integrated gates, with their test enable driven by scan_en. Scan uses
eight chains, chains 0 to 6 on det_clk and chain 7 on ring_clk, balanced
within each domain and stitched in placement order. No chain ends on a
synchronizer's first stage. Chains invert, because the scan flop has only an
inverted output.

scan_en changes only between shift and capture, with both clocks
at the shift period, and capture is not at speed. An edge of scan_en
therefore has one shift period to reach every SE and test enable pin. Its
budget outside the block is 45% of the period against each clock, counted
from that clock's mean arrival at the registers, and the SoC meets both
budgets at once. The time left inside the block is derived below.

==========================  =======  ============================================
Constraint                  Inside   Derivation
==========================  =======  ============================================
shift mode (signed off)     5.2 ns   10 ns less 4.5 ns budget, 300 ps uncertainty
flow, multicycle of 4       4.14 ns  4 x 1.176 ns less 529 ps budget, 35 ps
                                     uncertainty
==========================  =======  ============================================

Each edge of scan_en lies inside both budgets, so the hold check of every
register against its own clock's budget covers it, and the hold checks from
one clock's budget to the other clock's registers are false. Timed from the
other clock's mean arrival, the same edge only gains the offset between the
two trees (ring_clk about 90 ps earlier at SS). The setup checks between the
clocks stay and bound those paths.

The flow's own SDC also leaves scan_en free, but at the functional periods,
so that placement and repair see its paths. The two clocks then have
unrelated periods, whose edges the timer pairs as little as 8 ps apart
although scan_en never changes at those periods, so the setup paths between
the clocks are cut there as well. The paths within det_clk get four det_clk
periods of setup, which leaves less time inside the block than the shift
mode does, so a path that meets the flow also meets sign-off.

6 Floorplan
===========

The outline is a 1.5:1 rectangle with its long side east-west, sized until
RTL freeze from 46% utilization of cells and macros at synthesis. Data flows
west to east, with lane 0 in the north half and lane 1 in the south half,
mirrored about the centerline.

==============  ========  ==================================================
Region          Width     Contents
==============  ========  ==================================================
West band       50 um     splitter beside the west pins; each lane's four
                          sample buffers in face-to-face pairs sharing an
                          8 um pin channel
Center-west     44 um     predictor table on the centerline with a 10 um pin
                          channel facing west; coefficient copies and
                          branch-metric units north and south of it
Middle          the rest  each lane's ECS as one compact cluster
East band       52.5 um   each lane's six history macros in two columns of
                          three facing a 15 um traceback channel; a 4 um
                          column of output registers inside the east edge
North strip     over the  ring node beside the ring pins; staging register
                center    beside the table
==============  ========  ==================================================

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The paths from the sample buffers into the lanes and from the history
banks to the east edge have a register at each end. Groups of spare cells
stand in every region (section 10.4).

7 Power Grid
============

The grid keeps the kit's M1 and M2 rails and adds straps on M6 (horizontal)
and M7 (vertical), alongside signals. The SoC feeds each rail at points on the
M7 straps. The VDD points form a square array of 40.96 um (640 M7 tracks), and
the VSS array is the same shifted by (23.04, 20.48) um. The limit is 2.5% of
0.7 V (17.5 mV) per rail, with each SRAM at 2 mW or more.

7.1 Structure
-------------

The layers of the grid are listed below.

=======  ===========  ============================  ======================================
Layer    Width (um)   Pitch per net (um)            Joins
=======  ===========  ============================  ======================================
M1, M2   0.018        0.54 (every row boundary)     each other along the rail
M5       0.12         2.4, over each SRAM only      the SRAM's M4 supply pins, M6
M6       0.288        3.78 (14 rows), 1.89 in the   rails of its net at every M7 crossing,
                      SRAM bands                    M5 and M7 straps of its net
M7       0.544        5.12, VSS 2.56 east of VDD    rails through stacked vias, M6
=======  ===========  ============================  ======================================

M7 straps stand in pairs every 5.12 um, so every feed point lands on a strap of
its rail. Each M6 strap is centred on a rail of its own net and runs the full
width of the core, over the SRAMs too, so that every M7 strap reaches a feed
point through the mesh. Half the pitch is an odd number of rows (seven), so
the VSS strap half a pitch above a VDD strap lies on a VSS rail. A rail that
runs under an M6 strap of the other net could not reach M7, and a strap wider
than 0.288 um would come within spacing of the other net's via stacks one row
away. Every rail joins each M7 strap of its net that it crosses through a
stack of vias from M2 to M7, two cuts wide at every level but V5, which under an M6
strap of its net lands on that strap. A stack as wide as the strap would
leave an M3 bar across fourteen vertical tracks, beside which a signal's
line end cannot meet the M3 spacing.

The SRAM bands carry a second M6 strap of each net four rows (1.08 um) above
the first. Their corners and pin channels lie farthest from the VSS feed
points, and no candidate bus crosses them.

7.2 Drop budget
---------------

The current per rail is 130 mA: 90.8 mW of the workload estimate at 0.7 V,
of which the 21 SRAMs take 50.9 mW at their Liberty power (2.42 mW each).
Over the 250.07 x 166.59 um core that is 3.1 uA/um2 on average, 1.7 uA/um2
in the logic rows and about 8 uA/um2 over an SRAM. One feed point serves one
40.96 um square, 5.2 mA at the average density. The drop shares below use the
kit's sheet and via resistances (M1 1.27, M2 0.83, M6 0.38, M7 0.40 ohm per
square; 17.2 ohm per V1 to V3 cut, 11.8 per V4 and V5 cut, 8.2 per V6 cut).

=================  ============================================================  =========
Share              Derivation                                                    Drop (mV)
=================  ============================================================  =========
Rail               M1 and M2 in parallel, 28 ohm/um. A rail carries 0.27 um            0.1
                   of rows at twice the logic density (0.92 uA/um) and is
                   joined to M7 every 5.12 um, so i R L^2 / 8
Via stack          M2 to M7 under a 0.544 um strap, two cuts a level and one          0.2
                   at V5, about 40 ohm, carrying 4.7 uA
SRAM grid          3.5 mA through at least 40 M5 to M6 crossings of six V5 cuts        0.3
                   per net, and M5 straps at most 1.9 um long
Straps             resistor mesh of one feed point's square, M7 0.544 um at           12.0
                   5.12 um and M6 0.288 um at 3.78 um, average density, worst
                   offset of the feed point from the M6 straps
Margin             uneven density: SRAM bands, and corners and channels far            4.9
                   from the VSS points
Total                                                                                 17.5
=================  ============================================================  =========

The buffer at each SRAM clock pin (BUFx12f, 16 uW or 23 uA in the workload)
draws the largest current in its channel. Set at the pin, it ended a rail
segment whose one stack of each net stood 4.2 um away, which added 4.5 mV at
that cell (run record clean_second). The clock stage therefore centres each
of these buffers between a VDD and a VSS M7 strap, within 1.3 um of a stack
of both rails.

The strap share sets the widths and the M6 pitch. The same mesh estimate for
other choices is given below. With 0.288 um M7 straps over the ECS the strap
share alone would reach 18 mV, so M7 is 0.544 um over the whole core. An M6
pitch of 2.70 um would gain 2 mV for a third more M6 tracks over the ECS.

==========================  ===============  ===============
M6 pitch per net            M7 0.288 um      M7 0.544 um
==========================  ===============  ===============
none                        42.1 mV          38.8 mV
2.70 um (10 rows)           15.5 mV          10.1 mV
3.78 um (14 rows)           18.2 mV          12.0 mV
4.86 um (18 rows)           20.6 mV          13.7 mV
5.94 um (22 rows)           23.3 mV          15.7 mV
==========================  ===============  ===============

7.3 Routing tracks over the ECS
-------------------------------

The candidate buses of the ECS are wire-bound on M6 and M7. Over the ECS
region (x from 96.16 to 199.73 um, the full core height) the straps take the
tracks listed below. A track is taken where a minimum-width wire on it would
come within the wide-wire spacing (0.072 um) of a strap.

=====  ======  ==============  ==============  =======
Layer  Straps  Tracks taken    Tracks in all   Share
=====  ======  ==============  ==============  =======
M6     88      637             2,603           24.5%
M7     40      440             1,618           27.2%
=====  ======  ==============  ==============  =======

7.4 Line ends and bends
-----------------------

Two rules of the kit's design rule manual need more than the kit's
technology LEF gives the router, and the flow's deck does not measure the
first.

- Tips on M1, M2 and M3 (section "M1-M3 Design Rules", rules S.2 to S.5).
  An edge of 36 nm or less is a tip. A tip keeps 25 nm from a longer edge;
  two tips keep 27 nm apart when both are 24 to 36 nm long, and 31 nm
  otherwise. The kit's end-of-line rule for M2 and M3 counts only edges
  under 25 nm, holds them 18 nm from a side, and only beside a parallel
  edge. The seven-layer technology LEF (flow/stack/cut_stack.tcl) replaces
  it on M2 and M3: an edge up to 36 nm is a line end, 25 nm from any edge
  and 31 nm from another line end. The router does not route M1.
- No bend on M4 to M7 (rules M4.AUX.3 to M7.AUX.3): every shape, merged
  with those that touch it, is a rectangle. An SRAM band's second M6 strap
  of a net (section 7.1) ends at the band's inner edge, x = 52.16 um in the
  west and 199.73 um in the east, except where an M7 strap of its net
  crosses that edge. The strap then runs on to the M7 strap's far edge, so
  that the rail stack under the M7 strap keeps its M6 pad inside the M6
  strap and the crossing gets its cut array. In the west, the VSS straps
  end at 52.448 um.

The project's checks short_gaps and metal_bends hold the final GDS to
both rules over the whole die; sign-off's deck reads a share of its
windows.

8 Timing Budgets
================

Every ECS stage has one period at SS with scan flops, clock gates, 5% OCV and
35 ps of uncertainty, which leaves about 980 ps for logic and wire.

===================  ============  ================================================
Path                 Budget        Plan
===================  ============  ================================================
ECS stage A          1 cycle       12-bit add, broadcast to 23 comparators, compare
ECS stage B          1 cycle       group bests, 23-input count, 24:1 select
SRAM read            1 cycle       derated clock to output, register beside macro
West inputs          706 ps        input registers within 20 um of the pins
East outputs         646 ps        output registers in the east column
Crossings            1.176 ns      maximum delay, hold false
det_clk insertion    350 ps at SS  trunk from the south pin to ten region roots,
                                   trunk and trees on M6 and M7 (section 5.1)
SRAM clock lead      40 ps at FF   chain from the region root (section 5.1)
Register skew        58.8 ps (SS)  spread of register clock arrivals
Clock-path slew      85 ps (SS)    every pin from the clock pins to the sinks
ECO hold margin      4 ps at FF    hold repair on the flow's extraction after route
===================  ============  ================================================

The register skew target is 5% of the period. Setup pays the whole skew on
the worst pair, and 58.8 ps is half of the margin that the ECS stages keep
over their logic estimates. Hold pays it on short paths at FF, where the
skew scales to about 40 ps. A hop with no logic between two flops (a scan
shift) has about 30 ps of clock to output at FF, against 8 ps of hold
uncertainty, about 5 ps of hold time and the 10 ps margin that repair
keeps, so only hops between distant leaves take hold buffers. The input
ports have no minimum delay outside the block and take their hold buffers
in any case, with a repair margin of 20 ps.

The clock-path slew limit applies to every pin of both clock trees, from
the clock pins through the tree buffers, clock gates and SRAM clock
buffers to the register and SRAM clock pins. It is the 60 ps that sign-off
allows at register clock pins at TT, scaled by the SS to TT ratio of the
tree buffers' output rise transition. For BUFx16f and BUFx12f at 50 ps of
input slew and the tree's loads of 16 fF (a typical leaf net) to 46 fF
(the upper nets), the kit's Liberty gives 1.38 to 1.45. The limit takes
1.41, the ratio of BUFx16f (nearly every tree buffer) at 46 fF, and
rounds 60 ps times 1.41 to the nearest 5 ps. At SS a DFFHQNx1 takes about 1.5 ps
more clock to output for every 10 ps of clock slew, while its setup time
falls, so the limit costs a stage less than 4 ps against a 60 ps edge.
A pin whose slew comes from its wire is as slow at FF as at SS, because
the kit has one wire RC, so the limit is held at every corner.

The ECO stage repairs hold on the flow's own extraction of the routed block,
with a margin of 4 ps at FF. On run clean_fifth that extraction and the
sign-off extraction gave the same hold slack at FF, to 0.001 ps, at all
38,531 hold endpoints when both were timed with the flow's constraints. The
sign-off timing of that layout differed from the flow's at 517 endpoints,
all but one on paths from or to a port. The flow read up to 8.0 ps more hold
there (at the ring inputs), and those endpoints keep 19.9 ps of hold or more
at sign-off. The margin therefore covers only what a repaired path loses
once its nets are routed again. In the ECO trial with a 12 ps margin (run
record "ECO Stage on the Routed Block"), a repaired endpoint lost up to
3.0 ps from repair to the extraction of the rerouted block, and an endpoint
beside the edits lost up to 2.1 ps. Rounded up, 4 ps covers both.

9 Size
======

M may be set from 6 to 9, and 6 comes nearest the 51,000 cells that the
requirements estimate. The first synthesis at M = 6 gave 74,803 cells (run
record "First Synthesis and Placement"), so M stays at 6 and the planned size
of the block is about 75,000 cells. Each larger M adds ECS cells, so no
other M was synthesized. The cells of each unit at M = 6 are listed below.

============  ======  ======  ===============================
Unit          Copies  Cells   Planned per copy (architecture)
============  ======  ======  ===============================
bm_unit       2       16,805  5,500 to 11,000
ecs           2       11,492  about 23,000 at M = 8
traceback     2       6,219   1,500
smp_split     1       3,600   2,000
ring_node     1       1,583   2,000
coef_load     1       764     700
Total                 74,803  about 51,000
============  ======  ======  ===============================

The soft-output update of sections 3.3 and 3.4 adds the merge values, the
window matrix and the backward pass. The synthesis of release 1.5 gave
87,249 cells (ecs 16,993 each, traceback 6,683 and 6,623; run record
clean_fourteenth), so the planned size is now about 87,000 cells.

The branch-metric units, with 32 exact 8 x 10 predictor products per step
each, take the largest share. The size limit in the sign-off configuration is
102,000 cells, and synthesis may give 1.5 times that.

10 Spare Cells and Metal Revision
=================================

The block is prepared for a fix after tape-out that changes only the metal
layers. Spare gates and flops stand in groups over every region, unused and
held off by a tie-low, and the ID register carries a revision field that the
metal layers set.

10.1 Metal revision
-------------------

Bits 7:0 of the ID register are the revision field, which names the metal
set, and bits 15:8 are the version, which names the base layers (interface
specification, section 3.2). The version changes only with new base masks,
and a metal-only revision keeps it. Each revision bit has one TIELOx1 and
one TIEHIx1 cell in the ring node, in the generate loop g_revision, and
reads the tie-low, so the first metal set of each base reads revision 0x00.
Release 1.5 has the base layers of version 0x02, and its ID reads
0x7D3E_0200. The cells are u_ring.g_revision[K].u_low and .u_high for
bit K. A metal fix sets a bit by moving its loads from the tie-low net to
the tie-high output beside it, or clears it by moving them back, so every
metal set can carry its own revision number.

Synthesis keeps the sixteen cells (keep attribute) and stops unless all of
them are in the netlist. The floorplan marks them dont_touch before tie
repair, which would otherwise replace each tie-low by new cells at its
loads. After global placement they stand in one row, bit 0 first and each
tie-low beside its tie-high, 4 um inside the north edge at the centre of the
ring pins. Detailed placement legalizes them with the logic around them, so
on release 1.5 bit 1's tie-high and bit 6's tie-low stand in the row above
the others. Every stage from the floorplan to the final one stops if a cell
is missing or has lost its dont_touch, or if a tie-low has lost its loads.

10.2 Mix
--------

The mix follows the fixes that a metal change can be expected to make in
this design: a control term added to or removed from an enable or a
handshake condition, a bit whose sense is inverted, a status or command
bit delayed by a cycle, and a slow or heavily loaded net buffered. The
datapath of the ECS and the branch metrics has no slack for a fix (section
8). Every group holds the cells listed below.

=======  ===================  =====  ============================================
Kind     Master               Count  Fix
=======  ===================  =====  ============================================
nand2    NAND2x1_ASAP7_75t_L  3      gate a condition, AND with an inverter
nor2     NOR2x1_ASAP7_75t_L   3      merge conditions, OR with an inverter
inv      INVx1_ASAP7_75t_L    3      invert a bit or an enable
buf      BUFx2_ASAP7_75t_L    2      drive a long or loaded net, split its load
aoi21    AOI21x1_ASAP7_75t_L  2      add a term to a condition in one stage
oai21    OAI21x1_ASAP7_75t_L  2      add a term to a condition in one stage
xor2     XOR2x1_ASAP7_75t_L   1      conditional inversion, compare or parity
flop     SDFHx1_ASAP7_75t_L   2      a register stage on the region's clock
tielo    TIELOx1_ASAP7_75t_L  1      holds every input of the group low
tiehi    TIEHIx1_ASAP7_75t_L  1      a constant one for a fix
=======  ===================  =====  ============================================

A group is 20 cells and 2.26 um2. The flop is the design's scan flop, so a
used spare flop can join a scan chain in the same change. A fix clocks a
spare flop from a leaf net of its own region. The groups of the ten det_clk
regions therefore serve det_clk fixes, and the two groups of the north strip
serve ring_clk fixes.

10.3 Reach
----------

A fix breaks a net near a register and passes it through a spare, so the
new wire runs from the net to the group and back. Each leg of length L
adds

::

    t = R_d c L + r c L^2 / 2

where R_d is the drive resistance of the spare at SS, and r and c are the
resistance and capacitance of the wire per um. The figures used are listed
below.

====================  ==================  =============================================
Quantity              Value               Source
====================  ==================  =============================================
r                     41.3 ohm/um         mean of M2 (46.2) and M3 (36.3), platform RC
c                     0.169 fF/um         mean of M2 (0.185) and M3 (0.154), platform RC
R_d                   5.1 kohm            rise delay slope of INVx1 and NAND2x1, LVT SS
                                          Liberty, 1.44 to 5.76 fF at 10 ps input slew
Budget, both legs     60 ps               half of the smaller stage margin (below)
====================  ==================  =============================================

The ECS stages keep 135 ps (stage A) and 120 ps (stage B) over their logic
estimates (section 8). Half of the smaller margin is given to register skew,
and the other half, 60 ps, is what a fix may spend on new wire. That gives
30 ps per leg, and the equation gives L = 30.9 um, so the reach D is 30 um.
At 30 um a leg takes 25.9 ps for the drive and 3.1 ps for the wire itself.
The delay of the spare gate is part of the fix's logic and is not in the
budget. The x1 drive also limits the slew, since 30 um of wire is 5.1 fF.

10.4 Groups
-----------

Every register must lie within D, in Manhattan distance, of a spare group.
The places are chosen by scripts/spare_places.tcl (make spare-places) on the
registers of the detailed placement, with the spares left out, by covering
each region's registers within 25 um, which leaves 5 um for the registers
that new groups displace at legalization. Each region also gets at least
one group per 1,500 cells, which raises the ECS regions of the middle band.

The places are read after legalization because global placement can leave
a register over an SRAM, and legalization then moves it past the halo. On
release 1.5 it moved u_split.pair_data[0][16] 9.5 um east, off
u_split.u_buffer_4. No stage after detailed placement moves a register, so
the reach at that stage holds on the final database. The count per region on
the detailed placement of release 1.5 (run clean_fourteenth) is listed
below.

==================  ======  =========  =========  ==========  ======
Region              Cells   Registers  For reach  For weight  Groups
==================  ======  =========  =========  ==========  ======
west_north          6,768   873        6          5           6
west_south          6,677   1,017      6          5           6
centre_west_north   7,819   1,025      8          6           8
centre_west_south   8,037   1,083      8          6           8
ecs_west_north      13,487  1,112      8          9           9
ecs_west_south      12,859  1,155      8          9           9
ecs_east_north      13,028  2,008      8          9           9
ecs_east_south      13,073  1,638      9          9           9
east_north          4,726   1,042      7          4           7
east_south          4,687   1,144      8          4           8
north_strip                 408                               2
Total                                                         81
==================  ======  =========  =========  ==========  ======

The north strip groups stand where most of the 408 ring_clk registers lie,
north of the predictor table and by the west band. The 81 groups hold 1,620
cells and 183.1 um2.

10.5 Flow and checks
--------------------

The groups are created at global placement, after the scan chains are
stitched, each around its place in three rows, and legalized at detailed
placement. Every input of a spare, the flops' CLK, D, SI and SE included,
is on the group's tie-low, so no spare lies on a clock tree or a scan
chain. The gates, the ties and the tie-low nets are dont_touch, which keeps
them through repair, the clock stage and hold repair. The flops are not,
because a dont_touch flop stops the tree builder (ODB-0370). Every stage
from global placement to global route, and the final stage, writes the
table spares.csv (name, master, kind, region, place) into the build folder
and stops if a spare is missing or a gate has lost its dont_touch. A metal
fix takes the nearest free spare of the right kind from the final table.
Every spare is named spare_REGION_gN_KIND_I, and the ties of a group
spare_REGION_gN_tielo and _tiehi.

The checks treat the spares as follows.

======================  ======================================================
Check                   Treatment
======================  ======================================================
check_spares            counts the spares by region and kind against the plan
                        and holds every register within D of a group
Scan shift, floorplan   spare flops are counted apart and must stay off the
                        chains
Flow check              unclocked register pins are allowed on spare flops
                        only
Utilization, reports    spares count as cells and are shown apart
SLVT share              spares are LVT cells and count
Clock checks            spare flops have no clock and are no sinks
Equivalence, RTL        the spares drive nothing, so no compared output or
comparison              register depends on them, and the spare flops, which
                        neither the RTL nor the synthesized netlist has, are
                        not compared
======================  ======================================================

10.6 Release 1.4
----------------

Release 1.4 was a metal-only revision of release 1.3 (ID 0x7D3E_0101). It
added STATUS.cmd_lost from one spare flop and nine spare gates, with that
flop off the scan chains. Release 1.5 builds the same function from its RTL
on new base layers, so the cmd_lost flop is an ordinary register on chain 7.
The metal edit, its RTL and bench patches and its sign-off configuration
are kept in eco/cmd_lost and signoff/tdmr_det_meco.toml as the worked
example of section 10.5's procedure. They apply to the release 1.3 base
only.

11 Open Items
=============

The specification has no open items.
