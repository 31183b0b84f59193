.. ----------------------------------------------------------------------------
.. r25_pass.rst    Whole pass with open rows, and two synthesis trials
.. ----------------------------------------------------------------------------

===============================================================
R25 Whole pass with open rows; synthesis trials R26 and R27
===============================================================

:Commit: 31fafcd for R25 (its flow files up to the final report are those
         of 883e4b1; 31fafcd adds the post-route checkpoint only); R26 is
         4c95242 (delay-targeted ABC mapping), R27 31fafcd with
         ``synth -run fine: -noabc`` (a trial that is not on main)
:LANES: 4
:Threads: 7 for every stage of each run (``NUM_CORES=7``)
:Command: ``make signoff NUM_CORES=7`` from an empty build folder, for
          each run in a checkout of its own
:Stage reached: R25 the final report, then sign-off's extraction, the
                post-route repair and a whole sign-off of the base
                database (section 5); R26 global route, then the detailed
                route (section 4); R27 global route, stopped in the
                detailed route

1. Purpose
==========

R23 stopped at global route on 4,510 gcells of overflow over
``u_record_lo``, whose two open rows under the pins could not hold its
tie cells and capture registers. ff332fe opens rows under each
closed-channel macro from the length of those cells (specification
section 5.3). R25 is the first pass with that change, on the machine's
empty build folder, and it carries every change since R16: the packed
east column, the reworked tree, corner wire load after the tree and at
global route, and the stage reports by mode.

At R23's global route the worst functional path was a moment unit's
accumulator, 47 drive-1 cells in series, which a timing probe of the
synthesized netlist alone put at -0.94 ns. Two trials of the synthesis
ran beside R25 and were judged at global route: R27 leaves out Yosys's
generic ABC round (``synth -noabc`` on the fine passes), and R26 gives
the Liberty mapping a delay target (section 3).

2. R25 results
==============

The flow's own figures are given in the following table. Setup is at the
slow corner and hold at the corner named, both in the functional mode
with the test pins held low, as sign-off holds them.

=======================  ==================  ===================  ==================  ==================
Figure                   Placement           Tree                 Global route        Final report
=======================  ==================  ===================  ==================  ==================
Setup WNS / TNS (ns)     -0.001 / --         -0.331 / -47.9       -1.294 / -429.1     -0.624 / -54.4
Hold WNS slow / fast     --                  +0.052 / +0.048      -0.195 / -0.101     -0.263 / -0.159
Cells                    --                  178,004              178,004             178,593
Clock buffers            --                  1,933                1,933               1,933
Utilization              --                  60.1%                60.1%               60.1%
Overflow (gcells)        --                  --                   0                   --
Run time                 23 + 2 + 3 min      9 min                8 min               58 min route
=======================  ==================  ===================  ==================  ==================

The placement repair started from -1.270 ns (413 endpoints) and ended at
-0.001 ns, with 71 cells resized, 44 buffers added and 22 pin swaps. The
global route ended with no overflow; its largest use was 56.5% of Metal2
and 53.7% of Metal3::

   [INFO GRT-0096] Final congestion report:
   Metal2          489055        276362           56.51%             0 /  0 /  0
   Metal3          865562        464526           53.67%             0 /  0 /  0
   Metal4         1215372        371916           30.60%             0 /  0 /  0
   Metal5         1377795        311910           22.64%             0 /  0 /  0
   Total          3947784       1424714           36.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 13722940 um

The open rows therefore cured R23's overflow. The detailed route took 58
minutes and ended with no marker; the router's antenna repair left 15
nets (17 pins) over the ratio. The whole flow, synthesis to the final
report, took 1 h 58 min on an otherwise idle machine.

``make clock-report`` on the global-route database (parasitics estimated
from the global routes) gives the tree of ``clk`` the following figures,
at the 17,348 flops, 15 macro clock pins and 190 port registers. Each is
within the limits of 3.0 ns and 0.6 ns.

=========  ================  ==========
Corner     Insertion (ns)    Skew (ns)
=========  ================  ==========
slow       2.694             0.374
typical    1.780             0.257
fast       1.237             0.175
=========  ================  ==========

The layout picture at global route is ``runs/pictures/r25_grt.png``: both
macro columns packed, the open rows under each column macro, and the
east bay between ``u_tile1_odd`` and the descriptors.

2.1 Worst paths
---------------

At global route the worst functional paths were the moment units'
accumulators and the plane solver's ``moment_chain[0]``::

   u_moment_unit.stage3_wyy[1] -> u_moment_unit.sum_yy[26] (lane 2)   -1.294 ns
   u_moment_unit.stage3_wxx[1] -> u_moment_unit.sum_xx[27] (lane 2)   -1.28
   u_weight_multiplier.product[1] -> moment_chain[0][49]              -1.27

