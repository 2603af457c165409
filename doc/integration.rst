chaffinch-WGE integration notes
===============================

One ``wge`` macro is placed in each compute cluster. Its long north edge abuts the cluster's
shared operand buffer and its long south edge the cluster's vector unit. Control, clocks, resets
and test enter on the short west edge. The engine contains eight instances of the hardened tile
``wge_tile``, and only the top's ports are seen by the cluster. The ports, registers and timing
rules are given in the interface specification. These notes give what the cluster must provide
and what was measured at the engine's boundary.

Release 1.1 (commit b33bc89, run release-1.1, runs/release-1.1.rst) adds hold-buffer rounds
after routing on both levels and a setup repair on the top, and its hand-off views are the ones
to integrate. Its timing at the boundary is given under Clocks and Port timing below; the
figures of the other sections (pins, power grid, IR drop, clock tree, scan) were measured on the
runs named in each and were not all measured again on release 1.1. The outline and power grid
did not change, the pin table below was written again from release 1.1's routed top and came out
the same, and the release's own IR drop, clock tree and scan figures are in the README.

The figures come from the routed top of run top-route-8, which is built on the routed tile of run
tile-route-4 (both from an empty build at commit ccc46e2), and from the sign-off runs and the
project's scripts on those two databases. Both levels are signed off (SIGNOFF PASS). Release 1.0
(commit 3442a11) was built by one ``make signoff`` from an empty build (run release-1.0,
runs/release-1.0.rst), whose sign-off figures, clock tree, cell mix, scan shift and hand-off
checks came out the same as those of the two runs; it wrote the release's hand-off views.
``signoff run --release`` gave SIGNOFF PASS on both levels, the top's on a rebuild of the same
commit that gave the same figures. A figure marked as an estimate rests on the SRAM's timing
model, which has a typical view only, or on the tile's abstract and timing views in place of its
layout.

Outline and orientation
-----------------------

The engine is 922.8 x 115.35 um (8:1), an outline fixed at RTL freeze, and it is placed in R0.
Its rows of cells lie at least 0.27 um inside every edge, in a core of 921.672 x 114.75 um at
(0.54, 0.27) um (run top-route-8). The top region, 188.92 um wide, holds the four SRAMs and the
top's logic at the west end, and the eight tiles stand in one row east of it (specification,
Floorplan and clocking plan).

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Edge
     - Faces
     - Pins
   * - north
     - the shared operand buffer
     - Operand request and return, above the east part of the top region.
   * - south
     - the vector unit
     - Results, below the result buffer.
   * - west
     - the cluster's interconnect, clock generator, reset and test control
     - AXI4-Lite, interrupt, clocks, resets, scan and test, at the south end of the edge.
   * - east
     -
     - None.

Pins
----

Every signal pin is a rectangle 200 nm deep at the die edge, 24 nm wide on M4 and M5 and 32 nm
wide on M6. The table gives, for each interface and edge, the pin count, the layers and the
centres of the first and the last pin along the edge. Offsets run from the west end on the north
and south edges and from the south end on the west edge. ``make pin-table`` writes the table
with ``scripts/pin_table.py`` from the routed top of run top-route-8 (the pins of top-route-4
stand unchanged). It reads the hand-off
abstract as well (``PIN_SOURCE=build/handoff/wge/wge.lef``), and an abstract written from the
same database gave the same table.

.. include:: generated/wge_pins.rst

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Ports
     - Edge
     - Connect to
   * - ``opreq_*``, ``opret_*``
     - north
     - The operand buffer's request and return port for this engine.
   * - ``res_*``
     - south
     - The vector unit's result input, a 128-bit valid/ready stream.
   * - ``axil_*``, ``ctrl_irq``
     - west
     - The cluster's AXI4-Lite interconnect and interrupt controller, on ``ctrl_clk``.
   * - ``clk``, ``ctrl_clk``
     - west
     - The cluster's clock generator.
   * - ``rst_n``
     - west
     - The core reset, shared with the operand buffer's port and the result consumer.
   * - ``ctrl_rst_n``
     - west
     - The control reset of the cluster's ``ctrl_clk`` domain.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - The cluster's test controller. Tie ``scan_en`` and ``test_mode`` to 0 outside test.
   * - VDD, VSS
     - M9, over the die
     - The cluster's bumps at the sites below (Supply and bump sites).

