# Developing chaffinch-WGE

How the repository is laid out, what each make target does, how the flow decides what to rebuild,
and the choices behind the two levels. The README has the status and the figures.

## Targets

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: unit tests, cases, bench with coverage and mutants, tile through global placement, floorplan rules, early sign-off of both levels |
| `make test` | reference model and layout-check unit tests |
| `make cases` / `make cases-check` | write or check the bench cases in tests/cases from the reference model |
| `make function` | `signoff` lock, design, bench, coverage and mutants of `wge` |
| `make tile-place` / `make check-tile` | tile through global placement, then its floorplan, edge and scan chain checks |
| `make tile` / `make top` | each level to GDS; the top is built on the routed tile's views |
| `make top-eco` | threshold-swap ECO on the routed top, then its final database and GDS again |
| `make tile-eco-setup` | the setup and slew repair of `make top-eco-setup` on the routed tile, ahead of its hold round (variant `eco_setup` of the tile; runs/release-1.2.rst) |
| `make tile-eco-hold` | a hold-buffer round on the routed tile's setup repair: buffers against `ECO_HOLD_TARGET` (8 ps) at FF from the flow's extraction, placed with every other cell locked and only their nets routed again; its `eco_hold` variant is the tile's final database, from which its views are written and which sign-off reads (runs/tile-eco-hold-1.rst) |
| `make top-eco-setup` | setup repair on the top after the threshold ECO: a strong buffer beside the driver of the longest wire on the worst path of each endpoint under `ECO_SETUP_MARGIN`, and beside the driver of each net over its slew limit at SS, placed with every other cell locked and only the changed nets routed again; with nothing to repair it passes the ECO's database on unchanged (variant `eco_setup`; runs/release-1.1.rst) |
| `make top-eco-hold` | two hold-buffer rounds on the top after its setup repair, the second on the first's routed result (variants `eco_hold` and `eco_hold2`); the first moves each leaf clock buffer that the clock tree step left more than 15 um from its sinks to them (eco_hold_leaves.tcl, leaf_buffers.tcl); the second first puts an `ECO_HOLD_BUFFER` ahead of each endpoint that the extraction reads below the target (eco_hold_mend.tcl); `eco_hold2` is the top's final database, which sign-off reads (runs/top-eco-hold-2.rst, runs/release-1.2.rst). A round whose router stops on a pin without an access point (DRT-1231) runs once more with that pin's net routed again |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF (SS, FF) and SDC (func, shift) of both levels, checked, in build/handoff; needs both levels' sign-off runs |
| `make signoff` | both levels to GDS through their hold rounds, `signoff run` on each (`SIGNOFF_FLAGS=--release` for a release), the hand-off views and the project's own sign-off scripts (scan shift, reset, cell mix, clock tree, flat timing, port buffers, clock rules) |
| `make scan-shift` / `make reset-x` | scan shift through every chain of the routed engine; four-state reset simulation |
| `make sched-proof` / `make sched-proof-broken` | unbounded proof (SymbiYosys, k-induction) on `wge_sched` that `walking` and `walk_clear` are 0 whenever `exhausted` is 1, so the `!walking` term of `job_done` changes no output; then the same checks on a copy whose block loads do not wait for the slice start walk, which passes only when they fail with a trace (runs/bench-mutants.rst) |
| `make flat-timing` / `make clock-tree` / `make cell-mix` | flat timing, clock insertion and skew across the engine (hand-off netlists with the sign-off runs' parasitics), utilization, SLVT and hold-buffer shares |
| `make clock-rules` | the top's global routing kept every clock net's non-default rule: no GRT-0273 in its log before the final congestion report (scripts/check_clock_rules.py) |
| `make port-buffers` | every signal port of both final layouts a stub of at most 10 um, its long wire driven by a buffer beside the pin (scripts/check_port_buffers.py) |
| `make wire-widths` | every M6 and M7 shape of a clock net in the routed top against the layers' legal widths |
| `make hold-offset` | hold slack of the tile's endpoints in the flat view against the tile alone, at FF |
| `make hold-buffers` | the routed top's hold buffers (the resizer's `hold<N>` and the mend's `hold_mend_<N>`) by path class and by the repair that inserted them (clock tree, global routing, the two hold rounds, each count checked against its log), with the share that sign-off needs and the top's own hold margin that caused the rest |
| `make port-paths` | each port's worst setup and hold in `func`, as read on the global routes of 5_1_grt.odb and on the top's final database with sign-off's SPEF (or on `PORT_ROUTED_DB` with the `TOP_PARASITICS` of its own sign-off extraction), compared port by port (runs/port-paths-1.rst) |
| `make rc-compare` | the global-route estimate of the top (`RC_DB`, default 5_1_grt.odb) written as SPEF and compared net by net with sign-off's extraction of a routed database (`RC_EXTRACTION`, `RC_DEF`), with the extraction's values per layer fitted (runs/port-paths-2.rst) |
| `make bump-sites` | the top's bump sites for the sign-off configuration |
| `make pin-table` | the top's pin table for the integration notes (doc/generated/wge_pins.rst), from the routed top or, with `PIN_SOURCE`, the hand-off abstract |
| `make top-views TILE_VIEW_STAGE=5_1_grt` | the tile's abstract and timing views, one corner a session, from another stage of the tile (default: the routed tile) |
| `make route-pictures` | the routed layout pictures of the run records, from the flow's final reports |

`THREADS` sets the thread count of every tool (default 4); results repeat at a fixed count, and
each run record names the count it used. `build/` may be a link to a folder elsewhere (the runs
recorded here kept it under /var/cache), so that a new checkout starts from an empty build or from
a kept one as wanted.

The current databases (release-1.1) were built on twelve threads; earlier runs used eight for the
tile and ten to thirteen for the top, as each record says. The tile came out the same on eight and
on twelve threads, and its hold round the same on three and on twelve.

## Rebuilds

Every stage of the flow is judged by the content of what it reads, not by file dates. Each stage
depends on a stamp in build/stamps, written by `scripts/stamp.py`, that holds the SHA-256 of every
file the stage reads, the settings it takes from make (`DONT_USE_CELLS`, the ECO margins) and the
versions of OpenROAD, Yosys and the flow scripts. A stamp is rewritten only when one of these
changes, and the stage runs again only when its stamp is newer than its result. A new checkout in
front of a kept build therefore redoes nothing, and a stage whose result comes out unchanged does
not start the stages after it. The thread count is not part of a stamp.

| stamp | result | reads, besides the level's flow settings |
|---|---|---|
| tile-synth | 1_synth.odb | the tile's RTL, wge_tile.sdc |
| tile-floorplan | 2_floorplan.odb | 1_synth.odb and .sdc, the floorplan, grid and pin hooks |
| tile-place | 3_3_place_gp.odb | 2_floorplan.odb and .sdc, the scan chain, port buffer and placement check hooks |
| tile-route | 6_final.odb | 3_3_place_gp.odb, 2_floorplan.sdc, the clock tree and global route hooks (pre_cts.tcl with port_buffers.tcl, which locks the port buffers), wge_tile.sdc |
| tile-eco-setup | eco_setup/6_final.odb | the routed tile's 6_final.odb and SPEF, eco_setup.tcl, wge_tile_func.sdc, `ECO_SETUP_MARGIN`, `ECO_SETUP_BUFFER` |
| tile-eco-hold | eco_hold/6_final.odb | the tile's eco_setup/6_final.odb and SPEF, eco_hold.tcl, wge_tile_func.sdc, `ECO_SETUP_MARGIN`, `ECO_HOLD_TARGET` |
| tile-views | build/wge/tile (LEF, slow, fast and typical Liberty) | the tile's final database (eco_hold) with its SPEF, or the tile at another `TILE_VIEW_STAGE`, tile_views.tcl, wge_tile_func.sdc |
| top-synth | 1_synth.odb | every RTL file, wge_flow.sdc, synth_tile_box.tcl, the tile's LEF and slow and fast Liberty |
| top-place | 3_3_place_gp.odb | 1_synth.odb and .sdc, the floorplan to placement hooks with port_buffers.tcl, the tile's LEF and Liberty |
| top-route | 6_final.odb | 3_3_place_gp.odb, 2_floorplan.sdc, the clock and route hooks (clock_trunk.tcl with port_buffers.tcl, which locks the port buffers, and locked_cells.tcl, which legalises again a locked cell that a repair resizes), wge_flow.sdc, the tile's LEF, Liberty and final GDS |
| top-eco | eco/6_final.odb | the routed top's fill database, SDC and SPEF, eco_vt.tcl, wge_func.sdc, the tile's LEF, Liberty and GDS |
| top-eco-setup | eco_setup/6_final.odb | eco/6_final.odb and its SPEF, eco_setup.tcl, wge_func.sdc, the tile's LEF, Liberty and GDS, `ECO_SETUP_MARGIN`, `ECO_SETUP_BUFFER` |
| top-eco-hold1 | eco_hold/6_final.odb | eco_setup/6_final.odb and its SPEF, eco_hold.tcl, eco_hold_leaves.tcl, leaf_buffers.tcl, wge_func.sdc, the tile's LEF, Liberty and GDS, `ECO_SETUP_MARGIN`, `ECO_HOLD_TARGET` |
| top-eco-hold2 | eco_hold2/6_final.odb | eco_hold/6_final.odb and its SPEF, the same, eco_hold_mend.tcl, `ECO_HOLD_BUFFER`, `ECO_HOLD_BUFFER_SETUP` |

A level's flow settings are its config.mk with flow/common/settings.mk, wire_rc.tcl and
wire_rc_calibrated.tcl, and a
constraint file counts with the files it sources. Because the flow's own make judges its steps by
date, a stage that runs first gives every file of its level one date and removes its own
results, so the flow redoes that stage alone. A stage whose stamp is missing is judged once by
dates, as before the stamps. `STAMP_ADOPT=1` instead keeps the results that exist, which suits a
build made before the stamps from the same sources.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | self-checking top-level testbench, operand-buffer model, result sink, scan shift and reset benches |
| formal/ | SymbiYosys proofs on the RTL and the checkers that they bind into it |
| model/ | bit-exact reference model and the case generator |
| tests/ | unit tests, generated bench cases (tests/cases) |
| constraints/ | SDC by level and mode (`func`, `shift`, and the flow's own `flow`) |
| flow/ | ORFS settings and hook scripts by level |
| scripts/ | floorplan, edge, chain, timing, clock-tree and cell-mix checks, bump sites, pin table, stage stamps |
| signoff/ | sign-off configurations, the specification's locked limits, pending lists |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, budgets, design review |
| runs/ | table of runs and a record of each run that decided something |

## Choices

LANES is 4, set once in `wge_pkg` for both levels, since a hardened tile takes no parameter from
the top. The flow's synthesis gives 32,551 tile cells at four lanes and 26,157 at three, so the
count alone does not decide it. The requirement's throughput, a 16-output block every 256 cycles
with 16 multiply-accumulates a tile a cycle, needs four lanes, and at three lanes SRAM 3 would
hold nothing. The planned sizes are corrected in the specification instead.

The outline follows from the measured areas, the two utilization targets and the 8:1 rectangle
(specification, Floorplan and clocking plan, Outline). The tile is 85.86 x 109.35 um, taller than
the planned 62 x 84 um, so that the whole engine reaches 8:1 with both levels at their targets.

