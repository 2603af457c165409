The global-route estimate against sign-off's extraction, and its layer values fitted
===================================================================================

Run port-paths-2 follows run port-paths-1 (runs/port-paths-1.rst), which found that the port
paths read after global routing part from sign-off's by two estimates: the clock, 70 to 80 ps
later at SS than the extraction gives it, and long port wires. Here the estimate is compared with
the extraction net by net, its layer values are fitted to the extraction, and the port paths are
read again with the fitted values.

What was run
------------

All on the rebuild of release 1.0 (commit 3442a11, runs/release-1.0.rst, Rebuild for the top's
release run), from main at commit 8f4ab78, on one or two threads beside the release 1.1 run,
on 2026-12-21 from 22:09 to 22:40:

- ``make rc-compare``: ``flow/wge/grt_spef.tcl`` writes the estimate that the repair after global
  routing reads (the global routes kept in ``5_1_grt.odb``, the flow's layer values,
  ``estimate_parasitics -global_routing``) as SPEF, and ``scripts/rc_compare.py`` sets it against
  the extraction of the routed database before the ECO (``6_final.spef``) net by net: wire
  capacitance, the sum of the resistors and the worst Elmore delay from the driver to a load.
  It also fits the extraction's capacitance and resistance per unit length of each routing layer
  (and per via) by least squares over the signal nets, from the wire lengths by layer of the
  routed DEF. The flow's ``6_final.spef`` and sign-off's ``SS.spef`` of the same database gave the
  same figures to the last digit (both were read).
- The same comparison on the tile (its ``5_1_grt.odb`` and routed ``6_final.spef``), with the
  flow's layer values and with the values fitted on the top. The tile took no part in the fit.
- ``flow/wge/port_paths.tcl`` on the top's ``5_1_grt.odb`` with the flow's values, with the
  fitted values (``LAYER_PARASITICS_FILE=flow/common/wire_rc_calibrated.tcl``), with the
  placement estimate (``PORT_ESTIMATE=placement``) and with the fitted values and the clock nets
  scaled (``PORT_CLOCK_SCALE``, below); and on the routed database before the ECO with sign-off's
  SS and FF SPEF (``exp`` sign-off run of port-paths-1). Each reading also gives each clock's
  mean late arrival at the register and macro clock pins.

The tile views in that build had been written again from the tile's hold-buffer round before
these readings; the flow's values read 359 and 246 ports within 5 ps, as port-paths-1 did on
the release views.

Net by net
----------

``rc_compare.py``, estimate over extraction, at the flow's layer values (medians of the per-net
ratios; C the wire capacitance, R the sum of resistors, Elmore the worst driver-to-load delay)::

    top:  clock nets: 918 nets, C 3613 / 2934 fF (median ratio 1.30), R 1.27, Elmore 1.78
          signal nets 0-10 um: 40823 nets, C 20549 / 12833 fF (1.80), R 1.42, Elmore 2.09
          signal nets 10-50 um: 4539 nets, C 21117 / 19982 fF (1.04), R 1.11, Elmore 1.28
          signal nets 50-200 um: 1499 nets, C 22103 / 20291 fF (1.05), R 1.08, Elmore 1.35
          signal nets 200+ um: 4 nets, C 246 / 144 fF (1.37), R 1.11, Elmore 2.06
    tile: clock nets: 570 nets, C 2161 / 1618 fF (1.35), R 1.26, Elmore 1.87
          signal nets 0-10 um: 30766 nets, C 15003 / 10847 fF (1.65), R 1.44, Elmore 1.83
          signal nets 10-50 um: 3327 nets, C 13044 / 12008 fF (1.04), R 1.09, Elmore 1.22
          signal nets 50-200 um: 801 nets, C 11763 / 10701 fF (1.07), R 1.08, Elmore 1.28

The values per unit length fitted on the top's 46,865 signal nets, against the platform's that
the flow uses:

=======  ==========  ===========================  ===========================
layer    routed um   capacitance, fF/um           resistance, ohm/um
                     (fitted / flow)              (fitted / flow)
=======  ==========  ===========================  ===========================
M2       72,085      0.178 / 0.185                29.8 / 46.2
M3       114,072     0.160 / 0.154                31.3 / 36.3
M4       93,028      0.159 / 0.189                17.9 / 20.3
M5       25,566      0.152 / 0.172                18.6 / 19.3
M6       17,905      0.152 / 0.176                11.3 / 11.9
M7       2,197       0.178 / 0.147                11.4 / 12.5
via      411,472     0.004 fF each                17.6 / 17.2 ohm each (V1 to V3)
=======  ==========  ===========================  ===========================

The tile's own fit gives the same resistances within 2 % and capacitances within 16 %. With the
top's fitted values the estimate of the tile's nets of 10 to 200 um agrees with its extraction
(median ratios: C 0.97 to 1.04, Elmore 0.99 to 1.01, from 1.22 to 1.28), and so does the top's
(Elmore 1.03 and 1.06). What stays is on two classes that no layer value can reach: nets under
10 um, where the estimate connects each pin to the centre of its routing cell and gives 1.75
times the capacitance (top; 1.63 in the tile), and clock nets, 1.29 times the capacitance and
1.48 times the Elmore delay (1.30 and 1.45 in the tile).

Port paths
----------

Sign-off's reading (routed, before the ECO) less the estimate's, over the 939 ports in ``func``:

================================  ==============  ==============  ==============  ==============
estimate                          setup within    setup median    hold within     hold median
                                  5 ps (10 ps)    (10th, 90th)    5 ps (10 ps)    (10th, 90th)