Abutment and keep-outs
----------------------

The operand buffer and the vector unit abut the engine without a gap, with their port pins
facing the engine's pins at the offsets of the pin table. The engine asks for no halo, since its
rows stop at least 0.27 um inside its edges and its pins end at the edges. Its signal wires use
M2 to M7, and M8 and M9 carry the power grid only (sign-off's routing check finds no signal net
above M7 in run top-route-8). The tiles route on M2 to M6. The abstract, written with ``write_abstract_lef
-bloat_occupied_layers``, obstructs M1 to M9 over the die, so no wire of the cluster may cross
the engine. DRC across the abutment with the neighbours has not been run.

Supply and bump sites
---------------------

The engine has one supply, VDD and VSS, without switched or retained domains. Its supply pins
are the M9 straps of its grid (second table under Pins). The top is fed at bump sites on M9, not
over all its straps. The bumps are 16 um pads in two rows, a quarter and three quarters of the
height up. In each row the pads of one rail are 43.52 um apart and the two rails alternate, and
the rails swap places between the rows, so every cell lies within a quarter of the height of a
bump of each rail. Each pad lands on the M9 strap of its rail below it and feeds that strap at
ten points 1.6 um apart along the pad. ``make bump-sites`` writes these points from the top's
floorplan for the ``[power]`` table of the top's sign-off configuration (420 for VDD, 430 for
VSS), and every IR figure of the top assumes them.

.. list-table:: Bump rows
   :header-rows: 1
   :widths: 14 12 26 12 36

   * - Row
     - Rail
     - Pad centre height (um)
     - Pads
     - Pad centres along the row (um)
   * - lower
     - VDD
     - 27.37
     - 21
     - 8.74 to 879.14
   * - lower
     - VSS
     - 24.17
     - 21
     - 27.30 to 897.70
   * - upper
     - VDD
     - 81.37
     - 21
     - 30.50 to 900.90
   * - upper
     - VSS
     - 88.97
     - 22
     - 5.54 to 919.46

The static drop of each level is analysed at the typical corner (0.7 V) with the power of the
workload run (Power). The tile is fed over its M6 supply pins, and the top at the bump points
with ideal supplies. In the top each tile is one load on its abstract, and the top's drop is an
estimate, as its power is.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 12 8 24 10 30 16

   * - Level
     - Rail
     - Worst drop
     - Limit
     - Worst point
     - Run
   * - ``wge_tile``
     - VSS
     - 0.388 % (2.71 mV)
     - 1.0 %
     - clock buffer of the feed register's gated clock, near the west edge
     - tile-route-4
   * - ``wge_tile``
     - VDD
     - 0.355 % (2.49 mV)
     - 1.0 %
     - clock buffer of the feed register's gated clock, near the west edge
     - tile-route-4
   * - ``wge``
     - VSS
     - 1.686 % (11.8 mV), estimate
     - 2.0 %
     - clock buffer of the top region's tree at (89.4, 64.0) um, just east of the SRAM pairs
     - top-route-8
   * - ``wge``
     - VDD
     - 1.669 % (11.7 mV), estimate
     - 2.0 %
     - clock buffer of the top region's tree at (62.7, 62.1) um, in the channel of the second
       SRAM pair
     - top-route-8

The drops of the two levels add to 2.07 % on VSS and 2.02 % on VDD, against the specification's
3 % on each rail. With a single row of bumps for each rail the routed top had dropped 3.95 % (run
ir-study-1), so a chip that feeds the engine at other sites must repeat the top's IR check with
its own.

