Top clocked and routed again, with the clock estimate fitted to the routed trunk
================================================================================

Run top-route-3 left three misses on the top: setup -2.4 ps on the port path from ``ctrl_rst_n``
to ``axil_rvalid``, hold -0.67 ps at FF on two ``opret_data`` inputs, and a ``clk`` insertion of
543.2 ps against 595 ps. Run top-route-4 took the placed database of top-route-3 (built at commit
102b10e) through the clock tree, both routers and the threshold ECO again, with three changes
(commit 4ff89d5), and then through a whole ``signoff run signoff/wge.toml --record``. None of the
changes acts before the clock tree, so placement was not repeated.

.. image:: images/top-route-4_routing.png

.. image:: images/top-route-4_region.png

Causes and fixes
----------------

A timing session on the routed top-route-3 compared the clock arrival at SS under its extracted
parasitics with the tree step's estimate on the same cells (late arrival, ps):

========================  =========  ==========  ===============  ===============
estimate                  tiles (8)  top's regs  ctrl_clk regs    against extract
========================  =========  ==========  ===============  ===============
extracted (SPEF)          332.6      577.1       715.4
M6 (as in top-route-3)    377.3      630.2       765.5            45 to 53 later
M6, 0.5 x resistance      330.1      563.8       697.0            3 to 18 earlier
M6, 0.7 x resistance      348.7      589.8       723.8            8 to 16 later
========================  =========  ==========  ===============  ===============

The trunk's double-width nets have about half the resistance of the single-width wire that the
estimate assumed, so every group came about 50 ps early after routing. The tree step now
estimates clock wires at M6's capacitance and 0.6 of its resistance (``flow/wge/cts.tcl``).

The ``axil_rvalid`` path had met setup after global routing and lost it in detailed routing: the
control reset's input buffer drives nine loads, and the branch to the read-valid gate is a long,
slow wire. The repairs after the clock tree and after global routing now keep 10 ps of setup in
hand (``SETUP_SLACK_MARGIN``), and after the tree step the path stood at +11.4 ps, the worst
setup endpoint of the repair.

The ``opret_data`` inputs read up to 14 ps less hold on the routed top-route-3 than the flow had
left after global routing. The flow's mode now sets their minimum input delay to -15 ps, so the
hold repair works against an earlier arrival. Even so, ``opret_data[96]`` came out of routing
0.75 ps short of hold at FF, and the ECO mended it (below). The repair after global routing reads
the constraints before any parasitics, as the ECO did, and so times the ports against a reference
register chosen without wires; that is the likely cause, and it is not yet fixed.

How it was run
--------------

==================  ===========  =======  ==============================================
stage               time         threads  note
==================  ===========  =======  ==============================================
clock tree          9.4 min      13       root delay put in; 4,837 hold buffers
global route        27.9 min     13       1,060 more hold buffers; no overflow
detailed route      70.5 min     13       22.2 GB at peak; 0 violations
fill, report, GDS   6.5 min      13
threshold ECO       4 min        8        then the final report and GDS again, 6 min
==================  ===========  =======  ==============================================

The stages ran as the flow's own targets (``clean_cts``, then ``finish``) on 13 threads, and
``make top-eco`` on 8. The tree step's estimate, at SS:

===================  ===========  ===========  =================
sinks                top-route-3  top-route-4  target
===================  ===========  ===========  =================
tiles (8)            594.9 ps     593.5 ps     595 ps
top registers        596.0 ps     596.8 ps     595 ps
SRAM clock pins      529.9 ps     534.9 ps     about 60 ps early
ctrl_clk registers   713.7 ps     720.7 ps     714 ps
===================  ===========  ===========  =================

Before its root delay the tiles stood at 559 ps in the new estimate, against 595 ps in the old
one, so the root now carries about 36 ps more delay. Global routing again dropped the non-default
rule on ``clk_trunk4272`` and two leaf nets of the result buffer to clear overflow (GRT-0273),
and ended with none. Its estimate of setup at ``scan_out[4]`` in the flow's mode was -105.6 ps
(-77.6 ps in top-route-3); routed, that path met. The detailed router's violations by pass were
12,382, 1,287, 684, 36, 16, 16, 2, 2, 2, 2, 1, 1, 1, 1 and 0.

