.. ----------------------------------------------------------------------------
.. r53_mend.rst    Repair rounds on R52's frozen database, layout R53
.. ----------------------------------------------------------------------------

==================================================================
R53 Last misses of R52 mended, and the late release's ECO
==================================================================

:Commits: flow of c16baa6 (``make mend``, ``eco/eco.tcl`` with
          ``ECO_STAGE``), in a clone of main at 91f0b24 with R52's build
          folder. Make found R52's base flow and post-route stage up to
          date (their inputs are unchanged since eb62fc9) and did not run
          them.
:LANES: 4
:Threads: 8 for the repair rounds (``ECO_CORES``), sign-off ``-j 6``
:Command: ``make mend`` (run as its file target), then ``make signoff
          NUM_CORES=8 ECO_ROUNDS=2``, then the frozen database's whole
          sign-off once more (section 4)
:Stage reached: the frozen database (SIGNOFF PASS) and the late
                release's ECO in two rounds (SIGNOFF OPEN), each with its
                own checks; a third ECO round as a probe (section 5)

1. Purpose
==========

R52 (runs/r52_divider.rst) routed main's RTL cleanly, and its post-route
stage converged to -0.065 ns on the stage's own extraction. Its frozen
sign-off then failed on three small misses: setup by 0.019 ns on 10 clock
gate enables of the lanes, hold by 0.018 ns at ``scan_in[25]`` (fast
corner), and two SRAM address pins of the visited bitmap slewing 0.612 and
0.599 ns against 0.595 ns. R53 mends them by a scripted repair on the
routed database, on sign-off's own extraction, and then runs the late
release's ECO from the result.

2. Causes
=========

- **Setup.** The ten endpoints lay behind ``clock_gate_and_85``, an
  ``sg13g2_and2_2`` driving four loads and 202 fF at a slew of 0.646 ns.
  The kit has no stronger ``and2``, so the setup repair could not size it.
  The post-route stage's weak driver buffers take only drivers of one or
  two loads, and the load split leaves a net alone when all its loads are
  critical.
- **Hold.** The stage times the input ports against the reference
  register in the flow's written SDC, which the clock tree's stage chose
  (``g_lane[3].candidate_pixel[32]``). Sign-off sources
  ``constraints/func.sdc`` on its extraction and takes the register nearest
  the mean arrival at each corner (``staging_c[4]`` at the fast corner).
  The two differed by 0.064 ns at the fast corner, so the stage read hold at
  ``scan_in[25]`` as +0.046 ns, within its margin.
- **Slew.** The two address nets were changed by the stage's antenna
  rounds after its last extraction, as R50's ``B_ADDR[2]`` was.

3. Repair rounds
================

``make mend`` runs ``eco/eco.tcl`` with ``ECO_STAGE=mend`` on sign-off's
extraction of its input (specification, section 5.8). Round 1's input
was R52's ``postroute`` variant. Its extraction was the folder that R52's
frozen sign-off had extracted from that same database, copied into the
round's folder instead of extracting again. Each round reads
``constraints/func.sdc`` after the parasitics. Its port budgets then name
``u_refine_engine.u_refine_scanner.hold_z[2]`` for ``clk`` and
``u_ahb_bridge.request_wdata[7]`` for ``hclk``. Its start figures equal
sign-off's: -0.019 ns setup and -0.018 ns hold, with mean arrivals of
2.6256, 1.6705 and 1.1194 ns for ``clk`` at the slow, typical and fast
corners.

The first try of round 1 still read the written SDC. It started at setup
-0.019 ns and hold +0.046 ns, so it would have left the hold miss as it
was. It was stopped, and the SDC is now read after the parasitics.

Round 1, all on the estimate of the changed nets:

- **Limits:** 3 pins over 0.97 of a limit, 1 driver resized, 2 buffers.
- **Weak drivers:** buffers at ``clock_gate_and_85`` (0.645 ns into 4
  loads), ``_275479_`` (``sg13g2_o21ai_1``, 1.092 ns into 4) and
  ``_288959_`` (``sg13g2_nor2_1``, 1.253 ns into 7).
- **Setup repair:** 57 endpoints within the margin, 1 cell sized up, 15
  pin swaps. Setup then read +0.107 ns.