Clocks
------

``clk`` runs at 900 MHz and ``ctrl_clk`` at 450 MHz, divided from ``clk`` in the cluster's clock
generator. The rising edges of ``ctrl_clk`` must coincide with alternate rising edges of ``clk``
at the engine's pins, since every crossing between the domains is timed on that relation and
there are no synchronizers. Any offset between the two at the pins comes out of the 8 ps hold
uncertainty. The engine's trees are built to add 595 ps on ``clk`` and 714 ps on ``ctrl_clk``
from the pins to the registers at the slow corner, which matches the insertion of the
neighbouring blocks. The SRAM clock pins hang on a tap about 60 ps ahead of their row registers,
which covers the SRAM's hold time.

.. list-table:: Clock insertion and skew at the slow corner, ``make clock-tree`` on run top-route-8
   :header-rows: 1
   :widths: 46 18 36

   * - Figure
     - Target
     - Measured
   * - ``clk``, mean over the engine's 47,689 registers
     - 595 ps
     - 588.4 ps (568.4 to 620.7 ps)
   * - ``clk``, skew across the engine
     - at most 100 ps
     - 52.3 ps
   * - ``clk``, SRAM clock pins
     - about 60 ps ahead
     - 541.9 ps, 46.6 ps ahead of the mean
   * - ``ctrl_clk``, mean over its 389 registers
     - 714 ps
     - 717.8 ps (713.6 to 722.6 ps)

``make clock-tree`` times the flat engine with the netlists and sign-off parasitics of both
levels. The mean insertions lie 6.6 ps early on ``clk`` and 3.8 ps late on ``ctrl_clk``, within
the 15 ps that the specification allows (Floorplan and clocking plan, Clock tree). The earliest
registers are the address generator registers of ``gen_agen[0]`` in the top and the latest the
slot registers of ``u_sram0``. The tile netlist of that session is the flow's, whose connections
of three tile output ports differ from the names in the tile's SPEF (runs/top-route-8.rst). The top's
sign-off gives the mean arrival at the top's own registers at every corner. The tiles' registers
were measured at the slow corner only.

.. list-table:: Mean clock arrival at the top's own registers, sign-off of run top-route-8
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 596.1 ps
     - 461.8 ps
     - 384.0 ps
   * - ``ctrl_clk``
     - 717.8 ps
     - 542.7 ps
     - 440.6 ps

Port budgets
------------

A budget is the delay outside the engine, counted from the mean clock arrival at the engine's
registers. For an input it is the arrival after the clock edge, and for an output the time that
the receiver needs before the next edge. Every port has a minimum delay of 0 from the same
reference. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF, and
every port must switch within 320 ps. The values are those of the constraints
(``constraints/wge.sdc``), which time the ports of chain 5 on ``ctrl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - ``func`` input
     - ``func`` output
     - ``shift``
   * - ``opreq_credit``, ``opret_valid``, ``opret_data``
     - ``clk``
     - 555 ps
     -
     - 2,000 ps
   * - ``opreq_valid``, ``opreq_addr``, ``opreq_mask``
     - ``clk``
     -
     - 555 ps
     - 2,000 ps
   * - ``res_ready``
     - ``clk``
     - 555 ps
     -
     - 2,000 ps
   * - ``res_valid``, ``res_last``, ``res_data``
     - ``clk``
     -
     - 445 ps
     - 2,000 ps
   * - ``rst_n``
     - ``clk``
     - 555 ps
     -
     - 2,000 ps
   * - ``axil_*``, ``ctrl_rst_n``, ``ctrl_irq``
     - ``ctrl_clk``
     - 1,000 ps
     - 1,000 ps
     - 2,000 ps
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 555 ps
     - 555 ps
     - 2,000 ps
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``ctrl_clk``
     - 555 ps
     - 555 ps
     - 2,000 ps

