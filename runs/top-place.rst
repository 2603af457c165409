Top through global placement
============================

The top ``wge`` was synthesized with the tile as a black box and taken through ORFS global
placement (``3_3_place_gp.odb``) with the floorplan, pins, grid and placement hooks of
``flow/wge``, on the tile views written from the placed tile of run tile-place-6 (102.384 x
84.24 um). Timing was read with ``flow/wge/report_place.tcl`` in the functional mode at SS,
0.63 V, 100 C, with 5 % derates, 33 ps setup uncertainty, ideal clocks and wire parasitics
estimated from the placement. The tile's timing model comes from a placed tile without a
clock tree, and the SRAM has a typical view only, so paths into the tiles and SRAMs are
estimates. Flow and scripts are those of commit 2615640.

==============================  =============================================
item                            figure
==============================  =============================================
die                             1,098.1 x 90.24 um (12.2:1)
top region                      232 x 90.24 um, 51.4 % utilization
top cells at first synthesis    42,934 cells, 5,374 um2, 6,102 flops
top cells, current RTL          36,093 cells (33,746 without buffers),
                                4,685 um2, 5,899 flops
placed WNS / TNS at SS          -25.2 ps / -44.7 ps
after resize and detailed       -25.5 ps / -49.4 ps
placement
hold, ideal clocks              +26.7 ps
trial global route              0 overflow, M2 at 21.6 % of its tracks
``make check-top``              0 problems
==============================  =============================================

The eight address generators hold 13,728 of the top's cells. The first synthesis read an RTL
with a walker in each address generator; sharing one slice-start walker in the sequencer took
the count to 36,093.

Worst paths
-----------

From the report after detailed placement::

    worst slack max -25.48
    tns max -49.37
    gen_agen[1].u_agen/current[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1053.71 1069.46  -15.75 (VIOLATED)
    gen_agen[0].u_agen/current[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1053.78 1059.56   -5.78 (VIOLATED)
    axil_rvalid (output)                 1189.00 1214.48  -25.48 (VIOLATED)

``axil_rvalid`` is the combinational path from ``ctrl_rst_n`` through the gating that keeps the
AXI valids low in any cycle with the control reset asserted. Between the two 1,000 ps port
budgets it has 189 ps of the 2,222 ps control period. The logic on port-to-port paths was kept
out of the control fence so that it sits at the west pins. The address generator misses run
from the sequencer through the request port's issue decision back into the sequencer and then
to all eight address generators (about 130 loads behind four buffer levels). Both are within
the 5 % of the period that the trial allows, and both are RTL structure that placement does not
remove: registering the reset gating of the AXI valids, and duplicating the issue and step
enable for each address generator, are the fixes for the next RTL change.

SRAM channels
-------------

The SRAMs stand in two facing pairs, each with one macro mirrored, so that both pin edges of a
pair face its channel, and the pair's row registers are placed in that channel.

.. image:: images/top_region_placed.png

A trial global route of the placed top found no overflow on any layer::

    M2              697405        150460           21.57%             0 /  0 /  0
    M4              677698        124337           18.35%             0 /  0 /  0
    M6              516884         30056            5.81%             0 /  0 /  0
    Total          3799463        511099           13.45%             0 /  0 /  0
    u_sram0/u_ram: 0 nets cross, 0 of them reach no SRAM wrapper
    u_sram1/u_ram: 121 nets cross, 0 of them reach no SRAM wrapper
    u_sram2/u_ram: 123 nets cross, 0 of them reach no SRAM wrapper
    u_sram3/u_ram: 208 nets cross, 1 of them reach no SRAM wrapper

Every net over an SRAM reaches an SRAM wrapper in a pair channel (word paths, row addresses, the
write-word broadcast, enables, clock, reset and scan enable) except ``net96``, an AXI input
buffer net that the flow creates after the placement hooks and so could not be fenced. An
earlier run with no fence on passacc and ctrl had 37 such nets.

Changes between runs
--------------------

- Fences on the SRAM channels, passacc and ctrl are released after global placement, because
  detailed placement failed (DPL-0036) on 23 repair buffers in the channels.
- Soft blockages over the south strip broke the fenced placement (negative target density,
  then GPL-0307 divergence) and were dropped.
- Timing models written from a placed tile carried clock-tree arcs of 3 to 6.6 ns from its
  unbuffered clock net, which put every tile boundary check near -2.8 ns. ``tile_views.tcl``
  removes those arcs while the views come from a placed database.
- The black-box tile instances kept their parameters, which the netlist reader rejects; a
  synthesis hook removes them.

Not covered
-----------

No clock tree, hold repair, IR drop or detailed routing was run. The tile's views have no
typical corner yet, so the top's sign-off configuration does not name them, and the early
sign-off judged no path into a tile.

Run top-place-2, on the frozen outline
--------------------------------------

The same flow placed the top on the outline derived at freeze (922.8 x 115.35 um, region
188.92 um wide, commit f77201f), with the placed tile's abstract of 85.86 x 109.35 um. The SRAMs
keep their pairs at the south-west corner, and the band of about 26 um above them now holds
logic. The operand pins are packed against the east end of the region and reach over the east
SRAM pair.

============================  ============================================
item                          figure
============================  ============================================
region utilization            49.5 % (``make check-top``, 0 problems)
cells                         36,054, 17.1 % SLVT
placed WNS / TNS at SS        -49.0 ps / -49.0 ps (``axil_rvalid``)
============================  ============================================

The only setup miss is again the control reset's gating of ``axil_rvalid``, a NOR2x1 driving the
output pin over a long wire before any repair; the repair after the clock tree met it (run
top-route-1). With ideal clocks the SRAM inputs miss their 50 ps hold by up to 15.5 ps at the
fast corner, which the SRAMs' earlier clock tap is there to cover.

.. image:: images/top-place-2_region.png
