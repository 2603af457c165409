chaffinch-WGE interface
=======================

``wge`` faces the cluster's shared operand buffer on its north edge and the vector unit, which
consumes the results, on its south edge. Control, clocks, resets and test enter on the west edge.
All core ports are on ``clk`` and the control port is on ``ctrl_clk``. In this document a cycle
is a cycle of the port's clock at the pins, and a handshake or pulse "in cycle n" is sampled at
the rising edge that ends cycle n.

Ports of ``wge``
----------------

Clocks and resets
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous, at least 16 cycles low.
   * - ``ctrl_clk``
     - in
     - 1
     -
     - Control clock, ``clk`` divided by two. Its rising edges coincide with alternate rising
       edges of ``clk`` at the pins.
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``ctrl_clk``
     - Control reset, active low, synchronous.
   * - ``ctrl_irq``
     - out
     - 1
     - ``ctrl_clk``
     - Interrupt, a level that is high while DONE, ABORTED or REFUSED is set.

Control (AXI4-Lite slave)
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``axil_awvalid``
     - in
     - 1
     - ``ctrl_clk``
     - Write address valid.
   * - ``axil_awready``
     - out
     - 1
     - ``ctrl_clk``
     - Write address ready.
   * - ``axil_awaddr``
     - in
     - 8
     - ``ctrl_clk``
     - Byte address. Bits [1:0] are ignored.
   * - ``axil_wvalid``
     - in
     - 1
     - ``ctrl_clk``
     - Write data valid.
   * - ``axil_wready``
     - out
     - 1
     - ``ctrl_clk``
     - Write data ready.
   * - ``axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - Write data.
   * - ``axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - Byte strobes, honoured for every register.
   * - ``axil_bvalid``
     - out
     - 1
     - ``ctrl_clk``
     - Write response valid.
   * - ``axil_bready``
     - in
     - 1
     - ``ctrl_clk``
     - Write response ready.
   * - ``axil_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - Always OKAY (0).
   * - ``axil_arvalid``
     - in
     - 1
     - ``ctrl_clk``
     - Read address valid.
   * - ``axil_arready``
     - out
     - 1
     - ``ctrl_clk``
     - Read address ready.
   * - ``axil_araddr``
     - in
     - 8
     - ``ctrl_clk``
     - Byte address. Bits [1:0] are ignored.
   * - ``axil_rvalid``
     - out
     - 1
     - ``ctrl_clk``
     - Read data valid.
   * - ``axil_rready``
     - in
     - 1
     - ``ctrl_clk``
     - Read data ready.
   * - ``axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - Read data. Unmapped addresses read 0.
   * - ``axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - Always OKAY (0).

Operands
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``opreq_valid``
     - out
     - 1
     - ``clk``
     - One request in every cycle in which it is high.
   * - ``opreq_addr``
     - out
     - 192
     - ``clk``
     - Eight 24-bit word addresses, slot t in bits [24t+23:24t]. An unread slot carries 0.
   * - ``opreq_mask``
     - out
     - 8
     - ``clk``
     - Read mask. Bit t is 1 when slot t is read and 0 for padding, a zero group or an unused
       word.
   * - ``opreq_credit``
     - in
     - 1
     - ``clk``
     - One credit in every cycle in which it is high.
   * - ``opret_valid``
     - in
     - 1
     - ``clk``
     - One return beat in every cycle in which it is high.
   * - ``opret_data``
     - in
     - 512
     - ``clk``
     - Eight 64-bit words, slot t in bits [64t+63:64t]. Unread slots may carry any value.

Results
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result beat is presented.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The consumer takes the beat.
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - Four FP32 words, word i in bits [32i+31:32i].
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - High on the last beat of every block.

Test
^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and the test enable of every clock gate. 0 in ``func``.
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in ``shift``, 0 in ``func``. Holds the SRAMs' chip and write enables low.
   * - ``scan_in``
     - in
     - 6
     - see text
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 6
     - see text
     - Scan chain outputs.

Chains 0 to 3 run through the tiles on ``clk`` and return through ``u_tile0``. Chain 4 holds the
top's ``clk`` flops and chain 5 its ``ctrl_clk`` flops. The chains are stitched by the flow, and
in the RTL every scan output is 0.

Port budgets
^^^^^^^^^^^^

