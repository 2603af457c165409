Release 1.2 candidate: port buffers in the tile, fitted layer values after global routing, mended hold rounds
=============================================================================================================

Release 1.2 is not signed off. Its candidate builds (runs release-1.2-1 to -13 below) reached the
top's final database once (run release-1.2-8), where sign-off failed the tile's electrical check
on 12 pins over their slew limit and the top's flow read setup -16.6 ps on ``axil_rvalid``. Runs
10 to 13 carry this session's fixes for the port stubs, for ``axil_rvalid``'s cause and for the
tile's slews; the tile of run 12 failed sign-off on the electrical check alone (28 to 35 pins of one
81-load net over the slew limit), its top reached global routing with ``axil_rvalid`` at +68.1 ps,
and run 13, with the slew fix, is described below as far as it got. Run 14 carried run 13 on,
with the clock trunk's lanes at the top: SIGNOFF PASS on both levels, with flat timing met
(below). Release 1.1 (commit b33bc89, runs/release-1.1.rst) stays the signed-off release, since
run 14 was no whole ``make signoff`` and no ``--release`` run.

.. image:: images/release-1.2-14_region.png

The top region of run 14's routed engine (from the flow's final routing view of the second hold
round); runs/images/release-1.2-14_routing.png is the whole engine and
runs/images/release-1.2-14_tile_routing.png the tile.

The candidate carries these changes to the flow, each made for a cause found in release 1.1
(runs/release-1.1.rst, runs/port-paths-2.rst) or in the candidate's own builds:

- The tile's port buffers stand beside their pins. In release 1.1's routed tile, 254 port nets
  besides the clock reached a cell more than 10 um from their pin, 237 of them ``feed_out_data``
  on the east edge, where the placer had pulled the port's ``BUFx2`` up to 80 um west and the
  long wire ran from it to the pin of the next tile. The top's rule (a buffer beside every port
  whose net is longer than a 10 um stub) moved to ``flow/common/port_buffers.tcl`` and runs after
  global placement on both levels; ``make port-buffers`` (``scripts/check_port_buffers.py``) checks
  both final layouts and is part of ``make signoff``.
- The tile's repair after global routing reads its constraints again once the stage has estimated
  the parasitics from the global routes, as the top's has since release 1.0: the stage loads the
  constraints written at the clock tree step, whose port budgets name a reference register chosen
  on the placement estimate.
- Both levels' repairs after global routing, and the setup and hold rounds on the routed
  databases, read the routing layers' values fitted to the extraction
  (``flow/common/wire_rc_calibrated.tcl``, ``ROUTE_LAYER_PARASITICS_FILE``), which experiment
  top-calib-1 had tried on release 1.1's placement (runs/port-paths-2.rst). The stages up to the
  clock tree keep the platform's values.
- The top's last hold round puts a buffer ahead of each endpoint that the extraction reads below
  the 8 ps target before its ``repair_timing`` runs (``flow/wge/eco_hold_mend.tcl``), and a round
  whose router stops on a pin without an access point runs once more with that pin's net routed
  again. Both are described below.
- The setup repair stage on the routed top also buffers each net over its slew limit at SS beside
  its driver (``eco_setup.tcl``, commits e786652 and a1d2beb): run release-1.2-4 routed two
  placement-buffer nets of 28 loads in ``gen_agen[1].u_agen`` and a port buffer's 200 um wire
  over the 320 ps limit (46 pins), which the threshold ECO could not swap away.
- A port's own buffer further than 2 um from its pin goes back beside it, not only one beyond the
  10 um stub (commit c223d84): run release-1.2-7 left five buffers at 9.0 to 9.7 um after global
  placement, which legalisation and the clock tree step moved to 10.0 to 12.0 um.
- The routed tile gets the same setup and slew repair stage ahead of its hold round (variant
  ``eco_setup``, commit 2dbbba4): run release-1.2-8 routed 12 tile pins over the slew limit.
- The stub between a pin and its own buffer is kept from the repairs (do-not-touch), so that hold
  buffers go behind the port buffer (commit c6d8dc5): run release-1.2-8's repair at global
  routing put 38 hold buffers on the tile's input stubs, 9 to 10.4 um out.
- The port buffers are locked beside their pins ahead of the clock tree (commit 54d55b2): with the
  stubs kept, the legalisations after the tile's clock-tree and global-route hold repairs moved
  469 of them up to 8.1 um and then 12.7 um from their pins (a probe of run release-1.2-10's tile
  at global routing; the run was stopped for it).
