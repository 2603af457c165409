chaffinch-WGE specification
===========================

Function
--------

chaffinch-WGE computes the filter gradients of convolution layers for a training accelerator
that carries one engine in each of its 32 compute clusters. It reads output gradients dY in FP8
E5M2 and activations X in FP8 E4M3 from the cluster's shared operand buffer and returns the
filter gradient in FP32:

.. math::

   dW[k][c][r][s] = \sum_{n,p,q} dY[n][k][p][q] \cdot
                    X[n][c][p \cdot stride + r - pad][q \cdot stride + s - pad]

An activation whose position lies outside the input image counts as zero.

The sum is a matrix product whose rows are the output channels k, whose columns are the
triples (c, r, s) and whose reduction runs over the steps (n, p, q). Neither operand is
rearranged in memory for it (implicit GEMM). Address generators compute the address of every
operand word from its indices, and a padding position is recognized from its indices and never
read.

The reduction is cut into eight slices, one for each of eight identical tiles (split-K). All
tiles work on the same output block at the same time, each on its own slice. Their partial sums
are added along a merge chain that runs east to west through the tiles. A reduction longer than
eight slices is covered in several passes, and the partial sums between passes are kept in four
SRAMs in the top. Finished blocks leave on a 128-bit valid/ready stream. The engine is
configured and started over AXI4-Lite on a clock of half the core frequency.

A tile with LANES lanes performs 4 x LANES multiply-accumulates per cycle on a block of
4 x LANES outputs. LANES is 4, so a tile performs 16 and the engine 128 multiply-accumulates
per cycle. At the default slice of 256 reduction steps the engine retires one 16-word block every
256 cycles.

Every result is bit-exact against the reference model (``model/wge_model.py``), including
rounding, signed zeros and the NaN pattern.

The engine is hardened in ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C) as two levels.
The tile ``wge_tile`` is hardened once and placed eight times (``u_tile0`` to ``u_tile7``). The
top ``wge`` holds the tile row, the four SRAMs (``u_sram0`` to ``u_sram3``) and its own logic.

Operand format and work units
-----------------------------

Both tensors are held in the operand buffer as 64-bit words with the batch innermost, in groups
of eight images. One word holds one channel at one spatial position for the eight images of
batch group g, image 8g + i in byte i. An output-gradient word is addressed by (k, p, q, g) and
an activation word by (c, h, w, g):

.. math::

   A_{dY}(k,p,q,g) = (\mathrm{DY\_BASE} + k \cdot \mathrm{DY\_STRIDE\_K}
                     + p \cdot \mathrm{DY\_STRIDE\_P} + q \cdot \mathrm{DY\_STRIDE\_Q}
                     + g \cdot \mathrm{DY\_STRIDE\_G}) \;\mathrm{mod}\; 2^{24}

   A_{X}(c,h,w,g) = (\mathrm{X\_BASE} + c \cdot \mathrm{X\_STRIDE\_C}
                    + h \cdot \mathrm{X\_STRIDE\_H} + w \cdot \mathrm{X\_STRIDE\_W}
                    + g \cdot \mathrm{X\_STRIDE\_G}) \;\mathrm{mod}\; 2^{24}

The bases and strides are configuration registers, so the layout of the buffer is free apart
from the eight images inside a word. A batch that is not a multiple of eight is padded with zero
images by the producer.

.. list-table:: Work units
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Definition
   * - reduction step
     - One image n at one output position (p, q).
   * - group
     - One batch group at one output position, which is eight steps. A tile receives a group as
       eight feed words, of which 4 + LANES carry operands.
   * - output block
     - Four output channels by LANES input channels at one filter tap (r, s), which is
       4 x LANES FP32 words.
   * - slice
     - The groups that one tile reduces for one block in one pass, SL groups with SL from 1 to 32
       (32 groups are 256 steps).
   * - pass
     - One slice in every tile for every block of the job, which covers 8 x SL groups of the
       reduction.
   * - job
     - NB blocks (at most 256), reduced over as many passes as the reduction needs.

Job order
---------

Blocks
^^^^^^

A job has KB blocks of four output channels, CB blocks of LANES input channels and an R x S
filter, so NB = KB x CB x R x S. Block b = ((kb x CB + cb) x R + r) x S + s, with s innermost,
covers output channels k0 = 4 kb to k0 + 3 and input channels c0 = LANES x cb to
c0 + LANES - 1 at tap (r, s).

Reduction and passes
^^^^^^^^^^^^^^^^^^^^

The reduction has G = NG x P x Q groups, numbered with the batch group innermost. Group γ is at
g = γ mod NG, q = ⌊γ / NG⌋ mod Q and p = ⌊γ / (NG x Q)⌋. A pass covers 8 x SL groups, and
the job takes ⌈G / (8 x SL)⌉ passes. In pass π, tile t reduces the groups

.. math::

   \gamma = 8 \cdot SL \cdot \pi + SL \cdot t + j, \qquad j = 0, 1, \ldots, SL - 1

in increasing j. A group with γ ≥ G is a zero group. All its words are zero and none of them is
read, so in the last pass a tile may reduce zero groups only.

The passes run in order, and every pass runs the blocks in order b = 0 to NB - 1. The eight
tiles reduce their slices of one block together.

Words of a group
^^^^^^^^^^^^^^^^

For one group a tile receives eight feed words, one a cycle, in this order:

#. Words 0 to 3 are the output gradients dY at (k0 + i, p, q, g) for i = 0 to 3.
#. Words 4 to 3 + LANES are the activations X at (c0 + i - 4, h, w, g), with
   h = p x stride + r - pad and w = q x stride + s - pad.
#. At three lanes, word 7 is never read.

h and w are exact signed integers. An activation word with h outside [0, H) or w outside
[0, W) is padding. It is not read and the tile receives a zero word in its place. Request i of a
group carries word i of the groups of all eight tiles.

Accumulation
^^^^^^^^^^^^

A tile computes a group in eight cycles u = 0 to 7, with half = ⌊u / 4⌋ and row = u mod 4. In
cycle u, lane j forms the four products of byte 4 x half + m of dY(k0 + row) and byte
4 x half + m of X(c0 + j), for m = 0 to 3, adds them into a lane sum and adds the lane sum to
accumulator acc[row][j]. Every accumulator thus takes two lane sums a group, half 0 first, and
the groups in slice order. The accumulators start at +0 for every block in every tile.

Merge order
^^^^^^^^^^^

With Pt the partial of tile t for one output word, the merged word of a pass is

.. math::

   M = P_0 + (P_1 + (P_2 + (P_3 + (P_4 + (P_5 + (P_6 + P_7))))))

