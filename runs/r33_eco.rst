.. ----------------------------------------------------------------------------
.. r33_eco.rst    Late-release ECO on R31's frozen database, and its sign-off
.. ----------------------------------------------------------------------------

===============================================================
R33 Late-release ECO on R31's frozen database, and its sign-off
===============================================================

:Commit: 83ef204 (``eco/eco.tcl`` of 14c02ce, ``ECO_ROUNDS`` 3); sign-off
         and own checks with 2cf3a79 (``make signoff-eco``, which the ECO files of 83ef204 to 2cf3a79 do not change)
:Database: R31's frozen final database (flow variant ``postroute``, built
           by ``make signoff`` from an empty build folder with a03bd68's
           flow, the same frozen flow as every later commit)
:LANES: 4
:Threads: 8 (``NUM_CORES=8``); sign-off ``-j 6``
:Command: ``make eco NUM_CORES=8`` in R31's checkout, with ``-o`` on the
          frozen database and on its extraction under the release's rules,
          which sign-off had written before (``--only parasitics``, 21
          minutes at one job); then ``make signoff-eco``
:Stage reached: ECO database (flow variant ``eco``), its whole sign-off
                with ``--record``, the own checks on it and its hand-off views

1. Purpose
==========

R32 had shown that the ECO's rounds do not converge while its setup repair
buffers: R29's first round strung 17 runs of four or more ``rebuffer*``
cells in series and read -0.134 ns on its estimate and -0.811 ns once
extracted. A probe on R29's frozen database also showed that
``repair_design``, which the ECO ran before the setup repair, took setup
on the estimate from -0.639 to -1.875 ns with 13 fanout and slew buffers
and 2 resized cells; with the sign-off's extraction read back over the same
netlist it was -0.639 ns again, so the loss was the estimate of the nets
that it had split. The release changes wire capacitance alone, so it
changes no fanout, and sign-off passes fanout on R31 (worst 7 of 8).

R33 runs the ECO with the following changes (14c02ce, 83ef204) on the
frozen database of a clean ``make signoff``:

- no ``repair_design``: slew and load are mended on the extracted figures
  by the post-route stage's own procedures, as before;
- setup repair without buffering (``-skip_buffering``), as in the
  post-route stage, and runs of buffers in series counted before and after
  it;
- three rounds (``ECO_ROUNDS``, 3 unless set), each on sign-off's
  extraction of the round before.

2. Rounds
=========

Sign-off's extraction of R31's frozen database under the release's rules
read -0.658 ns (worst ``clock_gate_region_2640/GATE`` from
``g_lane[0].p_valid``), against -0.126 ns with the kit's rules. The
session's figures in the functional mode follow; shift read the same setup
in every row. "Extracted" is sign-off's extraction of the round's result,
which starts the next round.

=======  ==========  ===========  ==========  ========  =======  ========
Round    Start       After        Extracted   Changed   Nets     Session
                     repair                   cells     routed   and GDS
                     (estimate)
=======  ==========  ===========  ==========  ========  =======  ========
1        -0.658 ns   -0.241 ns    -0.418 ns   660       2,365    57 min
2        -0.418 ns   -0.079 ns    -0.324 ns   105       461      29 min
3        -0.324 ns   -0.104 ns    -0.192 ns     25        250      24 min
=======  ==========  ===========  ==========  ========  =======  ========

No run of four or more ``rebuffer*`` cells was found before or after any
round's setup repair. The repair resized 617, 107 and 24 cells and swapped
pins on 392, 133 and 101, and cloned none. The limit repair took 17 pins in
round 1 (5 drivers resized, 4 buffers), 3 in round 2 (1 driver) and none
in round 3. Hold was met with 3, 1 and 1 buffers. Resized FIRM capture
registers: 11 in round 1 (190 neighbours free to move), 1 in round 2;
changed cells moved more than 20 um: 13, 2 and 0.

``make eco`` took 2 h 15 min on 8 threads, with sign-off's extraction
between rounds at three jobs (11 to 13 minutes each, most of it the timing
runs that follow the SPEF). The rounds converge slowly: each round's
estimate reads 0.18 to 0.25 ns better than its extraction. A fourth round
(R35, ``make ECO_ROUNDS=4`` on round 3's files, beside R33's sign-off, 36
minutes) changed 6 cells, read -0.089 ns on its estimate and -0.181 ns
extracted (261 endpoints, 16.3 ns in all), so the rounds have levelled out
near -0.18 ns.
The repair ends each round at the same endpoint,
``clock_gate_region_1314/GATE``, and round 2's extraction was worst at the
clock gates fed by ``u_claim_arbiter.write_b_addr[9]`` (-0.324 ns), a
drive-1 scan flop with 107 fF, two ``buf_2`` of 191 and 128 fF and a
``nand4_1`` at 1.06 ns of slew on the path.

