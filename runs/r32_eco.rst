.. ----------------------------------------------------------------------------
.. r32_eco.rst    Late-release ECO on R29's frozen database
.. ----------------------------------------------------------------------------

=====================================================
R32 Late-release ECO on R29's frozen database
=====================================================

:Commit: a03bd68 (R32a), 95916f6 (R32c), 0d67a8c (R32d)
:Database: R29's frozen final database (flow variant ``postroute``, the
           post-route stage of 09ea8d7 on the base flow of c7f88e0)
:LANES: 4
:Threads: 7 (``NUM_CORES=7``), beside R31's 8-thread run
:Command: R32a and R32c ``make signoff-eco NUM_CORES=7``; R32d ``make eco
          ECO_ROUNDS=2 NUM_CORES=7``, then ``make signoff-eco``
:Stage reached: R32a stopped in legalization, R32b stopped by hand, R32c
                the ECO database and 20 checks of its sign-off, R32d the
                two-round ECO database and ``make eco-check``

1. Purpose
==========

The late kit release's ECO had run only once, on R15 (R20), and had never
had a whole sign-off. R32 runs it on R29's frozen final database, the best
one judged by sign-off, to find what the script still lacks before it runs
on the database of a clean ``make signoff``.

Sign-off's extraction of the frozen database under the release's rules
(Metal1 to Metal5 capacitance x 1.12, TopMetal1 and TopMetal2 x 1.06) gave
the following start in the ECO session, in both modes::

   ECO start   func setup  -0.639 ns TNS   -332.2 ns hold   0.037 ns

R29's own sign-off with the kit's rules had read -0.123 ns. ``make
eco-readiness``, which estimates every wire, had read -1.333 ns on the same
database, so that check is pessimistic by about 0.7 ns here.

2. First attempts
=================

R32a, the ECO of a03bd68, repaired setup to -0.100 ns on its estimate and
then stopped in legalization::

   [WARNING DPL-0005] Overlap check failed (4).
   [ERROR DPL-0033] detailed placement checks failed.

Four capture registers, held FIRM at their SRAM pins
(``flow/capture_place.tcl``), had been resized in place and overlapped
their neighbours. The post-route stage had met the same fault in R25 and
legalizes a changed FIRM cell with the new cells. The ECO now does so too.

A second attempt (R32b) loaded the typical corner as well, for its tighter
slew limit at the SRAM inputs, and was stopped in the repair: its log showed
that ``flow/route_setup.tcl``, which the ECO sources for the router's
layers, sets the kit's layer RC with sign-off's corner factors and so
replaced the release's layer RC that the flow had loaded. R32a had judged
every new net with the kit's wire capacitance. The ECO now sets the
release's layer RC with the same corner factors after that script, and the
repair then started from -0.993 ns instead of -0.809 ns.

R32c (95916f6) ran the whole single-round ECO and its sign-off. The ECO
changed 1,026 standard cells (0.572% by ``make eco-check``, no banned
instance) and routed 2,371 nets again. The flow's final report with the
release's layer RC read -0.407 ns. Sign-off was stopped by the kernel's
out-of-memory killer after 20 of its checks (16.5 GB resident, beside R31's
post-route stage and R32d), and the following had failed::

   fail setup/func/slow_1p08V_125C: -0.7812 ns (at least 0), u_refine_engine.u_plane_solver.s4_remainder_c[24]$_DFF_P_/Q to
        u_refine_engine.u_plane_solver.s4_remainder_c[5]$_DFF_P_/D; 379 of 41351 endpoints miss, by 51.5 ns in all
   fail slew/func/slow_1p08V_125C: 17 pins over; worst u_grow_engine.u_visited_bitmap.u_visit_even.u_macro/B_ADDR[7] 0.695 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tile_writer.u_tile1_odd.rdata[13]$_DFFE_PP_/Q 320 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 260.38 ps (at most 150), u_grow_engine.u_visited_bitmap.u_visit_even.b_rdata[0]$_DFFE_PP_/CLK; 9 of 17482 pins over

Each has its own cause.

- Setup: the repair read -0.137 ns on its estimate of the nets it had
  made, and the extraction -0.781 ns. One round cannot see that.