Each + is an FP32 add whose first operand is the tile's own partial. Tile 7 passes P7 unchanged.
Since every tile waits for its own slice before it adds, the result is bitwise repeatable.

Pass order
^^^^^^^^^^

The partial after pass 0 is S = M. After every later pass it is S = S_old + M, an FP32 add with
the old partial as first operand. The sums of the last pass are the results. A job with one pass
returns M and does not use the SRAMs.

Word w = 4 x lane + row of a block holds dW[k0 + row][c0 + lane][r][s]. The drain banks, the
merge chain and the SRAMs carry the words in this order, and SRAM j holds words 4j to 4j + 3 of
block b in row b (word 4j + i in bits [32i+31:32i]). The result stream is specified in the
interface specification.

Top units
---------

.. list-table:: Units of ``wge``
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Function
   * - ctrl
     - AXI4-Lite slave, configuration and status registers on ``ctrl_clk``, start and event
       handshakes, ``ctrl_irq``.
   * - sched
     - Job sequencer over passes and blocks, setup after a start, block issue throttle.
   * - agen (x8)
     - One address generator for each feed slot. Slice walk, stride and padding, zero groups,
       24-bit word addresses.
   * - opreq
     - Request register, credit counter, order queue of issued requests.
   * - opret
     - Return steering, zero insertion for unread slots, the 512-bit feed register that drives
       ``u_tile0``.
   * - passacc
     - Merge input from ``u_tile0``, read-modify-write of the SRAMs, FP32 pass adder.
   * - outbuf
     - Result FIFO of two blocks and the 128-bit result stream.
   * - sram (x4)
     - ``fakeram_256x128`` behind the wrapper ``wge_sram``.

ctrl
^^^^

ctrl holds the AXI4-Lite slave and the registers on ``ctrl_clk``. A write of START raises a
start request, a level that ctrl holds until the core answers with accepted or refused. In the
cycle in which the core accepts a start it copies every configuration register into core-clock
registers, and it runs the job from this copy alone. ctrl receives the core's done event
through a level handshake, sets the status bits and drives ``ctrl_irq``. It sets ABORTED when it
sees the core's reset register low while BUSY is set.

sched
^^^^^

When sched takes a start request it copies the configuration and runs a setup phase of
eighteen multiplications, one after another in a shift-and-add unit. The first three form the
block count NB, and the start is answered as soon as NB is known. The others form the address
steps and limits of the walk. A multiplication takes two cycles plus one for each bit of its
factor. B is the total bit length of the eighteen factors, which are CB, R, S, P, Q, LANES,
NG - 1 four times, Q - 1 twice, the stride four times and the pad twice. sched then walks
7 x SL groups, one a cycle, to find the first group of the slices of tiles 1 to 7. The first
request reaches the pins 40 + B + 7 x SL cycles after the core cycle in which sched took the
start. sched takes the start in the core cycle that follows the edge at which the START write
takes effect (idle core), so the first request comes 41 + B + 7 x SL core cycles after that
edge. For a job that can be accepted at four lanes, B lies between 12 and 102, so the setup
takes 52 + 7 x SL to 142 + 7 x SL cycles (300 in the workload case and at most 366 at 32 groups
a slice). The walk to the next pass's slice starts covers 8 x SL groups. It runs while the last
block of a pass is issued and ends before that block's last request, so it costs no cycle at
full rate.

sched runs the passes and blocks in order and issues 8 x SL requests for each block. It holds
back the first request of a block while either of these conditions holds:

* For block b + 2, the merged result of block b has not yet fully reached passacc. This keeps
  every tile at two finished blocks or fewer.
* In the last pass, outbuf has no free space for a whole block. sched reserves the space before
  the block's first request.

A block's next pass does not wait for the row writes of the previous pass, even in a job of one
block, because passacc reads each SRAM after the previous block's write to it (SRAMs and drain
buffer).

agen
^^^^

Address generator t serves feed slot t, which is tile t's slot. It walks tile t's slice with
counters and incremental offsets, with no multiplier in the per-cycle path, and gives for every
word of a group a 24-bit word address and a read bit. The read bit is 0 for a padding activation,
for every word of a zero group and for word 7 at three lanes, and the address of an unread slot
is 0. The eight generators walk their slices in lockstep, so at full rate the engine issues one
request of eight addresses a cycle, and the eight tiles start and finish each block one cycle
apart.

opreq
^^^^^

opreq holds the request register that drives the ``opreq_*`` pins, the credit counter and the
order queue. A request is issued only when the counter holds a credit and the queue has a free
entry. Issuing takes one credit and writes the request's read mask and block-end mark into the
queue. The counter is 6 bits wide and starts at zero after a core reset. The queue has 32
entries.

opret
^^^^^

For every return beat opret removes the oldest entry from the order queue, replaces every slot
whose mask bit is 0 by a zero word and loads the result, with the entry's block-end mark, into
the feed register. Every request gets exactly one beat and the engine makes no beat of its own,
so the feed never has two beats for one cycle and needs no alignment buffer. The tiles take every
feed beat, and sched's throttle guarantees that they can.

passacc
^^^^^^^

passacc takes the merged words from ``u_tile0``, one word a cycle with a block-end mark. In the
first pass of a job with several passes it writes every block to the SRAMs without reading them.
In every later pass it reads SRAM j's row b when word 4j of block b arrives, adds each new word
to its old partial (old + new) and writes the row back once its four sums are done. In the last
pass the sums go to outbuf and nothing is written back. A job with one pass sends the merged
words straight to outbuf. The row registers of each SRAM pair build the 128-bit row write from
the word stream and return the old partial one word at a time.

outbuf
^^^^^^

outbuf is a FIFO of two blocks (2 x 4 x LANES words). It sends each block as LANES beats of four
words and marks the last beat with ``res_last``.

sram
^^^^

Each SRAM is a ``fakeram_256x128`` macro, 256 rows of 128 bits, behind ``wge_sram``. Its read
data appears in the cycle after the read and is undefined after a cycle without ``ce_in``, so the
row registers capture it in that cycle. ``test_mode`` holds ``ce_in`` and ``we_in`` low. At three
lanes SRAM 3 is unused.

Tile units
----------

.. list-table:: Units of ``wge_tile``
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Function
   * - feed
     - Feed-through register (512 data bits, valid, block end), slot select by the tile index,
       staging of two groups, reset register and index register.
   * - mul
     - 4 x LANES exact FP8 multipliers (E5M2 by E4M3).
   * - lane (x LANES)
     - Sum of four exact products aligned to the largest exponent, FP32 accumulate adder with
       four rows interleaved.
   * - drain
     - Two banks of one block each (4 x LANES words a bank).
   * - merge
     - Merge input and output registers and the FP32 merge adder.

