Hold buffers on the routed tile, and flat timing with both levels' rounds
=========================================================================

Run tile-eco-hold-1 applies the top's hold-buffer round (runs/top-eco-hold-2.rst) to the routed
tile of the rebuild of release 1.0 (commit 3442a11, runs/release-1.0.rst), with ``make
tile-eco-hold`` from main on three threads, outside ``make signoff``. The round reads the flow's
extraction of the routed tile, which equals sign-off's but for the name map (as found on the
top).

.. image:: images/tile-eco-hold-1_routing.png

The tile after the round, from the flow's final routing view of its database.

What was run
------------

=============================================  ==================  ===============================
step                                           time                result
=============================================  ==================  ===============================
``make tile-eco-hold THREADS=3``               20:10 to 20:56      64 endpoints under 8 ps, 66
                                                                   buffers, 132 nets routed again;
                                                                   router 352, 272, 271, 0
                                                                   violations (36.5 minutes)
whole sign-off of its database, -j 12          20:59 to 21:06      27 passed; record: no row for
                                                                   the experiment's name
``make flat-timing THREADS=12`` on this tile   21:06 to 21:20      pass in all four rows
and the top of top-eco-hold-3, each with its
sign-off run's parasitics
=============================================  ==================  ===============================

The sign-off configuration differs from signoff/wge_tile.toml only in the database and GDS paths
(and so in its name), and was kept outside the repository. The round's reading before it::

    hold eco before: setup 52.5 ps at slow, hold 2.6 ps at fast, 64 endpoints below 8 ps
             2.6  g_lane[0].u_lane/align_last_term[20]$_DFF_P_/SI
             4.1  g_lane[0].u_lane/align_first_sum[2]$_DFF_P_/SI
             4.5  u_feed/feed_out_data[487]$_DFF_P_/D

Results
-------

==================================  ======================  ======================
figure                              release (tile-route-4)  tile-eco-hold-1
==================================  ======================  ======================
setup slack, worst (SS)             +52.8 ps                +55.1 ps
hold slack, worst (FF)              +2.6 ps                 +7.9 ps
cell area                           5,046.6 um2             5,051.4 um2
cells                               35,217                  35,283
hold buffers, share of cell area    2.60 %                  2.69 %
utilization (``make cell-mix``)     56.7 %                  56.8 %
power at the workload               18.45 mW                18.46 mW
==================================  ======================  ======================

Flat timing of the engine, the hand-off netlists replaced by the two experiments' netlists
(``build/.../eco_hold/6_final.v`` of the tile, ``eco_hold2/6_final.v`` of the top) with their
sign-off runs' SPEF::

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing parasitics result
    func   slow         10.6          0.0        0       17.7          0.0        0 spef       pass
    func   fast         52.6          0.0        0        8.0          0.0        0 spef       pass
    shift  slow        788.6          0.0        0       14.3          0.0        0 spef       pass
    shift  fast        830.6          0.0        0        8.0          0.0        0 spef       pass

The worst hold at FF is the top's ``u_outbuf/gen_beat[7].gen_word[3].word_data[22]`` scan input
in both modes. With the top's rounds and the release tile, flat hold at FF was +2.6 ps, on the
tile's ``g_lane[0].u_lane/align_last_term[20]`` in ``u_tile0`` to ``u_tile3``; with both, no
endpoint of the engine is under 7.9 ps at FF.

What follows
------------

- With one round on the tile and two on the top, flat hold no longer rests on a picosecond: +8.0
  ps at FF in both modes, setup unchanged. These are experiments on one build; ``make signoff``
  and release 1.0 have neither round.
- The tile's views were not written again from its new database, and the top was not rebuilt on
  them: the top's own sign-off here read the release tile's views, and how far the round moved
  the tile's boundary timing was not checked. Flat timing reads the tile's netlist and SPEF, not
  its views, so it covers the paths across the boundary.
- The next step is to make the rounds stages of ``make signoff`` (the tile's ahead of its views,
  the top's after its threshold ECO, a second top round on the first's routed result) and to run
  a release from a clean checkout.

Since release 1.1 the rounds are stages of ``make signoff`` (runs/release-1.1.rst).