Threshold ECO
-------------

The first ECO on the routed database read::

    vt eco before, slow: setup 14.3 ps, hold -1.2 ps
    vt eco before, fast: setup 71.6 ps, hold -7.8 ps
    vt eco after, fast: setup 71.6 ps, hold 1.3 ps

A sign-off run on its output found every check that had finished by then passing but slack, where
``opret_data[96]`` missed hold at FF by 0.75 ps in both modes (the run was stopped). The ECO had
sourced the constraints before reading the parasitics. The port budgets take their reference
register from the mean clock arrival, so without the wires it chose another register and timed
every input against it. With the parasitics read first (commit 97fc097) it reads the same path
as sign-off does::

    vt eco before, slow: setup 10.5 ps, hold 2.4 ps
    vt eco before, fast: setup 71.2 ps, hold -6.1 ps
    vt eco hold round 1: 30 endpoints, 79 cells slower
    vt eco hold round 2: 7 endpoints, 0 cells slower
    vt eco after, slow: setup 10.5 ps, hold 2.4 ps
    vt eco after, fast: setup 71.2 ps, hold 1.3 ps
    vt eco: 79 swaps

The same order fault stood in top-route-3's ECO, so its statement that the two ``opret_data``
paths had no slower flavour left rested on a misread. The hand-off's timing views
(``flow/wge/top_views.tcl``) also read the parasitics first now.

Trunk pieces
------------

The whole sign-off on that ECO's output passed slack (setup +8.1 ps, hold +1.3 ps) and every other
check but DRC::

    FAIL  drc          3 of 4 items passed, 2751 s
            fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its
            minimum width' at (1.82, 2.38) in wge, (1.71, 2.38) in wge; stock blocks have none

Both markers are the two ends of one 108 nm piece of ``ctrl_clk``, between its M7 run and its M5
via, drawn at the trunk rule's 64 nm. The deck measures the ends of any M6 piece shorter than
641 nm, and 64 nm is twice the minimum width. In top-route-3 the same net had run on M2 and M3.
The routed database holds nine such pieces on the trunk's nets, on M6 and M7; the other eight lie
outside the 224 windows that the deck samples.

A second ECO step was tried that added to each piece a rectangle of its own net, making it 96 nm
wide::

    ctrl_clk: M6 piece 1.712 2.352 1.82 2.416 widened to three times the minimum
    clk_trunk4270_net: M7 piece 418.416 2.224 418.48 2.736 widened to three times the minimum
    trunk pieces widened: 9

Its first version put the rectangles in as special wires, which the DEF leaves out for a signal
net, and its sign-off was stopped after a minute. With the rectangles in the nets' own wires,
sign-off's routing check found two M6 spacing faults at the ``ctrl_clk`` patch::

    fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: axil_rdata[20] and ctrl_clk at
    1.766 2.464 um, axil_rdata[7] and ctrl_clk at 1.766 2.304 um

The neighbours lie 64 nm away, and a wire wider than 33 nm needs 72 nm. The layer's width table
allows 32 and 160 nm only, so no width between them is legal, and the 64 nm of the trunk rule is
not either. The step was removed (commit 8091347) and that run stopped; the miss stands in
signoff/pending as ``wge:drc``. The fix is a trunk rule with double spacing at a legal width,
which needs a new route.

Sign-off
--------