``scan_en`` and ``test_mode`` are held at 0 in ``func``. In ``shift`` ``test_mode`` is held at 1
and ``scan_en`` is timed as an input on ``clk`` with the shift budget of 2,000 ps, so the tester
may switch it between shift and capture cycles. ``test_mode`` must be settled before a mode
starts. The top's sign-off meets every port
path in both modes at every corner (run top-route-8, estimate). The worst port path is the
setup of ``ctrl_rst_n`` to ``axil_rvalid`` at +10.6 ps at SS, and the worst hold of the whole top
is +0.6 ps at FF. In release 1.1 the same path is +17.7 ps at SS after the setup repair's buffer,
and the worst hold of the top is +5.0 ps at FF (its sign-off, estimate). In the same sign-off the port registers on ``clk`` lie within 18.8 ps of their
mean arrival at the slow corner, and those on ``ctrl_clk`` within 4.8 ps. Timed flat across both
levels (``make flat-timing``, run top-route-8), every port path is met, with the same worst
paths.

Resets
------

Both resets are active low and synchronous to their own clocks, and either may be asserted alone
or together with the other at any time. ``rst_n`` must stay low for at least 16 ``clk`` cycles.
``ctrl_rst_n`` must be low at one rising edge of ``ctrl_clk`` at least. Both resets are sampled
only on clock edges, so the clocks must run while a reset is low. While a reset is low, the ports
of its domain accept nothing.

At power-up both resets are asserted with the clocks running, and they may be released in either
order. A start written while the core's reset register is low is refused, so software starts the
first job only after ``rst_n`` has risen.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - Ends a running job and clears the core's control state, credits, order queue and result
       buffer. If a job was running, ABORTED is set and ``ctrl_irq`` rises. The registers keep
       their values and the control port keeps working. The SRAM contents are left as they are.
   * - ``ctrl_rst_n``
     - Clears the registers, the status bits and ``ctrl_irq``. A running job continues from its
       copy of the configuration and sets DONE after the reset. The operand and result ports are
       not affected.

Operand buffer
--------------

The operand buffer has five obligations.

#. It grants credits only while ``rst_n`` is high, one for each cycle with ``opreq_credit``
   high, and never has more than 63 credits granted and unused.
#. It takes every request presented with ``opreq_valid`` while ``rst_n`` is high, since the
   port has no ready.
#. It returns exactly one beat for every request, all-padding requests included, in request
   order, at most one a cycle, with any latency of one cycle or more. The data of unread slots
   is free.
#. It presents a beat only for an outstanding request.
#. While ``rst_n`` is low it discards every request it has taken, and it never presents a beat
   for one of them after ``rst_n`` rises. It grants its credits again after the reset.

A credit may be returned before the data of its request. For full rate the round trip, from a
request at the pins to its beat at the pins, must not exceed 30 cycles, and every credit must be
back at the pins within C - 3 cycles of its request, where C is the number of credits granted. A
buffer with 32 credits that returns each credit with its beat therefore reaches full rate up to a
round trip of 29 cycles.

Result consumer
---------------

The result consumer must share ``rst_n`` with the engine, drop any partial block when ``rst_n``
is low and ignore ``res_valid`` while ``rst_n`` is low. It frames blocks by ``res_last``, and
every block is LANES beats (four by default). It may hold ``res_ready`` low at any beat for any
time, and the engine waits. A consumer that takes one block in every 256 cycles keeps the engine
at full rate for the default slice.

Software
--------

A job is set up by writing the configuration registers and started by writing 1 to
CTRL.START. Software then waits for ``ctrl_irq``, reads STATUS, and clears the set bits by
writing 1 to them. The configuration may be written for the next job while one runs, because the
running job uses a copy made when it was accepted. A start is refused while a job runs, while
the core is in reset and for more than 256 blocks.

Scan and test
-------------

