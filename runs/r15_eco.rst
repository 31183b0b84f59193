.. ----------------------------------------------------------------------------
.. r15_eco.rst    ECO stage R15 on R12, and R12's whole sign-off
.. ----------------------------------------------------------------------------

==============================================================
R15 ECO stage on R12, and the end of R12's whole sign-off
==============================================================

:Commit: ``flow/eco.tcl`` of 4b85dba on the final database of R12
         (42b46ae); sign-off configuration of 31abc23
:LANES: 4
:Stage reached: GDS of the ``eco`` variant and a whole sign-off run of it;
                a whole sign-off run of R12's base layout
:Command: R12: ``signoff run signoff/haiphong_aoi.toml -j 6 --record`` on
          R12's build. R15: ``flow/eco.tcl`` through the flow's ``run``
          target with 8 threads, on the parasitics that R12's run extracted,
          then ``do-6_report do-gds`` in the ``eco`` variant, ``signoff run
          signoff/haiphong_aoi.toml -D variant=eco -j 6 --record``, and
          ``make -k clock-report reset-sim utilization eco-readiness
          scan-flush``
:Pictures: ``pictures/r15_eco.png`` (cells of the routed ECO database,
           fill removed)

1. R12's whole sign-off
=======================

R12's own sign-off had not ended its DRC when the previous results were
written, since the kit's extra decks ``extra0`` and ``extra3`` ran for over
2 h at one thread each. The configuration now leaves the extra rules out
(``[decks] extra_rules = false``), as a release run does for a block of
over 10,000 cells, and the tool notes this on every run. The whole run on
R12's database then ended in 82 minutes at ``-j 6``, beside the ECO on
8 threads, with about 13 GB resident in the sign-off process.

The run ended with the following line::

   SIGNOFF FAIL haiphong_aoi (not signed off): 22 passed; failed: drc, goals,
   faults, record; open: size, rtl, antenna, slack, electrical

drc, goals, faults and record failed only on their pending rows, under
which nothing failed: the main decks (front end, back end, wells) found no
violation, the goal ``bench_tile_cycles`` is met (3,490 of 3,600), no
``[[fault]]`` is listed, and ``--record`` wrote runs/signoff.csv. Those rows
are removed, so the same run now ends OPEN. lvs, ir, routing, power,
gatesim, equiv, crossings, coverage and mutants passed again. The open
items kept their figures from the first run, but for rtl, which counted
8,730 differing registers (8,736 before).

2. Cause of the rtl misses
==========================

``points.txt`` of the rtl check lists 8,492 unmatched registers, 238
differing registers, 22 undecided, and 102 macro inputs. Yosys had recoded
three state machines to one-hot: ``u_ahb_slave.state`` (all four codes
used), ``u_pad_test.state`` (seven of eight codes) and
``u_refine_scanner.probe_state`` (six of eight). The recoded bits reuse the
RTL's names with another meaning (netlist ``state[1]`` is "state is
FETCH", RTL ``state[1]`` is bit 1 of the code), and the two machines with
unused codes lost them, so the check could not partner their state bits,
and every register that reads them failed after them: the pad test's
captures, the refine scanner's probe registers, region dispatch, the lanes'
seeds and the record store's addresses. equiv and gatesim pass, and the
recoding is correct from reset, so the netlist is not wrong.

``synth -nofsm`` (a6dabf8) keeps the written encodings. On the
synthesized netlist of that commit, ``signoff run --only rtl -D
database=1_synth`` passed every item in 28 minutes; 12 of 56,148 compare
points (moment unit ``stage3`` products) rest on random cycles. The
netlist grows by 651 cells (0.06% of the area). The layout has not been
rebuilt with it.

3. R15: the ECO stage on R12
============================

In R14 the ECO's new nets had no parasitics until they were routed. A
buffer that split a clock net ahead of SRAM clock pins then read 0.2 ns
faster than routed, and hold at the SRAM data inputs missed by 0.173 ns
where the repair had left +0.050 ns. R15 loads the placement estimate of
every net first and the SPEF over it. On R12's database this gave exactly
sign-off's slack (-2.244 ns setup, -0.153 ns hold), and the nets that the
repair makes or changes get an estimate. The SRAM clock pins get 0.1 ns
more hold uncertainty during the hold repair. The ``scan_in`` ports get a
buffer each. The first attempt stopped in the setup repair when a buffer
removal merged two routed nets (GRT-0703), so setup repair now removes no
buffer. An earlier attempt stopped at the first inserted buffer
(EST-0104), since the fillers were removed after the estimate.

The stage's own figures are given below (functional mode for setup, hold
in each mode).

======================  ====================  ============================================
Step                    Setup WNS / TNS       Changes
======================  ====================  ============================================
Start                   -2.244 / -601.8 ns    hold -0.153 ns func, -0.032 ns shift
Clock nets over 8       --                    14 buffers
Scan inputs             --                    32 port buffers
repair_design           -2.244 / -616.6 ns    77 buffers in 145 nets, 3 cells resized;
                                              hold -0.260 ns (split clock nets estimated)
Setup repair            -0.936 / -3.5 ns      496 cells upsized, 157 buffers, 113 pin
                                              swaps; 9 endpoints left (RSZ-0062)