feed
^^^^

The feed register is loaded every cycle near the west edge and drives ``feed_out_*``, so the feed
moves one tile east per cycle. The clock of its data bits is gated by valid. The tile takes its
own 64-bit slot, chosen by its index register, and stages the words of a group in one of two
banks. A group is always eight beats, and at three lanes the tile drops the eighth. A full bank
is computed over eight cycles once the previous group is done, while the next group fills the
other bank. Words of a group may arrive with gaps, and the word count restarts after every
block-end mark and after reset. The reset register passes ``rst_in_n`` to
``rst_out_n`` and resets the tile. The index register loads ``index_in`` every cycle and
``index_out`` is its value plus one, so tile t's index register holds t.

mul and lane
^^^^^^^^^^^^

Each lane owns four exact multipliers. Lane j holds output column c0 + j. In every cycle of a
group it forms the lane sum of four products of one output row and adds it to that row's
accumulator. The accumulate adder has exactly four pipeline stages in its loop, so the four rows
circulate in it and each accumulator is updated every fourth cycle. A group takes eight cycles
(two halves of four steps, times four rows).

drain
^^^^^

After the last group of a block the 4 x LANES accumulators are copied into the free bank in word
order w = 4 x lane + row, and the next block starts at once. A bank is freed when its last word
has been merged.

merge
^^^^^

The merge input register sits near the east edge and the merge output register near the west
edge. Tile 7 (index 7) sends its drained words unchanged, one a cycle, as soon as its bank is
full. If the bank is full before the previous block's last word has left, the first word
follows that word after one idle cycle. Every other tile adds its own word to each incoming word (own + incoming) and sends the
sum west, so a block's words travel in consecutive cycles. A word takes four cycles from the
merge input register to the merge output register, the architecture's limit. The merge input
register takes the pins before any logic, and the word count, the bank release and the read of
the own word follow it. Since a tile's feed arrives one cycle before its east neighbour's, a
tile finishes its slice one cycle earlier, and its own word is ready when the incoming word
arrives. An assertion in ``wge_merge`` checks this rule.

Adders
^^^^^^

The accumulate adder, the merge adder and the pass adder are dual-path adders with leading-zero
anticipation and rounding by selection between sum and sum + 1, as described in "On the Design of
Floating-Point Units for Interval Arithmetic", section 2.2.2. The far path serves effective
additions and exponent differences above one, and the near path serves effective subtractions
with an exponent difference of zero or one, where the leading-zero anticipation runs in parallel
with the subtraction. The interval arithmetic of that document does not apply. The accumulate
adder takes the lane sum as a second operand of full width (see below), and the merge and pass
adders are one module, ``wge_fp32_add``.

Pipeline
--------

The figures below are read from the RTL, and the end-to-end figures were also measured in
simulations of the testbench. A limit is the architecture's, except that of the pass adder,
which is derived under Sizes and margins.

.. list-table:: Stage latencies in core cycles
   :header-rows: 1
   :widths: 22 30 30 8 10

   * - Stage
     - From
     - To
     - Cycles
     - Limit
   * - credit input
     - ``opreq_credit`` at the pins
     - first request it can back, at the pins
     - 3
     -
   * - return
     - ``opret_*`` at the pins
     - top feed register
     - 1
     -
   * - feed chain, first hop
     - top feed register
     - ``u_tile0`` feed register
     - 1
     -
   * - feed chain
     - top feed register
     - ``u_tile7`` feed register
     - 8
     - 9
   * - staging
     - last word of a group in the tile's feed register
     - first row of the group in the operand register
     - 3 to 6
     -
   * - group
     - first row of a group in the operand register
     - first row of the next group
     - 8
     -
   * - multiply
     - operand register
     - product register
     - 1
     -
   * - align and add
     - product register
     - lane sum register
     - 4
     -
   * - accumulate loop
     - lane sum register
     - accumulator
     - 4
     - exactly 4
   * - drain
     - final accumulator of a row
     - drain bank
     - 1
     -
   * - merge send (tile 7)
     - drain bank full, after the previous block's last word has left
     - first word in the merge output register
     - 5
     -
   * - merge channel
     - merge output register of tile t + 1
     - merge input register of tile t
     - 1
     -
   * - merge hop
     - merge input register
     - merge output register
     - 4
     - 4
   * - merge adder
     - own and incoming word
     - sum in the merge output register
     - 4
     -
   * - passacc input
     - merge output register of ``u_tile0``
     - passacc input register
     - 1
     -
   * - passacc operands
     - passacc input register
     - pass adder operand registers
     - 3
     -
   * - SRAM read
     - read command at the macro pins
     - old row at the macro output
     - 1
     -
   * - pass adder
     - operand registers
     - sum register
     - 4
     - 4 x LANES - 7
   * - row write
     - fourth sum of a row in the sum register
     - write command at the macro pins
     - 1
     -
   * - result
     - sum of a beat's fourth word
     - ``res_*`` at the pins
     - 2
     -
   * - setup
     - core cycle in which sched takes a start
     - first request at the pins
     - 40 + B + 7 x SL
     -

The stages from the product register to the lane sum register are the alignment, the carry-save
sum with its carry-propagate add, the leading-zero count and the normalization to the accumulate
adder's wide operand. Every FP32 adder has four stages, and the last stage of the merge adder is
the merge output register. Tile 7 sends its own words through its merge adder with -0 as the
incoming word, which returns each word bit for bit.

The rows of a group run on a free-running count of four cycles, and a group starts only at the
count's first step, so that row r always enters the accumulate loop in the slot that holds its
own accumulator. Staging therefore takes 3 to 6 cycles. At full rate the wait is the same for
every group of a job.

passacc waits three cycles for the SRAM's old word before the pass adder. In the first pass of a
job with several passes, and in a job of one pass, the words skip the adder and leave the operand
stage as results, three cycles after the passacc input register. The result figure holds when
outbuf holds no earlier beat and ``res_ready`` is high. The setup figure is derived in the sched
section, where B is defined.

The last merged word of a block reaches the passacc input register 84 to 87 cycles after the
block's last feed word was loaded into the top feed register (80 to 83 at three lanes). The
figure adds the feed chain (8), tile 7's staging, the seven further rows of its last group, the
multiply, the alignment, the accumulate loop and the drain (20 to 23), and the merge
(4 x LANES + 40, see below). Simulations of the testbench measured 84 to 87 cycles at four
lanes.

Number formats
--------------