- **Hold repair:** 17 buffers for 77 endpoints within 0.05 ns, after which
  hold read +0.050 ns.
- **Change:** 117 standard cells added, resized or moved (0.06% of
  182,973), none more than 20 um. 259 nets were routed again, and the
  detailed route ended with 0 violations and 0 antenna violations.

Round 2 loaded sign-off's extraction of round 1's result and read setup
+0.011 ns and hold +0.049 ns, with no pin over a limit and no register
clock pin near the clock slew limit. It changed nothing and kept its
input, so the frozen database (variant ``mend``) is round 1's result.
Round 1 took 55 minutes with its loading, its final report and
stream-out 9 more, and round 2 (an extraction and one load) 15.

.. image:: pictures/r53_mend.png
   :width: 700
   :alt: R53's frozen database: standard cells in grey, SRAM macros in pink, the 117 cells that the repair rounds added, resized or moved in red

*R53's frozen database, with the cells that the repair rounds changed
against R52's post-route result in red (eco/eco_picture.py).*

4. Frozen database's sign-off
=============================

``make signoff NUM_CORES=8 ECO_ROUNDS=2`` found the base flow, the
post-route stage and the repair rounds up to date. It ran the frozen
database's whole sign-off (``signoff run signoff/haiphong_aoi.toml -D
variant=mend -j 6 --record``) and its own checks beside the late release's
ECO.

That first whole sign-off ended SIGNOFF FAIL with 26 checks passed. Slack
and electrical failed on one item each: nothing failed under their pending
rows ``haiphong_aoi:slack`` and ``haiphong_aoi:electrical``, which R52 had
written, and sign-off asked for them to be removed. Every timing and
electrical item itself passed. Lock did not apply, because the clone's
folder had no reference copy of the locked limits beside it.

Both rows were removed, a reference copy was linked beside the clone
outside the repository, and the whole sign-off with ``--record`` ran again
on the same database, by hand, beside the ECO's second round. It ended
**SIGNOFF PASS** with 29 checks passed, lock among them. Frozen, rebuilt,
levels, faults and record did not apply; the record check wrote 14
figures to runs/signoff.csv and compared none. Its figures:

==========================================  ===========================================
Item                                        Frozen database (R53)
==========================================  ===========================================
Setup, func, slow                           +0.010695 ns, ``g_lane[2].d0_valid`` into
                                            ``clock_gate_region_719/GATE``
Setup, typical / fast                       +2.5865 / +3.3703 ns
Hold, fast / typical / slow                 +0.0499 / +0.0777 / +0.1149 ns (shift alike)
Worst slew, slow                            0.5655 ns against 0.5952 ns
                                            (``u_visit_even`` ``A_BM[11]``)
Worst load, slow                            286.7 fF against 300 fF
Register clock pin slew, typical            128.6 ps, 0 of 17,718 pins over 150 ps
Port skew, clk, slow                        0.293 ns (at most 0.5)
Placed cells, utilization                   183,077; 60.95%
Power, IR drop                              103.6 mW; 0.121% (1.45 mV)
Bench, coverage, mutants                    16 of 16; 99.74% / 99.15%; 27 of 30,
                                            17 of 20 control
DRC, LVS, antenna, routing, gate-level      pass; 24 of 24
bench
==========================================  ===========================================

The own checks ran after the first whole sign-off, on the same database
and its extraction:

- **Bridge reset-race:** 147 of 147 runs clean. The two-edge limit run
  counts 18 races in 243 runs, all of them the listed case.
- **Reset simulation:** pass.
- **Utilization:** 53.5% at the floorplan, 60.9% final.
- **ECO readiness** (estimated wires, slow corner): -0.870 ns over 176
  endpoints on the kit's wire load, -1.258 ns over 667 with the late
  release's. The late release moves setup by -0.387 ns, and the result is
  the known miss ``eco_late_release_wns``.
- **SRAM access:** every connected SRAM pin has a wire reaching it.
- **Scan flush:** 32 chains and 17,718 flops, every chain flushed.
- **Clock report: FAIL.** Insertion delay and skew for ``clk``:

  - slow: 3.287 / 0.901 ns (flops 2.386 to 3.287 ns, macro clock pins
    2.473 to 2.941 ns);
  - typical: 2.148 / 0.618 ns;
  - fast: 1.495 / 0.445 ns.

  The limits are 3.0 and 0.6 ns (pending row ``clock_insertion_skew``).