Every flop of both levels is a scan flop, stitched by the flow into six chains, and no chain mixes
clock domains. Chains 0 to 3 run east through the eight tiles and come back west, entering and
leaving through ``u_tile0``. Chains 4 and 5 hold the top's own flops and start and end in the
south-west corner, next to their pins. The lengths below were counted by ``make scan-shift`` on
the routed netlists of run top-route-8 (the top's threshold ECO and the tile of run
tile-route-4), which shifted a pseudo-random stream through every chain at 5 ns and passed.

.. list-table:: Scan chains, ``make scan-shift`` on run top-route-8
   :header-rows: 1
   :widths: 8 26 14 12 14 26

   * - Chain
     - Ports
     - Clock
     - Flops
     - Output
     - Flops held
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 10,544
     - as shifted in
     - 1,318 in each tile
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 10,552
     - as shifted in
     - 1,319 in each tile
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 10,544
     - as shifted in
     - 1,318 in each tile
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 10,544
     - as shifted in
     - 1,318 in each tile
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 5,505
     - inverted
     - top, core domain
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``ctrl_clk``
     - 389
     - inverted
     - top, control domain

The 48,078 flops are 5,273 in each tile and 5,894 in the top. Chains 4 and 5 return their input
inverted, since the flops hold QN and their lengths are odd. In ``shift`` both clock pins carry the
same 5 ns clock, rising together, and ``test_mode`` is 1. ``scan_en`` selects the scan inputs and
is the test enable of every clock gate, so every gated clock runs during shift. ``test_mode``
holds the SRAMs' chip and write enables low, so shifting neither reads nor writes them. Both are 0
in ``func``. The shift mode times ``scan_en`` itself, and with it the capture cycles at 5 ns. An
at-speed capture mode is not constrained.

Power
-----

Sign-off gives the power of each level at the typical corner over the testbench's workload run:
256 blocks in one pass of 32 groups a slice (65,536 operand requests), with a fixed return latency
of 8 cycles, ``clk`` at 1.111 ns and ``ctrl_clk`` at 2.222 ns, in 73.8 us. The activity comes from
a simulation without cell delays, so glitch power is not counted.

.. list-table:: Power over the workload run, typical corner
   :header-rows: 1
   :widths: 22 22 18 22 16

   * - Level
     - Power
     - Energy
     - Made up of
     - Run
   * - ``wge_tile``
     - 18.45 mW
     - 1,361.5 nJ
     - one tile
     - tile-route-4
   * - ``wge``
     - 181.5 mW, estimate
     - 13,391 nJ
     - eight tiles 147.6 mW, top cells and SRAMs 33.9 mW
     - top-route-8

The engine's figure counts each tile at the 18.45 mW of the tile's own run and each SRAM from its
model and the specification's 3.5 mW, so it is an estimate.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/wge_tile`` and
``build/handoff/wge``. The tile's views come from the routed tile, and the top's from the database
of the threshold ECO, which is the one that sign-off reads. The target needs the sign-off runs of
both levels in ``build/signoff``, for their parasitics and for the tile's verdict. The views are
written to ``build/handoff.partial`` first, and that folder takes the place of ``build/handoff``
only when every check below has passed.

