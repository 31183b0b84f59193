.. ----------------------------------------------------------------------------
.. r45_weak_drivers.rst    Buffers at weak drivers (R45, R46) and tree buffer sizes (R47)
.. ----------------------------------------------------------------------------

==================================================================================
R45 to R47 Buffers at weak drivers, and the tree's long stages on sg13g2_buf_16
==================================================================================

:Commits: bb26af5 (R45 and R46, branch ``weak-drivers``: main's 01a3d7e
          with the buffers at weak drivers in the post-route stage and the
          ECO); c2c24e3 (R47, branch ``clock-sizes``: bb26af5 with the
          tree's buffer sizes in the post-route stage). Main merges
          ``weak-drivers`` without its change to ``eco/eco.tcl``.
:Databases: R45 and R47 start from R31's base database and its sign-off
            extraction, each in a build folder of its own; R46 runs the ECO
            on R41's frozen database (runs/r41_signoff.rst), in a copy of
            R41's build folder
:LANES: 4
:Threads: R45 8, R46 4, R47 4 (``NUM_CORES``), side by side; sign-off
          ``-j 6``
:Stage reached: R45 the frozen database, its whole sign-off and the own
                checks; R46 the ECO database, the parasitics, slack,
                electrical and clock checks of its sign-off and ``make
                eco-check``; R47 its second round's extraction, then stopped

1. Purpose
==========

R41's sign-off missed setup by 1.5 ps on three endpoints, and a fourth
post-route round (R44) read 0.06 ns worse, on paths whose small or
single-size gates drive long wires into one or two loads at 0.6 to 1.5 ns
of slew. The resizer can't size them and the load split finds no other
load on their nets. A probe on R41's frozen database buffered 9 such
drivers and took the estimate from -0.002 to +0.040 ns
(runs/r41_signoff.rst, section 3). R45 judges that change in a whole
post-route run, and R46 in the late release's ECO.

The clock report of R41 failed at the slow corner: 3.387 ns of insertion
delay and 0.857 ns of skew against 3.0 and 0.6 ns. R47 judges a change
to the tree's buffer sizes that two probes (section 4) derived from R41's
clock paths.

2. Change
=========

``flow/post_route.tcl`` gains ``buffer_weak_drivers``: it reads the paths
within the setup margin (0.1 ns, at most 500), and gives every signal
driver on them that drives one or two loads at a slew of 0.6 ns or more an
``sg13g2_buf_4`` at its pin for those loads. ``eco/eco.tcl`` reads the
procedure from the stage, as it reads the stage's other repairs, and runs
it ahead of its own setup repair (R46; main leaves this part out, section
5).

A first try of each placed the step after the resizer's first setup
repair. There the estimate had already met the margin on all but 2 paths
(R45's first round) and 13 (R46's first round), and the step buffered 0
and 1 drivers. Both were stopped in their first round, about 20 minutes
in, and run again with the step ahead of the repair, on the extracted
nets (bb26af5).

R47 adds ``upsize_clock_buffers`` to the stage's first round (c2c24e3),
ahead of the register clock pin buffers: every ``sg13g2_buf_8`` on a clock
net, except the delay buffers that hold the ungated registers back, whose
stage takes 0.16 ns or more at the slow corner on the extraction takes
``sg13g2_buf_16``. Its nets are routed again with the round's other
changed nets.

3. R45: the post-route stage with buffers at weak drivers
=========================================================

``make .../postroute/6_final.gds NUM_CORES=8`` on R31's base database and
its sign-off extraction, in a build folder of its own: five sessions in
one make, 3 h 27 min, beside R46 and R47.

Setup in the functional mode at the slow corner, as the stage reads it on
its own extraction of each round's result, against R41's rounds:

=======================  ==========================  ==========================
Round                    R45 (bb26af5)               R41 (fc2b1f8)
=======================  ==========================  ==========================
0 (first route)          -0.463 ns (TNS -25.8)       -0.648 ns (TNS -50.7)
1                        -0.052 ns (TNS -0.4)        -0.325 ns (TNS -8.5)
2                        -0.023 ns (TNS -0.1)        -0.045 ns (TNS -0.2)
3                        +0.010 ns (TNS 0.0)         -0.004 ns (TNS -0.0)
=======================  ==========================  ==========================

The stage's lines::

   POST-ROUTE repair_setup weak drivers: 21 buffers on 500 paths within 0.1 ns
   POST-ROUTE repair_setup_routed_1 weak drivers: 10 buffers on 332 paths within 0.1 ns
   POST-ROUTE repair_setup_routed_2 weak drivers: 5 buffers on 122 paths within 0.1 ns
   POST-ROUTE repair_setup_routed_3 weak drivers: 6 buffers on 93 paths within 0.1 ns
   POST-ROUTE rerouted_3     setup WNS   0.010 ns  TNS       0.0 ns  hold WNS   0.045 ns (func)  hold WNS   0.047 ns (shift)
   POST-ROUTE setup, hold and limits met on the routed result after 3 extracted rounds

The 42 buffered drivers were 19 ``sg13g2_nand4_1``, 9 ``sg13g2_nand3_1``,
two each of ``sg13g2_nor4_1``, ``sg13g2_nor2_1`` and ``sg13g2_a221oi_1``,
and one each of seven other cells, among them R41's worst driver
(``_260959_``, ``sg13g2_nor4_2``, 1.277 ns into one load) and R44's
(``_273210_``, ``sg13g2_nand3_1``, 0.885 ns). Round 1 changed 1,687
cells and routed 3,847 nets again, round 3 9 cells
and 46 nets. From round 3's extraction no pin was over a slew or load
limit and no register clock pin was near the clock slew limit.

The antenna session found 51 nets over the ratio, then 1, then none, after
two repairs.

Sign-off (``signoff run signoff/haiphong_aoi.toml -D variant=postroute -j 6
--record --out build/signoff/haiphong_aoi``, 62 min 11 s, beside R46)::

   SIGNOFF FAIL haiphong_aoi (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  slack        39 of 40 items passed, 978 s
           fail pending/*: nothing fails under the pending row haiphong_aoi:slack: remove the row

Every check that applies in this checkout passes; slack fails only on
R41's pending row, which matches nothing now and is removed. The lock and
record checks apply only in main's own checkout. From ``report.json``:

=================================  ======================  ======================
Figure                             R45                     R41
=================================  ======================  ======================
Setup, func, slow                  +0.0099 ns              -0.0015 ns (3 endpoints)
Setup, func, typical / fast        +2.621 / +3.388 ns      +2.625 / +3.391 ns
Hold, func, slow / typ / fast      +0.149 / +0.090 /       +0.149 / +0.090 /
                                   +0.045 ns               +0.049 ns
Hold, shift, fast                  +0.050 ns               +0.049 ns
Slew, load, fanout                 19 of 19 items          19 of 19 items
Clocks (sign-off's items)          16 of 16 items          pass
Placed cells                       179,481                 179,462
Power                              100.5 mW (clock 52.5)   100.5 mW (clock 52.6)
IR drop                            0.092% (1.1 mV)         0.092% (1.1 mV)
DRC, LVS, antenna, gatesim, rtl    pass                    pass
=================================  ======================  ======================

The worst setup path (``timing/func/slow_1p08V_125C/setup.rpt``)::

   u_grow_engine.g_lane[2].u_grow_lane.candidate_pixel[17]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)   3.0437
   .../Q, fanout72732, place62743 (sg13g2_buf_4, 8 and 7 loads)              1.4622   4.5059
   _262212_ .. _262253_ (xnor2_1, nand3_1, o21ai_1, a221oi_1, nand4_1, nor4_2)  2.0031   6.5090
   ... 24 cells ...
   u_grow_engine.g_lane[0].u_grow_lane.bitmap_addr[53]$_DFFE_PN0P_/D                      11.0835
   data required time                                                                     11.0934
   slack                                                                                   0.0099

Its ``sg13g2_a221oi_1`` and ``sg13g2_nor4_2`` drive 25 fF each, where
R41's worst path had 91 fF on its ``sg13g2_nor4_2``.

Own checks (``make -k reset-sim utilization eco-readiness macro-access
scan-flush``, 2 threads, 8 min 12 s, during the sign-off; ``make
clock-report`` after it): reset simulation, utilization (60.2%), SRAM
access and scan flush (every chain) pass. ECO readiness reads -0.982 ns
with the late release's wire load on estimated wires (661 endpoints; R41
-0.982 ns, 583). The clock report fails at the slow corner:

=========  ==========================  ==========================
Corner     R45                         R41
=========  ==========================  ==========================
slow       3.294 / 0.761 ns (fail)     3.387 / 0.857 ns (fail)
typical    2.147 / 0.516 ns            2.222 / 0.593 ns
fast       1.488 / 0.386 ns            1.548 / 0.445 ns
=========  ==========================  ==========================

At the slow corner the flops arrive from 2.532 to 3.294 ns, the SRAM clock
pins from 2.554 to 2.842 ns and the port registers from 2.654 to 3.162 ns.
R45's first round gave 6 register clock pins 5 buffers halfway to their
drivers; the tree is R31's.

.. figure:: pictures/r45_post_route.png
   :width: 100%

   R45's frozen database, the cells that the post-route stage added,
   resized or moved in red (``make eco-picture`` with the base variant as
   the frozen side): 1,810 of 178,733 cells drawn.

4. Clock tree: where the insertion delay goes, and buffer sizes
================================================================

A probe on R41's frozen database with sign-off's slow extraction and the
functional constraints (``report_checks -format full_clock_expanded``,
2 threads, no database written) gives a gated flop at 2.98 ns, about the
90th percentile:

======================================  ============  ===========  =========
Segment                                 Stages        R41 (ns)     Budget
======================================  ============  ===========  =========
Port and trunk                          4 x buf_16    0.88         0.80
Branches to the leaf                    8 x buf_8     1.95         1.70
Clock gate (``sg13g2_slgcp_1``)         1             0.15         0.30
Total at the flop                                     2.98         3.00
======================================  ============  ===========  =========

The branch stages take 0.17 to 0.33 ns each, where 0.1 to 0.28 pF of
routed wire hang on one ``sg13g2_buf_8``. Of 17,348 flops, 2,560 arrive
after 3.0 ns; the median is 2.79 ns and the 99.9th percentile 3.16 ns. The
latest, ``u_tile_writer.u_tile0_odd.read_pending`` at 3.387 ns, sits
behind the register clock pin buffer that R41's stage added halfway along
its 868 um wire, and the earliest flops (2.53 ns) hang straight on level-6
buffers. Of the 2,560 late flops, 2,509 are below the gated tree's root
and 51 below the ungated registers' delay buffers.

A second probe on the same database and extraction, in the stage's own
session (three corners, the stage's constraints without the late derate),
gave every tree ``sg13g2_buf_8`` with a stage of 0.16 ns or more an
``sg13g2_buf_16`` by the stage's own procedure, with the wires unchanged:

=================================  ===============  ===============
Slow corner (stage's constraints)  R41              Resized (888)
=================================  ===============  ===============
Flops, minimum                     2.509 ns         2.255 ns
Flops, median                      2.765 ns         2.496 ns
Flops, 99.9th percentile           3.134 ns         2.794 ns
Latest flop                        3.366 ns         3.059 ns
SRAM clock pins                    2.532-2.827 ns   2.255-2.531 ns
Setup / hold (worst corner)        -0.002 / +0.017  +0.078 / +0.033
=================================  ===============  ===============

A third probe read the same sizes only above late sinks (a buffer resized
only when a sink below it arrives after the 50th, 75th or 90th
percentile). With the 90th, 249 buffers took the spread from the earliest
sink to the 99.9th percentile from 0.632 to 0.519 ns, against 0.538 ns
with all 1,043 long stages resized (sign-off's constraints); the latest
flop stayed behind its clock pin buffer in every case.

R47 ran the stage of c2c24e3 (R45's with the tree's buffer sizes) from
R31's base database, in a build folder of its own, on 4 threads. It was
stopped in its third round, after round 2's extraction: the clock report
on that extraction already failed at the slow corner, and its setup
trailed R45's at every round.

::

   POST-ROUTE repair clock buffers: 883 of 1929 sg13g2_buf_8 on clock nets with a stage of 0.16 ns or more at the slow corner take sg13g2_buf_16
   POST-ROUTE repair clock pins: 1 register clock pins from 0.9 of 150 ps at the typical corner, 1 buffers

In R45's first round the same pins numbered 6, with 5 buffers: the
stronger drivers mended five of them. The resized buffers took round 1
from 1,687 to 2,469 changed cells and from 3,847 to 4,510 routed nets.

=======================  ==========================  ==========================
Round                    R47 (c2c24e3)               R45 (bb26af5)
=======================  ==========================  ==========================
0 (first route)          -0.476 ns, hold -0.143 ns   -0.463 ns, hold -0.020 ns
1                        -0.128 ns, hold -0.005 ns   -0.052 ns, hold +0.045 ns
2                        -0.048 ns, hold +0.030 ns   -0.023 ns, hold +0.045 ns
=======================  ==========================  ==========================

``make clock-report``'s script (``scripts/clock_tree_report.tcl``, the
functional constraints with their late derate) on copies of the stage's
routed database and its own extraction after round 0 and round 2:

=============  =================  =================  ===========================
Slow corner    R47 round 0        R47 round 2        R41 at sign-off
=============  =================  =================  ===========================
Flops          2.299-2.997 ns     2.298-3.012 ns     2.530-3.387 ns
Mean           2.592 ns           2.591 ns           2.832 ns
SRAM clocks    2.299-2.652 ns     2.298-2.652 ns     2.554-2.849 ns
Port regs      2.426-2.958 ns     2.425-2.965 ns     2.652-3.162 ns
Insertion      2.997 ns (pass)    3.012 ns (fail)    3.387 ns (fail)
Skew           0.699 ns (fail)    0.714 ns (fail)    0.857 ns (fail)
=============  =================  =================  ===========================

At round 2 the typical corner read 2.052 / 0.528 ns and the fast corner
1.497 / 0.424 ns, both within the limits. A probe on round 0 (the
distribution of the clock arrivals at the slow corner) put the 1st
percentile at 2.416 ns, the median at 2.546 ns and the 99.9th percentile
at 2.986 ns, with no flop over 3.0 ns; the latest flops are gated
registers of lane 0 (``bitmap_data``), the earliest the SRAM clock pins
of ``u_record_hi`` (2.299 ns) and ungated registers of the refine scanner
(2.326 ns). The routed result came out 0.17 ns later at the 99.9th
percentile than the probe on R41's wires had given (2.82 ns with the
derate): each resized buffer was legalized again and its two nets routed
again.

So the sizes take the insertion delay to the limit and the skew from
0.857 to 0.714 ns, but neither passes. What is left of the skew is the
spread of the tree itself, 0.57 ns between the 1st and 99.9th percentiles
of the flops, and the SRAM clock pins, which are aimed early for hold.


5. R46: the ECO on R41's frozen database with buffers at weak drivers
=====================================================================

R46 ran ``make eco`` (three rounds, each on sign-off's extraction of the
round before under the release's rules) with the ECO script of bb26af5 on
R41's frozen database, in a copy of R41's build folder, on 4 threads,
beside R45 and R47. Its script is main's (R42's) with
the buffers at weak drivers ahead of its setup repair. "Extracted" is
sign-off's extraction of the round's result under the release's rules, as
the next round reads it; round 3's is the partial sign-off below.

=======  ============================  ======================  ========
Round    R46 (bb26af5)                 R42 (fc2b1f8)           R33 on
         weak drivers; repair /        repair / extracted      R31
         extracted
=======  ============================  ======================  ========
start    -0.538 ns (TNS -182.8)        -0.538 ns               -0.658
1        42 buffers; -0.187 /          -0.187 / -0.437 ns      -0.418
         -0.323 ns (TNS -18.6),        (TNS -53.9), 869 cells
         794 cells
2        22 buffers; -0.183 /          -0.239 / -0.272 ns      -0.324
         -0.225 ns (TNS -7.8),         (TNS -5.3), 137 cells
         129 cells
3        7 buffers; -0.193 /           +0.100 / -0.238 ns      -0.192
         -0.303 ns (TNS -7.1),         (TNS -4.0), 40 cells
         79 cells
=======  ============================  ======================  ========

Round 1 found 24 pins over a limit on the extraction under the release (6
drivers resized, 6 buffers) and 2 register clock pins near the limit (2
buffers), as R42's did; from round 2 on there was at most one. In every
round the resizer stopped short of its margin on the estimate
(``RSZ-0062``, "Unable to repair all setup violations"), at -0.18 to
-0.19 ns with 0.2 to 0.3 ns of negative slack in all, so that one or a few
paths are beyond what sizing, pin swaps, clones and load splits reach;
which paths they are was not read in this run.

Part of the ECO sign-off (``signoff run signoff/haiphong_aoi_eco.toml
--only parasitics,slack,electrical,clocks -j 4 --out
build/signoff/eco_partial``, 17 min 35 s, beside R45's own checks)::

   PASS  electrical   19 of 19 items passed, 619 s
   PASS  parasitics   3 of 3 items passed, 623 s
   OPEN  slack        38 of 39 items passed, 625 s
           fail setup/func/slow_1p08V_125C: -0.30289 ns (at least 0), u_refine_engine.u_plane_solver.s4_remainder_c[24]$_DFF_P_/Q
           to u_refine_engine.u_plane_solver.s5_quotient_c[0]$_DFF_P_/D; 84 of 41351 endpoints miss, by 7.106 ns in all
   PASS  clocks       16 of 16 items passed, 1052 s
   SIGNOFF PARTIAL haiphong_aoi_eco (not signed off): 3 passed; open: slack; not run: lock, design, bench, ...

R42's worst path ran through the same divider of the plane solver, one
stage earlier (``s3_remainder_c[24]`` to ``s4_remainder_c[24]``, -0.238 ns).
Hold is met (+0.050 ns), and every electrical and clock item passes under
the release, as in R42.

``make eco-check`` (R46's ECO database against R41's frozen database):
384 cells added (349 buffers: 269 ``sg13g2_buf_2``, 77 ``sg13g2_buf_4``,
3 ``sg13g2_buf_8``), 640 resized, 358 moved (352 of them resized too),
1,030 changed, 0.574% of the frozen standard cells; no banned instance and
no macro changed. R42 changed 1,064 (0.593%).

6. What the runs show
=====================

- With a buffer at each weak driver of a long wire on the paths within the
  margin, ahead of the setup repair, the post-route stage meets setup on
  R31's base database: R45's rounds read -0.463, -0.052, -0.023 and
  +0.010 ns on its own extraction, and sign-off +0.0099 ns, where R41's
  read -0.648, -0.325, -0.045 and -0.004 ns and -0.0015 ns at sign-off.
  42 buffers over four rounds did it. Every check of sign-off passes on
  R45's frozen database; main merges the change.
- The step has to come before the setup repair. After it, the estimate
  already meets the margin on nearly every path, and the first tries
  buffered 0 and 1 drivers.
- In the ECO on R41's frozen database (R46) the same buffers improve
  the first two rounds' extractions (-0.323 and -0.225 ns, against R42's
  -0.437 and -0.272 ns), but the third round ends at -0.303 ns on 84
  endpoints, against R42's -0.238 ns on 58. The resizer's estimate stops
  near -0.19 ns in every round on a few paths that it can't mend, and the
  third round's routing made the plane solver's divider paths worse. Main
  keeps the ECO without the step.
- The clock tree's branches are the cause of the slow corner's insertion
  delay: 1.95 ns over eight ``sg13g2_buf_8`` stages against a budget of
  1.70 ns. Stronger buffers after routing (R47) bring the insertion delay
  to the limit (3.012 ns) and the skew to 0.714 ns on the stage's own
  extraction, but not under them, and cost setup in the rounds (-0.048 ns
  after round 2, against R45's -0.023 ns). The skew that is left is the
  tree's own spread and the early SRAM clock pins. The stronger buffer is
  needed where the tree builder can balance with it.

7. Not done
===========

- R45 is not a ``make signoff`` from a clean checkout: it is R31's base
  database with the post-route stage of bb26af5 on 8 threads, in one make
  of the stage, in a build folder of its own. A make of main from a clean
  checkout builds the same stage on 4 threads by default; that it gives
  the same database was not checked.
- R45's sign-off ran beside R46; its lock and record checks do not apply
  outside main's own checkout, so ``runs/signoff.csv`` is not updated.
- The ECO has not run on R45's frozen database. R46's ECO database had
  only the parasitics, slack, electrical and clock checks of sign-off and
  ``make eco-check``; no whole ECO sign-off and no own check ran on it.
- R47 was stopped after round 2's extraction; it has no antenna session,
  frozen database or sign-off, and its clock figures come from the stage's
  own extraction, which has read within hundredths of sign-off's on the
  earlier runs. Its change stays on the branch ``clock-sizes`` (c2c24e3).
- The clock probes wrote no database; the third probe's figures (sizes
  above late sinks only) are on R41's wires and were not routed.
- The paths on which the ECO's estimate stops near -0.19 ns were not read.

8. R47's change as run
======================

The branch's change to ``flow/post_route.tcl`` (``git diff bb26af5
c2c24e3``), kept here since the branch is not on main::

   diff --git a/flow/post_route.tcl b/flow/post_route.tcl
   index d57609c..d87af12 100644
   --- a/flow/post_route.tcl
   +++ b/flow/post_route.tcl
   @@ -419,6 +419,52 @@ proc buffer_clock_pins {label} {
        puts "POST-ROUTE $label clock pins: [dict size $found] register clock pins from 0.9 of 150 ps at the typical corner, [dict size $groups] buffers"
    }

   +# ---- Clock tree buffer sizes ----------------------------------------------------
   +
   +# The tree builder sizes its buffers up to sg13g2_buf_8, and R41's sign-off
   +# extraction put 2,560 of 17,348 flops over the insertion limit of 3.0 ns at
   +# the slow corner (median 2.79 ns, 99.9th percentile 3.16 ns). Its latest
   +# path crosses ten sg13g2_buf_8 levels below the trunk at 0.17 to 0.33 ns
   +# each, where 0.18 to 0.28 pF of wire hang on one buffer. Every
   +# sg13g2_buf_8 of the tree whose stage takes 0.16 ns or more at the slow
   +# corner on the extraction takes sg13g2_buf_16, which drives the same wire
   +# with half the resistance. The delay buffers that hold the ungated
   +# registers back to the gated ones keep their size. A probe on R41's frozen
   +# database with sign-off's extraction resized 1,049 of 1,934 such buffers
   +# and took the flops' median from 2.79 to 2.52 ns and their 99.9th
   +# percentile from 3.16 to 2.82 ns, with setup from -0.235 to -0.208 ns and
   +# hold from +0.102 to +0.131 ns at the slow corner. Resized, they are
   +# changed cells, so their nets are routed again in the round.
   +proc upsize_clock_buffers {label {delay_min 0.16}} {
   +    set block [ord::get_db_block]
   +    set found {}
   +    set seen 0
   +    foreach inst [$block getInsts] {
   +        if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
   +        if {[string match delaybuf_* [$inst getName]]} continue
   +        set net [[$inst findITerm X] getNet]
   +        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
   +        set cell [get_cells -quiet [$inst getName]]
   +        if {[llength $cell] != 1} {
   +            puts "FAIL: clock buffer [$inst getName] has no timing cell"
   +            exit 1
   +        }
   +        incr seen
   +        set input  [get_property [get_pins [get_full_name $cell]/A] arrival_max_rise]
   +        set output [get_property [get_pins [get_full_name $cell]/X] arrival_max_rise]
   +        if {$output - $input >= $delay_min} {
   +            lappend found $cell
   +        }
   +    }
   +    foreach cell $found {
   +        replace_cell $cell sg13g2_buf_16
   +    }
   +    if {[llength $found] > 0} {
   +        reload_parasitics
   +    }
   +    puts "POST-ROUTE $label clock buffers: [llength $found] of $seen sg13g2_buf_8 on clock nets with a stage of $delay_min ns or more at the slow corner take sg13g2_buf_16"
   +}
   +
    # ---- Setup repair --------------------------------------------------------------

    # No buffer removal by the repair: merging two routed nets stops the
   @@ -684,6 +730,10 @@ if {$clock_clones > 0} {
    }
    puts "POST-ROUTE clock nets: $clock_clones copies of drivers and $clock_splits buffers added under nets over fanout $fanout_limit"

   +# Tree buffers with long stages (section "Clock tree buffer sizes"), ahead
   +# of the clock pins, since a stronger driver also mends some pin slews.
   +upsize_clock_buffers repair
   +
    # Register clock pins near the slew limit (section "Register clock pins").
    buffer_clock_pins repair