- The gates on a path from an input port to an output port with no register between go midway
  between the two ports' buffers, and a buffer beside a moved gate takes its loads off the path
  (commits 8fcc2a7 and 5627d05). This is the cause of ``axil_rvalid``'s miss: the path is
  ``ctrl_rst_n``'s port buffer, an inverter and a NOR gate, and the placer had put both gates with
  the flop in ``u_ctrl``, 90 um east of the west-edge pins. On a placed top of this flow (a probe
  build from the placed tile's views, three threads), the path read -79.5 ps at SS before any
  repair with the gates where the placer put them, -34.3 ps with them moved (the inverter then
  drove its other loads in ``u_ctrl`` at a 234 ps slew), and +66.1 ps with the buffer.
- The setup repair stage runs once more when its router stops on a pin without an access point,
  as the hold rounds do (commit 42e8fd6): run release-1.2-11's tile setup stage stopped so on the
  SE pin of a ``u_drain`` register that it had not touched.
- The clock roots stand 2 um east of the west edge's port buffers, and the two clock port nets
  that cross that field keep the default rule; between the region tap and the trunk's turning
  point the control clock's way out and back and the core clock's way back run on lanes of their
  own, four and more rows from the core clock's way out, with the control clock's buffers 3 um
  east of the core clock's (commit caa935c). Run release-1.2-12's global routing had dropped the
  trunk rule on two clock nets (GRT-0273); see "Run 14" below for what the experiments on that
  run's placement showed.
- ``make clock-rules`` (``scripts/check_clock_rules.py``, commit 64a41dd, part of ``make
  signoff``) fails when the top's global-route log drops a clock net's rule (GRT-0273) or stops
  before its final congestion report; the unit tests show it failing on run 12's log.
- The setup repair stage ends its session with ``exit`` when it has nothing to repair (commit
  f835c3f): the flow runs the script at the top level, where its ``return`` was an error, and
  run 14's top, the first with nothing to repair, stopped there.

Why the top's hold rounds kept 5 ps of 8
----------------------------------------

In release 1.1 the top's second hold round reported +8.0 ps after one buffer, and sign-off read
+5.0 ps on an endpoint that the round had not buffered. Two probe sessions (kept outside the
repository, main at commit 6c90fe6, three threads each) loaded that round's input (release 1.1's
``eco_hold/6_1_fill.odb`` with the flow's extraction of it and ``wge_func.sdc``), ran the round's
steps and printed the fast-corner hold slack of the four endpoints below 8 ps after each:

==============================================  ==============  ===============  ===============  =============
reading (SI pins, ps)                           word_data[7]    slot_data[19]    word_data[17]    current[57]
==============================================  ==============  ===============  ===============  =============
the extraction, as read                         4.81            5.18             5.30             7.74
after ``global_route -start_incremental``       4.81            5.18             5.30             7.74
after ``repair_timing -hold``, its own reading  10.52           9.48             10.00            17.09
the extraction read again after the repair      4.81            5.18             5.30             16.22
==============================================  ==============  ===============  ===============  =============

``repair_timing`` found the four endpoints on the extraction, added one buffer (on the path of
``current[57]``) and stopped, because once it starts it times every net on its own estimate from
the global routes, not only the nets that it changes: on that estimate the other three endpoints
read 9.5 to 10.5 ps. The earlier explanation (the round judging only its changed nets on the
estimate; runs/release-1.1.rst) was wrong in that part. With the fitted layer values sourced
first, the repair's reading differed (9.88, 23.20, 10.01, 17.02) and the outcome was the same.

The mend (``flow/wge/eco_hold_mend.tcl``) wraps the round's ``repair_timing``: before it runs,
each endpoint below the target on the extraction, whose setup slack at the slow corner is at least
the setup margin plus ``ECO_HOLD_BUFFER_SETUP`` (20 ps), gets one ``BUFx2_ASAP7_75t_L`` ahead of its
pin, put in by odb beside the endpoint's cell; the repair and the rest of the round follow
unchanged. Three earlier forms failed on the same input: ``insert_buffer`` stopped the session
(a floating-point exception in the detailed placer's legalisation, which a round's session has not
set up); the endpoints' path ends were read after a later ``find_timing_paths`` had freed them (a
crash); and estimating the parasitics ahead of the insertion made ``repair_timing`` stop with
EST-0104. The working form, run as a whole round (experiment mend-1: main's ``eco_hold.tcl`` of
commit e8c7ef2 with the mend script, three threads, 04:26 to 04:55, its final report and a
reading with the round's own constraints)::

    hold eco before: setup 17.7 ps at slow, hold 4.8 ps at fast, 4 endpoints below 8 ps
    hold eco mend: 4 endpoints below 8 ps on the extraction
    hold eco mend: 4 buffers ahead of endpoints
    hold eco: 4 buffers added          (repair_timing added none)
    hold eco: 8 nets routed again      router: 0 violations
    routed extraction: setup +17.7 ps at SS (axil_rvalid), hold +8.0 ps at FF

where the round without the mend had left +5.0 ps. ``make signoff`` uses the mend in the top's
second round only: in the first (about 280 endpoints below 8 ps) a buffer for every endpoint ahead
of the repair would add buffers that the repair's own choice does not need, and the top's
hold-buffer share stood at 7.46 % of its cell area against the 8 % limit.

How it was run
--------------

Each run is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clone of main beside the
project's checkout, ``build`` a link to a folder under /var/cache, on the machine of the session
(15 cores, 48 GB), with the installed ``signoff`` 1.6d. Runs 1 to 6 shared one build folder, which
was lost when that machine was replaced; run 7 began in an empty one, and runs 8 and 9 carried it
on, each stage redone only where its inputs' content had changed. That folder was lost with its
machine as well: run 10 began in an empty one on a new machine of the same size, runs 11 and 12
carried it on, and run 13 is a copy of run 12's tile stages in a second folder (below).

=============  ========  ======================  ==============================================
run            commit    time (UTC)              result
=============  ========  ======================  ==============================================
release-1.2-1  e8c7ef2   2026-12-22 03:54-04:36  tile hold round stopped: the router found no
                                                 access point on a pin of
                                                 ``u_feed/g_bank[0].g_word[4].word_q[38]``
                                                 (DRT-1231), on a net that the round had not
                                                 changed
release-1.2-2  c40d541   04:56-05:0x             the round's retry failed on the pin's name,
                                                 which odb keeps with its brackets escaped
release-1.2-3  1fb9129   05:12-05:4x             a retry in the same session left 289 router
                                                 violations; stopped by hand
release-1.2-4  ce67cc0   05:49-07:1x             the retry in a new session routed the tile's
                                                 round to 0 violations; top built to its
                                                 threshold ECO, which read setup -12.8 ps
                                                 (``axil_rvalid``) and 46 pins over the slew
                                                 limit at SS; stopped
release-1.2-5  e786652   07:30-07:3x             the setup stage's slew buffering failed to find
                                                 the driver's instance (brackets again)
release-1.2-6  a1d2beb   07:37-                  ended with the session; build folder lost
release-1.2-7  a1d2beb   09:11-09:27             empty build folder; stopped by hand in the
                                                 tile's detailed routing once a probe of its
                                                 placement found five port buffers at 9.0 to
                                                 9.7 um from their pins
release-1.2-8  c223d84   09:29-about 11:30       both levels built to their final databases;
                                                 tile sign-off SIGNOFF FAIL (electrical), so
                                                 make stopped before the top's sign-off
release-1.2-9  2dbbba4   14:15-14:3x             tile setup and slew stage started; stopped when
                                                 the session's time ran out, before the tile's
                                                 hold round
release-1.2-10 c6d8dc5   2026-12-22 14:54-15:1x  ``make tile-eco-hold``, empty build folder, new
                                                 machine (commit 41e03b5, c6d8dc5 pulled before
                                                 the tile's placement); stopped in the tile's
                                                 detailed routing once a probe of its global
                                                 routing found 469 port buffers moved up to
                                                 12.7 um from their pins
release-1.2-11 5627d05   15:1x-16:48             the same folder; restarted twice in the tile's
                                                 placement (8fcc2a7, then 5627d05 at 15:29);
                                                 the tile's setup stage stopped on DRT-1231, which
                                                 that stage did not yet retry
release-1.2-12 42e8fd6   17:08-19:28             the same folder: tile setup stage (with its
                                                 retry), hold round, views; tile sign-off SIGNOFF
                                                 FAIL (electrical); top to global routing, then
                                                 stopped by hand in its detailed routing, which
                                                 could not end within the session
release-1.2-13 5dc2404   18:55-                  run 12's tile stages copied to a second folder;
                                                 ``make tile-eco-setup`` and ``make
                                                 tile-eco-hold`` on six threads (only the setup
                                                 stage and after redone), then the tile's
                                                 sign-off; see below for how far it got
=============  ========  ======================  ==============================================

Times marked ``x`` were not written down to the minute.

What run release-1.2-8 gave
---------------------------

Tile, after global placement: ``port buffers beside their pins: 526 moved, 0 added``. After the
repair at global routing, 38 hold buffers that the repair had put on input port nets stood 9 to
10.4 um from their pins (two beyond 10 um); they were not traced further.

Tile hold round (from the routed tile's extraction)::

    hold eco before: setup 24.7 ps at slow, hold 2.2 ps at fast, 84 endpoints below 8 ps
    router: DRT-1231 in the first session, 0 violations in the second

Tile sign-off, ``signoff run signoff/wge_tile.toml --record``::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 12 pins over; worst output762/A 0.3437 ns (at most 0.32), u_feed/_7525_/A1 0.3366 ns (at most 0.32)
          fail slew/shift/SS: 12 pins over (the same)
    figures: setup_slack_ns=0.023071 hold_slack_ns=0.006047 cell_area_um2=5104.2 power_mw=18.813
    SIGNOFF FAIL wge_tile (not signed off): 26 passed; failed: electrical

``output762`` is an output port's buffer, now beside its pin, whose input wire from the logic
became the long one; the repairs had met the limit on their estimates. Run release-1.2-9 adds the
slew repair on the routed tile for it; its outcome is not known.

Top (not signed off: make stops at the tile's failure)::

    setup eco before: 2 nets over their slew limit at slow
    setup eco before: setup -14.2 ps at slow, hold 3.1 ps at fast, 1 endpoints below 3 ps
    setup eco: axil_rvalid, wire 43.0 ps from input97/Y to u_ctrl/_2538_/A, buffer beside the driver
    setup eco: 0 nets over their slew limit at slow on the estimate after the buffers
    setup stage final report: worst slack max -16.60 (axil_rvalid)
    hold round 1: 199 endpoints below 8 ps, 200 buffers, 397 nets routed again
    hold round 2: 1 endpoint below 8 ps (7.7 ps), 1 buffer ahead of it by the mend, 2 nets routed again

The setup repair's buffer went on the wire from ``ctrl_rst_n``'s port buffer into ``u_ctrl``, and
the path read 2.4 ps worse after it, where release 1.1's buffer on the same path had brought it
from -12.0 to +17.7 ps. The cause, where placement puts the ``u_ctrl`` gate of that path, stays
untreated (README, Open); runs 10 to 13 treat it.

What runs release-1.2-10 to -13 gave
------------------------------------

Port stubs. Tile, after global placement (run 11)::

    gates on port-to-port paths midway between their ports' buffers: 0, with 0 buffers for their loads off the paths
    port buffers beside their pins: 526 moved, 0 added, 1121 stubs kept from the repairs
    port buffers locked beside their pins: 1121            (ahead of the clock tree)

A probe of the tile's global routing (each port net's cells, their distance from the pin) found
none beyond 5 um but the supplies, where run 10 had had 469 up to 12.7 um; the repair at global
routing added 86 hold buffers, none on a stub. On run 12's final tile,
``scripts/check_port_buffers.py`` (the script of ``make port-buffers``) printed
``PORT BUFFERS PASS: ... 1121 signal ports, 0 problems (stub 10 um)``. The top of run 12, after
global placement::

    axil_arready: u_ctrl/_3643_ midway to its input ports' buffers
    axil_awready: u_ctrl/_3641_ midway to its input ports' buffers
    axil_bvalid: u_ctrl/_3644_ midway to its input ports' buffers
    axil_rvalid: u_ctrl/_2538_ u_ctrl/_3645_ midway to its input ports' buffers
    axil_wready: u_ctrl/_3642_ midway to its input ports' buffers
    gates on port-to-port paths midway between their ports' buffers: 6, with 1 buffers for their loads off the paths
    port buffers beside their pins: 813 moved, 4 added, 941 stubs kept from the repairs
    port buffers locked beside their pins: 941             (ahead of the clock tree)

The same probe on the top's global routing found no port net with a cell beyond 5 um but the
supplies. ``axil_rvalid``, read on the globally routed top with the flow's constraints of that
stage, propagated clocks and the fitted layer values on the placement estimate::

    ctrl_rst_n (in)                        1858.5
    input97/Y (BUFx8_ASAP7_75t_L)          1895.3
    u_ctrl/_2538_/Y (INVx1_ASAP7_75t_L)    1923.1
    u_ctrl/_3645_/Y (NOR2x1_ASAP7_75t_L)   1943.5
    place1990/Y (BUFx6f_ASAP7_75t_L)       1975.3
    slack (MET)                            68.1

against -14.2 ps after the threshold ECO in run 8. The top's repair at global routing reported
setup +13.0 ps and hold +5.2 ps on its own estimate, 1,143 hold buffers and no overflow at its end;
the run was stopped in the detailed routing that follows, so the top has no routed result from
these runs. On its way to no overflow, global routing dropped the clock rule on two nets
(``GRT-0273 Disabled NDR (to reduce congestion)`` on ``clk_root4304`` and ``ctrl_clk``), which
breaks the rule that every clock net keeps its non-default rule. The router's congestion reports
(congestion-5 to -15.rpt) put the overflow in three gcells at x 2.28 to 2.85 um, y 1.71 to 3.42 um,
beside the ``ctrl_clk`` pin in the south-west corner, each with ``ctrl_clk`` alone as its source
(usage 200 against a capacity of 17 to 20). The port-to-port gates, their split buffer and the
locked port buffers of the control pins now stand there too; why the rule's demand exceeds that
corner's capacity in this run was not traced, and the item is open.

Tile of run 12. The setup stage read 2 nets over the slew limit and buffered each beside its
driver (``u_feed/_1965_``, 81 loads; ``net785``, 2 loads); its router stopped on DRT-1231 at the SE
pin of ``u_drain/g_bank[1].g_row[2].row_q[27]`` and the retry routed clean. The hold round: 138
endpoints below 8 ps, 138 buffers, 276 nets routed again. Sign-off (``signoff run
signoff/wge_tile.toml --out build/signoff/wge_tile -j 4 --record``, run by hand on the final
database while make went on with the top)::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 28 pins over; worst u_feed/_6660_/A1 0.3387 ns (at most 0.32)
          fail slew/func/TT: 30 pins over; worst u_feed/_6660_/A1 0.3476 ns (at most 0.32)
          fail slew/func/FF: 35 pins over; worst u_feed/_6660_/A1 0.3713 ns (at most 0.32)
          (shift the same)
    PASS  drc, lvs, slack, corners, routing, bench, gatesim, mutants and the rest
    figures: cell_area_um2=5110 power_mw=18.789 setup_slack_ns=0.033304 hold_slack_ns=0.007151
    SIGNOFF FAIL wge_tile (not signed off): 26 passed; failed: electrical

Every pin over is a load of one net, ``u_feed``'s bank select (81 loads over 21 x 18 um), which the
routed tile had at 338.7 ps behind an ``INVx8`` and which read the same behind the setup stage's
``BUFx12f``: the wire's resistance, not the driver, sets the slew at the far loads. Commit
5dc2404 splits such a net's loads into groups of at most 12 by place, with a buffer at the centre of
each, and reads the limit at both corners. The tile's hold of +7.2 ps at sign-off is below the
8 ps target of its round.

Run 13 (the tile with that split)::

    setup eco: u_feed/_1965_ from u_feed/_5143_/Y over its slew limit, 81 loads, 8 buffers at the centres of their groups
    setup eco: 0 nets over their slew limit on the estimate after the buffers

Its router stopped on DRT-1231 at the same ``u_drain`` SE pin and routed clean in the retry
(12 nets of the stage and that pin's net). The stage's final report (the flow's, on its
extraction)::

    tns max 0.00
    worst slack max 30.71
    max slew violation count 0

where the same report of run 12's setup stage had counted 28 pins over. The run then went on to
the tile's hold round (``make tile-eco-hold``), which had not finished when this record was
written at 20:15 UTC; the session ended without its result or the tile's sign-off, so the split is
not yet signed off.

Run 14
------

Run 14 carried run 13's build folder on, in a new session on the same machine, with main at
commit c94ec09 and then caa935c (the clock trunk's lanes, pulled before the top's route stage):
``make tile-eco-hold THREADS=8``, the tile's sign-off by hand while make went on, ``make top-place
THREADS=8`` and ``make top-eco-hold THREADS=8``. The stamps by content left every tile stage up
to its setup stage as run 13 had built it.

Tile. The hold round read 136 endpoints below 8 ps (worst +3.0 ps) on the setup stage's
extraction, put in 136 buffers and routed 272 nets again, clean at the first attempt; the flow's
final report read setup +30.3 ps, hold +5.9 ps and no pin over its slew limit. Sign-off
(``signoff run signoff/wge_tile.toml --out build/signoff/wge_tile -j 4 --record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 1836 s
    figures: cell_area_um2=5111.7 wire_length_um=2.0924e+05 power_mw=18.794 setup_slack_ns=0.031772 hold_slack_ns=0.007388
    SIGNOFF PASS wge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its hold of +7.4 ps is still under the round's 8 ps target, by 0.6 ps. The split of ``u_feed``'s bank select is signed off: no pin over the slew limit at any corner.

Clock rule at the top's global routing. Four experiments (trunk-1 to trunk-4) reran run 12's top
from its placement (``make clean_cts clean_route grt`` in that build, four to six threads, with
run 12's tile views) with the trunk script changed step by step:

=========  ================================================  =================================
run        trunk script                                      nets whose rule was dropped
=========  ================================================  =================================
run 12     commit 42e8fd6                                    ``clk_root4304``, ``ctrl_clk``
                                                             (three gcells beside the roots,
                                                             among the west edge's port buffers)
trunk-1    roots 2 um east of the port buffers (x 6.5 um),   ``clk_root4304``, ``clk_trunk4328``,
           port nets on the default rule                     ``clk_trunk4329``
trunk-2    and the control clock's buffers 3 um east         ``clk_root4304``
trunk-3    and the lanes (commit caa935c)                    ``clk_root4304``
trunk-4    and the rule on M1 to M3 at the default spacing   ``clk_root4304``
           (not committed)
run 14     commit caa935c, on run 14's own placement         none (``make clock-rules``: every
                                                             clock net kept its rule)
=========  ================================================  =================================

In trunk-1 the drops sat at x 132.2 to 133.4 um, where the control clock's second buffer had been
legalised onto the row above the core clock's first; from trunk-2 on, they sat in the gcells at x
131.1 to 133.4 um, y 2.28 to 3.42 um around the core clock's first trunk buffer
(``clk_trunk4307``), which legalisation had put one row above its lane beside
``clkbuf_4_8_0_u_outbuf/output_clk`` (a ``BUFx24`` of the output buffer's tree) and among
``u_outbuf``'s result registers. Each report read the trunk net alone at a usage of 200 against a
capacity of 15 to 21, which is no count of wires: the router asks that much of an edge on which no
single layer can take the rule. The lanes therefore did not cure run 12's placement: the cause
there is the trunk buffer's crowded place, which these experiments did not change. Run 14's
placement put the same buffer two rows below its lane, with no drop. The rule is kept in the
candidate, but not shown to hold for every placement; ``make clock-rules`` now fails a build whose
global routing drops it.

Top (on the signed-off tile's views). The tree step balanced the top's core tree to 563 to 589 ps
(tiles 600 ps, top 570 ps before matching). The repair after global routing read setup +14.7 ps
and hold +8.0 ps on its estimate, with 965 hold buffers. Detailed routing ended with 0 violations.
The threshold ECO read setup +34.1 ps at SS and hold -1.1 ps at FF on the routed extraction, moved
the mean insertion of ``clk`` from 544.2 to 595.1 ps and of ``ctrl_clk`` from 661.4 to 714.4 ps (7
and 8 swaps) and sped up 2 drivers over the slew limit. The setup stage had nothing to repair and
stopped on its ``return`` (fixed in commit f835c3f); since that commit changes a file that the
tile's setup stage reads, ``make`` in this folder would have redone the tile from that stage on,
so the top's setup stage was run by hand with the fixed script and make's own recipe otherwise,
and ``make top-eco-hold`` went on from it. The first hold round read 283 endpoints below 8 ps,
put in 284 buffers and routed 568 nets again, clean.

The second round (with the mend) read 4 endpoints below 8 ps (worst +3.9 ps, on
``u_ctrl/write_data[7]``), put a buffer ahead of each, and ``repair_timing`` added none; 8 nets
routed again, clean. The flow's final report: setup +33.2 ps, no hold violation.

Top sign-off (``signoff run signoff/wge.toml --out build/signoff/wge -j 11 --record``, by hand on
the final database)::

    PASS  slack        36 of 36 items passed
          func  SS setup +33.2 ps (gen_agen[2].u_agen/u_start_gate/u_icg, from u_sched/open_write[0])
          func  FF hold  +8.0 ps (u_passacc/u_add/s2_near_mag[21])
          shift SS setup +2201.4 ps, FF hold +8.0 ps; TT setup +150.4 ps, hold +11.2 ps
    PASS  electrical, corners, clocks, constrained, sdc, exceptions, routing, lvs, ir, power and the rest
    PASS  mutants      2 of 2 items passed
          survivor 0: rtl/wge_merge.sv:55, u_tile6.u_merge.east_end inverted (the known equivalent one)
          survivor 2: rtl/wge_sched.sv:341, '!walking' stuck at 1, in the logic of u_sched.job_done
    PASS  drc          3 of 3 items passed, 2225 s (224 of 1116 windows; 128,907 stock markers not judged)
    figures: cell_area_um2=5888.1 wire_length_um=3.4149e+05 power_mw=184.24 setup_slack_ns=0.033152 hold_slack_ns=0.008016
    SIGNOFF PASS wge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``axil_rvalid``, whose miss had kept release 1.1's top at +17.7 ps, no longer sets the top's
worst setup path. The second survivor is new in this draw and not yet studied: it needs a bench
case that tells a finished job from one still walking, or a reason that it is equivalent.

The project's own checks on these databases, run by hand since ``make signoff`` was not the
command that built them:

- ``make port-buffers``: PORT BUFFERS PASS on both levels (tile 1,121 signal ports, top 951, 0
  problems).
- ``scripts/check_clock_rules.py`` on the top's global-route log: CLOCK RULES PASS.
- ``scripts/check_scan_chains.py`` on the tile: 5,273 of 5,273 scan flops on 8 chains, 0 problems.
- ``make cell-mix``: tile utilization 57.4 %, SLVT 15.0 %, hold buffers 3.82 % of cell area; top
  region 53.6 %, SLVT 14.6 %, hold buffers 7.27 % (5,868 buffers, 427.8 um2), all within their
  targets.
- ``make wire-widths``: 987 M6 and 497 M7 clock shapes, every one at 32 nm, a width of the layers'
  tables.
- ``make flat-timing`` with the routed exports (``6_final.v``, which the hand-off copies unchanged)
  and the two sign-off runs' parasitics, three threads::

      mode   corner  setup WNS  hold WNS  result   worst setup endpoint / worst hold endpoint
      func   slow         30.5      16.6  pass     u_opret/u_feed_gate/u_icg / u_opret/feed_valid
      func   fast        126.4       6.1  pass     u_opreq/queued[4] / u_tile0/u_feed/feed_out_data[403]
      shift  slow        850.5      16.6  pass     axil_rvalid / u_opret/feed_valid
      shift  fast        904.4       6.1  pass     axil_rvalid / u_tile0/u_feed/feed_out_data[403]

  The worst flat hold lies inside tile 0, 1.3 ps under the tile's own +7.4 ps at sign-off.
- ``make clock-tree`` (the same inputs): CLOCK TREE PASS. ``clk`` mean insertion 593.4 ps over the
  engine's 47,689 registers (target 595 ps), skew 51.6 ps; ``ctrl_clk`` mean 714.4 ps (target
  714 ps), skew 10.5 ps; the SRAM clock pins 512.7 to 541.7 ps.

Not run on these databases for lack of session time: ``make handoff`` (the hand-off views),
``make scan-shift``, ``make reset-x``, ``make port-paths`` and ``make hold-offset``; ``signoff
run --release`` was not run on either level.

Verdict: both levels of the candidate sign off on run 14's databases (SIGNOFF PASS ``wge_tile``
and SIGNOFF PASS ``wge``, each with ``--record``; runs/signoff.csv holds the written figures).
This is not release 1.2: the databases came from a build carried on over three sessions with one
stage run by hand, ``--release`` was not run, and the checks listed above as not run are still to
be run on a whole ``make signoff``.

Run 14's remaining checks
-------------------------

On 2026-12-23 the checks that run 14 had left out were run in its build folder (main at commit
caa935c there, which these targets read as at ff2fded), two threads each, while run 15 began:

- ``make port-paths`` (the global routes of ``5_1_grt.odb`` against the final database with
  sign-off's SS and FF extraction): setup within 5 ps for 278 of 939 ports, hold for 559; the
  worst setup port is ``rst_n`` in both readings (+29.0 ps on the estimate, +39.6 ps routed), the
  largest setup differences are 30 to 37 ps (``opret_data[58]``, ``axil_wstrb[1]``,
  ``scan_out[3]``). The final database carries the threshold ECO, which moved ``clk`` by 51 ps, so
  this reading mixes the estimate's error with the ECO's change; item 5 of the closure stays open
  with what runs/port-paths-2.rst found.
- ``make hold-offset``: hold slack of each tile's own paths inside the flat engine minus the tile
  alone, at the fast corner in ``func``: worst -0.00 ps over 273, 272 and 272 endpoints of
  ``u_tile0``, ``u_tile3`` and ``u_tile7``. The flat view's worst hold (+6.1 ps,
  ``u_tile0/u_feed/feed_out_data[403]``) is a path from the top into the tile, not one of these.
- ``make reset-x``: RESET-X PASS (355 core cycles, no control output unknown after either reset).
- ``make scan-shift``: SCAN PASS, 48,078 flops on six chains shifted through the final netlists
  (12,663 cycles; built in 567 s).

The hand-off views (``make handoff``) were not written in that folder, since its target depends
on stages whose stamps a by-hand stage of run 14 had left out of step; run 15 writes them.

The trunk under the straps (trunk-5 to trunk-7)
-----------------------------------------------

The first trunk net of run 12's placement (``clk_root4304``, from the core clock's root to its
first repeater ``clk_trunk4307``) had lost its rule in run 12 and in trunk-1 to trunk-4, always
in the gcells at x 131.7 to 133.4 um, y 2.3 to 3.4 um around that repeater, and always as the only
overflow of the design. Three more runs on the same placement (clock tree and global routing,
three threads, in run 12's build with run 12's tile views):

=========  ==================================================  ===============================
run        trunk script                                        result
=========  ==================================================  ===============================
trunk-5    every trunk buffer fixed at a site on its lane and  stopped in the clock tree step:
           placement blockages 1 um either side and two rows   DPL-0033, six trunk buffers and
           above and below                                     three end caps not in rows
trunk-6    the buffers legalised first and locked there, the   ``clk_root4304`` dropped, at the
           blockages cut round fixed cells (taps, end caps)    same gcells; no cell within 1 um
                                                               of ``clk_trunk4307``
trunk-7    commit 6f9541c: the core clock's lane two rows      no rule dropped, no overflow;
           down, clear of the M6 straps, and every trunk       global routing 47 s (4 min 43 s
           buffer 0.1 um clear of the M7 straps, then locked   in trunk-3)
=========  ==================================================  ===============================

Trunk-6 cleared the repeater's neighbourhood (every cell within 1 um and two rows of each trunk
buffer moved out) and the drop stayed where it was, so crowding by other cells was not the cause.
The power grid was: the repeater stood at x 133.06 um, y 2.97 um, where the M6 straps (VSS 2.826
to 3.114 um, VDD 3.210 to 3.498 um, along the whole strip) cross the M7 straps (VSS 132.828 to
133.372 um, VDD 133.788 to 134.332 um). The reading here is that under both straps no
layer of the rule could take the double-spaced net on its way down to the buffer's pins; the usage
of 200 against a capacity of 15 to 21 fits it, being no count of wires. The strip's middle row, which the core clock's way out had
kept, lies under the M6 straps, so every repeater that legalisation put on it or one row up was
at risk wherever it also met an M7 strap. Run 14's repeater had been put two rows down and so
kept its rule. In trunk-7 no trunk buffer lies under an M6 or M7 strap (FLW-0926: 0 of 29);
``scripts/check_clock_rules.py`` on its log: CLOCK RULES PASS. Its repair after global routing
read setup +11.7 ps and hold +6.0 ps on the estimate (run 12: +13.0 ps and +5.2 ps), with 1,197
hold buffers.

The keep-outs of trunk-5 and trunk-6 were not kept in the flow.

Run 15
------

Run 15 is the whole build from an empty folder, in a fresh clone of main beside the
project's checkout (``build`` a link to a new folder under /var/cache), twelve threads throughout:
``make top-place THREADS=12`` at commit ff2fded from 03:06, then, with main pulled to commit
6f9541c (the trunk under the straps, above) before the top's clock tree step began,
``make top-eco-hold THREADS=12`` from 05:48. The steps of ``make signoff`` that follow were run as
separate commands, so that the tile's sign-off (three cores) could run beside the top's layout:
the same ``signoff run`` lines with ``--record``, then the project's own checks.

Tile. Every stage of the tile gave the same files as run 14 to the last byte (its routed netlist
and DEF after the hold round, and its abstract and slow view, compared by SHA-1), although run 14
had run the setup stage on six threads and the hold round on eight: 136 hold buffers and 272 nets
routed again, as in run 14. Sign-off (``signoff run signoff/wge_tile.toml --out
build/signoff/wge_tile -j 3 --record``, 05:37 to 06:17)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 2408 s (36 of 99 windows; 14,036 stock markers not judged)
    PASS  mutants      2 of 2 items passed
    figures: cell_area_um2=5111.7 wire_length_um=2.0924e+05 power_mw=18.794 setup_slack_ns=0.031772 hold_slack_ns=0.007388
    SIGNOFF PASS wge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record left runs/signoff.csv unchanged.

Top. Synthesis, floorplan and placement also matched run 14's files (the placed database by
SHA-1), so the top differs from run 14 from the clock tree on, by the new trunk and the thread
count. The trunk step locked its 29 buffers, none under an M6 or M7 strap. Global routing ended
after four extra iterations with no overflow and no rule dropped (48 s). The repair after global
routing read setup +26.1 ps and hold +3.4 ps on its estimate (run 14: +14.7 ps and +8.0 ps); its
port report::

    inputs   max  slow      26.1  rst_n -> u_opret/u_feed_gate/u_icg/ENA
    inputs   min  fast       3.4  opret_data[66] -> u_opret/feed_data[66]$_SDFF_PN0_/D
    outputs  max  slow     129.8  u_tile0/scan_back_out[3] -> scan_out[3]
    outputs  min  fast      38.3  ctrl_rst_n -> axil_arready

Detailed routing ended with 0 violations, and the routed top read setup +37.2 ps. The threshold
ECO moved the mean insertion of ``clk`` from 538.3 to 599.8 ps and of ``ctrl_clk`` from 664.8 to
716.1 ps (8 and 7 swaps, 108 in all), and left setup +30.0 ps at SS and hold -2.0 ps at FF, with
two nets over their slew limit; the setup stage put a buffer beside each of their drivers and
routed 4 nets again.
The first hold round read 336 endpoints below 8 ps (worst -2.4 ps), put in 337 buffers and routed
672 nets again; the second, with the mend, read 4 (worst +3.7 ps, ``u_ctrl/write_data[12]``), put
a buffer ahead of each and routed 8 nets again, clean. The flow's final report read setup +27.7 ps
and, at the fast corner, hold +2.2 ps on ``u_ctrl/job[247]`` to ``u_sched/job[247]`` (a crossing
from ``ctrl_clk``, with 15 ps of uncertainty); that report reads the SPEF once for both corners,
and sign-off, one corner at a time, is the reading that counts (below).

Port paths after global routing, this time against sign-off's extraction of the routed top before
the ECO (``signoff run`` with ``--only parasitics`` on ``base/6_final.odb`` from a configuration
outside the repository that differs from signoff/wge.toml in the database and GDS paths only, 419
s; then ``make port-paths PORT_ROUTED_DB=build/wge/results/asap7/wge/base/6_final.odb`` with
those parasitics), so that only detailed routing and the extraction lie between the readings::

    setup: 939 port paths timed in both, 0 in one only
      worst, first:  rst_n 26.1 ps (second 39.2 ps)
      within 5 ps: 472 of 939; largest differences (second - first):
        scan_out[3]                 130.5    187.2   +56.7
        axil_wdata[10]              864.0    825.8   -38.2
    hold: 939 port paths timed in both, 0 in one only
      worst, first:  opret_data[66] 8.4 ps (second 10.3 ps)
      worst, second: res_ready 3.4 ps (first 9.1 ps)
      within 5 ps: 407 of 939

On release 1.1's placement the flow's earlier layer values had given 176 and 620 ports within 5 ps,
and the fitted values 495 and 627 (top-calib-1, runs/port-paths-2.rst). Agreement within a few ps
is not reached, and the item stands in signoff/pending as the row ``port-paths``.

The project's own checks on run 15's databases (the steps of ``make signoff`` after the two
sign-off runs, each as its own command, two or three threads beside the top's sign-off):

- ``scripts/check_scan_chains.py`` on the tile: 5,273 of 5,273 scan flops on 8 chains, 0 problems.
- ``make scan-shift``: SCAN PASS, 48,078 flops on six chains (12,663 cycles; built in 383 s).
- ``make reset-x``: RESET-X PASS.
- ``make cell-mix``: tile utilization 57.4 %, SLVT 15.0 %, hold buffers 3.82 % of cell area; top
  region 53.7 %, SLVT 14.5 %, hold buffers 7.68 % (6,240 buffers, 454.9 um2), all within their
  targets.
- ``make port-buffers``: PORT BUFFERS PASS on both levels (tile 1,121 signal ports, top 951).
- ``make clock-rules``: CLOCK RULES PASS, every clock net kept its rule.
- ``make handoff``: tile edges 560 of 560 pairs on the placed and on the routed tile; every
  written SDC reads back as written, with no endpoint unconstrained (top ``func`` setup +29.8 ps,
  hold +8.0 ps; tile ``func`` +30.3 ps and +7.4 ps).
- ``make clock-tree`` (run into a folder of its own beside the flat timing, same inputs): CLOCK
  TREE PASS. ``clk`` mean insertion 598.3 ps over the engine's 47,689 registers (target 595 ps),
  skew 70.1 ps, the top's own registers 19.2 ps later than the engine's mean; ``ctrl_clk`` mean
  716.1 ps (target 714 ps), skew 8.8 ps; the SRAM clock pins 559.7 to 571.9 ps. Run 14 had read
  a skew of 51.6 ps.

Top sign-off (``signoff run signoff/wge.toml --out build/signoff/wge -j 10 --record``, 08:08 to
08:47)::

    PASS  slack        36 of 36 items passed
          func  SS setup +29.4 ps (rst_n to u_opret/u_feed_gate/u_icg/ENA)
          func  FF hold  +7.9 ps (axil_awvalid to u_ctrl/aw_full)
          shift SS setup +2183.8 ps, FF hold +7.9 ps; TT setup +140.2 ps, hold +10.6 ps
    PASS  electrical, corners, clocks, constrained, sdc, exceptions, routing, lvs, ir, power and the rest
    PASS  mutants      2 of 2 items passed (the same two survivors as run 14, both equivalent)
    PASS  drc          3 of 3 items passed, 2322 s (129,248 stock markers not judged)
    figures: cell_area_um2=5919.5 wire_length_um=3.4179e+05 power_mw=184.28 setup_slack_ns=0.02941 hold_slack_ns=0.007903
    SIGNOFF PASS wge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make flat-timing`` (the hand-off netlists with the two sign-off runs' parasitics, three
threads)::

    mode   corner  setup WNS  hold WNS  result
    func   slow         50.8       8.8  pass
    func   fast        127.4       2.6  pass
    shift  slow        851.5       6.9  pass
    shift  fast        905.4       2.6  pass

The worst flat hold, +2.6 ps at FF, is an input path (``opret_data[90]`` to
``u_opret/feed_data[90]``), whose budget in the flat view counts from a tile register clocked
earlier than the top's own reference register; the top alone reads it at no less than +7.9 ps.
FLAT TIMING PASS in all four rows. That hold rests on a few picoseconds, and it is listed as
open.

Verdict: both levels sign off on run 15's databases, built by ``make`` from committed files in an
empty folder (SIGNOFF PASS ``wge_tile``, 27 checks, and SIGNOFF PASS ``wge``, 29 checks, each with
``--record``; runs/signoff.csv holds the written figures). ``signoff run --release`` was not run,
and signoff/pending holds the row ``port-paths``, so this is not yet release 1.2.
