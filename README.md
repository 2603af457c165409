# chaffinch-WGE

chaffinch-WGE is the convolution weight-gradient engine of a training accelerator. It reads FP8
output gradients (E5M2) and activations (E4M3) from the cluster's operand buffer, multiplies them
exactly in eight identical tiles that each reduce one slice of the batch and spatial positions,
merges the tiles' FP32 partial sums along an east-to-west chain, carries partial sums across
passes in four 256 x 128 SRAMs and returns FP32 filter gradients on a 128-bit stream. It is
configured over AXI4-Lite and is hardened in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as two levels,
the tile `wge_tile` and the top `wge`.


![routed engine: SRAM pairs and top region at the west end, tile row to the east](runs/images/release-1.1_routing.png)

The picture is the routed engine of release 1.1 (run release-1.1) after its setup repair and
hold-buffer rounds, reduced from the flow's final routing view.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst) has the
integration notes, and [DEVELOPERS.md](DEVELOPERS.md) has the make targets, the rebuild rules and
the repository's layout.

## Status

Release 1.1 is commit b33bc89. Both levels are signed off on it: `make signoff THREADS=12` in a
fresh clone with an empty build folder (run release-1.1, runs/release-1.1.rst) built both levels
to GDS with the new stages (a hold-buffer round on the routed tile ahead of its views; on the top,
after the threshold ECO, a setup repair and two hold-buffer rounds). Its first run, at 94d6d08,
gave SIGNOFF PASS on the tile with `--release` and SIGNOFF FAIL on the top: setup -12.1 ps on
`ctrl_rst_n` to `axil_rvalid`, which the threshold ECO could not repair, and the record of the
figures that the change moved. The setup repair stage was added (b33bc89), and `make signoff
THREADS=12 SIGNOFF_FLAGS=--record` run again in the same build, which redid the top from the end of its
global placement on: SIGNOFF PASS `wge_tile` (27 checks; record written) and SIGNOFF PASS `wge` (29 checks;
record written), with signoff/pending empty, and every own check of `make signoff` passing.
`signoff run --release` on the same databases, after that run and against the recorded figures,
gave SIGNOFF PASS `wge_tile` (28 checks) and SIGNOFF PASS `wge` (30 checks).
The RTL is frozen at commit 7189a5a, and the outline is 922.8 x 115.35 um (8:1), with tiles of
85.86 x 109.35 um. Release 1.0 (commit 3442a11, runs/release-1.0.rst) stays recorded.

