Weaknesses found, and how each stands
=====================================

The weaknesses that the README listed at run top-route-4, with what was done about each and where
it stands after runs tile-route-4 and top-route-8. The README keeps the ones still open.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Weakness at top-route-4
     - Treatment
     - Now
   * - DRC: the clock trunk's rule drew M6 and M7 at 64 nm, a width that their width table does
       not allow; two markers of M6.W.3 in the sampled windows, nine such pieces in all.
     - Trunk rule of double spacing at the minimum width; ``make wire-widths`` checks every clock
       shape on M6 and M7 (it fails on top-route-4's database, 67 shapes at 64 nm).
     - closed: 1,554 shapes at 32 nm, no judged DRC marker (top-route-8)
   * - Flat timing missed setup by 5.7 ps on ``scan_out[4]`` behind a 371.5 ps wire with a
       1,117 ps slew.
     - Chains 4 and 5 end next to their ports, every port net gets a buffer beside its pin, and
       the flow's mode limits port transitions to 320 ps.
     - closed: flat setup +10.6 ps at SS (top-route-8)
   * - The ECO only swaps threshold flavours; adding cells on the routed tile failed twice
       (eco-trial-2).
     - Cells are now added after it on the routed databases of both levels: hold-buffer rounds
       (tile one, top two) and, on the top, a setup repair that buffers the longest wire of a
       path that the swaps cannot bring above the setup margin; each places its cells with every
       other cell locked and routes only their nets (runs/release-1.1.rst).
     - closed in release 1.1: the threshold ECO's leftovers are repaired by the stages after it
   * - The tree step's clock wire estimate was fitted to one routed top (0.6 of M6's resistance).
     - The trunk is estimated at its rule's width; the remaining bias of about 56 ps, seen in
       top-route-5, is trimmed by the ECO against the targets.
     - closed: insertion 588.4 and 717.8 ps against 595 and 714 ps (top-route-8)
   * - The repair after global routing read the constraints before the parasitics.
     - Both repairs after global routing source the constraints after estimating parasitics.
     - order fixed; the project's re-reading had routed the database again and now reads the
       stage's kept routes (commit dd6bc7d), reproducing the repair's figures; 357 and 355 of 939
       ports within 5 ps of sign-off in setup and hold (release-1.0, Port paths), and 359 and 246
       against the routed database before the ECO, so the ECO is not the cause: the global-route
       estimate puts the clock 70 to 80 ps late at SS and long port wires long
       (runs/port-paths-1.rst). The estimate's layer values were fitted to the extraction
       (runs/port-paths-2.rst): on the same placement the repair then reads 495 of 939 ports
       within 5 ps in setup instead of 176, hold unchanged, but short nets and clock nets stay
       apart by class: open
   * - The IR margin is small: 1.70 % against 2 %.
     - Unchanged.
     - 1.69 % (VSS) and 1.67 % (VDD) in top-route-8, still an estimate
   * - Global routing dropped the non-default rule on one trunk net and two leaf nets.
     - Room made with the legal rule and the tile clock nets without the rule.
     - closed: no GRT-0273 in top-route-5 and top-route-8
   * - The tile's worst hold is +2.6 ps at FF, less than the 4 to 6 ps by which flat timing read
       hold inside a block worse than alone.
     - Measured: the flat view reads the tile's endpoints 0.0 ps worse than the tile alone
       (``make hold-offset``, on top-route-4's and top-route-8's data); stated margins kept in both levels' repairs.
     - tile +2.6 ps (tile-route-4); the top's own worst is +0.6 ps (open)
   * - Mutant 102 of the tile is caught only by the tile's own bench; two survivors of the top's
       draw are equivalent to the RTL.
     - Unchanged (runs/bench-mutants.rst).
     - as before
   * - The bench runs at LANES = 4 only.
     - Unchanged; three lanes are covered by the reference model's cases.
     - as before
   * - The hold-buffer ECO on the routed top reads the flow's extraction, which put
       ``axil_wdata[25]`` above 8 ps where sign-off reads +5.0 ps.
     - Experiment top-eco-hold-2 read sign-off's SPEF of each corner instead: the same 237
       endpoints, the same 238 buffers. The two extractions agree; the ECO's buffer on that path
       (at the port) was judged on estimated wires and came out at +5.5 ps once routed. A second
       round on the routed result found 2 endpoints under 8 ps.
     - open: two rounds give +8.0 ps on the top, one gives +7.9 ps on the tile, and flat hold
       with both is +8.0 ps at FF; neither is in ``make signoff`` (runs/top-eco-hold-2.rst,
       runs/tile-eco-hold-1.rst)
   * - The top's ``--release`` run shared three cores with the release's make and did not end
       before the machine was replaced.
     - Made again on a rebuild of the release commit, after the tile's own sign-off run.
     - closed: SIGNOFF PASS wge with ``--release`` (runs/release-1.0.rst)
   * - The flat timing and clock-tree sessions warn that the tile's SPEF connects
       ``rst_out_n``, ``feed_out_valid`` and ``feed_out_last`` under other net names.
     - Read on the rebuild: the six warnings (two SPEF lines for each port) name ``u_tile7``
       only, whose three outputs the top leaves unconnected at the end of the chain (the netlist
       omits the pins, where its ``feed_out_data`` and ``index_out`` go to ``_NC`` nets). The
       port node's capacitance has no net above to join; no path is timed through it.
     - closed: cause found, no effect on timing
   * - The top's ``--release`` mutant draw left ``add_inf_sign`` inverted in ``u_tile0`` lane 3,
       not equivalent to the RTL.
     - The formats case gained one signed infinity through every lane of every tile
       (runs/bench-mutants.rst, The release draw).
     - closed: a whole ``--release`` run of the top with the new case caught it (29 of 30)
   * - The content stamps hashed a SPEF whole, with its ``*DATE`` line, so a route stage that ran
       again made every stage after it run again though its parasitics were the same (release
       1.1's second run).
     - ``scripts/stamp.py`` leaves the SPEF's ``*DATE`` line out (tests/test_stamp.py, which
       fails on the previous version). A GDS written again may carry a new date in its header as
       well; that was not checked.
     - closed for SPEF (commit d7aaf7d); GDS not checked
   * - In release 1.1 the top's second hold round read +8.0 ps after one buffer, and sign-off reads
       +5.0 ps on an endpoint that the buffer is not on. The likely cause: a round judges the nets
       that it changes on the global-route estimate, which gives short nets about 1.75 times their
       extracted capacitance (runs/port-paths-2.rst); not traced further.
     - Stated: the rounds aim at 8 ps and keep about 5 ps at sign-off on the top.
     - open
