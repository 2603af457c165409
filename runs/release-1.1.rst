Release 1.1: hold rounds and a setup repair as stages of make signoff
=====================================================================

Release 1.1 makes the hold-buffer rounds of the experiments tile-eco-hold-1 and top-eco-hold-2/-3
(runs/tile-eco-hold-1.rst, runs/top-eco-hold-2.rst) stages of ``make signoff``: one round on the
routed tile ahead of its views, and two on the top after its threshold ECO. Its first build showed
that the top, placed again on the tile's new views, routed one output path below zero setup,
which the threshold ECO could not repair; a setup repair stage was added ahead of the top's hold
rounds, and the same build was carried on from it.

.. image:: images/release-1.1_routing.png

.. image:: images/release-1.1_tile_routing.png

The routed engine after its setup repair and hold rounds, and the routed tile after its hold
round, from the flow's final routing views of this run.

How it was run
--------------

A clone of main beside the project's own checkout, ``build`` a link to an empty folder under
/var/cache, on the machine of the session (15 cores, 48 GB), with the installed ``signoff`` 1.6d.

First run, commit 94d6d08::

    make signoff THREADS=12 SIGNOFF_FLAGS=--release

started at 22:07:48 on 2026-12-21 and ended at 00:14:33 with exit status 2 (126 minutes), when
the top's sign-off failed:

=====================================  ==============  =========================================
stage                                  time            result
=====================================  ==============  =========================================
tile synthesis to placement            22:07 to 22:12
tile clock tree to GDS                 22:12 to 22:38  0 router violations
tile hold round                        22:38 to 22:51  64 endpoints under 8 ps, 66 buffers, 132
                                                       nets routed again; router 352, 272, 271,
                                                       0 violations (as in tile-eco-hold-1)
tile views                             22:51 to 22:52  one corner a session
top synthesis and placement            22:52 to 22:57
top clock tree to GDS                  22:57 to 23:26  0 router violations
top threshold ECO                      23:26 to 23:31  setup -12.0 ps before and after at SS
                                                       (``axil_rvalid``: no cell left to speed
                                                       up), hold at FF -10.3 to -4.5 ps
top hold rounds                        23:31 to 23:48  round 1: 279 endpoints under 8 ps; round
                                                       2: 3 endpoints, 1 buffer
tile sign-off (``--release``)          to 23:54        SIGNOFF PASS wge_tile: 28 passed
top sign-off (``--release``)           to 00:14        SIGNOFF FAIL wge: 28 passed; failed:
                                                       slack, record
=====================================  ==============  =========================================

The top's failures::

    FAIL  slack        35 of 36 items passed
          fail output_setup/func/SS: -0.012099 ns (at least 0), ctrl_rst_n to axil_rvalid; 1 of 369 endpoints miss
    FAIL  record       13 of 15 items passed
          fail setup_slack_ns: -0.012099, recorded as 0.010619 (within 0.0222)
          fail wire_length_um: 3.5494e+05, recorded as 3.4612e+05 (within 6.92e+03)

The tile came out as in tile-eco-hold-1 (the same hold round and router passes, setup +55.1 ps,
hold +7.9 ps at FF). The top, synthesized and placed again on the tile's new views, routed the
combinational path from ``ctrl_rst_n`` to ``axil_rvalid`` (the valid held low in reset, within
the 222 ps that the two port budgets leave of the 2,222 ps control period) at -12.0 ps at SS: a
``NOR2x2`` in ``u_ctrl`` drives 21.5 fF down a wire to the port's buffer, with a 174.8 ps slew and
51.3 ps of wire delay, and every cell of the path is already at its fastest flavour, so the
threshold ECO had nothing to swap. In release 1.0 the same path had +10.6 ps. The record failed on
the figures that the change of databases moved.

The setup repair
----------------

``flow/wge/eco_setup.tcl`` (commit b33bc89) puts, for each endpoint below the setup margin, a
strong buffer (``BUFx12f_ASAP7_75t_SL``) beside the driver of the longest wire on its worst path,
places it with every other cell locked and routes only the changed nets. The repair's own
buffering could not be used: it builds its trees from global routes, which the routed database
does not keep for every net (RSZ-0074 on ``u_ctrl/_0987_``). On a copy of the first run's ECO
database (three threads, outside ``make signoff``)::

    setup eco before: setup -12.0 ps at slow, hold -4.5 ps at fast, 1 endpoints below 3 ps
         -12.0  axil_rvalid
    setup eco: axil_rvalid, wire 51.3 ps from u_ctrl/_3645_/Y to place1990/A, buffer beside the driver
    setup eco: 1 cells added or resized
    setup eco: 2 nets routed again

Detailed routing ended with 0 violations, and its extraction read ``axil_rvalid`` at +18.1 ps,
the worst setup of the top. ``make signoff`` now runs it after the threshold ECO, and the first
hold round starts from its database.

Second run
----------

The clone was brought to commit b33bc89 and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``
run again in the same build, so that the content stamps redo only what changed. A first start
(00:20) was stopped within a minute: ``flow/wge/trunk_parasitics.tcl``, an input of the top's
route stage, had gained a procedure for the study of runs/port-paths-2.rst that the flow does not
call, and the stage had already removed the top's results from placement on, so the top's clock
tree and routing were made again. ``--record`` writes the run's figures to runs/signoff.csv in
place of the release 1.0 rows, which the change of databases moved.

The second run started at 00:20:48 and ended at 02:16:43 with exit status 0 (115 minutes):