FP8 inputs
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Format
     - Operand
     - Fields
     - Normal (exponent field e ≠ 0)
     - Subnormal (e = 0)
   * - E5M2
     - dY
     - sign [7], e [6:2], bias 15, f [1:0]
     - :math:`(1 + f/4) \cdot 2^{e-15}`
     - :math:`f/4 \cdot 2^{-14}`
   * - E4M3
     - X
     - sign [7], e [6:3], bias 7, f [2:0]
     - :math:`(1 + f/8) \cdot 2^{e-7}`
     - :math:`f/8 \cdot 2^{-6}`

In E5M2, e = 31 with f = 0 is an infinity and e = 31 with f ≠ 0 is a NaN. E4M3 has no infinity,
and S.1111.111 is its NaN for either sign. The largest finite magnitudes are 57,344 in E5M2 and
448 in E4M3.

Exact product
^^^^^^^^^^^^^

For finite operands a (E5M2) and b (E4M3), the significands are the integers
Ma = {e_a ≠ 0, f_a} of 3 bits and Mb = {e_b ≠ 0, f_b} of 4 bits. The product is

.. math::

   v = (-1)^{s_a \oplus s_b} \cdot P \cdot 2^{x - 5}, \qquad P = M_a \cdot M_b, \qquad
   x = (\max(e_a, 1) - 15) + (\max(e_b, 1) - 7)

with P an integer from 0 to 105 (7 bits) and x from -20 to 23. The product is exact. It is a
NaN when either operand is a NaN or when an infinity meets a zero, and an infinity with the sign
s_a ⊕ s_b when a is infinite and b finite and nonzero. A product with a zero operand is zero
without sign and contributes nothing to the lane sum.

Lane sum
^^^^^^^^

A lane sum adds four products. If any of them is a NaN, or an infinity of each sign is present,
the lane sum is a NaN. Otherwise, if any is infinite, it is that infinity. Otherwise let E be
the largest x among the products with P ≠ 0. If there is none, the lane sum is zero. Each product
is aligned to E and truncated in magnitude to 24 bits below it, and the four are added exactly:

.. math::

   A = \lfloor P \cdot 2^{19} / 2^{E - x} \rfloor, \qquad
   L = \sum_{m=0}^{3} (-1)^{s_m} A_m, \qquad
   \text{lane sum} = L \cdot 2^{E - 24}

Each A is below :math:`2^{26}` and L fits in 29 bits of two's complement
(:math:`|L| < 2^{28}`).

Accumulate
^^^^^^^^^^

The accumulate adder adds the lane sum to the FP32 accumulator at the lane sum's full width,
including its carry bits, and rounds the exact sum once, to nearest even. It is never converted
to FP32 first. A zero lane sum counts as +0 and a special lane sum as that special value. All
other rules are those of the FP32 add below.

For example, with acc = -25,690,112 and the products 57,344 x 448, 1 x 1, 0 and 0, the lane sum
is 25,690,113 (25 significant bits) and the new accumulator is exactly 1.0. Rounding the lane
sum to FP32 first would give 0.

FP32 add
^^^^^^^^

The merge adder and the pass adder add two FP32 words, and the accumulate adder follows the same
rules for its result.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operands
     - Result
   * - either a NaN, or +inf and -inf
     - NaN, always 0x7FC00000
   * - an infinity and a finite value, or two infinities of one sign
     - that infinity
   * - finite, exact sum zero
     - +0, except (-0) + (-0) = -0
   * - finite, exact sum nonzero
     - the exact sum rounded to nearest even, overflow to the infinity of its sign
   * - finite, rounded magnitude below :math:`2^{-126}`
     - zero with the sign of the exact sum
   * - an FP32 subnormal operand
     - taken as a zero of its sign

Infinities reach the adders only from E5M2 infinities, and by the bound below the flush and
overflow rows never apply to data within a job. RTL that leaves out the flush or the finite
overflow branch for this reason carries an assertion that the condition does not occur, and
coverage exclusions of those branches cite this section.

Bound on products
-----------------

Every finite exact product is a multiple of :math:`2^{-25}` and at most 25,690,112 in
magnitude, which is about :math:`2^{24.61}` and so below :math:`2^{25}`. Therefore no finite sum
within a job is subnormal or overflows.

The maximum is 57,344 x 448 = :math:`98 \cdot 2^{18}` = 25,690,112. A finite E5M2 operand has
Ma ≤ 7 with x_a ≤ 15, and a finite E4M3 operand has Mb ≤ 14 at e_b = 15, because S.1111.111 is
a NaN. The larger significand Mb = 15 occurs only at e_b ≤ 14, which gives at most
:math:`105 \cdot 2^{17}`. The reference model checks over all 65,536 pairs of FP8
codes that every finite product is a multiple of :math:`2^{-25}` and below :math:`2^{25}`, and
that the largest is 25,690,112.

The proof runs over every value that an adder sees in a job.

#. A nonzero product is :math:`P \cdot 2^{x-5}` with P ≥ 1 and x ≥ -20, so it is a multiple of
   :math:`2^{-25}`.
#. An aligned product :math:`A \cdot 2^{E-24}` is the product itself when E - x ≤ 19.
   Otherwise it is a multiple of :math:`2^{E-24}`, and E - 24 > x - 5 ≥ -25. Either way it is a
   multiple of :math:`2^{-25}`, so every lane sum is one too.
#. Let v be a nonzero multiple of :math:`2^{-25}`. If :math:`|v| < 2^{-1}`, then
   :math:`v = m \cdot 2^{-25}` with :math:`|m| < 2^{24}`, which FP32 holds exactly. If
   :math:`|v| \ge 2^{-1}`, the rounded value is a multiple of its unit in the last place, which
   is at least :math:`2^{-24}`. Rounding therefore keeps every sum a multiple of
   :math:`2^{-25}`, and by induction every accumulator, partial and pass sum is one. A nonzero
   multiple of :math:`2^{-25}` is far above :math:`2^{-126}`, so no result is subnormal.
#. A job has at most 256 x 256 x 256 groups of eight steps, so an output word sums at most
   :math:`2^{27}` products, each below :math:`2^{25}`, and the sum of their magnitudes is below
   :math:`2^{52}`. Truncation only shrinks a product. One rounding enlarges a magnitude by a
   factor of at most :math:`1 + 2^{-24}`, and a value passes through fewer than :math:`2^{22}`
   roundings (64 accumulations in a slice, 7 merge adds and at most :math:`2^{21}` pass adds).
   Every intermediate value is therefore below
   :math:`2^{52} (1 + 2^{-24})^{2^{22}} < 1.3 \cdot 2^{52}`, far from the FP32 overflow
   threshold.

Clocks, resets and modes
------------------------

