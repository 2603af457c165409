Release 1.3 candidate: START on the core reset register, full rate across passes, hold-buffer counts
=====================================================================================================

Release 1.3's candidate carries two RTL changes to the frozen top, each made for a fault found at
the ports, and the hold-buffer counts of the project's own checks:

- ctrl judges a START write on the core reset register as it stands at the write edge
  (commit 0ab9520). It had read ``core_running``, the copy made at the previous ``ctrl_clk``
  edge, so a START written while the register was already low went to the core and was refused
  one control cycle late, and one written two core cycles after the register rose was refused
  at once.
- sched no longer holds a block's next pass until the previous pass has written that block's
  rows (commit fc21f20). A one-block job ran at about 256 / (346 + RT) of full rate at any slice
  length. passacc reads each SRAM at least 4 x LANES cycles after the block before it and 6
  cycles after that block's row write at four lanes, so the hold guarded nothing; the new
  assertion ``row_written`` checks it in every bench run.
- ``make cell-mix`` and ``make hold-buffers`` count the ``hold_mend_<N>`` buffers of the top's
  last hold round, and ``make hold-buffers`` takes the top's own hold margin (8 ps) and gives
  each buffer the repair stage that inserted it (commit 894e08a).

The tile's RTL is unchanged. The machine's build folder did not survive from run
release-1.2-15, so both levels were built again from an empty folder, the top with the new RTL.

The mends on the bench
----------------------

Two bench checks were added from the interface specification (Starting a job) and the
specification (sched, Sizes and margins), and each fails on the RTL before its mend (commit
2c2b6f0) and passes after it. The start run now writes START at the control edge that ends core
cycle f + 2 and at the one that ends f + 18 of a core reset whose ``rst_n`` is low in cycles f to
f + 15. Before the mend::

    BENCH FAIL start: start with the core reset register low: ctrl_irq rose at the control edge ending f + 4, not at the write's edge f + 2
    BENCH FAIL start: start in the second cycle of the core reset register high: register 04 read in the cycle ending f + 24 expected 00000000 got 00000008 (rvalid 1)

The new run ``test=threepass`` takes a one-block job of three passes with 32 groups a slice, 63
credits, a fixed round trip of 10 cycles and ``res_ready`` high, and fails on any cycle without a
request between the job's first and last request. Before the mend::

    BENCH FAIL threepass: full rate: no request in the 101 cycles after request 255 of 768 (pass 0, block 0), from core cycle 816
    BENCH FAIL threepass: full rate: 2 gaps of 205 cycles in all between the job's first and last request

After both mends all 12 runs pass, the three-pass job issues its 768 requests in 768
consecutive cycles, and each check fails only on the RTL without its own mend. ``signoff run
signoff/wge.toml --only lock,design,bench,coverage,mutants`` then read 100 % of lines and
branches and caught 29 of 30 mutants and 20 of 20 control mutants; the survivor is the merge's
``east_end`` in ``u_tile6``, equivalent to the RTL (runs/bench-mutants.rst). ``make sched-proof``
passes on the changed ``wge_sched``, and ``make sched-proof-broken`` still fails as intended.

Run release-1.3-1
-----------------

A fresh clone of main beside the project's checkout, ``build`` a link to a new, empty folder under
/var/cache, twelve threads throughout. ``make tile-eco-hold THREADS=12`` at commit 2c2b6f0 from
19:53 built the tile to its final database by 21:16; the top waited for the RTL mends, and
``make top-eco-hold THREADS=12`` started at commit 355cfe3 at 21:17, beside the tile's sign-off
(``signoff run signoff/wge_tile.toml --out build/signoff/wge_tile -j 3 --record``, 21:17 to
21:43)::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    figures: cell_area_um2=5111.7 wire_length_um=2.0924e+05 power_mw=18.794 setup_slack_ns=0.031772 hold_slack_ns=0.007388
    SIGNOFF PASS wge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

