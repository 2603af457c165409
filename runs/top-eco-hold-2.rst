Hold buffers on the routed top, read on sign-off's extraction, in two rounds
============================================================================

Runs top-eco-hold-2 and top-eco-hold-3 follow up run top-eco-hold-1 (runs/top-eco-hold-1.rst),
which took the top's worst hold at FF from +0.6 to +5.5 ps where the round aimed at 8 ps. That
record put the gap down to the flow's extraction against sign-off's. Here the round reads
sign-off's own SPEF at each corner (top-eco-hold-2), and a second round starts from the first's
routed result (top-eco-hold-3). Both are experiments on the rebuild of release 1.0 (commit
3442a11, runs/release-1.0.rst, Rebuild for the top's release run), run with ``make
top-eco-hold`` from main (commit d8078fa and its parents), outside ``make signoff``; the
release's databases are the ones without them.

.. image:: images/top-eco-hold-3_region.png

The top region at the west end after the second round, from the flow's final routing view of its
database.

What was run
------------

=============================================  ==================  ===============================
step (the make targets on three threads)       time                result
=============================================  ==================  ===============================
top-eco-hold-2: ``make top-eco-hold``, with    18:33 to 19:10      238 buffers, 475 nets routed
``ECO_HOLD_SPEF`` the SS and FF SPEF of the                        again; router 282, 44, 54, 0
top's ``--release`` sign-off run                                   violations
sign-off of its timing, clocks and routing     19:13 to 19:36      6 passed (its SPEF serves the
(``--only``), -j 3                                                 second round)
whole sign-off of its database, -j 12          19:36 to 20:06      29 passed; record: no row for
                                                                   the experiment's name
top-eco-hold-3: ``make top-eco-hold``, with    19:36 to 20:10      2 buffers, 4 nets routed again;
``ECO_HOLD_FROM=eco_hold``,                                        router 2, 2, 2, 0 violations
``ECO_HOLD_VARIANT=eco_hold2`` and that
sign-off run's SPEF
whole sign-off of its database, -j 12          20:10 to 20:38      29 passed; record: no row for
                                                                   the experiment's name
=============================================  ==================  ===============================

Each sign-off configuration differs from signoff/wge.toml only in the database and GDS paths (and
so in its name), and was kept outside the repository.

The extractions agree
---------------------

The first round's reading on sign-off's SPEF was the one that top-eco-hold-1 made on the flow's
own: setup 10.6 ps at SS, hold 0.4 ps at FF, the same 237 endpoints under 8 ps, the same 238
buffers and the same router passes. The flow's ``6_final.spef`` of the ECO's database and
sign-off's ``FF.spef`` of the same database differ in no line but the name map, where the flow
writes the hierarchy divider as ``/`` and sign-off as ``|``. So the extraction was not the cause
that top-eco-hold-1 named.

Where the first round fell short
--------------------------------

The path that ended the first round at +5.5 ps, ``axil_wdata[25]`` to
``u_ctrl/write_data[25]$_DFFE_PP_/D`` at FF, before and after it (sign-off's SPEF of each
database; rising and falling data at the port):

======================================  ==============  ==============  ==============  ==============
part                                    before, rise    before, fall    after, rise     after, fall
======================================  ==============  ==============  ==============  ==============
new buffer ``hold9973``                 none            none            10.5 ps         10.8 ps
``input83`` (the port buffer)           16.1 ps         15.4 ps         22.3 ps         21.1 ps
``u_ctrl/_3660_`` with its input wire   41.3 ps         51.2 ps         27.6 ps         33.6 ps
library hold time                       -4.0 ps         +6.4 ps         -4.0 ps         +6.4 ps
slack                                   +5.0 ps         +5.9 ps         +8.9 ps         +5.5 ps
======================================  ==============  ==============  ==============  ==============

The round put a buffer at the port and judged the path above 8 ps, but the wire from ``input83``
to ``_3660_``, which the round did not touch, came out about 14 to 18 ps faster after detailed
routing, which rips up and routes again nets around its violations (282 after the incremental
global route). So a round judged on the wires before routing can lose part of what it adds; a
second round on the routed result reads what is there.

The second round
----------------

On top-eco-hold-2's routed database and its sign-off SPEF, two endpoints were under 8 ps::

    hold eco before: setup 10.6 ps at slow, hold 5.6 ps at fast, 2 endpoints below 8 ps
             8.0  gen_agen[0].u_agen/start[30]$_SDFF_PP0_/SI
             5.6  u_ctrl/write_data[25]$_DFFE_PP_/D

Two buffers were added, four nets routed again, and detailed routing ended with 0 violations.

Sign-off
--------

Whole ``signoff run`` on each round's database:

==================================  ============================  ============================
figure                              top-eco-hold-2 (one round)    top-eco-hold-3 (two rounds)
==================================  ============================  ============================
checks                              29 passed; record: no row     29 passed; record: no row
                                    for the experiment's name     for the experiment's name
setup slack, worst                  +10.6 ps (SS)                 +10.6 ps (SS)
hold slack, worst                   +5.5 ps (FF)                  +8.0 ps (FF)
cell area                           5,899.3 um2 (+17.4)           5,899.4 um2 (+17.5)
wire length                         346,290 um (+169)             346,292 um (+171)
==================================  ============================  ============================

The release top has setup +10.6 ps, hold +0.6 ps and 5,881.9 um2. ``make cell-mix`` on the second
round's database: region utilization 53.6 %, SLVT 14.5 %, hold buffers 7.20 % of the cell area
(5,824 instances; the release: 6.92 %), all within their targets.

What follows
------------

- Two rounds bring the top's worst hold at FF from +0.6 to +8.0 ps (``u_outbuf`` scan input of
  ``gen_beat[7].gen_word[3].word_data[22]``, in both modes), with setup unchanged at +10.6 ps and
  every sign-off check passing but the record of the experiment's own name; the worst hold at SS
  is +17.7 ps and at TT +11.0 ps. Between registers the worst setup is +17.7 ps at SS.
- The record check fails only because runs/signoff.csv has no row under the experiment's name;
  made part of ``make signoff``, the database would be judged under ``wge`` and the record
  written again.
- Neither round is part of ``make signoff``; the release's figures are those without them.

Since release 1.1 the rounds are stages of ``make signoff`` (runs/release-1.1.rst).
