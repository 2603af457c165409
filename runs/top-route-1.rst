Top routed on the frozen outline
================================

Run top-route-1 took the top from the placement of run top-place-2 (922.8 x 115.35 um, region
188.92 um wide) through its own clock trees, global and detailed routing to GDS, on the routed
tile's views (slow, fast and typical, written one corner a session from run tile-route-2 with its
parasitics). The placement was made on the placed tile's abstract of the same size and pins. The
top was not synthesized again after commit 7189a5a, whose change takes the tiles' parameter
away and leaves the top's netlist as it was; sign-off proves the final netlist against the RTL.
Clock tree synthesis ran on six threads, routing on ten.

Clock trees
-----------

``flow/wge/clock_trunk.tcl`` (before the tree builder) places a balanced trunk in the south strip
from the west clock pins to the eight tile clock pins and two taps, one for the top's own core
tree and one for the control clock. ``flow/wge/cts.tcl`` (after it) balances the gated branches of
the top's tree, hangs each SRAM pair's clock pins on an earlier net of the core tree, delays the
roots towards the insertion targets and then repairs timing on the re-read constraints. Its own
report at the end of the stage, from estimated wires::

    corner clock     sinks   count     min    mean     max
    slow   clk       tiles       8   624.4   648.7   673.0
    slow   clk       top      5505   642.9   655.3   687.0
    slow   clk       sram        4   594.1   595.8   597.5
    slow   ctrl_clk  top       389   703.3   708.8   713.4
    slow   clk skew over the tiles' and the top's registers: 62.6 ps
    fast   clk skew over the tiles' and the top's registers: 69.8 ps

The tile rows include the tile's own latency from its view (225 to 296 ps at the slow corner).
The core clock arrives about 55 ps later than its 595 ps target. The trunk to tile 7 runs about
750 um, and the top's own tree needs about 650 ps before any delay is added, so the root has no
delay left to remove. The control clock and the SRAM lead meet their figures.

Repair after the tree met setup and inserted 6,125 hold buffers for 3,143 endpoints. Most sit on
the crossings from the core clock to the control clock, which need about 190 ps each at the slow
corner (specification, Sizes and margins, Hold on crossings), on the SRAM inputs and on scan
paths.

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              726350        151098           20.80%             0 /  0 /  0
    M3              892432        201206           22.55%             0 /  0 /  0
    M4              705045        139509           19.79%             0 /  0 /  0
    M7              433314          6358            1.47%             0 /  0 /  0
    Total          3975890        597899           15.04%             0 /  0 /  0

The repair after global routing left setup at +6.1 ps and hold at -3.4 ps (estimated wires) and
added 2,219 hold buffers. On that database ``make cell-mix`` read 54.4 % utilization of the
region, 13.9 % SLVT and 7.80 % of the cell area in 6,482 hold buffers, against 49.5 % placed.
The cell area grew 20 % from placement, where the outline allowed 12 %.

The trunk's nets took the names of their buffers from ``insert_buffer``, and a parasitics reader
then takes a node of such a net for a pin of the buffer. ``flow/wge/route_names.tcl`` renames
the 26 such nets after detailed routing.

Detailed route
--------------

The first detailed route, on ten threads, went from 13,575 violations after its first pass to
1,687 after the second and about 1,000 in the third, 77 minutes in, when the kernel stopped it
for lack of memory (``Command terminated by signal 9``, 21.5 GB at its peak). Four flat-timing
sessions of about 4.7 GB each and a second router in a scratch folder were running beside it, on
a 47 GB machine. Nothing of that run was kept, since the router writes its database only at the
end.

A second detailed route started from the same global route with fourteen threads and nothing
else of size beside it, limited by ``DETAILED_ROUTE_END_ITERATION=1`` on the command line so that
it would end sooner. Its first pass again left 13,575 violations, in 27 minutes. It was then
still in its second pass, which had taken 40 minutes in the first run, and was stopped by hand
so that the work could land. The top therefore has no routed database, GDS or sign-off run yet.

Flat timing on the global route
-------------------------------

While the router ran, ``make flat-timing`` timed the whole engine from the top's global-route
database (netlist written after the trunk's nets were renamed, parasitics estimated from the
global route) with each tile's netlist and extracted parasitics from the tile's passing sign-off
run. Slack in ps:

======  ======  =========  =========  =======  =========  ==========  =======
mode    corner  setup WNS  setup TNS  failing  hold WNS   hold TNS    failing
======  ======  =========  =========  =======  =========  ==========  =======
func    slow    +7.1       0          0        -9.9       -11.6       3
func    fast    +51.6      0          0        -57.2      -22,227.6   541
shift   slow    +785.1     0          0        -3.1       -3.1        1
shift   fast    +829.6     0          0        -49.0      -849.2      28
======  ======  =========  =========  =======  =========  ==========  =======

At the fast corner in the functional mode the worst hold paths run from the operand return
inputs (``opret_data``) into the feed register of ``u_opret``. Paths through the tiles' pins keep
+0.7 ps of hold at ``u_tile0`` and 50 to 61 ps at the others, and +76 ps of setup at ``u_tile0``
at the slow corner.

The worst hold paths in shift mode at the fast corner run from ``res_ready`` into the result
buffer's state registers, whose minimum input delay is 0 ps from the mean clock arrival while
those registers are clocked ahead of the top's mean. The clock-tree script on the same data read
733 ps mean insertion on ``clk`` across the engine (tiles 726 to 729 ps, the top 783 ps), 102.8 ps
of skew between the address generators and tile 6's feed staging, 853 ps on ``ctrl_clk`` and the
SRAM clock pins about 72 ps ahead of the top's registers. These figures rest on wire estimates
for the top and are not sign-off results.

Not checked
-----------

No detailed routing completed, so there is no DRC, LVS, IR drop, power or sign-off timing of the
top, and the scan shift simulation has run on the placed netlists only. The violations of the
first pass were not broken down by rule, because the router writes its report only when it
ends. The next run needs the router alone on the machine, about 80 minutes of it, and a look at
where the first pass leaves its violations before more passes are spent.
