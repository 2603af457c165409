Top routed and signed off whole for the first time
==================================================

Run top-route-2 took the top from its RTL through synthesis, placement, its own clock trees and
both routers to GDS, on the outline frozen in the specification (922.8 x 115.35 um, region
188.92 um wide), and then through a whole ``signoff run signoff/wge.toml --record``. The build
folder started empty, beside the tile of run tile-route-3. Changes against top-route-1: the flow
reads its own constraint mode (``constraints/wge_flow.sdc``, commit b66d8c4), in which
``scan_en`` is timed, and the top was synthesized again after the RTL freeze.

.. image:: images/top-route-2_routing.png

.. image:: images/top-route-2_region.png

The pictures are the flow's final routing view (``make route-pictures``): the engine, and the
top's region at the west end with the two SRAM pairs, the operand return and feed logic in the
middle and the control block in the north-west corner.

How it was run
--------------

To keep the top from waiting for the routed tile, each stage took the newest tile views at hand,
each corner written in a session of its own by ``make top-views``:

=================  ==========  ========  ===================================================
stage              time        threads   tile views from
=================  ==========  ========  ===================================================
synthesis          3 min       4         (the tile is a black box)
floorplan          2.7 min     6         tile-route-3 after global route (5_1_grt)
placement          11 min      6         as above
clock tree         12.2 min    6         as above
global route       27.4 min    6         as above
detailed route     99.6 min    10        (no timing)
fill, report, GDS  6.3 min     8         tile-route-3 routed and extracted (6_final)
=================  ==========  ========  ===================================================

The stages ran as the flow's own targets (``make -f $FLOW_HOME/Makefile ... 3_3_place_gp``, then
``place``, ``5_1_grt``, ``do-5_2_route`` and ``do-5_3_fillcell do-5_route do-5_route.sdc
do-finish do-gds``), with the settings of ``make top``. Writing the globally routed tile's views
restarted the top from its netlist, since the flow's floorplan step depends on the views' dates;
the placement that counts is therefore the one on those views. ``make top`` on a clean folder
builds every stage on the routed tile's views instead.

Placement, clock tree and global route
--------------------------------------

With ``scan_en`` timed, placement's repair gave the scan enable a buffer tree of 5,971 leaves
(``scan_en`` had one unbuffered net of 5,972 loads in top-route-1). The clock tree hook's report
at the end of its stage, on estimated wires::

    corner clock     sinks   count     min    mean     max
    slow   clk       tiles       8   613.1   637.7   662.2
    slow   clk       top      5505   612.5   641.4   663.3
    slow   clk       sram        4   571.2   573.0   574.9
    slow   ctrl_clk  top       389   705.1   708.4   713.2
    slow   clk skew over the tiles' and the top's registers: 50.8 ps
    fast   clk skew over the tiles' and the top's registers: 45.1 ps
    clock cells added after the tree: 177 delay, 2 SRAM

Repair after the tree inserted 5,572 hold buffers for 2,901 endpoints and left 25 setup
endpoints. Global routing first overflowed in two gcells, on two clock nets of address generators
4 and 6 whose non-default rule needed 200 tracks where 18 and 22 were free, and ended with no
overflow once the router dropped the rule on those two nets (GRT-0273). Its repair inserted 785
more hold buffers for 729 endpoints and left setup at +1.5 ps and hold at its 6 ps margin, on
estimated wires::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              726454        161032           22.17%             0 /  0 /  0
    M3              892432        222205           24.90%             0 /  0 /  0
    M4              705045        141451           20.06%             0 /  0 /  0
    M5              668100         48254            7.22%             0 /  0 /  0
    M6              550649         49410            8.97%             0 /  0 /  0
    M7              433314         13541            3.12%             0 /  0 /  0
    Total          3975994        635893           15.99%             0 /  0 /  0

A timing session on that database with the routed tile's views read setup -14.1 ps (one
endpoint, slow) and hold +4.7 ps (fast): the routed tile's clock arrives about 20 ps earlier
than its globally routed view said.

Detailed route
--------------

The router ran alone with ten threads and peaked at 20.5 GB. Violations by pass: 12,873, 1,666,
1,006, 34, 19, 19, 6, 6, 6, 6, 4, 4, 4, 4, 3, 5, 5 and 3 at the end. The three that stayed are
on M6 at the east edge of the region, where the top's VDD strap (M6, 0.288 um, ending on the tile's
edge) meets the nets into tile 0's west pins ``rst_in_n`` (y 57.28 um), ``index_in[0]`` (57.41 um)
and ``index_in[1]`` (57.54 um)::

    violation type: Short         srcs: net:VDD net:net2      on Layer M6 at (188.725, 57.408)
    violation type: Short         srcs: net:VDD net:net3984   on Layer M6 at (188.725, 57.280)
    violation type: Metal Spacing srcs: net:VDD net:net3      on Layer M6 at (188.732, 57.498)