3. Why the estimate reads better than the extraction
====================================================

Two placement estimates were written as SPEF with the release's layer RC
and sign-off's slow factor, as the ECO session sets them, and compared net
by net with sign-off's extraction (a probe script, not kept):

- On R31's frozen database the estimate's total capacitance is within 2%
  of the extraction (1,776 against 1,813 pF over 129,598 nets), and the
  median net within 5%.
- On round 1's result, over the 12,241 nets whose extraction differs from
  the frozen one's, the extraction is 7.7% above the estimate in total, and
  the nets that the estimate underrates most are long ones detoured round
  the SRAM columns: ``net68271`` 339 fF estimated and 539 fF extracted,
  ``net62588`` 214 and 390 fF, and eight more of 130 to 280 fF estimated at
  45 to 80% above.

So the estimate is right on average and wrong on the long nets that the
worst paths cross, by up to 45%. Whether the repair itself replaces an
extracted net by its estimate when it resizes the driver was not settled: a
probe that resized the drivers of ``net68271`` and ``net62588`` with
``replace_cell`` kept their extracted 545.6 and 384.7 fF, and a probe of
``repair_timing`` itself, without the incremental global route that the ECO
starts first, stopped with a segmentation fault before its first move. The
next steps were to estimate changed nets from their global routes, which
follow the detours (tried in R36, section 6, and worse), or to keep the
extraction on a net whose pins stay, judged at the first round.

4. Sign-off of the ECO database
===============================

``make signoff-eco`` (``signoff run signoff/haiphong_aoi_eco.toml -j 6
--record``, then the rules check, ``make eco-check`` and the own checks on
the ECO database) took 55 min 32 s, the sign-off 49 minutes of it, beside
R35. It ended::

   SIGNOFF FAIL haiphong_aoi_eco (not signed off): 27 passed; failed: clocks; open: slack;
   not applicable: lock, rebuilt, levels, faults, record

Every check of function and layout passed: design, bench (16 of 16),
coverage, mutants, rtl, equivalence, gate-level bench (24 of 24),
structure, crossings, frozen (outline, pins, pin order, ports and logic
kept), placement, grid, routing, antenna, DRC, LVS (13 of 13), IR drop,
power, corners, electrical (19 of 19), sdc, constrained, exceptions and the
change-share goal (sign-off's ``eco_changed_pct`` 0.651%, which counts a
cell both resized and moved twice). The two that did not::

   fail setup/func/slow_1p08V_125C: -0.19177 ns (at least 0), u_grow_engine.g_lane[3].u_grow_lane.a_pixel[0]$_DFFE_PN0P_/Q
        to clock_gate_region_1314/GATE; 262 of 41351 endpoints miss, by 14.7 ns in all
   fail slew/func/typ_1p20V_25C: 167.33 ps (at most 150), u_tile_writer.u_tile0_odd.read_pending$_DFF_P_/CLK; 5 of 17482 pins over

Slack was open against its pending row. The clock pin slew had no row for
the ECO configuration, so sign-off failed it; the row now stands in
``signoff/pending``. It is the frozen database's one pin (153.6 ps)
raised by the release's capacitance on its 868 um wire, with four more
pins over the limit; R34 addresses the cause at the clock tree stage.

The worst paths by endpoint are the grow lanes' clock gate enables and
``group_mask`` inputs from ``a_pixel[0]`` and ``candidate_pixel[30]``
(-0.185 ns into ``_518757_/D``), and the claim arbiter's enables from
``write_b_valid[1]`` (-0.145 ns). Hold is met at every corner in both modes
(+0.050 ns fast, +0.098 ns typical, +0.160 ns slow). No pin is over a slew
or load limit at any corner: the frozen database's one load of 301.3 fF at
``u_tile1_odd.rdata[15]`` is 290.7 fF here, since the limit repair of
round 1 took it. The figures page (*ECO database against the frozen
database*) gives every corner and mode beside the frozen database's.

5. Own checks on the ECO database
=================================

From ``make signoff-eco``, on the ECO database (flow variant ``eco``):

============================  ==========================================  =======
Check                         Result                                      Verdict
============================  ==========================================  =======
Rules check                   every layer scaled as the release states    PASS
``make eco-check``            788 changed of 179,227 (0.440%), 68 added,  PASS
                              712 resized, 398 moved, 0 removed; 0
                              banned; 0 of 10 macros moved
Reset simulation              407 clk and 212 hclk cycles, no unknown     PASS
Utilization                   60.2% (standard cells and macros)           PASS
Clock report, slow            insertion 3.527 ns, skew 0.903 ns           FAIL
Clock report, typical         2.279 ns, 0.589 ns                          pass
Clock report, fast            1.563 ns, 0.413 ns                          pass
SRAM pin access               every connected pin reached                 PASS
Scan flush                    32 chains, 17,482 flops                     PASS
============================  ==========================================  =======