These are run release-1.2-15's figures to the last digit, and the record left the tile's rows of
runs/signoff.csv unchanged. The top's synthesis, floorplan and placement ran without a message of
note, and the clock tree step stopped at its placement check::

    [WARNING DPL-0005] Overlap check failed (1).
     input613 (BUFx3_ASAP7_75t_SL) overlaps input54 (BUFx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The step's repair had resized the port buffer ``input613``, which the flow locks beside its pin
before the tree, and the larger cell overlapped its locked neighbour, which the legaliser may not
move either. Run release-1.2-15's placement had no such pair. Since commit 084ae4e
(``flow/wge/locked_cells.tcl``) each repair of the top's clock tree and global route steps notes
the master of every locked cell, unlocks for the legalisation the cells whose master it changed
and locks them again where they land. The tile's hooks are unchanged.

Run release-1.3-2
-----------------

The same clone and build, pulled to commit 084ae4e: ``make top-eco-hold THREADS=12`` from 21:50
to 23:09 redid the top from its resized placement on. The clock tree step's repair inserted 4,702
hold buffers and resized one locked cell, which was legalised again (FLW-0940); the trunk locked
its 29 buffers, none under a strap, and the tree read 600.2 ps at the top's registers and 600.0 ps
at the tiles' clock pins, skew 68.9 ps at SS. Global routing ended with no overflow and no rule
dropped (24 s). The repair after it inserted 892 hold buffers and read, on its estimate::

    inputs   max  slow      30.3  rst_n -> u_opret/u_feed_gate/u_icg/ENA
    inputs   min  fast       6.6  opret_data[96] -> u_opret/feed_data[96]$_SDFF_PN0_/D
    outputs  max  slow     114.9  u_tile0/scan_back_out[2] -> scan_out[2]
    outputs  min  fast      38.2  ctrl_rst_n -> axil_rvalid

Detailed routing ended with 0 violations (353,746 um of wire). The stock final report of the
routed top read setup -72.4 ps, on ``u_sched/job[288]`` to ``gen_agen[3].u_agen/current[22]``,
where a 214 ps NAND2x2 drives a long wire; run release-1.2-15 had read +37.2 ps there. The
threshold ECO moved the mean insertion of ``clk`` from 537.3 to 599.8 ps and of ``ctrl_clk`` from
669.3 to 716.0 ps (246 swaps) and left setup +0.1 ps at SS on the extraction, with 4 nets over
their slew limit. The setup stage put a buffer beside the driver of that path's longest wire
(89.7 ps, ``gen_agen[3].u_agen/wire4199`` to ``_2239_``) and beside the drivers of the four slew
nets, 15 cells in all, and routed 20 nets again: setup +8.7 ps. The first hold round read 407
endpoints below 8 ps (worst +4.0 ps) and added 387 buffers in three passes of the resizer, whose
own line counts only the last (``Inserted 80 hold buffers``); the second, with the mend, read 11,
put a buffer ahead of each and found nothing left for the resizer. The flow's final report read
setup +8.9 ps.

Sign-off of run 2 (``signoff run signoff/wge.toml --out build/signoff/wge -j 10 --record``, from
23:10) passed every check that had ended before it was stopped during DRC, except one::

    PASS  slack        36 of 36 items passed
          func  SS setup +8.9 ps (u_sched/job[289] to gen_agen[3].u_agen/current[47])
          func  FF hold  +8.0 ps (u_sched/s_start[3] to u_sched/next_x_s[3])
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 63.332 ps (at most 60), gen_agen[2].u_agen/current[3]$_DFF_P_/CLK; 6 of 5894 pins over

The six pins hang on one leaf net of the address generator's gated tree, whose ``BUFx24`` stood
67 um from its seven flops, beside the tree builder's dummy load ``clkload31``. The clock tree
step moves each leaf buffer more than 15 um from its sinks to their centroid, but it takes a net
with a dummy load (a ``BUFx4f``) for no leaf, so it never moved this one. The fix is an ECO on the
routed database (commit a9f1029): the top's last hold round first applies the rule to the leaf
nets that it missed, moving each buffer with its dummy loads, legalising them with every other
cell locked and routing their nets again. The clock tree step itself is unchanged, so that make
rebuilds this layout; its rule's gap stays listed until the next layout of the top.

Run release-1.3-3
-----------------

``make top-eco-hold THREADS=12`` in the same build from 23:39 redid the last hold round alone. It
moved six leaf buffers of ``gen_agen[2]`` and ``gen_agen[5]`` 15.8 to 67.4 um to their sinks
(FLW-0941), twelve cells with their dummy loads, mended 11 endpoints and routed clean, and the
flow's final report read setup +8.9 ps. Sign-off (the same command, from 23:53) passed the clock
check and failed one hold path::

    PASS  clocks       16 of 16 items passed
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.000347 ns (at least 0), gen_agen[2].u_agen/current[3]$_DFF_P_/QN to gen_agen[0].u_agen/start[9]$_SDFF_PP0_/SI; 1 of 16852 endpoints miss

The move had made the clock of ``gen_agen[2].u_agen/current[3]`` earlier, and the round's mend had
chosen its endpoints on the extraction read before the move, while its ``repair_timing`` found no
violation on its own estimate. The run was stopped during DRC. Since commit 80e0026 the leaf
buffers move in the first hold round (``flow/wge/eco_hold_leaves.tcl`` with
``flow/wge/leaf_buffers.tcl``), so that the second round reads the moved clocks on its own
extraction, and ``eco_hold_mend.tcl`` is again as at commit 2c2b6f0.

Run release-1.3-4
-----------------

``make top-eco-hold THREADS=12`` in the same build from 00:07 redid both hold rounds. The first
read 407 endpoints below 8 ps, moved the same six leaf buffers, inserted 404 buffers in one pass
and routed 785 nets again; the second read 14 endpoints below 8 ps on its extraction (worst
+0.0 ps), put a buffer ahead of each, found nothing left for the resizer and routed with 0
violations. The flow's final report read setup +8.9 ps. These are the top's final databases.

Sign-off of the top (``signoff run signoff/wge.toml --out build/signoff/wge -j 10 --record``,
00:37 to 01:09)::

    PASS  slack        36 of 36 items passed
          func  SS setup +8.8 ps (u_sched/job[289] to gen_agen[3].u_agen/current[47])
          func  FF hold  +8.0 ps (gen_agen[0].u_agen/start[11] to gen_agen[1].u_agen/start[0])
          shift SS setup +2060.9 ps, FF hold +8.0 ps; TT setup +135.9 ps, hold +11.0 ps
    PASS  clocks       16 of 16 items passed
    PASS  crossings    4 of 4 items passed
    PASS  bench        16 of 16 items passed (12 runs)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (29 of 30 and 20 of 20; the survivor, the merge's east_end in u_tile6, equivalent)
    PASS  power, ir (VDD 1.57 %, VSS 1.55 %), lvs, routing, electrical and the rest
    PASS  drc          3 of 3 items passed, 1677 s (224 of 1116 windows; 128,156 stock markers not judged)
    figures: cell_area_um2=5918.6 wire_length_um=3.5404e+05 power_mw=184.31 setup_slack_ns=0.008847 hold_slack_ns=0.008003
    SIGNOFF PASS wge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record rewrote the top's rows of runs/signoff.csv (setup, hold, cell area, power, wire length
and the synthesis cell count, 36,196 against 36,093 before the RTL change).

The setup slack is 20.6 ps less than run release-1.2-15's. The worst path runs from the job
registers of sched to ``gen_agen[3]``, whose routed wire the setup stage buffered (above); it is
met, and listed as a thin margin in the README.

The project's own checks on run 4's databases (the steps of ``make signoff`` after the two
sign-off runs, each as its own command):

- ``scripts/check_scan_chains.py`` on the tile: 5,273 of 5,273 scan flops on 8 chains, 0 problems.
- ``make scan-shift``: SCAN PASS, 48,078 flops on six chains (12,663 cycles).
- ``make reset-x``: RESET-X PASS (on the RTL of commit 355cfe3, which the later commits leave
  unchanged).
- ``make cell-mix``: tile utilization 57.4 %, SLVT 15.0 %, hold buffers 3.82 % of cell area; top
  region 53.7 %, SLVT 14.8 %, hold buffers 7.40 % (6,012 buffers, 438.3 um2, of which 14 are the
  mend round's ``hold_mend_<N>``), all within their targets. By stage, read from the databases:
  4,702 after the clock tree, 892 after global routing, 404 in the first round and 14 in the
  second.
- ``make port-buffers``: PORT BUFFERS PASS on both levels (tile 1,121 signal ports, top 951).
- ``make clock-rules``: CLOCK RULES PASS, every clock net kept its rule.
- ``make wire-widths``: every M6 and M7 clock shape at 32 nm (976 and 490 shapes).
- ``make handoff``: tile edges 560 of 560 pairs on the placed and on the routed tile; every
  written SDC reads back as written, with no endpoint unconstrained (top ``func`` setup +8.8 ps,
  hold +8.0 ps; tile ``func`` +30.3 ps and +7.4 ps).
- ``make clock-tree``: CLOCK TREE PASS. ``clk`` mean insertion 598.1 ps over the engine's 47,689
  registers (target 595 ps), skew 51.2 ps, the top's own registers 0.9 ps earlier than the
  engine's mean; ``ctrl_clk`` mean 715.4 ps (target 714 ps), skew 7.3 ps; the SRAM clock pins
  529.9 to 555.8 ps.
- ``make hold-buffers`` (not part of ``make signoff``) stopped on run 2's top and again on run
  4's: ``hold10159``, a buffer of the first hold round, drives two hold-buffer chains, and the
  script traces no branched chain, so the class breakdown of this layout was not made. It now
  reads the top's margin, 8 ps.

``make flat-timing`` (the hand-off netlists with the two sign-off runs' parasitics)::

    mode   corner  setup WNS  hold WNS  result
    func   slow          8.8      17.2  pass
    func   fast        129.1       7.4  pass
    shift  slow        853.8      17.2  pass
    shift  fast        907.1       7.4  pass

The worst flat setup is the top's own (``u_sched/job[289]`` to ``gen_agen[3].u_agen/current[47]``)
and the worst flat hold is a tile's own, +7.4 ps at FF between ``u_feed`` word registers of
``u_tile0``, as on the tile alone. The operand return path that read +2.6 ps flat in run
release-1.2-15 no longer binds. FLAT TIMING PASS in all four rows.

Verdict: both levels sign off on the release 1.3 candidate's databases, built by ``make`` from
committed files in an empty folder, tile at commit 2c2b6f0 and top at commit 80e0026 (SIGNOFF PASS
``wge_tile``, 27 checks, and SIGNOFF PASS ``wge``, 29 checks, each with ``--record``), and every
own check of ``make signoff`` passes. ``signoff run --release`` was not run, and signoff/pending
holds the row ``port-paths``. ``make hold-offset`` and ``make port-paths`` were not run on the
candidate.