Clocks
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 28 30

   * - Clock
     - Port
     - Period
     - Insertion target (slow corner)
     - Registers
   * - core
     - ``clk``
     - 1.111 ns
     - 595 ps
     - datapath, tiles, SRAMs
   * - control
     - ``ctrl_clk``
     - 2.222 ns
     - 714 ps
     - AXI4-Lite slave and registers

``ctrl_clk`` is ``clk`` divided by two in the cluster's clock generator and arrives on its own
pin. Its rising edges coincide at the pins with alternate rising edges of ``clk``, so the two
domains are synchronous and every crossing between them is timed. No synchronizer is used. The
insertion targets balance the engine with its neighbours. Skew is at most 100 ps across the
engine, uncertainty is 33 ps for setup and 8 ps for hold, and on-chip variation is 5 %.

The crossings are few and narrow. From control to core they are the start request, the done
acknowledge and the configuration, which the core copies at the accept. From core to control
they are the start answer, the done event and the core reset register. The start request and
every core event are levels held until the other side answers, so none is lost or taken twice on
the 2:1 edges.

Resets
^^^^^^

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both are active low and
synchronous to their own clocks, because ASAP7 scan flops have no asynchronous reset. Only
control state is reset, and datapath registers are not. ``rst_n`` passes an input register in the
top, and the same register stage takes ``opreq_credit``. The core reset reaches the tiles through
one reset register in each tile, west to east, alongside the feed. ``rst_n`` must stay low for at
least 16 core cycles (derived below).

While either reset is low, the ports of its domain accept nothing. No ready is given, no credit
is taken, and return beats and credits are dropped.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - Aborts a running job and clears all core control state, including the credit counter,
       the order queue and outbuf. The registers keep their values. If BUSY was set, ctrl sets
       the sticky ABORTED bit, which raises ``ctrl_irq``, and clears BUSY. The SRAM contents are
       left as they are, since the first pass of a job writes without reading.
   * - ``ctrl_rst_n``
     - Clears every register, the status bits and ``ctrl_irq``. A running job continues from
       its core copy of the configuration and reports done after the reset. A core event whose
       handshake has not completed is reported again, at the time that the interface
       specification gives under Requests that meet.

Modes
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Setting
   * - ``func``
     - Clocks as above, ``scan_en`` and ``test_mode`` at 0.
   * - ``shift``
     - Both clock pins at 200 MHz (5 ns), rising together, with ``test_mode`` at 1.
       ``scan_en`` is left free, because the tester switches it between shift and capture
       cycles, and is timed like ``scan_in`` with the mode's port budget at every scan flop's
       SE pin and every clock gate's test enable.
   * - ``flow``
     - Read by the place-and-route flow of each level only, never by sign-off: the functional
       clocks with ``scan_en`` and ``test_mode`` left free and timed against the core clock with
       the whole cycle, so that each gets its buffer tree and the shift paths get hold repair
       with the functional ones (``constraints/wge_flow.sdc``, and ``constraints/wge_tile.sdc``
       with no mode set).

Every flop is a scan flop. The scan ports stand in the RTL, and the chains are stitched by the
flow. There are six chains. Chains 0 to 3 run east through the tiles and come back west, chain
4 holds the top's core flops and chain 5 the top's ``ctrl_clk`` flops, so no chain mixes clock
domains. Chains 4 and 5 start and end in the south-west corner of the top region, next to their
scan ports, and every port whose net runs more than 10 um has a buffer beside its pin, on both
levels. That buffer is locked in place before the clock tree, and the stub between it and the pin
is kept from the repairs, so that hold buffers go behind it (``flow/common/port_buffers.tcl``).
The gates of a path from an input port to an output port with no register between (the AXI4-Lite
handshake outputs, each gated by ``ctrl_rst_n``) sit midway between the two ports' buffers, with a
buffer taking their loads off the path. All ports
are held to the cells' own 320 ps slew limit in every mode. Every clock gate is an ICG cell behind the wrapper ``wge_clock_gate``, with its test
enable on ``scan_en``, so all gated clocks run during shift. ``test_mode`` holds the SRAMs'
``ce_in`` and ``we_in`` low, so shifting neither reads nor writes them.

Floorplan and clocking plan
---------------------------

Both levels are hardened and signed off separately. The top is synthesized with the tile as a
black box, so its cell count excludes the tiles. Flat timing runs across the hierarchy with each
level's netlist and parasitics. The tile is placed eight times, all in R0, so every west pin of a
tile meets the east pin of the same name on its west neighbour.

.. list-table:: Floorplan
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Figure
   * - die
     - 922.8 x 115.35 um (8:1), fixed at RTL freeze and derived under Outline below.
   * - top region
     - West end, full height, 188.92 x 115.35 um, for 52 % utilization.
   * - tile row
     - Eight tiles of 85.86 x 109.35 um in one row east of the top region, for 57 %
       utilization. The tile's core is 83.7 x 107.19 um (1,550 sites by 397 rows) inside a
       margin of 1.08 um.
   * - channels
     - 6 um between tiles and between the top region and tile 0, at most 10 um. Routing only,
       no cells.
   * - south strip
     - About 5 um along the south edge under the SRAMs and the tiles, with rows, for the clock
       trunk and its buffers.
   * - east margin
     - About 5 um east of tile 7, for the tie-offs of its east inputs and the scan loop-back.
   * - SRAMs
     - Two facing pairs at the west end of the top region, above the strip. In each pair one
       macro is mirrored (MY) and one is R0, so both pin edges face a channel of about 10 um
       between them.

Utilization is the standard-cell area, taps included, plus macro area, over the region's area.
For the tile the region is its core. The targets apply to the routed levels, with the clock
trees and the repair buffers counted.

Outline
^^^^^^^

The outline follows from the measured areas of both levels, the two utilization targets and the
8:1 rectangle. The fixed items across the width are the eight tiles, seven channels of 6 um and
the east margin of 5 um, and across the height the south strip of 5.376 um and a north margin of
0.624 um above the tiles. The SRAMs (16.72 x 84 um) fit under any height chosen here.

.. list-table:: Areas used in the derivation
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Area (um²)
     - Source
   * - tile cells after its clock tree
     - 4,963
     - run tile-route-1, before hold repair
   * - tile cells, routed
     - 5,112
     - 3 % more, for hold and routing repair
   * - top cells, placed
     - 5,143
     - run top-place
   * - top cells, routed
     - 5,760
     - 12 % more, for the clock trees, the SRAM hold buffers and repair
   * - four SRAMs
     - 5,618
     - 4 x 16.72 x 84 um