================================  ==============  ==============  ==============  ==============
flow's layer values (the repair)  359 (614)       +6.5 (-0.4,     246 (673)       +4.1 (-8.3,
                                                  +21.0)                          +12.0)
fitted layer values               480 (740)       -0.2 (-9.9,     352 (710)       +5.8 (-4.6,
                                                  +10.5)                          +13.8)
placement estimate, flow values   387 (636)       +6.0 (-0.8,     208 (429)       +9.7 (-7.6,
                                                  +25.7)                          +23.1)
fitted values, clock nets scaled  204 (373)       -12.1 (-24.0,   329 (696)       +6.1 (-4.9,
by 1/1.29 (C) and 1/1.48 (Elmore)                 +6.0)                           +14.0)
================================  ==============  ==============  ==============  ==============

Mean late clock arrival at SS over the register and macro clock pins (``clk``: 5,517 pins,
``ctrl_clk``: 389): routed and extracted 584.6 and 706.2 ps; flow's values 667.0 and 794.3 ps;
fitted values 640.5 and 768.7 ps; placement estimate 725.4 and 850.7 ps; fitted with the clock
nets scaled 609.3 and 741.7 ps.

The fitted layer values bring a third more ports within 5 ps and centre the setup difference
(median -0.2 ps), and take about 30 % of the clock's lateness away; ``scan_in[0]``, 76.0 ps apart
with the flow's values, is 33.2 ps apart. Scaling the clock nets by their class ratios takes the
clock to within 25 ps of the extraction but moves the setup difference to -12.1 ps: the port
paths' clock error cancels between the reference register and the capturing one, as
port-paths-1 found, so what parts the port paths is not the clock's mean arrival. The scaling is
kept in ``port_paths.tcl`` as an option for this record only, and the flow does not use it.

What follows
------------

- The estimate's layer values are what the platform's own correlation gave; against this
  design's extraction they put M2's resistance 55 % high and the capacitance of M4 to M6 13 to
  19 % high. The fitted values (``flow/common/wire_rc_calibrated.tcl``, generated by
  ``make rc-compare``) hold on the tile, which took no part in the fit.
- With them, 480 of 939 ports agree within 5 ps in setup and 352 in hold; within a few ps for every
  port is not reached. The short nets' pin connections and the clock nets' topology part the
  estimate from the extraction by class, and ``estimate_parasitics`` has no setting for either.
- The fitted values are not in ``make signoff``: the flow reads them only when an experiment
  gives them. Using them in the repair after global routing changes every stage of the top from
  global routing on, and was tried once on the release 1.1 build (below).

The repair after global routing on the fitted values (top-calib-1)
-----------------------------------------------------------------

Experiment top-calib-1 took the top of release 1.1's first run at its clock tree
(``4_cts.odb``, which the layer values do not touch: the clock tree step's estimate uses the
flow's wire values) and ran global routing with its repairs, detailed routing and the final
report again with ``LAYER_PARASITICS_FILE=flow/common/wire_rc_calibrated.tcl``, from main at
commit 8f4ab78 on three threads (23:06 to 00:43, paused for about 30 minutes while the setup repair of
runs/release-1.1.rst was tried), on the release's tile views and GDS. Both tops were then read
as above: the estimate of their own ``5_1_grt.odb`` at their own layer values, against the
extraction of their own routed ``6_final.odb`` (the flow's SPEF, which is sign-off's but for the
divider).

=======================================  ======================  ======================
figure                                   release 1.1 (flow's     top-calib-1 (fitted
                                         layer values)           layer values)
=======================================  ======================  ======================
repair after global routing: slew        38 found, 54 buffers    11 found, 15 buffers
repair after global routing: setup       6 endpoints, -21.2 ps   1 endpoint, +11.0 ps
                                         left on ``axil_rvalid``
repair after global routing: hold        841 buffers             924 buffers
router passes, violations at the end     0                       0
wire length after detailed routing       354,695 um              354,874 um
routed, worst setup at SS (extracted)    -12.0 ps, ``axil_rvalid`` -13.5 ps, ``axil_rvalid``
routed, worst hold at FF (extracted)     -10.3 ps                -5.7 ps
mean clock arrival, estimate / routed    662.7 / 581.7 ps        635.5 / 580.8 ps
(``clk``)
mean clock arrival, estimate / routed    800.7 / 716.6 ps        776.9 / 715.3 ps
(``ctrl_clk``)
ports within 5 ps, setup (10 ps)         176 (501) of 939        495 (793) of 939
setup difference, median (10th, 90th)    +9.4 (+1.3, +21.8)      +2.0 (-8.9, +8.5)
ports within 5 ps, hold (10 ps)          620 (875) of 939        627 (837) of 939
hold difference, median (10th, 90th)     +0.5 (-6.5, +6.8)       +2.5 (-2.5, +10.2)
=======================================  ======================  ======================

On the same placement and clock tree, the fitted values nearly triple the ports whose setup the
repair reads within 5 ps of the routed extraction, and centre the setup difference; hold
agreement stays where it was. The clock is still read about 55 ps late. The worst miss is the
same path in both: ``ctrl_rst_n`` to ``axil_rvalid``, which the fitted estimate read at +11.7 ps
and the extraction at -13.5 ps, a long wire driven by a ``NOR2x2`` whose slew the estimate
understates. The fitted values' repair added 83 more hold buffers and fewer slew buffers.

This is one experiment on one placement; the flow keeps its layer values, and port paths after
global routing still do not agree with sign-off's within a few ps. Within 5 ps for most ports would
need the estimate's short-net and clock-net classes corrected as well, which
``estimate_parasitics`` offers no setting for.