Hold repair             -0.936 / -3.5 ns      400 endpoints, 799 buffers (233 in its log);
                                              +0.050 ns in both modes, with and
                                              without the guard
======================  ====================  ============================================

The hold repair's log (RSZ-0032) gives 233 buffers, but its count
restarts at zero whenever it backs out a buffer that costs setup or slew.
Counted by Liberty function, the buffers on signal nets rose from 22,717
on R12 to 23,782, which is 1,065: 32 port buffers, 77 from
``repair_design``, 157 from setup repair and 799 from hold repair. The 14
clock-net buffers account for the rise from 7,550 to 7,564.

The repair changed 1,554 cells of 178,068 (0.87%) and 3,502 nets, whose
wires were removed and routed again. Detailed routing went to no marker
in six rounds (12,823, 1,931, 1,517, 38, 1, 1, 0). Antenna repair inserted
197 diodes, the second route ended with no marker (1,876, 170, 101, 0),
and the flow's antenna check found 3 nets. The stage took 1 h 36 min on
8 threads, beside R12's sign-off.

4. R15 sign-off
===============

The following table sets the whole run of R15 beside that of R12.

=============  ================================  ================================
Check          R12 (base)                        R15 (``eco``)
=============  ================================  ================================
slack          open, 32 of 39                    open, 34 of 39
electrical     open, 0 of 19                     open, 6 of 19
antenna        open, 20 nets (ratio 359)         open, 3 nets (ratio 306)
rtl            open, 4 of 6                      open, 4 of 6
drc            pass, main decks                  pass, main decks
lvs            pass, 13 of 13                    pass, 13 of 13
size           open, 134,790 cells               open, 134,790 cells
others         pass                              pass
=============  ================================  ================================

R15's run ended with the following line, in 65 minutes at ``-j 6``::

   SIGNOFF OPEN haiphong_aoi (not signed off): 24 passed; open: size, rtl,
   antenna, slack, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

ir read 0.120% on VDD and 0.088% on VSS, and power 91.97 mW on the
workload. The rtl check found 8,733 registers and 89 macro inputs
different, for the reason of section 2. The slack misses are the
following::

   R15 setup func slow  -1.210  visit_even.b_rdata[14]/Q -> g_lane[1].d1_candidate[3]/D  304 ends, 85.3 ns
   R15 hold  func slow  -0.013  u_tile_writer.write_data[19]/Q -> u_tile0_even.u_macro/A_DIN[19]  1 end
   R15 hold  func typ   -0.004  (same end)                                                  1 end
   R15 hold  func fast  -0.010  (same end)                                                  2 ends
   R15 hold  shift fast -0.001  scan_in[19] -> visit_even.b_rdata[8]/SCD                    1 end

Setup fell from -2.244 ns over 969 endpoints to -1.210 ns over 304, and
the cloned clock gates' enables are no longer the worst ends (the first,
``clock_gate_region_351``, is fifth at -1.099 ns). Hold fell from -0.153 ns
over 21 endpoints to -0.013 ns at one. The worst setup path now starts at
a bitmap read register that the ECO's ``repair_design`` left alone::

   b_rdata[14]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)  390.1 fF  slew 2.016 ns  delay 1.664 ns
   _404513_/Y (sg13g2_nor2_1)                 113.5 fF  slew 1.708 ns  delay 2.335 ns

The same register is the worst load item (390 fF against 300 fF), and 56
pins stay over the load limit at the slow corner, 33 over the slew limit,
five SRAM ``B_ADDR`` pins over the typical slew limit and 13 SRAM
``A_DOUT`` pins over the fast load limit of 64 fF. The fanout items pass.
The ``port_buffers`` item still fails on the ``scan_out`` ports that share
the last scan flop's net with functional loads; d916d7b buffers them in
the ECO, which has not run since.

5. Own checks on R15
====================

=========================  ================================================================
Check                      R15
=========================  ================================================================
Four-state reset           pass on the ``eco`` variant's 6_final.v (407 clk, 212 hclk cycles)
Utilization                53.0% at the floorplan, 59.9% final
Clock tree report          slow 4.019 / 0.908 ns (fail), typical 2.536 / 0.556 ns, fast
                           1.722 / 0.383 ns; ``hclk`` under 1 ns at every corner
ECO readiness              0 banned instances, 2,597 hold buffers (1.45%); functional
                           mode setup -1.058 ns with the kit's load, -1.502 ns with the
                           late release's (981 endpoints, fail)
Scan flush                 pass, 32 chains
=========================  ================================================================

The ECO readiness check timed the test pins' paths too until this run: it
read -2.231 and -2.697 ns on R15, at the clock gates' ``SCE`` pins, which
neither sign-off mode times. It now holds ``scan_en`` and ``test_mode`` low
as the functional mode does. With the test pins held, R12's base database reads -1.719 ns (1,350 endpoints) as
before, so the ECO moved the late-release figure from -1.719 to -1.502 ns.

6. Not checked
==============

- The kit's extra DRC rules on either database (left out as at a release).
- The ECO's ``scan_out`` buffers (d916d7b) and ``synth -nofsm`` (a6dabf8)
  in a layout: neither has been through a whole pass.
- A whole pass with setup repair at placement (R13) and the ECO stage
  together.
