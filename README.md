# chaffinch-WGE

chaffinch-WGE is the convolution weight-gradient engine of a training accelerator. It reads FP8
output gradients (E5M2) and activations (E4M3) from the cluster's operand buffer, multiplies them
exactly in eight identical tiles that each reduce one slice of the batch and spatial positions,
merges the tiles' FP32 partial sums along an east-to-west chain, carries partial sums across
passes in four 256 x 128 SRAMs and returns FP32 filter gradients on a 128-bit stream. It is
configured over AXI4-Lite and is hardened in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as two levels,
the tile `wge_tile` and the top `wge`.

![routed engine: SRAM pairs and top region at the west end, tile row to the east](runs/images/top-route-2_routing.png)

The picture is the routed engine of run top-route-2 (commit b66d8c4, the frozen outline), reduced
from the flow's final routing view by `make route-pictures`.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the
integration notes.

## Status

The engine is not signed off. The tile `wge_tile` is: `signoff run signoff/wge_tile.toml` gave
SIGNOFF PASS (26 checks) on the routed tile of run tile-route-3. The top `wge` has been routed to
GDS and through a whole `signoff run signoff/wge.toml` once (run top-route-2), which failed seven
checks: structure (constant and unread AXI bits, listed since), the tile's abstract, three router
violations and one LVS short at tile 0's west pins, static IR drop, hold on the control-to-core
crossing at the fast corner, and slew on `test_mode`. Flat timing and the clock tree across the
engine miss too. The fixes for the strap at tile 0's pins, for `test_mode` and for the bump
sites are committed, but no routed top has used them yet. The RTL is frozen at commit 7189a5a, and the outline derived at the freeze is
922.8 x 115.35 um (8:1), with tiles of 85.86 x 109.35 um. Open items stand in signoff/pending.

The figures below come from runs tile-route-3 (built at commit dd88d7a, signed off at b66d8c4)
and top-route-2 (built at b66d8c4, signed off at f6d0809), and from the project's scripts on
those databases at commit f22b699.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles per block at 256 steps a slice | at most 256 | 256 | top sign-off, bench | f6d0809 |
| bench runs against the reference model | all pass | 15 of 15, and 22 of 22 at gate level | top sign-off, bench and gatesim | f6d0809 |
| RTL lines and branches covered | 90 % | 100 % and 100 % | top sign-off, coverage | f6d0809 |
| mutants caught, all and control | 85 % and 70 % | 93.3 % and 100 % (top); 93.3 % and 95 % (tile) | sign-off, mutants | f6d0809, b66d8c4 |
| outline | about 8:1 | 922.8 x 115.35 um (8.0:1) | top-route-2 | b66d8c4 |
| tile utilization | 57 % | 56.7 % | tile-route-3 | dd88d7a |
| top region utilization | 52 % | 53.9 % | top-route-2, `make cell-mix` | b66d8c4 |
| tile setup and hold slack, all modes and corners | 0 or more | +52.8 ps (SS) and +2.6 ps (FF) | tile-route-3, sign-off | b66d8c4 |
| top setup and hold slack, all modes and corners | 0 or more | +11.2 ps (SS); hold -19.5 ps (FF), 318 endpoints | top-route-2, sign-off | f6d0809 |
| flat timing across the hierarchy, setup and hold | 0 or more | setup met in both modes (+16.1 ps, func SS); hold -14.8 and -51.6 ps in func (SS, FF; 11 and 839 endpoints), -18.4 and -51.7 ps in shift (6 and 17) | `make flat-timing`, top-route-2 | f22b699 |
| clock insertion at SS, `clk` and `ctrl_clk` | 595 ps and 714 ps | 653.3 ps and 755.9 ps (flat, sign-off parasitics) | `make clock-tree`, top-route-2 | f22b699 |
| clock skew across the engine | at most 100 ps | 114.6 ps (top's registers 50 ps late on the engine's mean, tiles 4 to 7 about 30 ps early) | `make clock-tree`, top-route-2 | f22b699 |
| SLVT share of cells, tile and top | at most 28 % | 15.4 % and 14.4 % | `make cell-mix` | f22b699 |
| hold-buffer share of cell area, tile and top | under 8 % | 2.59 % and 6.09 % | `make cell-mix` | f22b699 |
| static IR drop, tile and top | 1.0 % and 2.0 % | 0.39 % and 5.91 % (VSS); 3.95 % with the bump sites on their M8 straps | sign-off, ir; `--only ir` | b66d8c4, f6d0809; c0eeb6c |
| DRC and LVS | no class beyond a stock block's | tile clean (13,554 stock markers not judged); top DRC clean in 224 sampled windows (99,184 stock markers), LVS one short | sign-off, drc and lvs | b66d8c4, f6d0809 |
| router violations | 0 | tile 0; top 3 (M6, tile 0's west pins) | tile-route-3, top-route-2 | dd88d7a, b66d8c4 |
| tile pins at matching west and east offsets | every tile-to-tile signal | 560 of 560 pairs on the routed tile | `scripts/check_tile_edges.py` | b66d8c4 |
| scan chains through the engine | every flop on a chain of one clock | 48,078 of 48,078 flops on six chains, shifted through the routed netlists | `make scan-shift` | f22b699 |
| control outputs known after each reset (Icarus) | none unknown | none unknown, each reset alone and both | `make reset-x` | f22b699 |
| tile cells, routed | plan 25,000 | 35,217 (32,446 at synthesis) | tile-route-3 | dd88d7a |
| top cells, routed, tiles excluded | plan 16,000; the limits plan 32,000 logic cells | 43,993 (36,093 at synthesis) | top-route-2 | b66d8c4 |

Sign-off is the installed `signoff` command. Only its verdict SIGNOFF PASS counts as signed off;
the project's own scripts cover flat timing, the clock tree across the engine, the cell mix, the
scan chains and the four-state reset simulation, which the command does not measure.

## Known weaknesses

- The top fails its sign-off (run top-route-2, runs/top-route-2.rst) on the items of
  signoff/pending: three router violations and an LVS short where the top's VDD strap on M6 ends
  on tile 0's west pins `rst_in_n`, `index_in[0]` and `index_in[1]` (the straps stop 1 um short
  of the tiles since commit 4b07ebb, not yet routed); an abstract of the tile
  whose obstructions start 11 nm higher than the routed tile's; static IR drop of 5.91 % on VSS
  and 3.64 % on VDD against 2 %, where each bump was one source point on thin M9 and the VSS
  points lay 4.4 um of M9 from the nearest VSS M8 strap (3.95 % and 3.78 % with the sites moved
  onto their M8 straps, still over the limit); hold -19.5 ps at the fast corner on 318 endpoints, most on the
  control-to-core crossing of the job descriptor; slew on the unbuffered `test_mode` net.