The budgets give the delay outside the engine, measured from the mean clock arrival at the
engine's registers. For an input it is the arrival after the clock edge, and for an output the
time the receiver needs before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 50 18 16 16

   * - Ports
     - Clock
     - Input
     - Output
   * - ``opret_*``, ``opreq_credit``
     - ``clk``
     - 555 ps
     -
   * - ``opreq_valid``, ``opreq_addr``, ``opreq_mask``
     - ``clk``
     -
     - 555 ps
   * - ``res_ready``
     - ``clk``
     - 555 ps
     -
   * - ``res_valid``, ``res_data``, ``res_last``
     - ``clk``
     -
     - 445 ps
   * - ``axil_*``, ``ctrl_rst_n``, ``ctrl_irq``
     - ``ctrl_clk``
     - 1,000 ps
     - 1,000 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - every port in ``shift``
     - both, 5 ns
     - 2,000 ps
     - 2,000 ps

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

Registers
---------

The registers are 32 bits wide at byte addresses. Unused bits read 0 and ignore writes, and
addresses not listed read 0 and ignore writes. The configuration fields hold each count minus
one, so every value of a field is in range.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 72

   * - Address
     - Name
     - Contents
   * - 0x00
     - CTRL
     - Start request.
   * - 0x04
     - STATUS
     - Busy and the three event bits.
   * - 0x08
     - PARAMS
     - Build parameters.
   * - 0x10
     - BLOCKS
     - Block counts and filter size.
   * - 0x14
     - REDUCE
     - Batch groups and output size.
   * - 0x18
     - INPUT
     - Input size.
   * - 0x1C
     - CONV
     - Stride, padding and slice length.
   * - 0x20 to 0x30
     - DY_BASE, DY_STRIDE_K, DY_STRIDE_P, DY_STRIDE_Q, DY_STRIDE_G
     - Output-gradient base and strides.
   * - 0x34 to 0x44
     - X_BASE, X_STRIDE_C, X_STRIDE_H, X_STRIDE_W, X_STRIDE_G
     - Activation base and strides.

.. list-table:: Fields
   :header-rows: 1
   :widths: 13 9 14 8 8 48

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - CTRL
     - [0]
     - START
     - W1S
     - 0
     - Writing 1 requests a start. Reads 1 while the request waits for its answer. Writing 0
       has no effect.
   * - STATUS
     - [0]
     - BUSY
     - RO
     - 0
     - A job accepted by the core is running.
   * - STATUS
     - [1]
     - DONE
     - W1C
     - 0
     - A job has finished.
   * - STATUS
     - [2]
     - ABORTED
     - W1C
     - 0
     - A core reset ended a running job.
   * - STATUS
     - [3]
     - REFUSED
     - W1C
     - 0
     - A start request was refused.
   * - PARAMS
     - [3:0]
     - LANES
     - RO
     - LANES
     - Lanes per tile (4 by default, 3 allowed).
   * - BLOCKS
     - [3:0]
     - KB - 1
     - RW
     - 0
     - Blocks of four output channels, 1 to 16.
   * - BLOCKS
     - [7:4]
     - CB - 1
     - RW
     - 0
     - Blocks of LANES input channels, 1 to 16.
   * - BLOCKS
     - [10:8]
     - R - 1
     - RW
     - 0
     - Filter height, 1 to 8.
   * - BLOCKS
     - [14:12]
     - S - 1
     - RW
     - 0
     - Filter width, 1 to 8.
   * - REDUCE
     - [7:0]
     - NG - 1
     - RW
     - 0
     - Batch groups of eight images, 1 to 256.
   * - REDUCE
     - [15:8]
     - P - 1
     - RW
     - 0
     - Output height, 1 to 256.
   * - REDUCE
     - [23:16]
     - Q - 1
     - RW
     - 0
     - Output width, 1 to 256.
   * - INPUT
     - [9:0]
     - H - 1
     - RW
     - 0
     - Input height, 1 to 1,024.
   * - INPUT
     - [25:16]
     - W - 1
     - RW
     - 0
     - Input width, 1 to 1,024.
   * - CONV
     - [2:0]
     - stride - 1
     - RW
     - 0
     - Stride, 1 to 8.
   * - CONV
     - [6:4]
     - pad
     - RW
     - 0
     - Padding, 0 to 7.
   * - CONV
     - [12:8]
     - SL - 1
     - RW
     - 0
     - Groups in a slice, 1 to 32.
   * - DY_BASE to X_STRIDE_G
     - [23:0]
     - base or stride
     - RW
     - 0
     - 24-bit word address or word stride. Addresses are formed modulo :math:`2^{24}`.

Control port
------------

AXI4-Lite transfers
^^^^^^^^^^^^^^^^^^^

