.. ----------------------------------------------------------------------------
.. r09_full.rst    First whole pass to GDS and sign-off
.. ----------------------------------------------------------------------------

========================================
R09 First whole pass to GDS and sign-off
========================================

:Commit: e38c3e8 (synthesis to global route), e38c3e8 with the detailed-route
         settings of b1248c9 (detailed route, fill, GDS and sign-off)
:LANES: 4
:Stage reached: GDS; the sign-off run was cut off by a machine stop while its drc, power, goals, record and faults checks ran, so those five gave no result, and the own checks did not run
:Command: ``make signoff NUM_CORES=8`` on a clean checkout of e38c3e8, stopped
          in detailed routing and continued with ``make signoff NUM_CORES=12``
          after the detailed-route settings changed

1. Stages
=========

This pass took the RTL of e38c3e8, before the claim-loop, clock-gate,
floorplan and register-name changes of R06 to R08, through every stage to
the GDS and the whole sign-off run, so that every open item is known. The
stage figures are given in the following table, from the flow's stage
reports (``reports/.../*_stage.rpt`` and ``3_place_late_release.rpt``) with
estimated wires up to global route.

=========================================  ================  ================  ================
Figure                                     Placement         Clock tree        Global route
=========================================  ================  ================  ================
Setup WNS / TNS, slow corner (ns)          -1.033 / -97.6    -0.979 / -73.3    -3.377 / -519.6
Setup WNS, fast corner (ns)                +3.176            +2.983            +2.760
Hold WNS, slow / fast corner (ns)          estimate          -0.926 / -0.724   -0.652 / -0.511
Hold endpoints below zero, slow / fast     167 / 140         186 / 368         288 / 657
Cells, fill excluded                       164,195           177,138           177,138
Utilization                                56.5%             59.3%             59.3%
Stage time (threads)                       30 min (8)        14 min (8)        22 min (8)
=========================================  ================  ================  ================

Synthesis took 6 minutes and gave 132,640 logic cells, buffers and ties
aside. The scan chains were stitched after global placement into 31 clk
chains of 550 to 551 flops and one hclk chain of 151.

Hold repair after the tree stopped at 666 buffers with RSZ-0064 and left
186 endpoints failing at the slow corner. The worst are scan inputs where a
chain passes from a flop clocked early to one clocked up to 2.1 ns later,
and the descriptor macro's data inputs, both set by the skew of this tree
(section 4)::

   bitmap_data[98]/Q -> u_core_reset.meta/SCD                 hold  -1.01  (slow)
   scan_in[22]       -> u_visit_odd.b_read_pending/SCD        hold  -0.78  (fast)
   ...               -> u_descriptors.u_macro/A_DIN[13]       hold  -0.48  (slow)

Global routing ended without overflow at adjustments of 0.35, 0.25, 0.1
and 0.1 on Metal2 to Metal5, with Metal2 at 48% and Metal3 at 45% of their
capacity and 13.55 m of wire. Setup read 2.4 ns worse there than after the
tree, worst from a lane's bitmap index into a clock gate's enable::

   g_lane[3].b_bitmap_index[2]/Q -> <clock gate>/GATE          -3.38
   g_lane[3].b_bitmap_index[2]/Q -> g_lane[3].d1_candidate[1]/D -2.80

2. Detailed routing
===================

The first detailed route ran with twenty rounds. Pin access took 10
minutes, and the first round 55 minutes on 8 threads, after which 82,749
markers stood, most of them shorts and spacing on Metal2::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        2      0  18155      0    254      0    175      0     22
   Recheck            219      0  12301      0   6232      0   3106      0   2314
   Short                0    283  31016    233   7036     14    706      4    642

Halfway through the second round 71,484 were left, so twenty rounds would
have taken most of a day. That route was stopped, and the pass was run
again from global route with one round and no antenna repair, which the
flow now sets until the packed floorplan of R08 eases Metal2.

The second route ran rounds 0 and 1 on 12 threads in 66 minutes: pin
access 10 minutes, round 0 30 minutes (82,749 markers, as before) and round
1 25 minutes, after which 38,414 markers were left, 35,445 of them on
Metal2. Without antenna repair the stage wrote 10.53 m of wire and 1.23
million vias::

   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing    14129    217    103     14
   Min Area             3      0      0      0
   Off Grid             4      0      0      0
   Recheck             18      2      1      0
   Short            21316   1896    387    324


3. Sign-off
===========

The whole sign-off run (``signoff run signoff/haiphong_aoi.toml -j 12``
with ``--record``) started on the final database of this pass. The checks
that reported before the machine stopped are given in the following table,
from the run's report folder and log, which did not survive the stop.

=============  ========  ==============================================================
Check          Result    Figure or first miss
=============  ========  ==============================================================
lock           --        not applicable: the checkout lay outside the project folder
design         pass
bench          pass
placement      pass
structure      pass
coverage       pass
equiv          pass
mutants        pass
grid           pass
parasitics     pass
corners        pass
crossings      pass
constrained    pass      both modes
exceptions     pass
sdc            pass
ir             pass
size           open      132,640 logic cells against the ceiling of 93,000
antenna        fail      411 nets, ratio up to 462 (no antenna repair in this pass)
gatesim        fail      22 of 24 runs; reset_host among the misses (bench race,
                         section 6)
electrical     fail      0 of 19; slew 5.76 ns at ``place58272/A`` (slow), SRAM
                         ``A_DOUT`` load 276.8 fF against 64 fF, a clock buffer's
                         fanout 32 against 8, fast slew 0.508 ns against 0.38 ns at
                         ``u_visit_even`` ``B_ADDR``
slack          fail      setup func slow -6.789 ns (lane ``b_bitmap_index`` to a clock
                         gate's enable, 1,124 endpoints), typ -0.357 ns; hold func
                         slow -0.860 ns (326), typ -0.531 ns, fast -0.384 ns (747,
                         from ``scan_in[22]``); hold shift slow -4.24 ns
                         (``u_ahb_bridge`` ``request_wdata`` to ``bus_wdata``), typ
                         -2.70 ns, fast -1.89 ns
clocks         fail      port skew slow 0.502 ns against 0.5 ns at
                         ``u_core_reset.stable``; clock slew at typ 347 ps against
                         150 ps on 52 pins, both modes
rtl            fail      3 of 6 register names matched (section 6)
routing        fail      4 of 15; shorts 10,552 (Metal2 17,359 shapes, Metal3 1,589,
                         Metal4 364, Metal5 319), Metal2 spacing 13,964, min area 3,
                         off grid 4
lvs            fail      10 of 13; 4,904 shorts, and faults at the edges of the
                         ``2P_512x32`` and ``1P_256x32`` macros
drc            --        no result (cut off)
power          --        no result (cut off)
goals          --        no result (cut off)
record         --        no result (cut off)
faults         --        no result (cut off)
=============  ========  ==============================================================

The routing, lvs and antenna misses follow from the single round of
detailed routing and the skipped antenna repair of section 2. The setup
miss of -6.79 ns is 3.4 ns worse than at global route: the route's
detours on a crowded Metal2 lengthen the lane's bitmap index net, whose
path into a clock gate's enable was already the worst at global route.
The shift-mode hold misses are functional crossings between ``hclk`` and
``clk``, timed in shift with the trees' difference in insertion delay, on
registers that take their scan input in shift.

4. Own checks
=============

The own checks (clock tree report, scan flush, four-state reset
simulation, utilization, ECO readiness and the bridge reset-race test)
run after the sign-off command in ``make signoff``, and did not run in this
pass.

5. Not checked
==============

- The drc, power, goals, record and faults checks gave no result, and no
  own check ran (sections 3 and 4).
- Detailed routing ran two rounds, not to convergence, and antenna repair
  did not run (section 2).

6. Fixes that followed
======================

- ``rtl``: synthesis renamed and renumbered the array registers in its
  memory passes. ``flow/synth_names.tcl`` now runs those passes in a fixed
  order after the hierarchy (c33c511); the check then matched 7 of 7 names
  on a synthesized netlist.
- ``gatesim``: the bench released ``hresetn`` exactly on an ``hclk`` edge
  in the reset runs, which the gate netlist resolved
  the other way from the RTL. The bench now releases it away from the edge
  (4bd0f57, 4fcf83d), and the gate-level runs passed 24 of 24 on a
  synthesized netlist.
- Shift-mode hold: ``constraints/shift.sdc`` gives the crossing nets no hold
  relation in shift, where their capture registers take scan data.
- Clock tree, floorplan and claim loop: the frozen RTL of e0dff8f with the
  clock gates cloned by region (R07), the packed west column (R08) and the
  claim loop of R06 go through the next whole pass, R10.