At 57 % the tile needs a core of 8,968 um², and at 52 % the top region needs 21,881 um². With a
tile core of height h and width 8,968 / h, each inside the 1.08 um margin, the engine is
H = h + 2.16 + 6 um high, and its width is the region's 21,881 / H plus
8 x (8,968 / h + 2.16) + 47 um. Setting the width to 8 x H and rounding h to whole rows of
0.27 um gives 397 rows (h = 107.19 um), a core width of 83.7 um (1,550 sites of 0.054 um), a
tile of 85.86 x 109.35 um and an engine of 922.8 x 115.35 um. The width left for the region is
922.8 - 8 x 85.86 - 47 = 188.92 um, which gives 52.2 % for the estimated routed top and the
SRAMs. The placed tile on this core holds 52.2 %, which leaves the 8.6 % of cell area that the
tile gained from placement to the estimate above. The routed figures are reported against the
targets in the README.

Top region
^^^^^^^^^^

The top region is laid out along its data flow. Each SRAM pair's channel holds that pair's row
registers, so only word-wide paths cross the macros on M6. AXI4-Lite, the clocks, the resets and
scan enter on the west edge and run east along the south strip under the SRAMs. ctrl, passacc
and outbuf sit just east of the SRAMs, with the result pins on the south edge below outbuf. The
address generators, opreq and opret sit in the east part under the operand pins on the north
edge, and the feed register lies at the east edge of the region, facing tile 0.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level and edge
     - Pins
   * - top, north
     - Operand request and return, ``opreq_*`` and ``opret_*`` (715 pins).
   * - top, south
     - Results, ``res_*`` (131 pins), below outbuf.
   * - top, west
     - AXI4-Lite, clocks, resets, ``ctrl_irq``, scan and test (117 pins).
   * - tile, west and east
     - Feed on M4 (514 pins an edge). Merge, reset, index, scan, ``scan_en`` and clock on M6,
       clear of the M6 power straps. Every feedthrough sits at the same offset on both edges.
       The clock pin is at the south end of the west edge, next to the strip.

Each tile registers the feed near its west edge, so a boundary path runs from one flop to the
next across one tile and one channel. The merge output register sits near the west edge and the
merge input register near the east edge, and the reset and index registers follow the feed. The
tile's port budgets are derived from these paths in the budgets document (``budgets.rst``).

Clock tree
^^^^^^^^^^

The core clock enters on the west edge. A balanced trunk with matched taps runs along the south
strip to the eight tile clock pins and to the top's own tree. Its nets are drawn at the minimum
width with twice the normal spacing from M4 up, because the width table of M6 and M7 allows only
32 nm and then 160 nm, and the short jogs that the router draws between vias on a 160 nm rule
would be too narrow. The last buffer ahead of each tile stands in the channel west of the tile,
since the tile leaves no vertical track below its clock pin, and the short net from it into the
tile keeps the default rule. Both clock roots stand 2 um east of the west edge's port buffers,
whose pins at 48 nm pitch and locked buffers fill the first 5 um of the strip; the two port nets
that cross that field to the roots keep the default rule too. Between the region tap and the
trunk's turning point four trunks run side by side (each clock out and back) on lanes four and more
rows apart, with the control clock's buffers 3 um east of the core clock's, so that no gcell row
carries more than one double-spaced trunk beside its repeaters. No lane lies under the M6 power
straps that cross the strip (2.83 to 3.50 um), and every trunk buffer stands at least 0.1 um clear
of the M7 straps and is locked once legalised. Where a repeater sat under both, global routing
found no layer that could take the trunk's rule to its pins and dropped the rule on that net.
The runs back to the top's tree and the control tap turn at the trunk's last repeater ahead of its
centre node. Delay at the root brings the insertion up to
595 ps, which no tile-to-tile path sees as skew. ``ctrl_clk`` has a small tree of its own in the
top region, delayed to 714 ps at its root. The SRAM clock pins hang on an earlier tap of the core
tree, about 60 ps ahead of their registers (derived below).

The tree step estimates every clock wire at M6's own resistance and capacitance. The trunk's nets
are estimated at the resistance that their rule's width gives, which is M6's own at the minimum
width and half of it at twice the width. With that scaling a double-width trunk came within 3 ps
of the extracted routing of run top-route-3. At the minimum width the routed clocks still arrive
about 56 ps earlier than the estimate (run top-route-5), so the threshold ECO on the routed top
slows cells on each clock's common path until its mean insertion is nearest its target (run
top-route-8: 588.4 ps and 717.8 ps).

The mean insertion of each clock, taken over its registers at the slow corner, must lie within
15 ps of its target. An offset of the engine's clock moves the same time between the engine's
port budgets and those of its neighbours, and 15 ps keeps that under half of the 33 ps setup
uncertainty that both sides already carry.

Power grid
^^^^^^^^^^

The tiles use M1 to M6. Their grid has M1 and M2 rails and M5 and M6 straps, and the M6 straps
are the tile's supply pins. The top routes signals up to M7. Its grid adds M7 straps that drop
onto the tiles' M6 straps and onto the top region's grid, and M8 and M9 above carry power only. A
macro grid of M5 straps reaches the SRAMs' M4 supply pins. M8 and M9 straps are 1.6 um wide, in
VDD and VSS pairs every 10.8 um (M8) and 10.88 um (M9). The top is fed at bump sites on M9, not
over all its straps. The bumps are 16 um pads in two rows, a quarter and three quarters of the
height up, each on the middle of an M8 strap of its own rail. In each row VDD and VSS alternate
21.76 um apart, and the rows are offset so that a VDD bump of one row faces a VSS bump of the
other, so every cell lies within a quarter of the height of a bump of each rail. A pad feeds every
M9 strap of its rail that it covers (``scripts/bump_sites.tcl``; integration notes, Connections).
With a single row for each rail the routed top dropped 3.95 % (run ir-study-1).

The static drop of each rail is at most 3 % (18.9 mV at 0.63 V). The drops of the two levels
add, so the limit is shared out as 1.0 % (6.3 mV) inside a tile, from its M6 pins to its cells,
and 2.0 % (12.6 mV) in the top, from the bump sites to the tile pins and the top's cells. Each
SRAM counts 3.5 mW.

Sizes and margins
-----------------

Lanes
^^^^^

A group is computed in eight cycles and needs 4 + LANES operand words on a slot that carries
one 64-bit word a cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 16 16 18

   * - LANES
     - Operand words a group
     - Cycles a group
     - Block words
     - SRAMs needed
     - MAC a cycle, tile
   * - 3
     - 7
     - 8, one feed cycle idle
     - 12
     - 3
     - 12
   * - 4
     - 8
     - 8
     - 16
     - 4
     - 16
   * - 5
     - 9
     - 9
     - 20
     - 5
     - 17.8
   * - 6
     - 10
     - 10
     - 24
     - 6
     - 19.2