The slave takes one write and one read at a time, and the two channels are independent. The
address and data of a write may arrive in either order or together. Once both have been taken,
the register is written and ``axil_bvalid`` rises. The write takes effect at the edge at which
``axil_bvalid`` rises, and the register holds the new value from the first cycle in which
``axil_bvalid`` is high. No new address or data is taken until the
response has been taken. A read returns the value that the register holds in the cycle of its
address handshake. ``bresp`` and ``rresp`` are always OKAY.

Starting a job
^^^^^^^^^^^^^^

A write of 1 to START raises a start request, and START reads 1 until the request is answered.
The answer sets either BUSY (accepted) or REFUSED in the cycle in which START returns to 0. A
start is refused when a job is running in the core or when the job has more than 256 blocks
(KB x CB x R x S > 256). An idle core forms the block count before it answers, so the answer
comes 7 to 12 control cycles after START first reads 1, the longer times for larger CB, R and S.
A core that is running a job refuses 2 control cycles after START first reads 1.

A start is also refused at once, at the edge at which the write takes effect and without a
request to the core, when the core's reset register is low. A pending request is refused when
ctrl sees that register low. The register follows ``rst_n`` one core cycle later.

At the core clock edge at which it accepts a start, the core copies every configuration
register, and the job runs from this copy alone. A refused start changes nothing in the core
and presents no request.

The core raises its done event after the last result beat of the job has been taken, and only
when it is idle and can accept the next start. DONE is set and BUSY cleared at the third
``ctrl_clk`` edge after the ``clk`` edge at which the last beat is taken. A core reset while BUSY
is set sets ABORTED and clears BUSY at the second ``ctrl_clk`` edge after the first ``clk`` edge
that samples ``rst_n`` low.

``ctrl_irq`` is a register that holds the OR of DONE, ABORTED and REFUSED and changes at the
same edge as those bits. It stays high until software clears every set bit by writing 1 to it.

Operand request port
--------------------

Requests
^^^^^^^^

#. A request is presented in every cycle in which ``opreq_valid`` is high, and at most one a
   cycle. Requests may come in consecutive cycles. ``opreq_addr`` and ``opreq_mask`` are
   meaningful only with ``opreq_valid``.
#. Every request takes one credit. At every cycle, the number of requests presented since the
   core reset ended never exceeds the number of credits presented in earlier cycles since then.
   A credit presented in cycle n can back a request in cycle n + 3 at the earliest.
#. At most 32 requests are outstanding, counting every request whose return beat has not yet
   been presented. In every cycle n, the requests presented up to cycle n, less the beats
   presented before cycle n, are at most 32.
#. Requests follow the job order: passes in order, blocks in order within a pass, groups in
   slice order within a block (j = 0 to SL - 1) and words in order within a group (i = 0 to 7).
   Slot t of request i of group j carries word i of tile t's group
   :math:`\gamma = 8 \cdot SL \cdot \pi + SL \cdot t + j`, as given in the specification.
#. Mask bit t is 0, and slot t's address is 0, for a padding activation, for every word of a zero
   group and for word 7 at three lanes. A request whose mask is all zero is still presented and
   takes a credit.
#. A job presents exactly passes x NB x SL x 8 requests, and no request is presented while the
   engine is idle.

Credits
^^^^^^^

A credit is a cycle with ``opreq_credit`` high. After the core reset ends, the buffer grants its
credits, and the engine's count starts at zero. The buffer may return the credit of a request at
any time after it has taken the request, including before the request's data, for example when
the request leaves the buffer's request queue. The buffer never has more than 63 credits granted
and unused.

Return beats
^^^^^^^^^^^^

#. A beat is a cycle with ``opret_valid`` high. The buffer presents exactly one beat for every
   request, in request order, at most one a cycle, in any cycle after the request's cycle. The
   latency may change from beat to beat.
#. The port has no ready, and the engine takes every beat. A beat without an outstanding request
   is not allowed.
#. Slots whose mask bit was 0 may carry any data, and the engine replaces them with zero words.
#. The engine sustains one request a cycle while the round trip, from a request at the pins to
   its beat at the pins, is at most 30 cycles and every credit is back at the pins within
   C - 3 cycles of the request that took it, where C is the number of credits granted. With 32
   credits, each returned with its beat, the round trip for full rate is at most 29 cycles. A
   longer round trip lowers the rate without affecting the results.

Result stream
-------------

#. A beat is transferred in every cycle in which ``res_valid`` and ``res_ready`` are both high.
#. Once ``res_valid`` is high, it stays high, and ``res_data`` and ``res_last`` keep their
   values, until the beat is transferred. ``res_ready`` may be low for any number of cycles at
   any beat, and no data is lost.
