# chaffinch-WGE

chaffinch-WGE is the convolution weight-gradient engine of a training accelerator. It reads FP8
output gradients (E5M2) and activations (E4M3) from the cluster's operand buffer, multiplies them
exactly in eight identical tiles that each reduce one slice of the batch and spatial positions,
merges the tiles' FP32 partial sums along an east-to-west chain, carries partial sums across
passes in four 256 x 128 SRAMs and returns FP32 filter gradients on a 128-bit stream. It is
configured over AXI4-Lite and is hardened in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as two levels,
the tile `wge_tile` and the top `wge`.

![placed engine: SRAM pairs and top region at the west end, tile row to the east](doc/images/wge_placed.png)

The picture is the placed engine of run top-place-2 (commit f77201f, the frozen outline), made by `make top-report` and `make pictures`.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the
integration notes.

## Status

The engine is not signed off. The tile `wge_tile` is: `signoff run signoff/wge_tile.toml` gave
SIGNOFF PASS (26 checks) on the routed tile of run tile-route-2. The top `wge` has its clock trees
and global route (run top-route-1) but no routed database yet, because its detailed route did not
complete, so its whole sign-off run, the scan shift through the routed engine and flat timing on
sign-off parasitics are still open. The RTL is frozen at commit 7189a5a, and the outline derived
at the freeze is 922.8 x 115.35 um (8:1), with tiles of 85.86 x 109.35 um. Open items stand in
signoff/pending.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles per block at 256 steps a slice | at most 256 | 256 | tile sign-off, bench | ab9aff7 |
| bench runs against the reference model | all pass | 15 of 15, and 22 of 22 at gate level | tile sign-off, bench and gatesim | ab9aff7 |
| RTL lines and branches covered | 90 % | 100 % and 100 % | tile sign-off, coverage | ab9aff7 |
| mutants caught, all and control | 85 % and 70 % | 93.3 % and 95 % | tile sign-off, mutants | ab9aff7 |
| outline | about 8:1 | 922.8 x 115.35 um (8.0:1) | top-place-2 | f77201f |
| tile utilization | 57 % | 57.1 % | tile-route-2 | 8e59125 |
| top region utilization | 52 % | 54.4 % at global route | top-route-1 | 4f9edc4 |
| tile setup and hold slack, all modes and corners | 0 or more | +46.5 ps (SS) and +0.3 ps (FF) | tile-route-2, sign-off | ab9aff7 |
| top setup and hold slack, all modes and corners | 0 or more | +6.1 ps and -3.4 ps at global route (flow, estimated wires) | top-route-1 | 4f9edc4 |
| flat timing across the hierarchy, setup and hold | 0 or more | setup met (+7.1 ps func SS); hold -57.2 ps (func FF), -49.0 ps (shift FF), top on global-route estimates | `make flat-timing`, top-route-1 | 4f9edc4 |
| clock insertion at SS, `clk` and `ctrl_clk` | 595 ps and 714 ps | 733 ps and 853 ps (flat, top on global-route estimates); 649 to 655 ps and 709 ps in the flow's own estimate | `make clock-tree`, top-route-1 | 4f9edc4 |
| clock skew across the engine | at most 100 ps | 102.8 ps (flat, as above); 62.6 ps in the flow's estimate | `make clock-tree`, top-route-1 | 4f9edc4 |
| SLVT share of cells, tile and top | at most 28 % | 15.1 % and 13.9 % (top at global route) | `make cell-mix` | 4f9edc4 |
| hold-buffer share of cell area, tile and top | under 8 % | 3.32 % and 7.80 % (top at global route) | `make cell-mix` | 4f9edc4 |
| static IR drop, tile and top | 1.0 % and 2.0 % | 0.39 %; top not run | tile sign-off, ir | ab9aff7 |
| DRC and LVS | no class beyond a stock block's | tile clean (13,899 stock markers not judged); top not run | tile sign-off, drc and lvs | ab9aff7 |
| tile pins at matching west and east offsets | every tile-to-tile signal | 560 of 560 pairs on the routed tile | `scripts/check_tile_edges.py` | ab9aff7 |
| scan chains through the engine | every flop on a chain of one clock | 48,078 of 48,078 flops on six chains (placed netlists); routed engine not run | `make scan-shift-placed` | bb92a9f |
| control outputs known after each reset (Icarus) | none unknown | none unknown, each reset alone and both | `make reset-x` | ab9aff7 |
| tile cells, routed | plan 25,000 | 35,760 (32,446 at synthesis) | tile-route-2 | 8e59125 |
| top cells, routed, tiles excluded | plan 16,000 | 45,704 at global route (36,054 placed) | top-route-1 | 4f9edc4 |

Sign-off is the installed `signoff` command. Only its verdict SIGNOFF PASS counts as signed off;
the project's own scripts cover flat timing, the clock tree across the engine, the cell mix, the
scan chains and the four-state reset simulation, which the command does not measure.

## Known weaknesses

- The top is not routed. Its first detailed route was stopped by the kernel for lack of memory
  after 77 minutes and a second one by hand in its second pass (runs/top-route-1.rst), so the top
  has no GDS and no whole sign-off run, and flat timing rests on the top's global-route
  estimates. Its first routing pass leaves 13,575 violations, against 11,136 on the tile.
- The core clock misses its insertion target: 733 ps against 595 ps across the engine in flat
  timing, and 649 to 655 ps in the flow's own estimate. The trunk to tile 7 and the top's own tree
  of 5,505 registers take about 650 ps before any root delay. The control clock reads 853 ps
  against 714 ps in flat timing and 709 ps in the flow's estimate, and skew reads 102.8 ps.
- Flat timing on those estimates misses hold at the fast corner: -57.2 ps on 541 endpoints from
  the operand return inputs into the opret feed register, and -49.0 ps in shift mode from
  `res_ready` into the result buffer.
- The top region grew 20 % in cell area from placement to global route, against the 12 % that the
  outline allowed, and stands at 54.4 % against 52 %. Its hold buffers take 7.80 % of its cell
  area, close to the 8 % limit, most of them on the core-to-control crossings.
- The top's flow reads its functional constraints, which hold `scan_en` at 0, so repair left the
  scan enable net of 5,972 loads unbuffered: the global route shows 5,973 pins over their slew
  limit. The top needs a flow mode like the tile's, in which `scan_en` is timed.
- The tile's worst hold slack at the fast corner is +0.3 ps alone and +0.7 ps through `u_tile0`'s
  pins in flat timing, which leaves no margin.
- Two mutants survive and are shown equivalent to the RTL (runs/bench-mutants.rst).
- The bench runs at LANES = 4 only; three lanes are covered by the reference model's cases.
- The top was placed and routed from its netlist of before commit 7189a5a, whose change removes
  the tiles' parameter only; a clean `make` synthesizes it again.
- Make tracks file dates, not contents, so a fresh checkout in front of a kept build folder
  rebuilds every stage.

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

`THREADS` sets the thread count of every tool (default 4); results repeat at a fixed count.
The runs recorded here used eight threads for the tile and six to fourteen for the top.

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
