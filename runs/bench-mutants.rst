Bench, coverage and mutants
===========================

The testbench ran in signoff's function checks on the RTL of commit c86d7fd::

    signoff run signoff/wge.toml --only lock,design,bench,coverage,mutants -j 4

=================  =======================  ======================
figure             before (commit 166df7b)  after (commit c86d7fd)
=================  =======================  ======================
bench runs         11 of 11 pass            11 of 11 pass
block cycles       256                      256
RTL simulation     7.0 s                    6.7 s
lines covered      100 %                    100 %
branches covered   100 %                    100 %
mutants, all       29 of 30                 28 of 30
mutants, control   18 of 20                 20 of 20
=================  =======================  ======================

The first run left three survivors::

    rtl/wge_sched.sv:341: '!walking' stuck at 1, in the logic of u_sched.job_done
    rtl/wge_fp32_add.sv:120: u_tile7.g_lane[2].u_lane.u_acc.u_add.s1_shift[3] stuck at 0
        in '{(WIDTH+3){1'b1}} << s1_shift', in the logic of ... lost_mask
    rtl/wge_ctrl.sv:219: u_ctrl.status_write inverted in 'status_write & write_data[1]'

The adder mutant loses the sticky bits of alignment shifts of 8 or more. No case had a sum
whose rounding those bits decided, so the formats case gained rows whose exact sums lie half an
ulp above an even result with the excess only in bits shifted out by 8 to 25 places, placed so
that every accumulate adder, the merge adders of tiles 0 to 6 and the pass adder meet them.
The status mutant clears DONE on writes to other registers. The start run now writes PARAMS, an
unmapped address and STATUS with bit 1 set while DONE is set, and checks that DONE clears
exactly on its own write-1-to-clear. A draw made outside signoff also showed address
generator mutants that need 33 or more batch groups and a q wrap inside a slice, so the
multipass case now has 36 batch groups and a slice of 10 groups. Each new check was seen to
fail on a copy of the RTL carrying its mutant, and every run passes on the RTL itself.

Two survivors remain in the second run, and both are equivalent to the RTL:

- ``rtl/wge_sched.sv:341``, ``!walking`` stuck at 1 in ``job_done``. ``exhausted`` is set only
  by a block load, which requires ``!walking``, and the load that sets it has ``next_final``
  true, so no walk starts then. No later load happens, and the only other walk start,
  ``setup_finished``, clears ``exhausted``. ``walking`` is therefore 0 whenever ``exhausted``
  is 1. An assertion of that implication held in all eleven runs, and it is now proven for
  every input sequence (The sched proof, below).
- ``rtl/wge_merge.sv:55``, ``east_end`` inverted in ``take_last`` in ``u_tile6``. Whenever
  ``in_valid`` is high, ``in_last`` equals ``own_last``, because every block has exactly
  4 x LANES words (the ``last_word_in_place`` assertion). With ``in_valid`` low the tag only
  travels with an invalid word, and passacc reads it only with valid.

The merge adder of the east-most tile only ever adds -0, so no input reaches a mutant of its
sticky logic. That is a property of the design, noted here so that a later draw that lands
there is recognised.

The release draw
----------------

The top's ``signoff run --release`` draws other mutants (release-1.0's rebuild, 2026-12-21): it
caught 28 of 30 and 20 of 20 control mutants. One survivor is the merge mutant above, shown
equivalent. The other is not equivalent::

    rtl/wge_lane.sv:207: u_tile0.g_lane[3].u_lane.add_inf_sign inverted

It gives an infinite lane sum the wrong sign. In the formats case the only infinity that reached
lane 3 of tile 0 was followed by a NaN in the same output (row 36), so no output showed that
sign. The formats case now has rows 40 to 47 (commit 55e0cce), each putting +inf into lanes 0
and 2 and -inf into lanes 1 and 3 of one tile, with nothing else in the row, so every lane of
every tile sends an infinity to the output with its own sign. The release draw's bench binary run
with ``+signoff_mutant=32`` on the new case files fails (``expected ff800000 got 7f800000`` in
block 20) and passes with no mutant, and the model test checks the new rows.

A whole ``signoff run signoff/wge.toml --release`` from main at commit 2e5944d, on the same
databases (the rebuild) with the new case files, drew the same mutants and gave SIGNOFF PASS (30
checks, 17.5 minutes at -j 14): 29 of 30 (96.7 %) and 20 of 20 control mutants caught, mutant 32
by ``test=formats``; the one survivor is the merge mutant shown equivalent above.

The sched proof
---------------

Run release-1.2-14's draw of the top left the sched mutant again (runs/release-1.2.rst). No
bench case can catch it, because it is equivalent to the RTL, and ``make sched-proof`` now
proves that with SymbiYosys. It binds two assertions into ``wge_sched``
(formal/wge_sched_checks.sv), both judged from the first reset on:

- ``no_walk_when_exhausted``: ``walking`` and ``walk_clear`` are 0 whenever ``exhausted`` is 1.
- ``no_walk_at_job_done``: ``walking`` is 0 in every cycle in which the other terms of
  ``job_done`` all hold, which is the only case in which the mutant differs.

Every input of sched is free, resets included, and the two clock gate cells are cut out, so
the job copy and the block registers may change at any time. The first assertion implies the
second and holds by induction over one core cycle: a load needs ``!walking``, ``!walk_clear``
and ``!exhausted``, the load that sets ``exhausted`` has ``next_final`` true and starts no walk,
and ``setup_finished``, the only other walk start, clears ``exhausted``.

=========================  ==================================================  =======
command                    result                                              time
=========================  ==================================================  =======
make sched-proof           PASS: base case 20 steps (10 core cycles),          4.5 s
                           induction successful over 2 steps
make sched-proof-broken    FAIL as wanted: ``no_walk_when_exhausted`` at step  41-52 s
                           103, core cycle 52 (abc bmc3)
=========================  ==================================================  =======

The broken run reads a copy of wge_sched.sv in which ``load_ready`` no longer waits for
``walking``. Its trace runs the shortest setup, 48 core cycles, loads a job's only block in the
first cycle of the slice start walk and sets ``exhausted`` while ``walking`` is 1. The proof task
on the same copy ends with its induction failed (UNKNOWN, rc 4). Sign-off's mutant check reads
neither run, so the mutant stays a survivor in its count (28 of 30, within the bar of 26).