#. The results of a job come out in the last pass, block after block in order b = 0 to NB - 1.
   Each block is LANES beats. Beat j of a block carries words 4j to 4j + 3, the four rows of
   lane j, with word 4j + i in bits [32i+31:32i]. Word 4 x lane + row holds
   dW[k0 + row][c0 + lane][r][s].
#. ``res_last`` is high on beat LANES - 1 of every block and on no other beat.
#. Beats may be separated by idle cycles, within a block and between blocks.
#. With ``res_ready`` held high, and a round trip and credits that sustain one request a cycle
   (see return beats), a job of 32 groups a slice retires its blocks in steady state with at
   most 256 cycles between the last beats of consecutive blocks.

Resets at the ports
-------------------

While ``ctrl_rst_n`` is low, every AXI ready and valid output is low, so nothing is accepted or
presented. ``ctrl_irq`` falls at the first ``ctrl_clk`` edge at which ``ctrl_rst_n`` is low. An
access in the first cycle with ``ctrl_rst_n`` high is handled normally.

While ``rst_n`` is low, the engine drops every credit and return beat presented. ``opreq_valid``
and ``res_valid`` may stay high in the first two cycles with ``rst_n`` low, because the core
reset passes an input register, and the operand buffer and the result consumer, which share
``rst_n``, ignore the engine while it is low. A credit presented in the first cycle with
``rst_n`` high is counted.

The operand buffer must, when ``rst_n`` is low, discard every request it has taken and never
present a beat for one of them after ``rst_n`` rises. It grants its credits again after the
reset. The result consumer must drop any partial block when ``rst_n`` is low, so the first beat
after the reset starts a block.

Requests that meet
------------------

The outcome is fixed wherever two requests can meet on one register, port or resource. Where the
order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - AXI write and read of one register with their address handshakes in the same cycle
     - The read returns the value before the write.
   * - Write address before write data, write data before write address, or both together
     - The same write. The order is free.
   * - A write and a read of different registers at the same time
     - Independent. The order is free.
   * - A write of 1 to a STATUS bit in the cycle in which an event sets that bit
     - The bit is set afterwards, and the event is not lost.
   * - START written while START reads 1
     - Ignored. There is still one request.
   * - START written while BUSY is set
     - Refused. REFUSED is set, BUSY stays set and the running job is not affected. A START
       written after the job's last result beat has been taken and before DONE is set is refused
       or accepted, which is free.
   * - START written while the core's reset register is low
     - Refused at once. No request reaches the core.
   * - START with more than 256 blocks
     - Refused. BUSY does not change and no operand request is presented.
   * - START written in the control cycle after DONE is set
     - Accepted. DONE stays set until it is cleared.
   * - A start request waiting for its answer when the core's reset register falls
     - Refused. START returns to 0 and REFUSED is set.
   * - Configuration write while a job is running
     - Affects only the next job.
   * - Configuration write that takes effect at the clock edge at which the core accepts a start
     - Does not affect the job. The copy takes the value held before that edge.
   * - A job's done event and a core reset reaching ctrl in the same control cycle
     - Either DONE or ABORTED is set, not both. Which one is free. BUSY is cleared.
   * - A core reset that reaches ctrl before the job's done event, even after the last result
       beat
     - ABORTED is set, and DONE is not set.
   * - Core reset while a job runs
     - The job ends. ABORTED is set and ``ctrl_irq`` rises. The registers keep their values,
       and a START after the reset runs the held configuration.
   * - Core reset while idle
     - No status change.
   * - Core reset during a stalled result block
     - The engine drops the block, and the consumer drops the beats it has taken of it.
   * - Credits and return beats presented while ``rst_n`` is low
     - Dropped.
   * - Control reset while a job runs
     - The job continues from its copy and is not seen as BUSY. Its done event sets DONE after
       the reset. A START before that is refused by the core.
   * - Control reset while a core event handshake is incomplete
     - The event's bit is set again after the reset, so software may see the event twice but
       never loses it. If ``ctrl_rst_n`` is low at or before the edge that would set DONE, DONE
       is set at the first ``ctrl_clk`` edge with ``ctrl_rst_n`` high, or later at its own time.
       A control reset after that edge clears DONE for good.
   * - Control reset while a start request waits for its answer
     - The request is withdrawn. Whether the core had already accepted it is free. If it had,
       the job runs and sets DONE when it ends.
   * - Control reset alone
     - No effect on the operand and result ports.
   * - Core reset alone
     - The control port keeps working and STATUS can be read.

