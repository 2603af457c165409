# chaffinch-WGE

chaffinch-WGE is the convolution weight-gradient engine of a training accelerator. It reads FP8
output gradients (E5M2) and activations (E4M3) from the cluster's operand buffer, multiplies them
exactly in eight identical tiles that each reduce one slice of the batch and spatial positions,
merges the tiles' FP32 partial sums along an east-to-west chain, carries partial sums across
passes in four 256 x 128 SRAMs and returns FP32 filter gradients on a 128-bit stream. It is
configured over AXI4-Lite and is hardened in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as two levels,
the tile `wge_tile` and the top `wge`.


![routed engine: top region at the west end with its SRAM pairs](runs/images/release-1.3-4_region.png)

The picture is the top region at the west end of the routed engine of the release 1.3 candidate
(run release-1.3-4's final layout, reduced from the flow's final routing view); the whole engine
is runs/images/release-1.3-4_routing.png.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst) has the
integration notes, and [DEVELOPERS.md](DEVELOPERS.md) has the make targets, the rebuild rules and
the repository's layout.

## Status

The release 1.3 candidate is built from commit 80e0026, and later commits change only documents
and run records. It changes two units of the top's RTL, each for a
fault seen at the ports: ctrl judges a START write on the core reset register as it stands at the
write edge, and sched no longer holds a block's next pass for the previous pass's row write, so
a job of one block runs at full rate across its passes (runs/release-1.3.rst). The tile's RTL is
unchanged. Both levels were built from an empty folder in a fresh clone on twelve threads, and
the steps of `make signoff` were run as separate commands: the tile (run release-1.3-1, commit
2c2b6f0) and the top (runs release-1.3-1 to -4, commits 355cfe3 to 80e0026; the top's clock tree,
then its last hold round, then both hold rounds were redone for the faults found on the way, as
the record tells). On the final databases: SIGNOFF PASS `wge_tile` (27 checks) and SIGNOFF PASS
`wge` (29 checks), both with `--record`, and every own check of `make signoff` passes
(scan shift, reset, cell mix, clock tree, flat timing, port buffers, clock rules, hand-off).
`signoff run --release` was not run. Release 1.1 (commit b33bc89, runs/release-1.1.rst) is the
last release made with `--release`. The table gives the candidate's figures.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles per block at 256 steps a slice | at most 256 | 256; a one-block job of three passes issues its 768 requests in 768 cycles | release-1.3-4, sign-off bench | 80e0026 |
| bench runs against the reference model | all pass | 12 of 12 runs (16 items), and 24 of 24 at gate level | release-1.3-4, sign-off bench and gatesim | 80e0026 |
| RTL lines and branches covered | 90 % | 100 % and 100 % | release-1.3-4, sign-off coverage | 80e0026 |
| mutants caught, all and control | 85 % and 70 % | top 96.7 % and 100 % (29 of 30, 20 of 20; the survivor, the merge's `east_end` in `u_tile6`, equivalent to the RTL as runs/bench-mutants.rst shows); tile 100 % and 100 % | release-1.3-4 and -1, sign-off mutants | 80e0026 |
| outline | about 8:1 | 922.8 x 115.35 um (8.0:1) | release-1.3-4 | 80e0026 |
| tile utilization | 57 % | 57.4 % routed | release-1.3-1, `make cell-mix` | 2c2b6f0 |
| top region utilization | 52 % | 53.7 % routed | release-1.3-4, `make cell-mix` | 80e0026 |
| tile setup and hold slack, all modes and corners | 0 or more | +31.8 ps (SS) and +7.4 ps (FF) | release-1.3-1, sign-off | 2c2b6f0 |
| top setup and hold slack, all modes and corners | 0 or more | +8.8 ps (SS, `u_sched/job[289]` to `gen_agen[3].u_agen/current[47]`) and +8.0 ps (FF, `gen_agen[0].u_agen/start[11]` to `gen_agen[1].u_agen/start[0]`) | release-1.3-4, sign-off | 80e0026 |
| flat timing across the hierarchy, setup and hold | 0 or more | met in every row: setup +8.8 ps (func, SS, `u_sched/job[289]` to `gen_agen[3].u_agen/current[47]`, as the top alone), hold +7.4 ps (func and shift, FF, inside each tile, `u_feed` word registers, as the tile alone) and +17.2 ps at SS | release-1.3-4, `make flat-timing` | 80e0026 |
| clock insertion at SS, `clk` and `ctrl_clk` | 595 ps and 714 ps, within 15 ps | 598.1 ps and 715.4 ps (engine means; the SRAM clock pins 529.9 to 555.8 ps, ahead by design) | release-1.3-4, `make clock-tree` | 80e0026 |
| clock skew across the engine | at most 100 ps | 51.2 ps (`ctrl_clk` 7.3 ps) | release-1.3-4, `make clock-tree` | 80e0026 |
| SLVT share of cells, tile and top | at most 28 % | 15.0 % and 14.8 % | release-1.3-1 and -4, `make cell-mix` | 80e0026 |
| hold-buffer share of cell area, tile and top | under 8 % | 3.82 % and 7.40 % (the top: 6,012 buffers, 438.3 um2, the mend round's 14 included) | release-1.3-1 and -4, `make cell-mix` | 80e0026 |
| static IR drop, tile and top | 1.0 % and 2.0 % | 0.47 % and 1.57 % (VDD; VSS 1.55 %; tile VSS 0.36 %) (the top an estimate) | release-1.3-1 and -4, sign-off ir | 80e0026 |
| power at the sustained workload (TT, `test=workload`) | none stated | tile 18.79 mW; engine 184.3 mW (estimate: each tile at its own run's figure, each SRAM from its model) | release-1.3-1 and -4, sign-off power | 80e0026 |
| DRC and LVS | no class beyond a stock block's | tile and top: no judged marker (36 and 224 sampled windows; 14,036 and 128,156 stock markers not judged); LVS clean | release-1.3-1 and -4, sign-off drc and lvs | 80e0026 |
| router violations | 0 | tile 0; top 0 (every stage, the ECO rounds included) | release-1.3-1 and -4 | 80e0026 |
| clock wires on M6 and M7 at a legal width | every shape | 1,466 of 1,466 shapes at 32 nm | release-1.3-4, `make wire-widths` | 80e0026 |
| tile pins at matching west and east offsets | every tile-to-tile signal | 560 of 560 pairs on the placed and on the routed tile | release-1.3-1, `make handoff` | 80e0026 |
| scan chains through the engine | every flop on a chain of one clock | 48,078 of 48,078 flops on six chains, shifted through the routed netlists (SCAN PASS) | release-1.3-4, `make scan-shift` | 80e0026 |
| control outputs known after each reset (Icarus) | none unknown | none unknown, each reset alone and both (RESET-X PASS) | release-1.3-4, `make reset-x` | 80e0026 |
| tile cells, routed | plan 25,000 | 36,107 (32,446 at synthesis) | release-1.3-1 | 2c2b6f0 |
| top cells, routed, tiles excluded | plan 16,000; the limits plan 32,000 logic cells | 43,512 | release-1.3-4 | 80e0026 |

Sign-off is the installed `signoff` command. Only its verdict SIGNOFF PASS counts as signed off;
the project's own scripts cover flat timing, the clock tree across the engine, the cell mix, the
clock wire widths, the scan chains and the four-state reset simulation, which the command does
not measure.

## Closed and open

Closed in the release 1.3 candidate (runs/release-1.3.rst):

- A START written while the core reset register is low is refused at the write's own edge, and
  one written after the register has risen starts the job (bench: start run).
- A job of one block runs at full rate across its passes. passacc's assertion `row_written`
  checks in every bench run that no SRAM is read while a row of it waits for its write (bench:
  threepass run).
- The hold-buffer share counts every buffer of the hold repairs, the top's mend round included,
  and `make hold-buffers` takes the top's own margin (8 ps) and attributes each buffer to its
  repair stage.
- A locked port or trunk buffer that a repair resizes is legalised again (`make` stopped on an
  overlap after the top's clock tree step in run release-1.3-1).
- Leaf clock buffers that the clock tree step left far from their sinks are moved to them in the
  top's first hold round (the clock slew check failed at TT in run release-1.3-2).

Closed in earlier releases and measured again on the candidate: the clock trunk's rule at global
routing and the clock wire widths, a buffer beside every port pin, clock insertion within 15 ps of
its targets, `scan_en` timed at sign-off in `shift`, the hold-buffer share under 8 %, and flat
timing in both modes at both corners (runs/release-1.0.rst, runs/release-1.1.rst,
runs/release-1.2.rst).

Open:

- `signoff run --release` was not run on the candidate, and signoff/pending holds one row
  (below), so the candidate is signed off by `signoff run` and the own checks but is not a
  release.
- Port paths after global routing agree with sign-off's within 5 ps for 472 of 939 ports in setup
  and 407 in hold (run release-1.2-15, against sign-off's extraction of the routed top before the
  ECO; not measured again). The rest is the global-route estimate of short and clock nets, which
  `estimate_parasitics` cannot set by class (signoff/pending, row `port-paths`;
  runs/port-paths-2.rst).
- The top's setup slack is +8.8 ps at sign-off, on the job registers of sched to
  `gen_agen[3]`, a path whose routed wire was 214 ps of one gate's delay before the setup repair
  buffered it; run release-1.2-15 had +29.4 ps.
- The clock tree step's own rule for leaf buffers skips a net with a dummy load; the first hold
  round corrects the placement on the routed top. The step itself is unchanged, so that `make`
  rebuilds this layout, until the top is laid out again.
- `make hold-buffers` stops on the candidate's top: a buffer of the first hold round
  (`hold10159`) drives two hold-buffer chains, and branched chains are not traced, so the class
  breakdown was not made on this layout. The counts by stage were read from the databases:
  4,702 after the clock tree, 892 after global routing, 404 in the first round and 14 in the mend
  round.
- The tile's hold round ends below its 8 ps target: sign-off reads +7.4 ps (runs release-1.2-14
  and -15 and release-1.3-1, the same tile). The flat view reads each tile's own paths no worse
  than the tile alone (`make hold-offset`, run release-1.2-14: -0.00 ps; not run on the
  candidate).
- The top's power and IR drop are estimates: the SRAM has a typical timing view only, its power
  comes from its model and the limits, and each tile counts as its abstract with its own run's
  power.
- The bench runs at LANES = 4 only. The top's draw leaves survivors equivalent to the RTL: the
  merge's `east_end` in `u_tile6`, and `!walking` stuck at 1 in `u_sched.job_done`, which `make
  sched-proof` shows redundant by an unbounded proof on `wge_sched` (runs/bench-mutants.rst).
- The content stamps hash a GDS file whole, and the GDS of a stage that runs again holds new dates
  (its BGNLIB and BGNSTR records), so a tile that is laid out again with the same result still
  redoes the top's stages that read its GDS.

runs/weaknesses.rst keeps the longer list of earlier weaknesses and how each was treated.

## Build

The project needs the `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Python 3 with pytest,
Icarus Verilog, SymbiYosys with Yices, OpenSTA (`sta`), KLayout and GNU make.

    bash .ci/run                 # the test command: unit tests, bench cases, the bench with coverage
                                 # and mutants, the tile through placement, early sign-off of both levels
    make signoff THREADS=12      # both levels to GDS, sign-off of each, hand-off views, own checks

In release 1.1's first run, `make signoff` on twelve threads took 126 minutes from an empty build
to the top's sign-off (runs/release-1.1.rst); the hand-off views and the project's checks take
about 40 minutes more. A release is that command in a fresh clone with `build/` linked to an empty
folder and `SIGNOFF_FLAGS=--release`; after a change that moves the recorded figures, one run with
`SIGNOFF_FLAGS=--record` first, and the written runs/signoff.csv committed. The top's sign-off
needs the tile's whole sign-off run in build/signoff/wge_tile, which `make signoff` makes first.
DEVELOPERS.md lists every target.