The tile's pin script keeps its M6 pins off the tile's own straps, but the top's M6 straps run
at another pitch (10.8 um against 5.4 um) and stop on the tile's edge, so one of them ends on
those three pins. Between tiles no such meeting occurred.

Sign-off
--------

``signoff run signoff/wge.toml --record`` ran whole on the routed top (patience 6, 14 cores, 45
minutes, most of it in the DRC deck's 224 sampled windows)::

    SIGNOFF FAIL wge (not signed off): 22 passed; failed: structure, macros, routing, ir, lvs,
    slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The tile's level check read the tile's own PASS from run tile-route-3. Violations by class:

==============  =====  ====================================================================
check           count  what and where
==============  =====  ====================================================================
structure       20     10 constant outputs (``axil_bresp``, ``axil_rresp``, ``axil_rdata``
                       bits 31:26) and 10 unread inputs (address bits 1:0, ``axil_wdata``
                       bits 31:26), as the interface specifies; listed under ``[[allow]]``
                       since (commit f22b699), and ``--only structure`` then passed
macros          12     the tile's abstract differs from the one the top was built on: the
                       obstructions on 12 layers start at y 0.309 um on the routed tile and
                       at 0.32 um on the placed one
routing         3      2 shorts and 1 spacing on M6, VDD against the nets into tile 0's
                       ``rst_in_n``, ``index_in[0]`` and ``index_in[1]`` (above)
lvs             1      the same short, VDD to ``net2`` and ``net3984``
ir              2      static drop 5.91 % on VSS (at ``u_tile7``, 41.3 mV) and 3.64 % on VDD
                       (25.5 mV, at a clock buffer of the opret feed) against 2 %
slack           318    hold -19.5 ps at FF in both modes (TNS -2,582 ps): 310 endpoints on
                       the ``ctrl_clk`` to ``clk`` crossing of the job descriptor
                       (``u_ctrl/job`` to ``u_sched/job``), 8 from input ports
electrical      10     pins over the slew limit at SS (0.575 ns against 0.32 ns), all on the
                       unbuffered ``test_mode`` net into the SRAM wrappers
==============  =====  ====================================================================

The worst hold path launches ``u_ctrl/job[110]`` on ``ctrl_clk`` at 488 ps and captures
``u_sched/job[110]`` behind the job clock gate at 562 ps (FF), so the routed tree puts 74 ps
between them where the flow's estimate after global routing left that crossing at its 6 ps
margin. ``test_mode`` was held at 0 in the flow's mode, and repair skips an input so held; the
flow mode times it since commit bd1c4e7, and a placement of the top in a scratch folder with that
mode (through the flow's repair after placement) put a buffer behind the ``test_mode`` pin, which
here fed eight gates directly. The IR drop is about twice as large on VSS as on VDD over
the whole die (mean 27.9 mV against 13.2 mV), in the top's region as much as over the tiles. The
grid itself is even (a count on the routed database gave 1,569 VDD and 1,589 VSS vias between M6
and M7, 105 and 126 between M8 and M9), but each bump is one source point on a 1.6 um M9 strap:
the VDD points at y 28.837 um sit next to the VDD M8 strap at 29.27 um, while the VSS points at
y 86.512 um lie 4.4 um of M9 below the nearest VSS M8 strap (90.87 um), and M9 is thin. The bump
sites (``scripts/bump_sites.tcl``) therefore need to fall on same-net M8 straps, or the straps
under the bump rows, and each bump needs more than one point. With the sites moved onto the
middle of a same-rail M8 strap (VDD at y 30.07 um, VSS at 91.67 um), ``signoff run --only ir`` on
the same database read 3.95 % on VSS and 3.78 % on VDD: even, but still over the 2 % limit.

=============================  ========================  ==========================
figure                         measured                  target
=============================  ========================  ==========================
setup slack, worst             +11.2 ps (func SS)        0
hold slack, worst              -19.5 ps (func FF)        0
clock arrival, clk / ctrl_clk  703.5 / 755.9 ps (SS)     595 / 714 ps
clock skew (top's registers)   43.2 ps                   100 ps across the engine
port skew                      13.5 ps (SS, clk)         55.6 ps
utilization of the region      53.9 %                    52 +- 3 %
SLVT share of cells            14.4 %                    at most 28 %
hold-buffer share of area      6.09 % (4,968)            under 8 %
cells, tiles aside             43,993 placed; 33,744     32,000 planned
                               logic at synthesis
static IR drop                 5.91 % (VSS)              2.0 %
power, workload (TT)           181.7 mW (171.8 in the
                               tiles and SRAMs)
DRC                            0 (99,184 stock markers   no class beyond a stock block's
                               in 224 of 1,116 windows)
router violations              3                         0
lines and branches covered     100 % and 100 %           90 %
mutants caught                 93.3 %, control 100 %     85 %, 70 %
gate-level bench               22 of 22                  all pass
=============================  ========================  ==========================

Utilization, SLVT and hold-buffer shares come from ``make cell-mix LEVEL=wge``, the rest from
``build/signoff/wge/report.json``. The ``clock arrival`` figures are sign-off's mean over the top's
own registers.

Flat timing and the clock tree
------------------------------

``make flat-timing`` timed the whole engine from sign-off's netlists and extracted parasitics of
both levels (the top's of this run, the tile's of run tile-route-3, read once for each tile by
``-path``), with the sign-off constraints of each mode. The shift mode's two sessions ran
separately (``make flat-timing FLAT_RUNS="shift-slow shift-fast" STA_DIR=build/sta-shift``)
beside the functional ones. Slack in ps:

======  ======  =========  =========  =======  ========  =========  =======
mode    corner  setup WNS  setup TNS  failing  hold WNS  hold TNS   failing
======  ======  =========  =========  =======  ========  =========  =======
func    slow    +16.1      0          0        -14.8     -82.4      11
func    fast    +61.4      0          0        -51.6     -21,355.0  839
shift   slow    +794.1     0          0        -18.4     -59.9      6
shift   fast    +839.4     0          0        -51.7     -485.3     17
======  ======  =========  =========  =======  ========  =========  =======

The worst hold paths run from input ports: ``opret_data`` and ``opret_valid`` into the opret feed
register, ``opreq_credit`` and ``res_ready`` into the result buffer. Their minimum input delay of
0 counts from the mean clock arrival of the whole engine, which the tiles' 42,184 registers pull
below the top's: the top's registers are clocked about 50 ps after that mean. Sign-off of the top
alone counts from the top's own registers, and reads these ports met. Paths through the tiles'
pins keep +0.3 ps of hold at the fast corner (tile 0's merge output into ``u_passacc``).

``make clock-tree`` on the same data, slow corner, functional mode::

    group    registers      min     mean      max     skew  vs engine
    top           5505    679.2    703.5    722.4     43.2       50.2
    u_tile0       5273    658.4    672.5    689.6     31.2       19.2
    u_tile3       5273    649.1    663.2    680.4     31.3        9.9
    u_tile4       5273    613.6    627.7    644.9     31.3      -25.6
    u_tile7       5273    607.8    622.0    639.2     31.3      -31.3
    engine       47689    607.8    653.3    722.4    114.6        0.0
    sram             4    632.0    634.6    637.3      5.3      -18.7
    MISSED clk: mean insertion 653.3 ps, target 595 +- 50.0 ps
    MISSED clk: skew 114.6 ps across the engine, limit 100 ps
    ctrl_clk: 389 registers, 750.6 to 760.5 ps, mean 755.9 ps (target 714 ps)

Tiles 4 to 7 are clocked about 36 ps before tiles 0 to 3: the trunk's estimate on M6 did not
hold once routed. ``make cell-mix LEVEL=wge`` read 53.9 % utilization of the region, 14.4 %
SLVT and 6.09 % of the cell area in 4,968 hold buffers. ``make scan-shift`` pushed a pattern
through all six chains of the routed netlists, 48,078 flops, and passed; ``make reset-x`` passed.
``make handoff`` then wrote the hand-off views of both levels into build/handoff: GDS, netlist,
SPEF and SDC of each, the tile's abstract and its slow, fast and typical Liberty, and the top's
abstract and its slow and fast Liberty, one corner a session.

ECO trial
---------

A script for an ECO on the routed top (hold repair on OpenRCX parasitics against the routed
tile's views, wires destroyed on each net whose pins changed, incremental global route, then the
detailed router) was tried first on a copy of the routed tile (run eco-trial-1, four threads).
Its timing before the repair matched sign-off's (hold +2.6 ps at FF); the repair added 2 hold
buffers and changed 645 nets. The detailed router then took the whole block up again and stood
at 687,059 violations at 60 % of its first pass, 25 minutes in, and the trial was stopped. The
script was not committed; the top has no ECO stage yet.

Not checked
-----------

The DRC deck ran on 224 of the top's 1,116 windows, the sample that sign-off draws; the other
windows were not checked. The SRAMs are abstracts without layout, so DRC and LVS take them as
their LEF pins, and the tiles are traced to their pins only. The top's hold misses were not
repaired, since it has no ECO stage. The IR figures of the whole run are those of the old bump sites. The tile views
that the top's tree was balanced to came from the globally routed tile, so the top's clock tree
was not balanced to the tile that was signed off.