The release's capacitance lengthens the tree at the slow corner by 0.17 ns
of insertion and 0.08 ns of skew against R31's 3.357 and 0.825 ns. The
layout picture ``runs/pictures/r33_eco.png`` (``make eco-picture``) shows
the 776 added, resized and moved standard cells in red, most of them in the
grow lanes (west) and around the plane solver (south); the ten antenna
cells that the ECO's routes added are left out of the picture.

.. image:: pictures/r33_eco.png
   :width: 600

6. Trial: changed nets estimated from global routes (R36)
=========================================================

A first round of the ECO ran on branch ``eco-grt-estimate`` (f3127a3, not
on main), in R33's build folder as flow variant ``eco_grt_1``, on 8 threads
beside CI. After the limit repairs it routes every net globally, estimates
the parasitics from those routes, reads sign-off's extraction over them
again, and then repairs setup and hold as the release's ECO does, so that a
net that the repair changes takes an estimate that follows its global
route. A first version that routed globally before the limit repairs
stopped at the first limit buffer (``[ERROR EST-0104] inconsistent
parasitics state``).

The repair read -0.658 ns at the start, as R33's, and -0.048 ns on its
estimate at the end, against R33's -0.241 ns, with 559 changed cells
(0.31%) and 1,955 nets routed again, against 660 and 2,365. Reading the
extraction back over the routes' estimate also put it on nets that the
limit buffers had split (24 STA-1651 warnings on 4 nets), which the
release's ECO, reading it before those buffers, does not do. Sign-off's extraction of the result under the release's rules
(``--only parasitics``) read -0.444 ns (451 endpoints, 47.5 ns in all,
worst ``g_lane[1].a_pixel[0]`` into ``clock_gate_region_1459/GATE``),
against R33's first round at -0.418 ns (503 endpoints, 73.7 ns), with hold
met (+0.052 ns fast). The routes' estimate read 0.40 ns better than the
extraction, against 0.18 ns for the placement estimate: it lowered the
total but not the worst miss, so it is no cure as it stands, and the
trial stays on its branch.


The branch's change to ``eco/eco.tcl`` against the released one (``git diff
main f3127a3 -- eco/eco.tcl``), kept here since the branch is not on main::

   diff --git a/eco/eco.tcl b/eco/eco.tcl
   index fe512b1..be48e32 100644
   --- a/eco/eco.tcl
   +++ b/eco/eco.tcl
   @@ -261,6 +261,21 @@ eco_figures limits
    # buffers and left 17 runs of four or more rebuffer* cells in series
    # (325 cells), read -0.134 ns on the estimate and -0.811 ns once extracted.
    # The repair sizes, swaps pins, clones and splits loads.
   +# Trial (branch eco-grt-estimate): the changed nets of the setup and hold
   +# repairs are estimated from global routes, which follow the detours round
   +# the SRAM columns that the placement estimate misses (R33: long nets read
   +# up to 45% light). The limit repairs' nets are routed globally first, every
   +# other net gets a global route, and the extraction is read over the
   +# routes' estimate again.
   +global_route -end_incremental
   +global_route -congestion_iterations 30
   +estimate_parasitics -global_routing
   +read_spef -corner slow $spef_slow
   +read_spef -corner fast $spef_fast
   +read_spef -corner typ  $spef_typ
   +eco_figures grt_estimate
   +global_route -start_incremental
   +
    source [file join [file dirname [file normalize [info script]]] .. flow buffer_chains.tcl]
    proc eco_chains {label} {
        set runs [buffer_chain_runs $::block rebuffer 4]

7. Not done
===========

- The ECO database is not signed off: setup misses by 0.192 ns and five
  register clock pins by up to 17.3 ps at the typical corner.
- The repair's estimate of the nets that it changes reads the long ones
  light, and three or four rounds level out near -0.18 ns. Estimating
  changed nets from their global routes (R36) read 0.40 ns light instead of
  0.18 ns after one round. Keeping the extraction on nets whose pins stay
  was not tried.
- The ECO repairs no clock net. The clock pin slew and the slow corner's
  insertion delay and skew come from the frozen tree.
- The run was ``make eco`` and ``make signoff-eco`` in R31's checkout, not
  one ``make signoff`` from a clean checkout of the released commit. The
  ECO files that the rounds read (``eco/eco.tcl``, ``flow/route_setup.tcl``,
  ``flow/post_route.tcl``, ``flow/buffer_chains.tcl`` and the release's
  rules generator) are the same at the released commit.