.. list-table::
   :header-rows: 1
   :widths: 12 30 42 16

   * - View
     - File
     - Source
     - Corner
   * - GDS
     - ``wge_tile/wge_tile.gds``
     - the routed tile's stream-out, the file that the tile's sign-off judged
     -
   * - LEF
     - ``wge_tile/wge_tile.lef``
     - ``write_abstract_lef`` on the routed tile (``flow/wge/tile_views.tcl``)
     -
   * - Liberty
     - ``wge_tile/wge_tile_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``write_timing_model`` on the routed tile with its parasitics, one corner a session,
       without a driving cell on ``clk``
     - slow, fast, typical
   * - netlist
     - ``wge_tile/wge_tile.v``
     - the routed tile
     -
   * - SPEF
     - ``wge_tile/wge_tile_SS.spef``, ``wge_tile_FF.spef``
     - sign-off's extraction of the routed tile
     - SS, FF
   * - SDC
     - ``wge_tile/wge_tile_func.sdc``, ``wge_tile_shift.sdc``
     - ``flow/wge/handoff_sdc.tcl`` on the routed tile, one file per sign-off mode
     - both
   * - GDS
     - ``wge/wge.gds``
     - the ECO database's stream-out, with the tile's GDS merged in
     -
   * - LEF
     - ``wge/wge.lef``
     - ``write_abstract_lef`` on the ECO database (``flow/wge/top_views.tcl``)
     -
   * - Liberty
     - ``wge/wge_slow.lib``, ``wge_fast.lib``
     - ``write_timing_model`` on the ECO database with the hand-off parasitics of its corner
     - slow, fast
   * - netlist
     - ``wge/wge.v``
     - the ECO database
     -
   * - SPEF
     - ``wge/wge_SS.spef``, ``wge_FF.spef``
     - sign-off's extraction of the ECO database
     - SS, FF
   * - SDC
     - ``wge/wge_func.sdc``, ``wge_shift.sdc``
     - ``flow/wge/handoff_sdc.tcl`` on the ECO database, one file per sign-off mode
     - both
   * - cell list
     - ``wge/gds_cells.txt``
     - ``scripts/check_handoff_gds.py`` on ``wge/wge.gds``
     -

The platform's extraction rules hold a single model. Asked for a second corner, OpenRCX stops
with RCX-0222 (2 extraction models defined but only 1 in the rules file) and extracts nothing,
so the flow cannot write a fast-corner SPEF of its own. Both SPEF files of each level are
therefore copied from that level's sign-off run, which writes its one extraction under the name
of each corner. The SS and FF files are the same, and the corners differ in their cell libraries
only.

The hand-off SDC stands alone. It is not the flow's mode (``6_final.sdc``), which carries margins
for repair only: 15 ps of hold uncertainty from ``ctrl_clk`` to ``clk`` and a minimum input delay
of -5 ps on the operand return. It does not source the sign-off installation either. The
project's constraints take every port budget from the register nearest the mean clock arrival,
through ``at_mean_arrival`` from the sign-off installation's ``sdc.tcl``, which gives
``-clock`` and, once the tree is built, ``-reference_pin`` with that register's clock pin.
``handoff_sdc.tcl`` reads the mode's constraints (``constraints/LEVEL_func.sdc`` or
``LEVEL_shift.sdc``) in OpenROAD on the routed database, with the libraries and parasitics of
the slow and the fast corner loaded, so that the register is the nearest at both corners. It
writes them with ``write_sdc`` and then groups the ports that share a command, with a whole bus
as ``name[*]``. The first line names the writer and the mode's file. Note that sign-off resolves
the reference in each corner's own session and may choose another register at each corner, so
its port paths can differ from those of the hand-off file by the spread between those registers.

Checks
~~~~~~

The target runs these checks, in this order:

#. ``scripts/check_tile_edges.py`` on the placed tile (``3_3_place_gp.odb``) and on the routed
   tile (``6_final.odb``), before any view is written.
#. ``scripts/check_handoff_gds.py`` lists the top cell's instances by cell name, with counts,
   in ``wge/gds_cells.txt``. It requires instances ``u_tile0`` to ``u_tile7`` of ``wge_tile`` and
   ``u_sram0/u_ram`` to ``u_sram3/u_ram`` of ``fakeram_256x128``, named by GDS property 1. It
   requires the tile's sign-off report to say PASS and to name a GDS with the same SHA-256 as the
   hand-off tile GDS. It compares the ``wge_tile`` cell of the top GDS with the tile's GDS, cell by
   cell, with KLayout's ``LayoutDiff``.