The first runs through 44 cells between the registers, a21oi, o21ai,
nand2 and inv of drive 1 with no net over 38 fF: the 28-bit sum is a
ripple chain. At the flow's final report the worst path is a clock gate's
enable in grow lane 1 (-0.624 ns), whose launching register
``candidate_pixel[1]`` is a drive-1 scan flop with 127 fF and a slew of
0.805 ns; the post-route repair gives such drivers a stronger drive. Hold
misses lie at SRAM data inputs (``u_record_lo`` ``A_DIN[29]`` -0.263 ns,
the tile bank's ``A_DIN[36]`` -0.21 ns), which the post-route repair
buffers.

3. Synthesis trials at global route
===================================

The flow's Liberty mapping passed ``-D 8695`` (the clock period) to ABC
with the platform's area script. Yosys substitutes ``-D`` only into its
own scripts, so the area script (``strash; dch; map -B 0.9``, then
buffering and sizing) mapped without any delay target, and its area
recovery relaxed every adder to a ripple chain. Synthesis with
``ABC_CLOCK_PERIOD_IN_PS`` at 6,000 and 7,000 gave netlists identical to
the flow's, byte for byte, which confirms it.

R26 (flow/abc_map.tcl) replaces the script with ``strash; dch; map -D
D; topo; stime -c; buffer -c; upsize -c -D D; dnsize -c -D D``, D being
``ABC_MAP_DELAY_PS``. A probe of the synthesized netlist alone (slow
corner, ideal clocks, no wires, test pins low) compared the settings by
the worst path into four register groups:

==========================  ========  ========  ========  ========  ==============
Endpoints                   Flow      D 6500    D 5500    D 4500    R27, -noabc
==========================  ========  ========  ========  ========  ==============
Moment unit sums            -1.488    -1.530    -0.084    +0.165    -1.072
Plane solver moment chain   -1.456    -1.800    -0.547    -0.514    -2.172
Plane solver remainders     -3.688    -3.434    -2.192    -2.148    -3.295
Refine scanner hold fields  -1.850    -2.292    -1.044    -0.820    -2.644
Cell area (mm2)             4.468     4.452     4.458     4.465     4.586
==========================  ========  ========  ========  ========  ==============

The probe's figures include the unbuffered pin load of high-fanout nets,
so they compare settings and are not slacks. At 3,500 ps the netlist was
identical to that at 4,500 ps: below about 4,500 ps ABC maps every path at
its own minimum depth. The delay target costs no area. With ``-noabc``
and D 4,500 together, the sums read -0.618 ns and the area 4.599 mm2, so
the two were not combined. The three runs compare as follows at global
route, in the functional mode at the slow corner.

=======================  ==================  ==================  ==================
Figure                   R25 (flow)          R26 (D 4500)        R27 (-noabc)
=======================  ==================  ==================  ==================
Cells after the tree     178,004             177,457             184,832
Utilization              60.1%               60.0%               60.9%
Placement repair         -1.270 -> -0.001    -1.136 -> -0.116    -1.135 -> -0.125
Tree: setup WNS / TNS    -0.331 / -47.9      -0.435 / -63.1      -0.332 / -46.1
Global route: WNS        -1.294              -1.339              -1.140
Global route: TNS        -429.1              -390.5              -472.2
Global route: hold       -0.195 / -0.101     -0.149 / -0.065     -0.178 / -0.083
Overflow                 0                   0                   0
=======================  ==================  ==================  ==================

In R26 the moment units' accumulators left the worst paths. The plane
solver's ``moment_chain[0][50]`` then led at -1.339 ns: the multiplier
products' 53-bit sum and the increment after it, the last 4.7 ns of
the path an alternating chain of nand4 and nor4 cells, the form of the
increment's carry. The
divider steps (``s4_divisor`` to ``s4_remainder_c[14]``, -1.28 ns) and
the refine scanner's ``resid_far`` (-1.21 ns) came next. R26 lowers TNS
by 9% and the hold misses, and its worst slack is that of R25 within
0.05 ns: the remaining depth is in the RTL of the plane solver, not in the
mapping. R27 gained 0.15 ns of worst slack for 3.8% more cells and more
TNS; it is not taken.

4. Sign-off of R25's base database
==================================

``signoff run signoff/haiphong_aoi.toml -D variant=base -j 6`` on R25's
``6_final`` (without ``--record``, since the base database is not the
frozen one) took 53 minutes beside the flow runs and ended::

   SIGNOFF OPEN haiphong_aoi (not signed off): 25 passed; open: antenna,
   slack, clocks, electrical, record; not applicable: frozen, rebuilt,
   levels, faults

Every check that R16 passed passes again, rtl, lvs, drc, ir, power
(100.18 mW) and size among them. The open checks read as follows, against
R16's base database.

==============================  ===================================  ===================================
Item                            R16 base (2e7680f)                   R25 base (31fafcd)
==============================  ===================================  ===================================
Setup, func, slow               -2.535 ns, 1,050 ends, -638.5 ns     -1.182 ns, 955 ends, -336.3 ns
Hold, func, slow / typ / fast   -0.107 / -0.053 / -0.051 ns          -0.244 / -0.149 / -0.118 ns
Hold, shift, slow / fast        -- / -0.051 ns                       -0.094 / -0.118 ns
Electrical                      2 of 19 items open                   19 of 19 items open (few pins each)
Clock pin slew, typical         2 pins, 200.09 ps                    5 pins, 189.09 ps
Antenna                         18 nets                              15 nets
==============================  ===================================  ===================================

The worst setup path is the clock gate enable of section 2.1
(``candidate_pixel[1]`` to ``clock_gate_region_1849/GATE``, -1.182 ns).
The worst hold is ``u_record_lo``'s ``A_DIN[29]`` from ``sum_word[29]``
(-0.244 ns); in shift, scan inputs into lane scan flops (``scan_in[4]``
to ``d1_test_pixel[45]/SCD``, -0.118 ns fast). The electrical items are
each a handful of pins at every corner and mode: 33 slow slews, the worst
``u_record_lo``'s ``A_ADDR[7]`` at 1.225 ns against 0.595 ns; two loads
(``_413607_/Y`` 400 fF, ``group_base[23]`` 359.9 fF against 300 fF); two
fanouts (``u_tile0_odd.read_pending`` 17 and ``u_record_hi.b_read_pending``
10 against 8); and 40 scan ports without a port buffer. Every one of them
is a driver that the post-route stage resizes or buffers.

4.1 Clock tree on the extracted database
----------------------------------------

``make clock-report`` with sign-off's SPEF files reads the following. The
report loads the functional SDC, whose 5% late derate it applies to every
clock pin's arrival.

=========  ================  ==============  =====================
Corner     Insertion (ns)    Skew (ns)       At global route (ns)
=========  ================  ==============  =====================
slow       3.156 (over)      0.747 (over)    2.694 / 0.374
typical    2.029             0.485           1.780 / 0.257
fast       1.377             0.318           1.237 / 0.175
=========  ================  ==============  =====================

At the slow corner the latest sinks are lane 0's ``bitmap_data``
registers behind ``clock_gate_region_2613`` at x = 204 um, y = 733 um,
close to the clock port. Their clock path climbs the trunk to the tree's
root at the core's centre (0.805 ns at ``clock_trunk_buf_3``, x = 1,481
um) and comes back through eight ``sg13g2_buf_8`` levels; the heaviest is
``clkbuf_5_2_0_clock_trunk_3`` with 8 loads and 244.6 fF (0.28 ns).
Sign-off's port-skew item reads the same register at 2.978 ns, without the
derate. The extraction puts the latest arrival 0.46 ns after the global-route
estimate's and the earliest 0.09 ns after, so the estimate of the tree's
wires reads low on its long branches. The slow corner's
insertion delay and skew stay over their limits (R16: 3.905 / 0.850 ns).