At five or six lanes the feed stalls the tile for one or two cycles in every group, so a block of
32 groups takes 288 or 320 cycles, and the block no longer fits the four SRAMs. The design
therefore supports three and four lanes, and every block, group, drain and beat count is derived
from LANES.

The trial synthesis of the tile at three and four lanes does not decide the setting by size. By
the flow's count three lanes lie nearer the planned 25,000 cells, and by the generic count four
lanes do. LANES stays 4, because the required throughput of one 16-output block every 256 cycles
needs 16 multiply-accumulates per tile per cycle, and at three lanes SRAM 3 would hold nothing.
The planned tile size is corrected instead, from 25,000 cells to about 32,600 cells at first
synthesis.

Area
^^^^

The counts below come from the first synthesis of each level with the flow's settings, and from
a generic Yosys synthesis of the same RTL. The top is synthesized with the tiles as black boxes.
Every cell count remains an estimate until its level is placed and routed.

.. list-table:: Cell counts at first synthesis
   :header-rows: 1
   :widths: 28 12 18 18 24

   * - Level
     - Plan
     - Flow's synthesis
     - Without buffers
     - Generic synthesis
   * - tile, LANES 4
     - 25,000
     - 32,551
     - 30,739
     - 27,470
   * - tile, LANES 3
     -
     - 26,157
     - 24,681
     - 21,639
   * - top
     - 16,000
     - 36,093
     - 33,746
     - about 26,100

At four lanes the tile's cell area is 4,682 um² with scan flops and tap cells. The trial
placement held 32,850 cells at 57.2 % on a die of 102.384 x 84.24 um, sized to fit under a top of
90 um. That tile made the engine about 1,100 x 90 um, near 12:1, so the outline was derived
anew at RTL freeze (Floorplan and clocking plan, Outline).

The top's first synthesis gave 42,934 cells (5,374 um²), with an address walker in each of the
eight address generators. One shared slice-start walker in sched brought the count to the
36,093 cells of the table. The top's cells take 4,685 um² at synthesis, and about 5,100 um² once every flop is a scan flop.
The eight address generators hold 13,728 of its cells, sched 5,805 and outbuf 3,437. With the
four SRAMs of 16.72 x 84 um (5,618 um²) the top region needs about 20,600 um² at 52 % before tap
cells, hence about 230 x 90 um. With the trial tile the engine came to about 1,100 x 90 um. Eight tiles of that width are by
themselves longer than an 8:1 outline of 90 um height, and the outline derived at freeze is
taller instead.
The engine has about 296,500 cells at synthesis, eight tiles and the top, against 216,000 as
placed in the plan, and placement adds buffers to both levels.

SRAMs and drain buffer
^^^^^^^^^^^^^^^^^^^^^^

Four SRAMs of 256 rows x 4 words hold 4,096 FP32 words, one 16-word block in each row for the
256 blocks of the largest job. Each SRAM sees one read and one write for each block, and blocks
reach passacc at least 4 x LANES cycles apart because a block's words arrive one a cycle. The
read of SRAM j reaches the macro in the cycle after word 4j enters the passacc input register.
Word 4j + 3 follows three cycles later, waits three cycles for its operands, spends A cycles in
the pass adder and one more on its way to the write command, so the row write reaches the macro
6 + A cycles after the read. The next read of the same SRAM comes at least 4 x LANES cycles
after the last, so the single port never sees a read and a write in one cycle while
A ≤ 4 x LANES - 7, which is 5 at three lanes and 9 at four. The pass adder has A = 4. Under the
same bound the previous block's row write to an SRAM comes before the next block's read of it, 6
cycles earlier at four lanes, so the next pass of a block that follows at once, as in a job of
one block, reads the partials just written. Assertions in passacc check that no SRAM is read
and written in one cycle and that none is read while one of its rows is gathered but not yet
written.

The drain buffer has two banks of 4 x LANES words (32 words at four lanes). One bank holds block
b until its last word has been merged while the other receives block b + 1. sched issues block
b + 2 at the earliest in the cycle after block b's last merged word has entered the passacc
input register, so a third bank is never needed. In the last pass it also waits until block b's
last beat has left the result port, because outbuf holds two blocks. With ``res_ready`` high
this adds 6 cycles in a job of one pass and 10 cycles in the last pass of a job of several
passes.

Block b's last merged word enters passacc RT + 85 + w cycles after block b's last request is at
the pins, where RT is the round trip at the pins and w, from 0 to 3, is tile 7's wait for its
row count. At one request a cycle, block b + 2's first request would follow that request by
8 x SL + 1 cycles. The throttle therefore holds back requests only while 8 x SL < RT + 86 + w in
a pass before the last, and at most while 8 x SL < RT + 96 + w in the last pass. A slice of 32
groups is held only at a round trip above 157 cycles, far beyond the 30 cycles at which full
rate ends.

Order queue and credits
^^^^^^^^^^^^^^^^^^^^^^^

A queue entry is taken when its request is issued, one cycle before the request is at the pins,
and freed in the cycle in which the request's beat is at the pins, so it is held for RT + 1
cycles. A request is issued only while fewer than 32 entries are held. At one request a cycle
RT + 1 entries are held, so the queue sustains full rate for a round trip of up to 30 cycles. A
longer round trip lowers the rate to 32 requests in every RT + 2 cycles, and the results stay
correct. Since issue waits for a free entry, the queue cannot overflow even when the buffer
returns credits before data.

A credit at the pins passes the input register and the counter and backs a request at the pins
three cycles later. With C credits granted, full rate also needs every credit back at the pins
within C - 3 cycles of the request that took it. A buffer with 32 credits that returns each
credit together with its beat therefore sustains full rate up to a round trip of 29 cycles. The
queue's 30 cycles need 33 credits or more, or credits returned before the data.

The credit counter is 6 bits wide and holds up to 63 credits. This is about twice the queue
depth, so a buffer that returns credits early can keep the queue full, and it bounds the credits
that the buffer may grant.

The testbench's workload case was run with fixed return latencies to measure these limits.

.. list-table:: Cycles between retired blocks, workload case, 32 groups a slice
   :header-rows: 1
   :widths: 30 35 35

   * - Round trip (cycles)
     - 32 credits, returned with the beat
     - 63 credits, returned with the beat
   * - 28
     - 256
     - 256
   * - 29
     - 256
     - 256
   * - 30
     - 264
     - 256
   * - 31
     - 272
     - 264
   * - 32
     - 280
     - 272

Feed latency and merge hop
^^^^^^^^^^^^^^^^^^^^^^^^^^

