.. ----------------------------------------------------------------------------
.. r41_signoff.rst    R41's sign-off, a fourth post-route round (R44), ECO trials on R41 (R42, R43)
.. ----------------------------------------------------------------------------

==================================================================================
R41 to R44 Sign-off of R41, a fourth post-route round, ECO trials on R41
==================================================================================

:Commits: fc2b1f8 (R41, branch ``clock-split-clone``, and R42's ECO);
          98a2729 (R44, branch ``post-route-rounds``: fc2b1f8 and four
          rounds); 967d092 (R43, branch ``eco-no-split``: fc2b1f8 with
          R33's setup repair in the ECO). Main merges 98a2729.
:Databases: R41 continues from its checkpoint after round 3 (R31's base
            database, runs/r37_load_splits.rst section 7); R44 from the
            same checkpoint in a copy of R41's build folder; R42 and R43 on
            R41's frozen final database, each in a build folder of its own
:LANES: 4
:Threads: R41's antenna session 8, its rounds 5; R44 4; R42 and R43 4 each
          (``NUM_CORES``); sign-off ``-j 6``
:Stage reached: R41 the frozen database, its whole sign-off with
                ``--record`` and the own checks; R44 its fourth round, then stopped; R42
                and R43 the ECO database, the parasitics, slack, electrical and clock
                checks of its sign-off and ``make eco-check``

1. Purpose
==========

R41's post-route stage (fc2b1f8) ended its three rounds at -0.004 ns on its
own extraction, the best setup of any frozen database, and was in its
antenna session when its make was stopped. This record gives
its sign-off, a fourth round on the same checkpoint (R44), and the late
release's ECO on R41's frozen database with two setup repairs (R42, R43).

2. R41: the rest of the post-route stage and its sign-off
=========================================================

The make of the stage's final GDS resumed from the checkpoint after round
3 (``POST-ROUTE resuming after extracted round 3``), read -0.004 ns and
+0.049 ns of hold, stopped on the round limit, and ran its antenna session:
49 nets over the ratio, then 2, then 1, then none after three repairs. The
session, fill, the final report and the stream-out took 53 min 8 s on 8
threads.

Sign-off (``signoff run signoff/haiphong_aoi.toml -D variant=postroute -j 6
--record``, 63 min 36 s, beside R42 and R43 from its 13th minute)::

   SIGNOFF FAIL haiphong_aoi (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  electrical   fail pending/*: nothing fails under the pending row haiphong_aoi:electrical: remove the row
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.001549 ns (at least 0), u_grow_engine.g_lane[0].u_grow_lane.p_valid$_DFFE_PN0P_/Q
                      to clock_gate_region_748/GATE; 3 of 41351 endpoints miss, by 0.003566 ns in all
   FAIL  clocks       fail pending/*: nothing fails under the pending row haiphong_aoi:clocks: remove the row

As in R39, electrical and clocks fail only on R31's pending rows: every
slew, load, fanout and clock item passes (worst register clock pin slew
132.7 ps at the typical corner). Setup misses on three endpoints, by
1.5 ps at most, all clock gate enables of the same lane. From
``report.json``:

=================================  ======================
Figure                             R41
=================================  ======================
Setup, func, slow                  -0.0015 ns (3 endpoints)
Setup, func, typical / fast        +2.625 / +3.391 ns
Hold, func, slow / typ / fast      +0.149 / +0.090 / +0.049 ns
Hold, shift, fast                  +0.049 ns
Placed cells                       179,462
Utilization                        60.2%
Power                              100.5 mW (clock 52.6 mW)
IR drop                            0.092% (1.1 mV)
DRC, router violations             0, 0
=================================  ======================

The worst path (slow corner, functional mode)::

   u_grow_engine.g_lane[0].u_grow_lane.p_valid$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)    3.0282
   ..._DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)        136 fF   0.6843   3.7125
   place66578/X (sg13g2_buf_8)                 88 fF   0.3384   4.0509
   _260959_/Y (sg13g2_nor4_2)                  91 fF   1.0844   5.1353
   _260962_/Y (sg13g2_nand4_1)                 23 fF   0.8910   6.0264
   ... 9 cells ...
   clock_gate_and_33/X (sg13g2_and2_2)        137 fF   0.5420   9.1822
   fanout73369 .. fanout73363 (4 buffers)              1.5300  10.7122
   clock_gate_region_748/GATE (sg13g2_slgcp_1)                 10.7122
   data required time                                          10.7107
   slack                                                       -0.0015

The ``sg13g2_nor4_2`` drives one 91 fF load at a slew of 1.24 ns; the four
fanout buffers behind ``clock_gate_and_33`` are ``sg13g2_buf_2`` and
``sg13g2_buf_4``.

Own checks (``make -k reset-sim utilization eco-readiness clock-report
macro-access scan-flush``, 2 threads, 12 min 40 s): reset simulation,
utilization (60.2%), SRAM access and scan flush (32 chains, 17,482 flops)
pass. ECO readiness reads -0.982 ns with the late release's wire load on
estimated wires (583 endpoints; R31 -1.333 ns, R39 -0.982 ns). The clock
report fails at the slow corner:

=========  ==========================  ==========================
Corner     Insertion delay / skew      R31
=========  ==========================  ==========================
slow       3.387 / 0.857 ns (fail)     3.357 / 0.825 ns
typical    2.222 / 0.593 ns            2.171 / 0.541 ns
fast       1.548 / 0.445 ns            1.494 / 0.392 ns
=========  ==========================  ==========================

At the slow corner the flops arrive from 2.530 to 3.387 ns, the macro
clock pins from 2.554 to 2.849 ns and the port registers from 2.652 to
3.162 ns. The driver copies took out the one split buffer that set R31's
latest arrival, and the register clock pin buffers and the resized clock
gates of the later rounds put others later: the insertion delay and skew
read 0.03 ns worse than R31's.

.. figure:: pictures/r41_post_route.png
   :width: 100%

   R41's frozen database, the cells that the post-route stage added,
   resized or moved in red (``eco/eco_picture.py`` with the base variant
   as the frozen side): 1,862 of 178,713 cells drawn.

3. R44: a fourth round
======================

R44 ran the stage of 98a2729 (fc2b1f8 with ``POST_ROUTE_ROUNDS`` at 4, set
in ``mk/post_route.mk`` so that the checkpoint, keyed by the stage's
script, stays valid) from R41's checkpoint after round 3, in a copy of
R41's build folder, on 4 threads.

=====================  ============  ============  ========  =====  =========
Round                  Estimate      Extracted     Hold      Nets   Changed
=====================  ============  ============  ========  =====  =========
3 (R41's checkpoint)   +0.102 ns     -0.004 ns     +0.049    76     11
4                      +0.101 ns     -0.064 ns     +0.047    32     3
=====================  ============  ============  ========  =====  =========

Round 4 resized or added 3 cells and routed 32 nets again, and its
extraction read -0.064 ns (TNS -0.1 ns), 0.06 ns worse than its start.
The run was stopped as its next session resumed after round 4, before
any antenna repair, since it went on from a worse extraction than R41's. A probe on round 4's routed database with the
stage's slow extraction (``report_checks``, functional mode) gives the
worst path::

   u_grow_engine.g_lane[2].u_grow_lane.d0_pixel[5]$_DFFE_PN0P_/CLK               3.041
   place62663, place62660 (sg13g2_buf_2, 8 loads each)                  0.999    4.747
   _273209_/Y (sg13g2_xnor2_1)                    4 fF                  0.281    5.029
   _273210_/Y (sg13g2_nand3_1)                   73 fF   slew 0.998     0.890    5.918
   _273211_/Y (sg13g2_nor4_2)                    61 fF   slew 0.945     1.073    6.991
   ... 15 cells ...
   u_grow_engine.u_claim_arbiter.write_a_valid[1]$_DFF_PN0_/D                    10.859
   data required time                                                           10.795
   slack                                                                        -0.064

The same path, through the same cells, read +0.042 ns on R41's round 3
extraction: the net of ``_273210_`` (``_200473_``) grew from 65 to 73 fF,
and that cell's delay from 0.811 to 0.890 ns. Round 4 changed none of the
path's cells, so its routing changed a net whose pins it left alone
(a probe on the routed database of R41's round 3).

This path is not R41's worst. R41's worst (section 2) and this one share
a pattern: a gate of small or single drive (``sg13g2_nand3_1``, which has
no stronger drive in the kit, and ``sg13g2_nor4_2``) drives a long wire
into one or two loads, 61 to 91 fF at slews of 0.95 to 1.24 ns, about
1 ns a stage. The setup repair can't size the first, the load split finds
no off-path load on a net of one load, and the stage buffers no path.
With about 0.005 ns left, a round's routing of nets beside the ones that
it changes moves the worst slack by more than the round gains.

A probe on R41's frozen database with its sign-off extraction (one
session of its own through the flow's ``run`` target, 4 threads; no
database written) read the 59 paths within 0.1 ns of failing and found 9
drivers on them with one or two loads and a slew of 0.6 ns or more, all
``sg13g2_nand3_1``, ``sg13g2_nand4_1`` or ``sg13g2_nor4_2``, slewing 0.60 to
1.53 ns. An ``sg13g2_buf_4`` at each driver's pin, taking its loads, moved
setup from -0.002 to +0.040 ns on the estimate, and the stage's setup
repair after it reached its margin (+0.101 ns). The buffers' long nets are
estimated there, not extracted, so this shows the cause, not a result.

4. R42 and R43: the ECO on R41's frozen database
================================================

Both ECOs ran ``make eco`` (three rounds, each on sign-off's extraction of
the round before under the release's rules) on R41's frozen database, side
by side, 4 threads each, started 13 minutes into R41's sign-off.
R42 ran fc2b1f8's ECO script, which main now carries: the post-route
stage's limit margin and clock pin buffers, setup repair to a 0.1 ns
margin with the load split of failing paths. R43 (967d092) keeps the
limit margin and the clock pin buffers and repairs setup as R33 did
(sizing, pin swaps and clones with ``-skip_buffering``, no margin, no
split), since R40 on R31's frozen database had ended at -0.426 ns with
fc2b1f8's repair against R33's -0.192 ns.

Setup in the functional mode (shift read the same). "Extracted" is
sign-off's extraction of the round's result under the release's rules,
as the next round's session reads it.

=======  ======================  ======================  =========================
Round    R42 (fc2b1f8)           R43 (967d092)           R33 on R31 (release 1.0)
         repair / extracted      repair / extracted      extracted
=======  ======================  ======================  =========================
start    -0.538 ns (TNS -182.8)  -0.538 ns               -0.658 ns
1        -0.187 / -0.437 ns      -0.243 / -0.453 ns      -0.418 ns
         (TNS -53.9), 869 cells  (TNS -72.2), 488 cells
2        -0.239 / -0.272 ns      -0.070 / -0.234 ns      -0.324 ns
         (TNS -5.3), 137 cells   (TNS -29.5), 87 cells
3        +0.100 / -0.238 ns      -0.218 / -0.229 ns      -0.192 ns
         (TNS -4.0), 40 cells    (TNS -18.8), 19 cells
=======  ======================  ======================  =========================

Round 1 of both found 24 pins over a limit on the extraction under the
release (6 drivers resized, 6 buffers) and 2 register clock pins from 135
ps at the typical corner (2 buffers); from round 1's extraction on, no pin
was over a limit or near the clock pin limit. R42's split gave 151 loads
on 107 of 228 drivers a buffer in round 1 and 16 on 16 of 39 in round 2.
Hold stayed met on every extraction (+0.010 ns and +0.049 ns for R42,
+0.002 and +0.031 ns for R43, functional mode, the worst corner that the
session loads).

Round 3's "Extracted" is the partial sign-off below. Each ECO database was
then judged by part of the ECO sign-off (``signoff run
signoff/haiphong_aoi_eco.toml --only parasitics,slack,electrical,clocks
-j 4``, its own ``--out``, 13 to 14 minutes, the two side by side) and by
``make eco-check``::

   R42  PASS  electrical   19 of 19 items passed
        OPEN  slack        fail setup/func/slow_1p08V_125C: -0.23816 ns (at least 0), u_refine_engine.u_plane_solver.s3_remainder_c[24]$_DFFE_PP_/Q
                           to u_refine_engine.u_plane_solver.s4_remainder_c[24]$_DFF_P_/D; 58 of 41351 endpoints miss, by 4.017 ns in all
        FAIL  clocks       fail pending/*: nothing fails under the pending row haiphong_aoi_eco:clocks: remove the row
   R43  PASS  electrical   19 of 19 items passed
        OPEN  slack        fail setup/func/slow_1p08V_125C: -0.22907 ns (at least 0), u_grow_engine.g_lane[2].u_grow_lane.candidate_pixel[0]$_DFFE_PN0P_/Q
                           to clock_gate_region_255/GATE; 259 of 41351 endpoints miss, by 18.84 ns in all
        FAIL  clocks       fail pending/*: nothing fails under the pending row haiphong_aoi_eco:clocks: remove the row

Hold is met in both (+0.050 ns). The clock checks fail only on R33's
pending row in the branches' checkouts, which main no longer has: every
clock item passes, so both ECOs close R33's five clock pin slews, as R40
did.

=============================  ==================  ==================  ==================
``make eco-check``             R42                 R43                 R33 on R31
=============================  ==================  ==================  ==================
Added (buffers)                231 (204)           88 (71)             --
Resized / moved                825 / 474           512 / 294           --
Changed                        1,064, 0.593%       607, 0.338%         788, 0.440%
Banned instances, macros       0, 0                0, 0                0, 0
=============================  ==================  ==================  ==================

R42's third round repaired to +0.100 ns on its estimate and read
-0.238 ns at sign-off; R43's third round gained 0.005 ns. R42 leaves 58
endpoints and 4.0 ns of negative slack, R43 259 and 18.8 ns, and R33 262
and 14.7 ns; the worst endpoint of each is 0.04 to 0.05 ns worse than
R33's. Neither ECO database had the rest of a whole sign-off (LVS, DRC,
IR drop, power, the gate-level bench, mutants, rtl, the frozen layout's
checks) or the own checks.

5. What the runs show
=====================

- R41's post-route stage is the best frozen database so far: setup
  misses by 1.5 ps on three endpoints, and every electrical and clock item
  of sign-off passes. R31 missed setup by 0.126 ns, one load and one clock
  pin slew. Main now carries that stage.
- A fourth round of the same repair (R44) read 0.06 ns worse. What is left
  is a few paths whose single-size or small gates drive long wires
  (``sg13g2_nand3_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_2``, 0.6 to 1.5 ns
  of slew), which sizing can't fix and the load split doesn't touch, and the
  router moves such nets when it routes their neighbours again.
- A buffer at each such driver on the paths within 0.1 ns (9 buffers) took
  the estimate from -0.002 to +0.040 ns in a probe. It is the next change
  to judge, on a whole post-route run, since the stage's checkpoint is
  keyed by its script.
- The clock tree's insertion delay and skew at the slow corner (3.387 /
  0.857 ns) need a new tree; the post-route stage moves them by 0.03 ns.
- On R41's frozen database both ECO repairs start 0.12 ns better than on
  R31's (-0.538 against -0.658 ns) and read better after two rounds than
  R33 after two (-0.272 and -0.234 against -0.324 ns), but their third
  rounds end at -0.238 and -0.229 ns, against R33's -0.192 ns. The load
  split and margin leave far fewer failing endpoints (58 against 259 and
  262) for a larger change (0.593% against 0.338%). Both pass every
  electrical and clock item under the release. The last round's estimate
  still reads 0.01 to 0.34 ns better than its extraction.

6. Not done
===========

- R41 is not a ``make signoff`` from a clean checkout: it is R31's base
  database with the post-route stage of fc2b1f8, whose rounds ran on 5
  threads in one make of the stage and whose antenna session ran on 8 in
  a second make, resumed from the stage's checkpoint.
  A make of main from a clean checkout builds the same stage on 4 threads
  by default; that it gives the same database was not checked.
- R44 was stopped after its fourth round, before its antenna session; it
  has no sign-off.
- R41's sign-off ran beside R42 and R43 from its 13th minute, and its own
  checks beside them too.
- The repeater probe wrote no database; its figures are on estimated new
  nets.
- The ECO databases of R42 and R43 had only the parasitics, slack,
  electrical and clock checks of sign-off, and ``make eco-check``; no
  whole ECO sign-off and no own check ran on them. The ECO database of
  release 1.0 stays R33's.