5. R26 to the final report
==========================

R26 went on from its global route to the final report in its own
checkout (``make finish NUM_CORES=7``, at a lower priority beside R25's
sign-off). The detailed route took 69 minutes and ended with no marker;
the router's antenna repair left 19 nets over the ratio. The flow's final
report compares with R25's as follows (functional mode).

=======================  ==================  ==================
Figure                   R25 (flow)          R26 (D 4500)
=======================  ==================  ==================
Setup WNS / TNS, slow    -0.624 / -54.4      -0.552 / -28.1
Hold WNS slow / fast     -0.263 / -0.159     -0.267 / -0.117
Cells                    178,593             178,104
Antenna nets after DRT   15                  19
=======================  ==================  ==================

The worst path of R26 is again a drive-1 register (``candidate_pixel[13]``
in lane 3) driving clock gate enables, -0.552 ns; the next paths are
other enables of the same register and ``d0_pixel[4]`` into the claim
arbiter (-0.38 ns). With the R25 figures this settles the trials: the
delay target halves the final TNS, keeps the worst slack within 0.07 ns
and takes 489 cells fewer, so it is taken into the flow (merged on main),
and R27's ``-noabc`` is not.

6. Post-route repair of R25
===========================

``make post-route NUM_CORES=7`` read sign-off's extraction of R25's base
database. Its first attempt (31fafcd) stopped after the repair, at the
legalization of the changed cells::

   [WARNING DPL-0005] Overlap check failed (1).
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The repair had resized two capture registers, which
``flow/capture_place.tcl`` sets FIRM at their SRAM pins. The stage locked
only the cells it left alone, but the detailed placer moves no FIRM cell
either, so a resized register kept its origin and overlapped its
neighbour. 1541197 lets a changed FIRM cell move while it is legalized
and sets it FIRM again; the second attempt legalized both with the new
cells (``POST-ROUTE repair: 2 changed FIRM cells legalized with the new
ones``). Its figures, the stage's own, are these::

   POST-ROUTE start          setup WNS  -1.182 ns  TNS  -336.3 ns  hold WNS  -0.244 ns (func)  -0.163 ns (shift)
   POST-ROUTE limits: 35 pins over a limit on the extracted nets, 3 drivers resized
   POST-ROUTE scan inputs: 32 port buffers added
   POST-ROUTE scan outputs: 27 port buffers added
   POST-ROUTE limits: 23 buffers, 0 pins left over a limit
   POST-ROUTE repair_setup   setup WNS  -0.037 ns  TNS    -0.1 ns  (estimate for changed nets)
   POST-ROUTE repair_hold    hold WNS   0.050 ns (func)   0.050 ns (shift)
   POST-ROUTE buffers added: 2 on clock nets, 1176 on signal nets
   POST-ROUTE repair cells: 1571 new, resized or moved, 0 removed, of 178603 before
   POST-ROUTE nets: 3501 nets routed again
   POST-ROUTE routed         setup WNS  -0.335 ns  TNS   -19.5 ns  hold WNS   0.005 ns (func)   0.043 ns (shift)