The feed has one register in each tile, so tile t's feed register loads one cycle after tile
t - 1's, and ``u_tile0``'s one cycle after the top feed register. Operands reach tile 7 eight
cycles after the top feed register, within the architecture's limit of nine. A 512-bit bus
crosses one tile and one channel in a cycle, so no tile needs a second feed register.

A merge hop takes four cycles, the four stages of the merge adder, whose last stage is the merge
output register. With the channel register a word moves one tile west every five cycles. Tile
7's first word leaves five cycles after its bank is full and the block's last word
4 x LANES - 1 cycles after that, so a block's last merged word reaches the passacc input
register 4 x LANES + 40 cycles after tile 7's bank is full (56 at four lanes). Slice completion
skew already limits merge bandwidth for short slices, so neither the feed latency nor the hop
can grow.

Reset pulse
^^^^^^^^^^^

The core reset reaches the top's registers one cycle after ``rst_n`` and tile t's registers
t + 2 cycles after it, nine cycles for tile 7, and it leaves them in the same order. Since reset
moves east one tile a cycle while merge words move west, a pulse of one cycle lets a tile that
has just left reset take a stale word from its east neighbour, and passacc would count it into
the next job. A pulse of W cycles holds the top and all eight tiles in reset together for W - 8
cycles, during which every valid bit is cleared and no tile makes a new word. The minimum of 16
cycles leaves eight such cycles, twice the longest merge hop. The same pulse lets the index
registers, which are not reset, settle, since tile 7's holds 7 from the eighth clock edge
onwards.

After the reset the first feed word reaches each tile after the tile has left reset, because the
reset and the feed pass the same registers at the same rate. The credit input shares the reset's
input register, so a credit presented in the first cycle with ``rst_n`` high is counted.

Hold on crossings
^^^^^^^^^^^^^^^^^

The two clock trees share no path. On a path from a core register to a control register, the
capture clock arrives late (714 ps x 1.05) and the launch clock early (595 ps x 0.95), so at the
slow corner the data path needs

.. math::

   714 \times 1.05 - 595 \times 0.95 + 8 = 192 \text{ ps}

of delay, most of it from hold buffers. This is why those crossings are kept to the few levels
listed above. ctrl captures each of them in one register, except the core reset register, which
also reaches the start request, REFUSED and ``ctrl_irq`` directly because a START write is judged
on it at the write edge. Paths from control to core gain the same difference as hold margin and lose it in
setup, which leaves them about 890 ps.

SRAM hold
^^^^^^^^^

The SRAM model has a 50 ps hold time at every input (an estimate, since the macro's timing is an
abstract model). On a common clock, the 552 inputs of the four SRAMs (address, enables and write
data) would take about five hold buffers each, about 2,760 buffers or 160 to 200 um². The
hold-buffer limit of 8 % of the top's cell area was 150 um² at the plan's 1,870 um², and it is
about 375 um² at the 4,685 um² of the first synthesis, of which the SRAM inputs alone would
still take about half. The SRAM clock pins are therefore driven from a tap about 60 ps ahead of
the tap of their row registers, which covers the 50 ps hold and the 8 ps hold uncertainty. The
inputs come from the row registers in the pair channel next to the pins, so they can give up the
60 ps of setup, and the read path (218 ps from clock to output in a 1,111 ps cycle) gains them.
The hold-buffer limit applies at each level.

Hold margins
^^^^^^^^^^^^

The timing repairs of both levels keep a hold margin on top of the 8 ps hold uncertainty, 6 ps
in the tile and 8 ps in the top. A tile's own paths read the same hold slack alone and inside
the flat engine: over the worst 233 hold endpoints of tiles 0, 3 and 7 at the fast corner, none
was worse in the flat view (run top-route-4, and again on top-route-8 with ``make hold-offset``),
so the margin carries no allowance for the hierarchy. What takes it is detailed routing: the tile
routed its worst hold endpoint at +2.6 ps (tile-route-4), and the top read -5.7 ps before its
threshold ECO and +0.6 ps after it (top-route-8), since a swap has no slower flavour left for some
endpoints.

Since release 1.1 the margin is restored after routing on both levels, as stages of ``make
signoff``: one round of hold buffers on the routed tile, ahead of its views, and two on the
routed top after its threshold ECO and setup repair, each against 8 ps at the fast corner on the
extraction of the database that it starts from, with the buffers placed among locked cells and
only their nets routed again. In release 1.1 the tile keeps +7.9 ps and the top +5.0 ps at
sign-off. The top's second round read +8.0 ps after its one buffer where sign-off reads +5.0 ps,
on a path that the buffer is not on: once ``repair_timing`` starts it times every net on its
estimate from the global routes, on which the three endpoints left below 8 ps read 9.5 to 10.5 ps
(runs/release-1.2.rst). The flow after release 1.1 puts a buffer ahead of each such endpoint
before the top's last round runs its repair; that flow has no signed-off build yet. The stated margins are those of the repairs, 6 ps in the tile's flow and
8 ps in the top's and in every hold round, and sign-off keeps what is given above. A wider margin
would add a buffer to most of the paths that the repairs bring just above it, at the cost of
hold-buffer area, which is limited to 8 % of the cell area; the top's share is 7.46 % in release
1.1.

RTL freeze
----------

The RTL is frozen at commit 7189a5a (20 December 2026), the first commit at which the tile
passed its whole sign-off design check as a hardened block. The outline above was fixed with it.
After the freeze an RTL change needs a reason from a report, a review or a failing test, and its
commit names that reason.

Implementation targets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - corners
     - slow (SS, 0.63 V, 100 C) and fast, setup and hold at both
   * - clocks
     - ``clk`` 1.111 ns, ``ctrl_clk`` 2.222 ns, 5 ns on both in ``shift``
   * - uncertainty and variation
     - 33 ps setup, 8 ps hold, 5 % on-chip variation on cells and nets
   * - skew
     - at most 100 ps across the engine
   * - insertion delay
     - 595 ps on ``clk``, 714 ps on ``ctrl_clk``
   * - utilization
     - 57 % in the tiles, 52 % in the top region
   * - routing layers
     - tiles M1 to M6, top M1 to M7, M8 and M9 power only
   * - cell mix
     - SLVT at most 28 % of cells in each tile and in the top, LVT unrestricted
   * - hold buffers
     - under 8 % of cell area at each level
   * - static IR drop
     - 1.0 % in a tile plus 2.0 % in the top on each rail, 3.5 mW for each SRAM
   * - throughput
     - at most 256 cycles between retired blocks at 32 groups a slice (testbench workload run)

The port budgets are listed in the interface specification.