Main has moved past release 1.1 in its flow: a release 1.2 candidate (runs/release-1.2.rst) puts
every port's buffer beside its pin on both levels, locks it there before the clock tree and keeps
its stub from the repairs, places the gates of port-to-port paths between their ports' buffers
(the cause of `axil_rvalid`'s miss), splits long slow nets into groups of at most 12 loads, gives
the clock trunks lanes of their own in the south strip clear of the M6 power straps, keeps the
trunk's buffers off the M7 straps, reads fitted layer values after global routing, mends the top's
last hold round and retries a round whose router stops on a pin without an access point. Run
release-1.2-15 built it from an empty folder in a fresh clone (commits ff2fded and 6f9541c,
twelve threads; the steps of `make signoff` after the layout run as separate commands, as
runs/release-1.2.rst tells): SIGNOFF PASS `wge_tile` (27 checks, record written) and
SIGNOFF PASS `wge` (29 checks, record written; setup +29.4 ps, hold +7.9 ps), with the
clock rule kept at global routing, clock insertion 598.3 ps and 716.1 ps, and every own check
of `make signoff` passing (flat timing met in both modes at both corners, hold +2.6 ps).
`--release` was not run. Every figure in the table below is release 1.1's, from commit
b33bc89; run 15's are in runs/release-1.2.rst.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles per block at 256 steps a slice | at most 256 | 256 | release-1.1, sign-off bench | b33bc89 |
| bench runs against the reference model | all pass | 15 of 15, and 22 of 22 at gate level | release-1.1, sign-off bench and gatesim | b33bc89 |
| RTL lines and branches covered | 90 % | 100 % and 100 % | release-1.1, sign-off coverage | b33bc89 |
| mutants caught, all and control | 85 % and 70 % | top 96.7 % and 100 % (29 of 30, 20 of 20; the survivor, the merge's `east_end` in `u_tile6`, equivalent to the RTL as runs/bench-mutants.rst shows); tile 100 % and 100 % | release-1.1, sign-off mutants | b33bc89 |
| outline | about 8:1 | 922.8 x 115.35 um (8.0:1) | release-1.1 | b33bc89 |
| tile utilization | 57 % | 56.8 % routed | release-1.1, `make cell-mix` | b33bc89 |
| top region utilization | 52 % | 53.8 % routed | release-1.1, `make cell-mix` | b33bc89 |
| tile setup and hold slack, all modes and corners | 0 or more | +55.1 ps (SS) and +7.9 ps (FF) | release-1.1, sign-off | b33bc89 |
| top setup and hold slack, all modes and corners | 0 or more | +17.7 ps (SS, `axil_rvalid`, after the setup repair) and +5.0 ps (FF, `u_outbuf/gen_beat[5].gen_word[3].word_data[7]` scan input) | release-1.1, sign-off | b33bc89 |
| flat timing across the hierarchy, setup and hold | 0 or more | met in every row: setup +17.7 ps (func, SS, `axil_rvalid`), hold +5.0 ps (func and shift, FF, `u_outbuf/gen_beat[5].gen_word[3].word_data[7]` scan input), hold +13.6 ps at SS (`gen_agen[0].u_agen/current[72]`); the same worst paths as the top alone | release-1.1, `make flat-timing` | b33bc89 |
| clock insertion at SS, `clk` and `ctrl_clk` | 595 ps and 714 ps, within 15 ps | 599.4 ps and 714.0 ps | release-1.1, `make clock-tree` | b33bc89 |
| clock skew across the engine | at most 100 ps | 54.4 ps | release-1.1, `make clock-tree` | b33bc89 |
| SLVT share of cells, tile and top | at most 28 % | 15.3 % and 14.5 % | release-1.1, `make cell-mix` | b33bc89 |
| hold-buffer share of cell area, tile and top | under 8 % | 2.69 % and 7.46 % (the top near its limit: 6,061 hold buffers, 441.9 um2) | release-1.1, `make cell-mix` | b33bc89 |
| static IR drop, tile and top | 1.0 % and 2.0 % | 0.39 % and 1.80 % (VSS; VDD 0.36 % and 1.54 %; the top an estimate) | release-1.1, sign-off ir | b33bc89 |
| power at the sustained workload (TT, `test=workload`) | none stated | tile 18.46 mW; engine 181.7 mW (estimate: each tile at its own run's figure, each SRAM from its model) | release-1.1, sign-off power | b33bc89 |
| DRC and LVS | no class beyond a stock block's | tile and top: no judged marker (36 and 224 sampled windows; 13,556 and 127,855 stock markers not judged); LVS clean | release-1.1, sign-off drc and lvs | b33bc89 |
| router violations | 0 | tile 0; top 0 (every stage, the ECO rounds included) | release-1.1 | b33bc89 |
| clock wires on M6 and M7 at a legal width | every shape | 1,666 of 1,666 shapes at 32 nm | release-1.1's database, `make wire-widths` run after it | b33bc89 |
| tile pins at matching west and east offsets | every tile-to-tile signal | 560 of 560 pairs on the placed and on the routed tile | release-1.1, `scripts/check_tile_edges.py` | b33bc89 |
| scan chains through the engine | every flop on a chain of one clock | 48,078 of 48,078 flops on six chains, shifted through the routed netlists (SCAN PASS) | release-1.1, `make scan-shift` | b33bc89 |
| control outputs known after each reset (Icarus) | none unknown | none unknown, each reset alone and both (RESET-X PASS) | release-1.1, `make reset-x` | b33bc89 |
| tile cells, routed | plan 25,000 | 35,283 (32,446 at synthesis) | release-1.1 | b33bc89 |
| top cells, routed, tiles excluded | plan 16,000; the limits plan 32,000 logic cells | 43,583 | release-1.1 | b33bc89 |

Sign-off is the installed `signoff` command. Only its verdict SIGNOFF PASS counts as signed off;
the project's own scripts cover flat timing, the clock tree across the engine, the cell mix, the
clock wire widths, the scan chains and the four-state reset simulation, which the command does
not measure.

## Closed and open

Closed in release 1.1:

- Hold margin through routing. The repairs keep 8 ps (6 ps in the tile's flow), and detailed
  routing took it: release 1.0 signed off with +0.6 ps on the top and +2.6 ps on the tile. Hold
  rounds after routing are now stages of `make signoff` (one on the tile ahead of its views, two
  on the top), and sign-off reads +7.9 ps on the tile and +5.0 ps on the top; flat timing across
  both levels reads +5.0 ps at FF in both modes. The flat view reads a tile's own hold no worse than the tile alone
  (`make hold-offset`, top-route-8), so the margin carries no allowance for the hierarchy
  (doc/specification.rst, Hold margins).
- A setup miss that the threshold ECO cannot swap away is repaired on the routed top by a buffer
  on the longest wire of the path (`make top-eco-setup`): release 1.1's top routed `axil_rvalid`
  at -12.0 ps and signs off at +17.7 ps (runs/release-1.1.rst).
- Content stamps leave out a SPEF's date line, so a route stage that runs again with the same
  result no longer restarts the stages after it (commit d7aaf7d).

Closed in release 1.0 and measured again in release 1.1: the clock trunk's rule and the clock
wire widths (1,666 shapes at 32 nm), pin buffers on every top port net and the ports' transition
limits, clock insertion within 15 ps of its targets, `scan_en` timed at sign-off in `shift`, the
hold-buffer share under 8 %, and `--release` runs of both levels (runs/release-1.0.rst).

Open:

- Main has no release after 1.1. Run release-1.2-15 is the candidate's whole build (see Status);
  `signoff run --release` was not run on it, and signoff/pending holds one row (below).
- Port paths after global routing agree with sign-off's within 5 ps for 472 of 939 ports in setup
  and 407 in hold (run 15, against sign-off's extraction of the routed top before the ECO). The
  order of parasitics and constraints is fixed, and the rest is the global-route estimate of short
  and clock nets, which `estimate_parasitics` cannot set by class (signoff/pending, row
  `port-paths`; runs/port-paths-2.rst).
- The clock rule at the top's global routing is now held on run 12's placement too (trunk-7) and on
  run 15's. It was shown on these two placements, and `make clock-rules` fails a build that drops
  a rule.
- Flat hold in run 15 rests on +2.6 ps at FF, on the input path `opret_data[90]` to
  `u_opret/feed_data[90]`, whose budget in the flat view counts from an earlier tile register; the
  top alone reads at least +7.9 ps.
- The tile's hold round ends below its 8 ps target: sign-off read +7.4 ps in runs 14 and 15 (the
  same tile). The flat view reads each tile's own paths no worse than the tile alone (`make
  hold-offset`, run 14: -0.00 ps).
- The top's power (181.7 mW) and IR drop are estimates: the SRAM has a typical timing view only,
  its power comes from its model and the limits, and each tile counts as its abstract with its
  own run's power.
- The bench runs at LANES = 4 only. The top's draw of run 14 leaves two survivors, and both are
  equivalent to the RTL: the merge's `east_end` in `u_tile6`, and `!walking` stuck at 1 in
  `u_sched.job_done`, which `make sched-proof` shows redundant by an unbounded proof on
  `wge_sched` (runs/bench-mutants.rst).
- The content stamps hash a GDS file whole, and the GDS of a stage that runs again holds new dates
  (its BGNLIB and BGNSTR records, seen in the tile's final GDS), so a tile that is laid out again
  with the same result still redoes the top's stages that read its GDS.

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