- Slew and load: ``repair_design`` leaves pins over a limit on extracted
  nets, as the post-route stage found in R28. That stage repairs them with
  procedures of its own, which the ECO did not have.
- Clock slew: ``u_visit_even.b_rdata[0]``, resized from
  ``sg13g2_sdfrbpq_1`` to ``_2``, was legalized with every neighbour
  locked and moved 200 um from its SRAM (y from 1,549.8 to 1,750.1 um).
  Its clock gate then drove a 200 um branch.

3. Changes
==========

- The ECO runs in rounds (``ECO_ROUNDS``, 2 unless set). Round N repairs
  on sign-off's extraction of round N-1's result and writes flow variant
  ``eco_N``, and the last round's files are copied to ``eco``. A round
  whose extraction meets every timing and limit item changes nothing.
- The slew and load repair of the post-route stage runs first in each
  round. Its procedures are read from ``flow/post_route.tcl``, so the
  frozen flow's script is not changed.
- Unlocked cells within 10 um of a resized FIRM cell may move in
  legalization, and the session lists every changed cell moved more than
  20 um.

4. Two rounds on R29 (R32d)
===========================

Round 1 of 0d67a8c started from the same extraction, and round 2 from
sign-off's extraction of round 1's result under the release's rules. Its
round 2 first stopped on a segmentation fault in
``sta::max_fanout_violation_count`` (``sta::CheckFanouts::check``), in the
check of whether the round had anything to repair, and once on the missing
``6_final.sdc`` of round 1's variant. The check now counts slew and load
with the post-route stage's own procedure and leaves fanout to
``repair_design``, and each round writes its ``6_final.sdc``. Round 1's
variant took the frozen database's SDC by hand, and round 2 ran from it
(``make eco ECO_ROUNDS=2 -o`` on round 1's GDS, so that round 1 was not
redone for a change that does not touch it).

The session's figures are given in the following table, in the functional
mode. Shift read the same setup within 0.1 ns. "Extracted" is the start of
the next round, on sign-off's extraction.

============  ==========  ============  ============  ============  ==========
Round         Start       After limits  After repair  Extracted     Changed
                          and design    (estimate)
============  ==========  ============  ============  ============  ==========
1             -0.639 ns   -0.993 ns     -0.134 ns     -0.811 ns     1,027
2             -0.811 ns   -1.181 ns     -0.678 ns     --     416
============  ==========  ============  ============  ============  ==========

The limit repair took 24 pins in round 1 (5 drivers resized, 9 buffers) and
1 in round 2, and no pin was left over a limit on the estimate. The
neighbours of resized FIRM cells kept them near their SRAMs: round 1 moved
6 changed cells more than 20 um, the farthest 50.8 um. Round 2 moved 34,
most of them ``rebuffer*`` cells that round 1 had inserted.

The extraction after round 1 read 0.17 ns worse than the start, although
the repair had read -0.134 ns on its estimate. The ECO's setup repair still
inserts buffers (``repair_timing`` without ``-skip_buffering``). A count
with ``flow/buffer_chains.tcl`` on round 1's result found 17 runs of four
or more ``rebuffer*`` cells in series, 325 cells in all and up to 34 in
one run, where the frozen database has none. These runs read well on the
estimate and badly once routed (specification section 5.8), and round 2
resized and moved the cells of one of them. The post-route stage repairs
without buffering for this reason, and the ECO does not yet.

Round 2 changed 416 cells and routed 852 nets again, and the flow's final
report of its result, on the release's layer RC, read -1.075 ns against
-0.444 ns after round 1. ``make eco-check`` on the two-round database::

   changed                            1,402  0.782% of the frozen standard cells (limit 8%)
   banned instances                       0
   macros, moved or changed               0  of 10
   PASS

The rounds do not converge while the repair buffers: the second round
worsened the estimate that it started from.

5. Not done
===========

- No whole sign-off of the two-round ECO database ran in this session. The
  single-round sign-off of R32c was stopped by the out-of-memory killer,
  so its rtl, gate-level, LVS, DRC, power and IR checks did not run.
- The ECO's setup repair still buffers. The next trial should repair
  setup with ``-skip_buffering``, as the post-route stage does, and count
  the runs of buffers in series after each round.
- The typical corner's slew repair and the hand-off views of an ECO
  database are untried.