``signoff run signoff/wge.toml --record`` ran whole on the threshold ECO's database and GDS
(patience 6, 13 cores, 48 minutes, most of them in the DRC deck's 224 sampled windows), at commit
b778f32 with the ``wge:drc`` row in the pending list::

    SIGNOFF OPEN wge (not signed off): 28 passed; open: drc; not applicable: frozen, antenna,
    rebuilt, faults, record

==============  ===========================================  ===================================
check           top-route-3                                  top-route-4
==============  ===========================================  ===================================
slack           setup -2.4 ps, 1 endpoint; hold -0.67 ps     pass: setup +8.1 ps (SS), hold
                at FF, 2 endpoints                           +1.3 ps (FF)
drc             0 in 224 windows (128,429 stock markers)     2 markers of M6.W.3 (open); 128,928
                                                             stock markers in 18 rules not judged
routing         pass, 0 router violations                    pass, 0 router violations
ir              1.70 % (VSS), 1.69 % (VDD)                   1.70 % (VSS), 1.70 % (VDD)
lvs             pass                                         pass
power (TT)      181.3 mW                                     181.5 mW
==============  ===========================================  ===================================

=============================  ============================  ==========================
figure                         measured                      target
=============================  ============================  ==========================
setup slack, worst             +8.1 ps (``scan_out[4]``)      0
hold slack, worst              +1.3 ps (FF)                  0
clock skew across the engine   84.6 ps                       100 ps
clock insertion, clk / ctrl    579.7 / 735.4 ps (SS)         595 / 714 ps
utilization of the region      53.7 %                        52 +- 3 %
SLVT share of cells            14.5 %                        at most 28 %
hold-buffer share of area      5.77 % (4,678)                under 8 %
cells, tiles aside             43,495                        32,000 planned
static IR drop                 1.70 % (both rails)           2.0 %
wire length (signal nets)      356,775 um
=============================  ============================  ==========================

Skew and insertion come from ``make clock-tree``, the cell mix from ``make cell-mix LEVEL=wge``,
the rest from ``build/signoff/wge/report.json``. ``make handoff`` wrote the top's views from the
same database, with the parasitics read ahead of the constraints.

Clock tree and flat timing
--------------------------

``make clock-tree`` on sign-off's parasitics of both levels, slow corner, functional mode::

    group    registers      min     mean      max     skew  vs engine
    top           5505    581.3    594.1    646.9     65.6       14.4
    u_tile0       5273    564.5    578.6    595.8     31.4       -1.1
    u_tile7       5273    562.3    576.5    593.7     31.4       -3.2
    engine       47689    562.3    579.7    646.9     84.6        0.0
    sram             4    523.9    524.5    524.9      1.0      -55.3
    ctrl_clk: 389 registers, 729.3 to 740.7 ps, mean 735.4 ps
    clock tree: pass

The engine's mean insertion came to 579.7 ps against 595 ps, and ``ctrl_clk`` to 735.4 ps against
714 ps, where top-route-3 had 543.2 ps and 665.3 ps. The fitted estimate thus still leaves ``clk``
15 ps early and puts ``ctrl_clk`` 21 ps late. Skew across the engine rose from 36.1 ps to 84.6 ps,
within the 100 ps limit. The latest registers are the slot registers of ``u_sram2`` (646.9 ps),
behind a gated branch, and the earliest are in tile 7 (562.3 ps).

``make flat-timing``, slack in ps:

======  ======  =========  =========  =======  ========  ========  =======
mode    corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
======  ======  =========  =========  =======  ========  ========  =======
func    slow    -5.7       -5.7       1        +2.4      0         0
func    fast    +71.6      0          0        +1.3      0         0
shift   slow    +805.5     0          0        +2.4      0         0
shift   fast    +849.6     0          0        +1.3      0         0
======  ======  =========  =========  =======  ========  ========  =======

The one miss is ``scan_out[4]`` from ``u_sram0/read_done``. Its last wire, from a BUFx12f to the
pin at the south end of the west edge, takes 371.5 ps and arrives with a slew of 1,117 ps. Flat timing
takes the port budgets from the register nearest the engine's mean arrival, a tile register
clocked 13.9 ps earlier than the top's own reference register (``u_sched/dy_step_q[2]``), so
sign-off on the top alone passes the same path at +8.1 ps. Buffering that wire needs a new route,
with an output transition limit in the flow's mode so that repair takes it up.

``make scan-shift`` pushed a pattern through the six chains of the routed netlists (48,078
flops) and passed, and ``make cell-mix LEVEL=wge`` read 53.7 % utilization of the region, 14.5 %
SLVT cells and 5.77 % hold-buffer area (4,678 buffers).

Not checked
-----------

The DRC deck ran on the windows that sign-off samples. The SRAMs are abstracts without layout, and
the tiles are traced to their pins only. The ECO's own timing used the flow's extraction, not
sign-off's. The fitted resistance factor rests on one routed top, and the next tree will show
whether it holds.