#. ``scripts/check_handoff_sdc.tcl``, for each level and mode, in a fresh ``sta`` session with the
   hand-off netlist, the Liberty of both corners (with the tile's hand-off views and the SRAM's
   for the top) and the hand-off SPEF. It fails on a ``source``, the mean-arrival helper, the
   sign-off installation or the environment in the file, on any message while the netlist,
   parasitics or SDC are read, on a design without a clock, on any line from ``check_setup
   -verbose -no_clock -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock
   -loops -generated_clocks``, and when ``write_sdc`` of the session differs from the writer's own
   ``write_sdc`` output. The kit's Liberty warnings are counted and not judged.

The flow's stream-out reads the tile's GDS into a layout that already holds the library and via
cells, so every such cell below ``wge_tile`` holds each of its shapes twice in the top GDS. The
shapes coincide, so the geometry is unchanged. The comparison therefore ignores duplicated shapes,
and the cell list says how many cells carry them.

The target ran on the build of runs tile-route-4 and top-route-8, after both levels' sign-off
runs, with::

    make handoff -o build/wge/results/asap7/wge/eco/6_final.odb -o build/wge/tile/wge_tile.lef THREADS=3

Every check passed, and the views were moved to ``build/handoff``::

    560 edge pairs checked, 0 problems
    wge_tile: u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
    fakeram_256x128: u_sram0/u_ram u_sram1/u_ram u_sram2/u_ram u_sram3/u_ram
    fakeram_256x128 is an abstract without layout
    build/signoff/wge_tile/report.json: verdict PASS, GDS judged build/wge_tile/results/asap7/wge_tile/base/6_final.gds
    wge_tile in build/handoff.partial/wge/wge.gds against build/handoff.partial/wge_tile/wge_tile.gds: same layout, 149 cells below it compared with duplicated shapes ignored
    wge_tile_func.sdc: reads without messages, no endpoint unconstrained
    wge_tile_shift.sdc: reads without messages, no endpoint unconstrained
    wge_func.sdc: worst setup slack 10.6 ps, worst hold slack 0.4 ps over slow and fast
    wge_func.sdc: reads without messages, no endpoint unconstrained
    wge_shift.sdc: reads without messages, no endpoint unconstrained

The hand-off SDC of the top reads the worst hold at 0.4 ps where sign-off reads 0.6 ps: the
writer chooses each budget's reference register once over both corners, and sign-off at each
corner on its own (see above).

On the earlier build of run top-route-4 the shift mode had failed this check at both levels, with
unconstrained endpoints behind every clock gate. ``scan_en`` was then held at 1 in shift, and it
drives the SE pin of every clock gate. ASAP7's ``ICGx1_ASAP7_75t_R`` has, besides its plain CLK
to GCLK arc, a ``combinational_fall`` arc with the condition ``ENA + !ENA * SE``; when that
condition is constant true, OpenSTA drops the plain arc and keeps the conditional one, which
carries the falling edge alone. Since the shift mode times ``scan_en`` as an input (Port budgets),
the condition is no longer constant, and the check passes.

Each check was also seen to fail on a bad input. On a copy of the top GDS with one shape of
``wge_tile`` moved by 1 nm, the GDS check listed the shape in its old and new place and ended
with::

    FAIL wge_tile in .../top_moved.gds differs from build/handoff.partial/wge_tile/wge_tile.gds

On ``wge_func.sdc`` without the ``create_clock`` of ``ctrl_clk``, the SDC check reported the
missing clock while reading, the ``ctrl_clk`` registers as unclocked, and the commands that no
longer read back::

      Warning 351: wge_func_no_ctrl_clk.sdc line 9, clock 'ctrl_clk' not found.
      not read back: create_clock -name ctrl_clk -period 2222.0000 [get_ports {ctrl_clk}]
    FAIL reading wge_func_no_ctrl_clk.sdc: ... lines of messages
    FAIL check_setup: ... lines of messages
    FAIL wge_func_no_ctrl_clk.sdc reads back with ... of the writer's commands missing

``tests/test_handoff_checks.py`` repeats these failures on small cases: a missing tile instance, a
moved shape, a tile that is not signed off, a removed clock, unclocked endpoints that read
without a message, the mean-arrival helper, and a command that does not read back.
