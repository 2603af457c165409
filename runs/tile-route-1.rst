Tile clock tree on the trial outline
====================================

Run tile-route-1 took the placed tile of run tile-place-6 (102.384 x 84.24 um, commit b08fabc)
on through ORFS clock tree synthesis and timing repair (``flow/common/post_cts.tcl``) into
global routing, with eight threads. It was stopped during the repair that follows global
routing, because the clock tree step had already shown two faults that the next run had to
carry.

Setup on the scan enable
------------------------

The repair after the clock tree found 5,247 endpoints failing setup, all of them scan enable
pins of flops and clock gates::

    [INFO RSZ-0094] Found 5247 endpoints with setup violations.
       0* | ... | -263.299 | ... | 5247 | u_feed/g_bank\[1\].g_word\[3\].u_gate/u_icg/SE
    final | ... | -148.502 | ... | 5274 | u_drain/g_bank\[0\].g_row\[3\].u_gate/u_icg/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

The flow reads ``constraints/wge_tile.sdc`` with the scan enable free, so that scan paths get
hold repair, and that file gave ``scan_en`` the boundary budget of 828 ps in a 1,111 ps cycle.
No buffer tree reaches 5,300 flops in the remaining 250 ps. ``scan_en`` only changes in shift
mode, whose cycle is 5 ns, and sign-off times it there. The flow now reads the file in a mode of
its own (``flow``) in which ``scan_en`` has the whole core cycle. Sign-off's ``func`` and
``shift`` modes are unchanged.

Hold on the scan paths
----------------------

Hold repair then found 2,452 endpoints below the 10 ps margin, all on scan inputs, and
inserted 4,910 hold buffers (7.2 % of the cell area)::

    [INFO RSZ-0046] Found 2452 endpoints with hold violations.
            0 |  0 |  0 |  0 |    +0.0% | -39.400 | -21729.271 | g_lane[3].u_lane/align_last_term[17]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 4910 hold buffers.

The chains were ordered by location alone, so a scan path often ran from a flop behind one
clock gate to a flop behind another. The tree balances gated branches against each other only
coarsely, and at the fast corner two such branches differed by 20 to 40 ps, against a
clock-to-output of about 27 ps and the 8 ps hold uncertainty. A path after repair, read from
the database at the fast corner::

    164.55 ^ u_feed/g_bank[0].g_word[6].word_q[63]$_DFF_P_/CLK   launch, word 6 gate
     26.64 v .../QN
     12.72 v hold6289/Y (BUFx2_ASAP7_75t_L)
    192.76 ^ u_feed/g_bank[1].g_word[5].word_q[45]$_DFF_P_/CLK   capture, word 5 gate
    slack 9.88 (MET), with one hold buffer

The tile's segments now keep the flops behind one clock gate together, ordered along the
segment, so that a chain crosses from one gated branch to the next only about thirty times. The
flow's hold margin went from 10 ps to 6 ps, which covers the 4 to 6 ps by which hold inside a
block can read worse in flat timing.

Other figures
-------------

================================  ==========================================
item                              figure
================================  ==========================================
clock nets built                  27 (the ungated net and 26 behind gates)
clock tree root and leaf buffers  BUFx24_ASAP7_75t_L
cell area after the tree          4,963 um2 (4,705 um2 placed)
register-to-register paths        minimum period 965 ps at SS (estimated wires)
global route                      0 overflow, 34.5 % of tracks, 277,990 um
================================  ==========================================

Not checked
-----------

The run was not routed in detail and no sign-off check ran on it. Its timing after the tree is
dominated by the scan enable budget, so its setup figures say nothing about the functional
paths, except the minimum period above.