- The top has no ECO stage on its routed database. A first script, tried on the routed tile,
  made the router rip up and redo the whole block with 687,059 violations in its first pass, and
  was left out.
- The top's clock tree hook balances on estimated wires, and the routed tree differs: the
  control-to-core crossing that the flow left at its 6 ps hold margin misses by 19.5 ps, and
  across the engine `clk` arrives at 653.3 ps mean against 595 ps, with 114.6 ps of skew (the
  top's registers about 50 ps after the engine's mean, tiles 4 to 7 about 30 ps before it).
  `ctrl_clk` arrives at 755.9 ps against 714 ps.
- Flat timing misses hold, most at the fast corner in the functional mode (-51.6 ps on 839 endpoints, TNS -21,355 ps), from
  the operand return inputs into the opret feed register: the port budgets count from the
  engine's mean clock arrival, and the top's registers are clocked about 50 ps after it.
- The top was placed and its trees built on the views of the globally routed tile, whose clock
  reaches the tile's registers about 20 ps later than the routed tile's does.
- The tile's worst hold slack at the fast corner is +2.6 ps, less than the 4 to 6 ps by which
  flat timing can read hold inside a block worse than the block alone.
- The tile's own mutant draw leaves three survivors (16 and 22 in the FP32 adder's NaN and sticky
  logic, 102 on the feed's reset register `rst_q`) for which no better test has been written yet.
  The two survivors of the top's draw are shown equivalent to the RTL (runs/bench-mutants.rst).
- The bench runs at LANES = 4 only; three lanes are covered by the reference model's cases.
- Make tracks file dates, not contents, so a fresh checkout in front of a kept build folder
  rebuilds every stage, and writing the tile's views starts the top again from its netlist.

## Choices

LANES is 4, set once in `wge_pkg` for both levels, since a hardened tile takes no parameter from
the top. The flow's synthesis gives 32,551 tile cells at four lanes and 26,157 at three, so the
count alone does not decide it. The requirement's throughput, a 16-output block every 256 cycles
with 16 multiply-accumulates a tile a cycle, needs four lanes, and at three lanes SRAM 3 would
hold nothing. The planned sizes are corrected in the specification instead.

The outline follows from the measured areas, the two utilization targets and the 8:1 rectangle
(specification, Floorplan and clocking plan, Outline). The tile is 85.86 x 109.35 um, taller than
the planned 62 x 84 um, so that the whole engine reaches 8:1 with both levels at their targets.

## Tools

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Python 3 with pytest,
Icarus Verilog, OpenSTA (`sta`), KLayout and GNU make. `.ci/run` checks the tools that CI uses
and installs pytest.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: unit tests, cases, bench with coverage and mutants, tile through global placement, floorplan rules, early sign-off of both levels |
| `make test` | reference model and layout-check unit tests |
| `make cases` / `make cases-check` | write or check the bench cases in tests/cases from the reference model |
| `make function` | `signoff` lock, design, bench, coverage and mutants of `wge` |
| `make tile-place` / `make check-tile` | tile through global placement, then its floorplan, edge and scan chain checks |
| `make tile` / `make top` | each level to GDS; the top is built on the routed tile's views |
| `make handoff` | GDS, LEF, Liberty (slow, fast, typical), netlist, SPEF and SDC of both levels in build/handoff |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own sign-off scripts |
| `make scan-shift` / `make reset-x` | scan shift through every chain of the routed engine; four-state reset simulation |
| `make flat-timing` / `make clock-tree` / `make cell-mix` | flat timing, clock insertion and skew across the engine, utilization, SLVT and hold-buffer shares |
| `make bump-sites` | the top's bump sites for the sign-off configuration |
| `make top-views TILE_VIEW_STAGE=5_1_grt` | the tile's abstract and timing views, one corner a session, from another stage of the tile (default: the routed tile) |
| `make route-pictures` | the routed layout pictures of the run records, from the flow's final reports |

`THREADS` sets the thread count of every tool (default 4); results repeat at a fixed count.
The runs recorded here used eight threads for the tile and six to ten for the top (detailed route on ten).

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | self-checking top-level testbench, operand-buffer model, result sink, scan shift and reset benches |
| model/ | bit-exact reference model and the case generator |
| tests/ | unit tests, generated bench cases (tests/cases) |
| constraints/ | SDC by level and mode (`func`, `shift`, and the flow's own `flow`) |
| flow/ | ORFS settings and hook scripts by level |
| scripts/ | floorplan, edge, chain, timing, clock-tree and cell-mix checks, bump sites |
| signoff/ | sign-off configurations, the specification's locked limits, pending lists |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, budgets, design review |
| runs/ | table of runs and a record of each run that decided something |