Ports of ``wge_tile``
---------------------

The tile has pins on its west and east edges only. Every east output sits at the same offset as
its matching west input (``feed_out_data[i]`` and ``feed_in_data[i]``, for example), so that it
lands on that input of the next tile.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock, at the south end of the edge.
   * - ``rst_in_n``
     - in
     - 1
     - ``clk``
     - west
     - Reset from the west neighbour's reset register, or from the top's for ``u_tile0``.
   * - ``rst_out_n``
     - out
     - 1
     - ``clk``
     - east
     - This tile's reset register.
   * - ``index_in``
     - in
     - 3
     - ``clk``
     - west
     - Tile index from the west. ``u_tile0`` gets 0.
   * - ``index_out``
     - out
     - 3
     - ``clk``
     - east
     - Index register plus one, modulo 8.
   * - ``feed_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - A feed beat.
   * - ``feed_in_last``
     - in
     - 1
     - ``clk``
     - west
     - Last beat of a block's slice.
   * - ``feed_in_data``
     - in
     - 512
     - ``clk``
     - west
     - Eight 64-bit slots, slot t in bits [64t+63:64t].
   * - ``feed_out_valid``, ``feed_out_last``, ``feed_out_data``
     - out
     - 1, 1, 512
     - ``clk``
     - east
     - The feed register.
   * - ``merge_in_valid``
     - in
     - 1
     - ``clk``
     - east
     - A merge word from the east.
   * - ``merge_in_last``
     - in
     - 1
     - ``clk``
     - east
     - Word 4 x LANES - 1 of a block.
   * - ``merge_in_data``
     - in
     - 32
     - ``clk``
     - east
     - FP32 partial.
   * - ``merge_out_valid``, ``merge_out_last``, ``merge_out_data``
     - out
     - 1, 1, 32
     - ``clk``
     - west
     - The merge output register.
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - Scan enable and clock gate test enable, at the south end of the edge.
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - west
     - Eastbound chain segments.
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - east
     - Eastbound chain segments. 0 in the RTL.
   * - ``scan_back_in``
     - in
     - 4
     - ``clk``
     - east
     - Westbound chain segments.
   * - ``scan_back_out``
     - out
     - 4
     - ``clk``
     - west
     - Westbound chain segments. 0 in the RTL.

In the top, tile t's east outputs drive tile t + 1's west inputs, and tile t + 1's
``merge_out_*`` and ``scan_back_out`` drive tile t's ``merge_in_*`` and ``scan_back_in``.
``u_tile0`` takes the feed from opret and the reset from the top's reset register, and its
``merge_out_*`` drive passacc. ``u_tile7``'s ``merge_in_*`` are tied to 0, its ``scan_out``
loops back into its ``scan_back_in``, and its other east outputs are left open. The top's
``scan_in[3:0]`` drive ``u_tile0.scan_in`` and ``u_tile0.scan_back_out`` drives the top's
``scan_out[3:0]``.

Tile timing
^^^^^^^^^^^

#. ``feed_out_valid`` and ``feed_out_last`` in cycle n + 1 equal ``feed_in_valid`` and
   ``feed_in_last`` in cycle n when the reset register is high in cycle n, and are low when it is
   low, so a beat that arrives during a reset is dropped and not passed east. ``feed_out_data`` in
   cycle n + 1 equals ``feed_in_data`` in cycle n when ``feed_in_valid`` was high, and is
   meaningful only with ``feed_out_valid``.
#. ``rst_out_n`` in cycle n + 1 equals ``rst_in_n`` in cycle n, and ``index_out`` in cycle
   n + 1 equals ``index_in`` in cycle n plus one.
#. The tile takes every feed beat. It uses slot t, where t is its index register. Every group
   is eight beats, and ``feed_in_last`` comes with the eighth beat of a block's last group.
#. The tile with index 7 sends its own partial. Every other tile sends own + incoming, the sum
   of its own drained word and the incoming word with its own word as the first operand, and
   the sum leaves in ``merge_out_*`` five cycles after the incoming word was at the
   ``merge_in_*`` pins.
#. The 4 x LANES words of a block leave in consecutive cycles in order w = 4 x lane + row,
   with ``merge_out_last`` on the last.
#. A tile other than index 7 needs its own block complete in its drain bank before the block's
   first incoming word arrives. The feed order guarantees this, and an assertion in
   ``wge_merge`` checks it.
#. While its reset register is low, a tile drops its staged words and drain banks. A word may
   still leave in the first cycle of a reset, and from the second cycle on ``merge_out_valid`` is
   low.