=====================================  ==============  =========================================
stage                                  time            result
=====================================  ==============  =========================================
tile, all stages                       none            stamps unchanged: nothing redone
top placement repair to GDS            00:20 to 00:50  router 11,764 ... 36, 13, 13, 0
                                                       violations, as in the first run
top threshold ECO                      00:50 to 00:55  the same log as the first run
top setup repair                       00:55 to 01:04  ``axil_rvalid`` -12.0 ps; 1 buffer, 2
                                                       nets; router 61, 0 violations
top hold round 1                       01:04 to 01:14  setup +18.1 ps; 278 endpoints under 8
                                                       ps, 273 buffers, 544 nets; router 229,
                                                       35, 32, 0 violations
top hold round 2                       01:14 to 01:22  setup +17.7 ps; 4 endpoints under 8 ps
                                                       (worst +4.8 ps), 1 buffer, 2 nets; router
                                                       0 violations
tile sign-off (``--record``)           to 01:29        SIGNOFF PASS wge_tile: 27 passed; record
                                                       written
top sign-off (``--record``)            to 01:49        SIGNOFF PASS wge: 29 passed; record
                                                       written
hand-off views and their checks        01:49 to 01:56  all checks pass; 560 tile edge pairs on
                                                       the placed and the routed tile, 0 problems
tile scan chains                       01:56           5,273 of 5,273 flops on 8 chains
scan shift, reset, cell mix            01:56 to 01:59  SCAN PASS, RESET-X PASS, cell mix pass
clock tree and flat timing             01:59 to 02:16  pass
=====================================  ==============  =========================================

Verdicts (``build/signoff/*/report.json``)::

    SIGNOFF PASS wge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the figures instead of comparing
them. After the run, ``signoff run signoff/NAME.toml --release`` on each level, each with its own
``--out``, against the figures that it had recorded (the top on three cores from 01:52 to 03:09,
the tile on ten from 02:17 to 02:31)::

    SIGNOFF PASS wge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release draw caught 19 of 20 control mutants (95 %; the survivor, ``u_feed.rst_q``
stuck at 1, is caught by the tile's own bench, as runs/bench-mutants.rst records) and the top's 29
of 30 (the survivor the merge's ``east_end``, shown equivalent to the RTL).

Figures
-------

==================================  ======================  ======================
figure                              tile                    top
==================================  ======================  ======================
setup slack, worst (SS)             +55.1 ps                +17.7 ps (``axil_rvalid``)
hold slack, worst (FF)              +7.9 ps                 +5.0 ps (``u_outbuf/gen_beat[5]
                                                            .gen_word[3].word_data[7]`` scan
                                                            input)
cells, routed                       35,283                  43,583 (tiles excluded)
cell area                           5,051.4 um2             5,922.6 um2
wire length                         205,656 um              354,927 um
utilization (``make cell-mix``)     56.8 %                  53.8 % (region)
SLVT share of cells                 15.3 %                  14.5 %
hold buffers, share of cell area    2.69 % (1,867)          7.46 % (6,061)
power at the workload (TT)          18.46 mW                181.7 mW (estimate)
static IR drop, VSS and VDD         0.39 % and 0.36 %       1.80 % and 1.54 % (estimate)
DRC                                 no judged marker in 36  no judged marker in 224
                                    windows                 windows
mutants caught, all and control     100 % and 100 %         96.7 % and 100 % (29 of 30)
==================================  ======================  ======================

Against release 1.0 the tile gains 5.3 ps of hold and 2.3 ps of setup for 66 buffers (4.8 um2);
the top gains 4.4 ps of hold and 7.1 ps of setup for 40.6 um2 of cells, and its hold-buffer share
rises from 6.92 % to 7.46 %, nearer its 8 % limit.

Flat timing (``make flat-timing``)::

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing parasitics result
    func   slow         17.7          0.0        0       13.6          0.0        0 spef       pass
    func   fast         59.2          0.0        0        5.0          0.0        0 spef       pass
    shift  slow        795.7          0.0        0       12.4          0.0        0 spef       pass
    shift  fast        837.2          0.0        0        5.0          0.0        0 spef       pass

The worst endpoints are the top's own: ``axil_rvalid`` for setup in every row, the scan input of
``u_outbuf/gen_beat[5].gen_word[3].word_data[7]`` for hold at FF, and
``gen_agen[0].u_agen/current[72]`` (func) and ``u_ctrl/write_data[9]`` (shift) for hold at SS.

Clock tree (``make clock-tree``): mean insertion 599.4 ps on ``clk`` (target 595 ps) and 714.0 ps
on ``ctrl_clk`` (target 714 ps), skew across the engine 54.4 ps on ``clk`` and 10.3 ps on
``ctrl_clk``. ``make wire-widths`` on the final top, run after the release: 1,085 shapes on M6 and
581 on M7, all 32 nm.

What the hold rounds leave
--------------------------

The tile's round keeps +7.9 ps of its 8 ps target. The top's second round read four endpoints
under 8 ps, added one buffer and read +8.0 ps after it; sign-off reads +5.0 ps on
``word_data[7]``'s scan input, on a path (``u_outbuf/res_data[99]`` straight to the scan input)
that the buffer is not on. A probe session on the first run's round-1 database, with its SPEF,
read the path at +4.8 ps before the repair and +10.5 ps after it (data arrival 4.4 ps later,
required time 1.3 ps earlier), although the buffer is not on the path. The repair estimates the
nets that it changes again from global routes, which give short nets about 1.75 times their
extracted capacitance (runs/port-paths-2.rst); that is the likely cause, and it was not traced
further. The rounds aim at 8 ps and keep 5.0 ps on the top.