The start line's setup and functional hold equal sign-off's on the same
parasitics (-1.182 ns, -0.244 ns); its shift hold reads -0.163 ns against
sign-off's -0.118 ns. The route of the 3,501 changed nets ended with no
marker. On the extraction of the
routed result, by the same rules and corner factors as sign-off's, setup
rose from -1.182 to -0.335 ns and TNS from -336.3 to -19.5 ns, and hold
from -0.244 to +0.005 ns. Since hold is under the stage's 0.02 ns and
setup is not met, the stage began its second extracted round, and its
setup repair stopped in the resizer::

   [WARNING RSZ-0075] makeBufferedNet failed for driver place54888/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place54112/X'
         and net 'net54111' at grid (889200, 1378800): found route to 1 pins, expected 2
   Error: post_route.tcl, 668 RSZ-0074

No ``postroute`` database was written, so R25 has no frozen final
database. The round runs in the session that routed the first round's
nets, whose incremental global router holds routes for those nets only,
and the resizer's rebuffering then asks it for trees of other nets. The
first round, which starts from the loaded database, never met the error.
The stage's checkpoint should let the next round start in a session of
its own, from the routed database, but ``make post-route`` extracted the
base database again first (the flow's finish step merges the GDS again,
and the SPEF rule follows its date), and the new SPEF differed from the
checkpoint's in its ``*DATE`` line alone, so the checkpoint was void;
the run was stopped. The checkpoint's digest now leaves that line out
(the commit after 1541197); the rounds' session and the repeated
extraction are open.

7. Post-route repair of R26
===========================

The same stage ran on R26's base database in its own checkout (8b81909,
4c95242 merged with 1541197), beside R25's. Sign-off's extraction read -1.105 ns (TNS -292.1
ns) and hold -0.253 ns at its start. The first round changed 1,296 cells
and routed 2,807 nets again, again with two FIRM capture registers
legalized with the new cells, and its extraction read setup -1.030 ns
(TNS -48.1 ns) and hold +0.020 ns (func), +0.027 ns (shift). Its second
round stopped on the same RSZ-0074 (``place55511/X``, ``net55510``). The
first round's estimate had read -0.204 ns, against -0.037 ns in R25, so
the repair left more of R26's paths than of R25's; the paths behind the
extracted figure were not read before the stop.

8. State after these runs
=========================

* R25's floorplan routes with no overflow and no marker, and its base
  database passes 25 sign-off checks, rtl, lvs, drc and ir among them.
* The delay-targeted mapping (R26) is in the flow; its final report is
  better than R25's, but its first post-route round left more (-1.030
  against -0.335 ns on each stage's own extraction).
* The post-route stage's repeated rounds stop on RSZ-0074 in both runs;
  until they run, each layout has one extracted round, and no frozen
  final database exists.
* The clock tree misses insertion delay and skew at the slow corner on
  extraction (3.156 / 0.747 ns with the 5% derate).