5. Late release's ECO
=====================

The ECO ran in two rounds (``ECO_ROUNDS=2``, so that its sign-off could
end in the session) with ``eco/eco.tcl`` of c16baa6 on 8 threads. Each
round read ``constraints/func.sdc`` after the parasitics, as the mend
rounds do.

=====  ==============================  ===================  ========================
Round  Start (sign-off's extraction    End (estimate)       Cells changed, nets
       under the release's rules)                           routed again
=====  ==============================  ===================  ========================
1      -0.443 ns, TNS -138.4 ns,       +0.101 ns, hold      693 (0.38%), 2,258
       hold +0.032 ns                  +0.050 ns
2      -0.339 ns, TNS -20.6 ns,        +0.100 ns, hold      85 (0.05%), 381
       hold +0.052 ns                  +0.052 ns
=====  ==============================  ===================  ========================

Round 1 replaced no banned instance, mended 27 pins over a limit (11
drivers resized, 5 buffers), buffered 2 register clock pins and 88 weak
drivers, and split 119 loads of 42 drivers. It added 35 hold buffers.
Each round's estimate read 0.44 ns better than the extraction of its
result, on the lanes' clock gate enables.

The ECO database's whole sign-off (``signoff run
signoff/haiphong_aoi_eco.toml -j 6 --record``) ended **SIGNOFF OPEN** with
29 checks passed and slack open under its pending row
``haiphong_aoi_eco:slack``. Rebuilt, levels, faults and record did not
apply.

==========================================  ===========================================
Item                                        ECO database (R53, late release's rules)
==========================================  ===========================================
Setup, func, slow                           -0.077461 ns, 37 of 41,970 endpoints,
                                            1.149 ns in all, worst
                                            ``g_lane[2].candidate_pixel[13]`` into
                                            ``clock_gate_region_597/GATE``
Setup, typical / fast                       +2.4816 / +3.3231 ns
Hold, fast / typical / slow                 +0.0517 / +0.0771 / +0.0777 ns
Worst slew, slow                            0.5735 ns against 0.5952 ns
                                            (``u_visit_even`` ``A_BM[8]``)
Worst load, slow                            290.4 fF against 300 fF
Register clock pin slew, typical            124.7 ps, 0 pins over 150 ps
Frozen outline, pins, pin order, ports,     0 changes
logic
Change share (sign-off's count)             0.586% (199 added, 560 resized, 313
                                            moved, 0 removed)
Placed cells, utilization                   183,286; 61.04%
Power, IR drop                              105.6 mW; 0.126% (1.51 mV)
DRC, LVS, antenna, routing, gate-level      pass; 24 of 24
bench, equivalence, rtl, mutants
==========================================  ===========================================

Its own checks: the late release's rules check passes, and ``make
eco-check`` counts 786 of 183,077 standard cells changed (0.429%) with no
banned instance. Reset simulation passes, utilization is 61.0%, every
connected SRAM pin has a wire, and every chain flushes. The clock report
fails: 3.422 / 0.956 ns at the slow corner, 2.241 / 0.659 ns at the
typical corner and 1.557 / 0.474 ns at the fast one.

A third round ran afterwards as a probe: ``make`` of round 3's stream-out
with ``ECO_ROUNDS=3``. Its extraction of round 2's result was the
folder that the ECO sign-off had extracted from the same database, copied
into the round's folder. Its start read -0.077 ns on that extraction,
equal to sign-off's. It buffered 14 weak drivers, sized up 8 cells,
swapped pins on 44, and changed 22 cells (0.01%), with 135 nets routed
again. Its estimate ended at +0.101 ns. A sign-off of its result
(``signoff run signoff/haiphong_aoi_eco.toml -D variant=eco_3 -j 6``,
without ``--record``) read the following:

- slack OPEN: setup -0.002398 ns on 2 of 41,970 endpoints (0.003 ns in
  all), worst ``g_lane[3].a_pixel[1]`` into ``clock_gate_region_1209``;
  every other slack item passed;
- electrical 19 of 19;
- the frozen outline, pins, pin order, ports and logic passed, as did
  every check up to slack.

Only those checks were read. The run's later checks (DRC, LVS, the
gate-level bench and the rest) and the own checks of round 3's result
were not finished. Round 3's result is what ``make signoff`` makes the ECO
database with the default ``ECO_ROUNDS`` of 3. The ECO database of this
record is round 2's.

