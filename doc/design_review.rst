Design review
=============

The plan was reviewed before any design work by working concrete cases through it and
recomputing its budgets. Every fault that could be shown with a failing case is listed below
with the change it caused. A second reading of the plan later found four more cases. A
testbench run is named by its test name, with any option that sets it apart. A run marked
planned has not been made or recorded yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Requests R1, Z2 and R3 issue in consecutive cycles, and Z2 is all padding and not sent.
       R1 returns late and R3 in the next cycle, so opret owes a zero beat in the cycle in which
       R3 arrives. The return port has no ready, one beat is lost, and every tile's word order
       slips without an error.
     - serious
     - Every request is sent, all-padding ones too, and each gets exactly one beat in order.
       opret zeroes unread slots from the mask kept in its order queue.
     - conv3x3 (latency varying beat by beat next to all-padding groups), stride2
   * - 2
     - Six lanes need ten feed words for an eight-cycle group on a one-word slot (320 cycles a
       block), a 24-word block outgrows the 32-word drain buffer, and 256 blocks need 6,144 SRAM
       words. Three lanes break every count fixed at sixteen.
     - serious
     - All block, group, drain and beat counts derive from LANES, and only three and four lanes
       are supported. If the tile is far from 25,000 cells, the planned size is corrected and
       not the function. The tile came to 32,551 cells at four lanes, so LANES stays 4 and the
       planned size is now about 32,600 cells.
     - trial synthesis at LANES 3 and 4 (runs/)
   * - 3
     - Four SRAMs side by side, all mirrored, face the back of their neighbours, and about 908
       nets cross SRAM 3 on M6, the only horizontal layer over a macro, which is 69 % of its
       tracks.
     - serious
     - Two facing pairs, each with a channel of about 10 um that holds the pair's row
       registers, so only word-wide paths cross the macros. West-edge nets run along the south
       strip.
     - top placement and global route congestion map (runs/): no overflow, and every net over
       an SRAM but one reaches a wrapper in a pair channel
   * - 4
     - A job of one block with several passes and one-group slices. The next pass reaches
       passacc 16 cycles after the previous one, before the row's single write, and adds to a
       stale partial.
     - serious
     - passacc reads SRAM j as word 4j arrives, so each block reads an SRAM at least 4 x LANES
       cycles after the block before it and after that block's row write to it (assertion
       ``row_written``). sched holds no block for a row write.
     - onegroup; threepass (one block, three passes, every request in consecutive cycles)
   * - 5
     - ``rst_n`` is low for one cycle. The reset moves east one tile a cycle while merge words
       move west, so a tile that has just left reset takes a stale word from its east
       neighbour, and passacc counts it into the next job.
     - serious
     - ``rst_n`` stays low for at least 16 core cycles. The credit input passes the same input
       register as the reset, so a credit in the first cycle after the reset is counted.
     - core_reset (minimum pulse in mid-merge, a credit and an access in the first cycle after
       the reset)
   * - 6
     - A one-cycle done pulse on a core edge between two control edges is never captured, and
       the interrupt is lost. A start held for one control cycle is seen on two core edges and
       taken twice.
     - serious
     - Start is a level held until the core answers accepted or refused. Core events stay set
       until the control side clears them. A start while busy is refused and flagged.
     - start (start in the cycle after done, while busy, while the core is in reset)
   * - 7
     - The SRAM's 50 ps hold at 552 inputs takes about five buffers each, about 2,760 buffers or
       160 to 200 um², against a limit of 8 % of the top's 1,870 um² of cells (150 um²).
     - serious
     - The SRAM clock pins hang on an earlier tap, about 60 ps ahead of their registers. The
       hold-buffer limit applies at each level.
     - top clock-tree run and hold-buffer share script, planned
   * - 8
     - The two clock trees share no path, so paths from core to control registers need
       714 x 1.05 - 595 x 0.95 + 8 = 192 ps of hold, not the 120 ps first stated.
     - minor
     - The plan states about 200 ps and keeps those crossings few and narrow.
     - sign-off hold at both corners and the hold-buffer share script, planned
   * - 9
     - A core reset alone ends a job with no status and no interrupt, so software waiting for
       ``ctrl_irq`` hangs.
     - minor
     - A sticky ABORTED bit raises ``ctrl_irq``.
     - core_reset (ABORTED and ``ctrl_irq`` checked)
   * - 10
     - A core reset cuts a stalled result block before ``res_last``, and the consumer frames the
       next job's beats onto it.
     - minor
     - The result consumer shares ``rst_n``, as the operand buffer does, and drops the partial
       block.
     - core_reset (reset during a result stall)
   * - 11
     - Every exact product is a multiple of :math:`2^{-25}` and below :math:`2^{25}`, so no
       finite FP32 result is subnormal or overflows. The flush and overflow branches can then
       never be covered or catch a mutant.
     - minor
     - The specification states the bound with its proof. RTL that relies on it carries an
       assertion, and coverage exclusions cite the proof.
     - bound check of the reference model over all 65,536 FP8 pairs, formats (infinity and NaN
       edges)
   * - 12
     - The specification's cell limits (50,000 for the tile, 32,000 for the top) are twice the
       plan's counts, and the size check allows 1.5 times the count.
     - not adopted
     - The cell limit is a ceiling, because synthesis settings alone move the count by half.
       The planned size is held by the count at first synthesis and by the LANES setting, both
       recorded in runs/ and the README.
     - trial synthesis of the tile and first synthesis of the top (runs/)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - 13
     - With a credit limit of 16, the buffer returns a credit when a request leaves its request
       queue and the read takes 20 more cycles. The engine keeps issuing, more than 16 requests
       wait for data, and the order queue of 16 entries loses or overwrites a mask. Later beats
       are paired with the wrong masks, and the gradients are wrong without an error.
     - serious
     - Settled in the specification. A request is issued only with a credit and a free entry in
       an order queue of 32, which sustains full rate up to a 30-cycle round trip. The buffer
       may return a credit at any time after it has taken the request.
     - conv3x3 with ``+credit_early`` (16 credits, latency 20 to 40)
   * - 14
     - Requests are outstanding when ``rst_n`` falls. After the reset a new job starts at once,
       and the old beats arrive while new requests are outstanding. Each old beat takes a new
       mask and enters the feed, and every later beat is misplaced.
     - serious
     - Settled in the specification as an obligation of the operand buffer. On ``rst_n`` low it
       discards every request it has taken and never returns a beat for one after ``rst_n``
       rises.
     - core_reset (buffer model follows the rule, a full job after the reset)
   * - 15
     - A control reset in the second pass of a job clears the bases, strides and sizes that the
       running job reads, and a write of the next job's base address while busy moves the
       current job partway through a block.
     - serious
     - Settled in the specification. The core copies the whole configuration when it accepts a
       start and runs from the copy. A register write while busy affects only the next job.
     - ctrl_reset, start (configuration writes while busy)
   * - 16
     - The accumulator holds -25,690,112 and the next products are 57,344 x 448, 1 x 1, 0 and 0.
       The lane sum 25,690,113 needs 25 significant bits. Rounded to FP32 before the add, it
       gives 0 instead of 1.
     - serious
     - Settled in the specification. The lane sum enters the accumulate adder at full width
       and the sum is rounded once, to nearest even. The four-stage loop is sized for that
       operand.
     - formats (the 25-bit lane sum)
