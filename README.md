# chaffinch-WGE

chaffinch-WGE is the convolution weight-gradient engine of a training accelerator. It reads FP8
output gradients (E5M2) and activations (E4M3) from the cluster's operand buffer, multiplies them
exactly in eight identical tiles that each reduce one slice of the batch and spatial positions,
merges the tiles' FP32 partial sums along an east-to-west chain, carries partial sums across
passes in four 256 x 128 SRAMs and returns FP32 filter gradients on a 128-bit stream. It is
configured over AXI4-Lite and is hardened in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as two levels,
the tile `wge_tile` and the top `wge`.

![placed engine: SRAM pairs and top region at the west end, tile row to the east](doc/images/wge_placed.png)

The picture is the placed engine of run top-place (commit 2615640), made by `make top-report` and `make pictures`.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the
integration notes.

## Status

The design is not signed off. It stands at the trial netlist: RTL, testbench, reference model,
constraints by mode and the flow of both levels through global placement. No clock tree,
routing, GDS or whole sign-off run has been made yet, and the RTL is not frozen.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles per block at 256 steps a slice | at most 256 | 256 | bench, workload run | c86d7fd |
| bench runs against the reference model | all pass | 11 of 11 | `signoff --only ...,bench` | c86d7fd |
| RTL lines and branches covered | 90 % | 100 % and 100 % | `signoff --only ...,coverage` | c86d7fd |
| mutants caught, all and control | 85 % and 70 % | 93 % and 100 % | `signoff --only ...,mutants` | c86d7fd |
| tile cells at first synthesis (plan) | about 25,000 | 32,551 (30,739 without buffers) | runs/synthesis-trial.rst | rtl snapshot, see record |
| top cells at first synthesis, tiles excluded (plan) | about 16,000 | 42,934; 36,093 (33,746 without buffers) now | top-synth-1, top-synth-2 | 2615640 |
| tile utilization | 57 % | 57.2 % | tile-place-6 | 86ccc60 |
| tile placed WNS / TNS at SS, ideal clocks | about -55 ps or better | +130.3 ps / 0 | tile-place-6 | 86ccc60 |
| top placed WNS / TNS at SS, ideal clocks | about -55 ps or better | -25.2 ps / -44.7 ps | top-place | 2615640 |
| top region utilization | 52 % | 51.4 % | top-place | 2615640 |
| global-route overflow of the placed top | 0 | 0 | top-place | 2615640 |
| tile pins, matching west and east offsets | every tile-to-tile signal | 560 of 560 pairs | `make check-tile` | 86ccc60 |
| tile scan chains, traced from port to port | every flop on one chain, one clock | 5,273 of 5,273 flops on 8 segments | `make check-tile` | 86ccc60 |
| SLVT share of cells, tile | at most 28 % | 16.1 % (placed) | tile-place-6 | 86ccc60 |
| clock insertion and skew | 595 / 714 ps, 100 ps | not run | | |
| hold buffers, IR drop, DRC, LVS, sign-off timing | | not run | | |

Sign-off is the installed `signoff` command; only its verdict SIGNOFF PASS counts as signed off.
Open items stand in signoff/pending, the one list of open items for both levels. It is empty at
this stage because the checks that CI runs pass, and the checks that would fail have not run yet.

## Known weaknesses

- The placed top misses setup by 25.2 ps at SS with ideal clocks: the reset gating of the AXI
  valids and the fan-out of the request issue enable to the eight address generators
  (runs/top-place.rst).
- Both levels are larger than planned (tile 32,551 cells, top 42,934 at first synthesis), so
  the trial die is 1,098 x 90.24 um, about 12:1 against the 8:1 target that RTL freeze settles.
- The tile's timing views exist for the slow and fast corners only and come from a placed tile
  without a clock tree. The top's sign-off configuration therefore names no Liberty for the
  tile yet, and its early sign-off judges no path into a tile.
- Two mutants survive and are shown equivalent to the RTL (runs/bench-mutants.rst).
- The bench runs at LANES = 4 only, since sign-off overrides no parameter; three lanes are
  covered by the reference model's cases and the RTL authors' own runs, not by the bench.

## Choices

LANES is 4. The flow's synthesis gives 32,551 tile cells at four lanes and 26,157 at three, so
three lanes lie nearer the planned 25,000 by that count, while a generic Yosys synthesis of the
same RTL gives 27,470 and 21,639, where four lie nearer. The count therefore does not decide it.
The requirement's throughput, a 16-output block every 256 cycles with 16 multiply-accumulates a
tile a cycle, needs four lanes, and at three lanes SRAM 3 would hold nothing. The planned sizes
are corrected in the specification instead (tile about 32,600 cells, top about 36,100).

The tile is 102.384 x 84.24 um, wider than the planned 62 x 84 um, to hold 57 % with the corrected
cell count. The 8:1 outline is derived at RTL freeze.

## Tools

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Python 3 with pytest,
and GNU make. `.ci/run` checks that they are there and installs pytest.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: unit tests, cases, bench, tile through global placement, floorplan rules, early sign-off of both levels |
| `make test` | reference model and layout-check unit tests |
| `make cases` / `make cases-check` | write or check the bench cases in tests/cases from the reference model |
| `make function` | `signoff` lock, design, bench, coverage and mutants of `wge` |
| `make tile-place` / `make check-tile` | tile through global placement, then its floorplan, edge and scan chain checks |
| `make top-place` / `make check-top` | top through global placement with the tile as a black box |
| `make early` | `signoff --early` on the placed tile and the synthesized top |

`THREADS` sets the thread count of every tool (default 4); results repeat at a fixed count.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | self-checking top-level testbench, operand-buffer model and result sink |
| model/ | bit-exact reference model and the case generator |
| tests/ | unit tests, generated bench cases (tests/cases) |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS settings and hook scripts by level |
| scripts/ | floorplan, edge and timing checks and reports |
| signoff/ | sign-off configurations, the specification's locked limits, pending lists |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, budgets, design review |
| runs/ | table of runs and a record of each run that decided something |