6. Pictures and excerpts
========================

The frozen database's change picture is in section 3. The ECO's change picture (``make eco-picture``, the
frozen database against the ECO database, 776 cells drawn in red; the
drawing leaves out fill, decap, tap and antenna cells) is
runs/pictures/r53_eco.png and heads the README.

Worst setup path of the frozen sign-off, slow corner (timing/func/
slow_1p08V_125C/setup.rpt, excerpt)::

    Startpoint: u_grow_engine.g_lane[2].u_grow_lane.d0_valid$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: clock_gate_region_719
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   20.0301    0.0781    0.0512    0.0512 ^ clk (in)
         1    4.2864    0.0484    0.1615    2.9442 ^ clock_gate_region_542/GCLK (sg13g2_slgcp_1)
                        0.0484    0.0002    2.9444 ^ u_grow_engine.g_lane[2].u_grow_lane.d0_valid$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
         3   62.1715    0.2244    0.5268    3.4713 ^ u_grow_engine.g_lane[2].u_grow_lane.d0_valid$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
         2   43.2412    0.1758    0.2291    3.7003 v _265421_/Y (sg13g2_inv_2)
         2   86.9161    0.5689    0.5351    4.2354 ^ _265498_/Y (sg13g2_nor2_2)
       ...  (26 stages left out)
         1    9.1402    0.1582    0.1481    9.4688 ^ _467968_/Y (sg13g2_nor2_1)
         3  172.3776    0.5540    0.5998   10.0687 ^ clock_gate_and_33/X (sg13g2_and2_2)
         4   76.9817    0.0970    0.3387   10.4073 ^ fanout73800/X (sg13g2_buf_8)
         4   23.7459    0.0906    0.1947   10.6021 ^ fanout73799/X (sg13g2_buf_2)
         8   68.4199    0.2257    0.2918   10.8938 ^ fanout73798/X (sg13g2_buf_2)
                        0.2259    0.0046   10.8985 ^ clock_gate_region_719/GATE (sg13g2_slgcp_1)
                                           10.8985   data arrival time

                                  8.6950    8.6950   clock clk (rise edge)
                                  0.0000    8.6950   clock source latency
         1   20.0301    0.0781    0.0463    8.7413 ^ clk (in)
                        0.0555    0.0015   11.1686 ^ clock_gate_region_719/CLK (sg13g2_slgcp_1)
                                 -0.2610   10.9076   clock uncertainty
                                  0.1875   11.0951   clock reconvergence pessimism
                                 -0.1859   10.9092   library setup time
                                           10.9092   data required time
    -------------------------------------------------------------------------------------
                                           10.9092   data required time
                                          -10.8985   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0107   slack (MET)

7. Not done, and weaknesses
===========================

- **Base flow not rebuilt.** The base flow and the post-route stage are
  R52's, made from eb62fc9's flow, whose files equal c16baa6's. ``make
  signoff`` from an empty folder at c16baa6 would rebuild them; that was
  not run.
- **First round's extraction copied.** Round 1 of the mend started from a
  copy of the extraction of R52's frozen sign-off, not from its own call
  of ``signoff run --only parasitics``. The source was the same database
  and the same sign-off configuration.
- **Frozen setup margin is thin:** +0.0107 ns at sign-off.
- **One register for all corners.** The rounds choose one port budget
  register for all three corners; sign-off chooses one at each corner.
  Their start figures equalled sign-off's on R52, but nothing bounds the
  difference in general.
- **Misleading log label.** The weak driver lines in the rounds' logs read
  "ECO weak weak driver", since the label and the procedure's own word
  repeat.
- **Mend rounds not used on the post-route stage.** The post-route stage
  still times its ports against the written SDC. Its rounds were left as
  they are, since a change there reruns the stage, about 2 h 40 min.
