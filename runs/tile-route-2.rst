Tile routed on the frozen outline
=================================

Run tile-route-2 built the tile from synthesis to GDS on the outline derived in the
specification (85.86 x 109.35 um, core 83.7 x 107.19 um), with the flow of commit 8e59125: the
flow's own constraint mode for ``scan_en``, scan segments grouped by clock gate and a hold margin
of 6 ps. It ran on eight threads (``make tile THREADS=8``). Sign-off then ran whole twice on its
database.

=================  ==========  ===================================================
stage              time        result
=================  ==========  ===================================================
floorplan          1 min       397 rows by 1,550 sites
global placement   4 min       52.2 % utilization, 5,273 scan flops on 8 segments
clock tree         3.5 min     1 setup miss (feed valid gate, -18.1 ps), hold repaired
global route       8 min       0 overflow, 30.3 % of tracks (M3 45.1 %, M2 39.8 %)
detailed route     71 min      11,136, 1,348, 890, 14, 8, 8, 0 violations by pass
final report       4 min       57.1 % utilization, 5,124 um2
=================  ==========  ===================================================

Against tile-route-1, the repair after the clock tree met every scan enable pin and left one
functional endpoint, and the hold repair found 664 endpoints where it had found 2,452::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
        final | ... |  -18.121 | ... | 1 | u_feed/u_data_gate/u_icg/ENA
    [INFO RSZ-0046] Found 664 endpoints with hold violations.

The one miss is the enable of the clock gate in front of the 514 feed-through registers, which
comes straight from ``feed_in_valid`` while the gate is clocked about 170 ps ahead of its
registers. The budgets document (Port budgets and tile size, Feed valid) now splits that pair's
cycle evenly. The routed database was built before that change, so the flow still repaired
against the old budget. Sign-off reads the committed constraints.

Detailed routing took most of the run. Its first pass left 11,136 violations, most of them in the
dense M2 and M3 of the lanes, and the count fell below 1,000 only in the third pass.

Sign-off
--------

The first whole run failed design, because ``rtl/wge.sv`` passed ``LANES`` to every tile, and
with it the gate-level, mutant and power benches, which could not build around the tile's
netlist. It also failed sdc, since the clock port had lost its driving cell. Commits 9f0e007 and
7189a5a fixed both. The second whole run (``signoff run signoff/wge_tile.toml --record``):

    SIGNOFF FAIL wge_tile (not signed off): 25 passed; failed: gatesim

=============================  ==================  ==========================
figure                         measured            target
=============================  ==================  ==========================
setup slack, worst             +46.5 ps (func SS)  0
hold slack, worst              +0.3 ps (func FF)   0
clock skew                     31.5 ps             100 ps across the engine
clock latency at SS            317 ps              part of 595 ps
port skew                      12.0 ps             30 ps
utilization                    57.1 %              57 %
SLVT share of cells            15.1 %              at most 28 %
hold-buffer share of area      3.32 % (2,315)      under 8 %
static IR drop                 0.39 %              1.0 %
power, workload                18.6 mW
DRC                            0 (13,899 stock)    no class beyond a stock block's
router violations              0                   0
=============================  ==================  ==========================

SLVT and hold-buffer shares come from ``make cell-mix LEVEL=wge_tile``. The gate-level bench
failed from random and all-ones starts, at the first clock edge, on an assertion in the top's
``wge_passacc``::

    [1000] %Error: wge_passacc.sv:190: Assertion failed in wge_tb.dut.u_passacc.descriptor_present

The assertion is guarded by the top's reset register, which itself starts at a random value, so
it judged the random state before any reset. The testbench now turns the engine's assertions off
until the power-on resets end (commit ab9aff7). With that, gatesim passed 22 of 22 runs
alone, and a third whole run on the same database passed::

    SIGNOFF PASS wge_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

Its figures are those of the table above and stand in runs/signoff.csv.

Not checked
-----------

The fast-corner hold slack of 0.3 ps leaves nothing for the 4 to 6 ps by which flat timing has
read hold inside a block worse than the block alone.
