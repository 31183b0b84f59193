.. ----------------------------------------------------------------------------
.. r10_full.rst    Whole passes of the frozen RTL
.. ----------------------------------------------------------------------------

==========================================
R10 and R11 Whole passes of the frozen RTL
==========================================

:Commit: 4ea9be6 (R10, flow), with ``constraints/shift.sdc`` of a9743c7 at
         sign-off; 0670702 (R11), which changes detailed routing and antenna
         repair only and restarted from the global route of R10
:LANES: 4
:Stage reached: GDS in both; the sign-off run of each was stopped by the
                kernel's out-of-memory killer after its timing and power
                checks
:Command: ``make signoff NUM_CORES=12`` (R10) and ``make signoff NUM_CORES=8``
          (R11) on checkouts of main

1. Stages
=========

Both passes take the frozen RTL of e0dff8f with the clock gates cloned by
region (R07), the packed west column (R08) and the claim loop of R06. The
stage figures are given in the following table, from the flow's stage
reports with estimated wires up to global route and the flow's own
extraction at the end.

=========================================  ================  ================  ================  ================
Figure                                     Placement         Clock tree        Global route      Final (R11)
=========================================  ================  ================  ================  ================
Setup WNS / TNS, slow corner (ns)          -0.657 / -10.2    -1.037 / -291     -1.569 / -524     -2.212 / -433
Setup WNS, fast corner (ns)                +3.218            +3.049            +3.173            +3.384
Hold WNS, slow / fast corner (ns)          estimate          +0.053 / +0.039   -0.138 / -0.086   -0.117 / -0.080
Cells, fill excluded                       165,394           177,432           177,432           178,101
Utilization                                --                59.6%             59.6%             59.7%
Stage time (threads)                       26 min (12)       10 min (12)       15 min (12)       see section 2
=========================================  ================  ================  ================  ================

Synthesis took 6 minutes. The placed setup with the late release's wire
load is -1.173 ns. Hold repair after the tree inserted 1,816 buffers and
left no failing endpoint. Global routing ended without overflow after 10
extra rounds at the adjustments of R08, with Metal2 at 57% and Metal3 at
55% of their capacity and 13.79 m of wire.

2. Detailed routing
===================

R10 ran rounds 0 and 1 on 12 threads in 35 minutes with pin access: 44,884
markers after round 0 and 10,624 after round 1, against 82,749 and 38,414
in R09. Each round took 13 minutes, against 30 in R09, so R11 let the router
run on (``flow/route.mk``)::

   round        0       1       2     3    4    5    6    7
   markers  44,884  10,624   9,435   134    5    2    2    0

Antenna repair then inserted 669 diodes, and the second route ended with no
marker after five rounds. The flow's antenna check still finds 21 nets. The
route stage took 2 h 39 min on 8 threads, on a machine shared with the
sign-off run of R10.

3. Sign-off
===========

The checks that reported before the out-of-memory killer stopped each run
are given in the following table.

=============  ==============================  ==============================================
Check          R10                             R11
=============  ==============================  ==============================================
lock           pass                            not applicable (checkout outside the project)
design, bench  pass, 16 of 16 runs             pass, 16 of 16 runs
size           open, 134,790 cells             open, 134,790 cells
structure      pass                            pass
antenna        fail, 430 nets (ratio 541)      fail, 21 nets (ratio 264)
placement      pass                            pass
coverage       pass                            pass
grid, macros   pass                            pass
equiv          pass                            pass
mutants        pass                            pass
crossings      pass                            pass
gatesim        pass, 24 of 24                  pass, 24 of 24
parasitics     pass                            pass
electrical     fail, 2 of 19                   fail, 2 of 19
slack          fail, 32 of 39                  fail, 32 of 39
corners        pass                            pass
power          pass                            pass
constrained    pass                            pass
exceptions     pass                            pass
clocks         pass                            pass
sdc            pass                            pass
=============  ==============================  ==============================================

The slack misses of R11 are setup in func at the slow corner and hold at
every corner in both modes::

   setup func slow  -2.908  g_lane[2].d0_pixel[1]/Q -> clock_gate_region_29/GATE   1,298 ends
   hold  func slow  -0.113  u_seed_queue_control.write_word[0]/Q -> u_seed_queue.u_macro/A_DIN[0]
   hold  func fast  -0.081  u_tile_writer.write_data[26]/Q -> u_tile0_even.u_macro/A_DIN[26]
   hold  shift      -0.141  scan_in[19] -> u_visit_even.b_rdata[8]/SCD   (R10)

The worst setup path of R10 is read in full in the timing report: the
clock gate's clock arrives at 2.83 ns and the launching register's at
3.74 ns, and the data take 10.5 ns, 1.75 ns of it in one ``sg13g2_nand4_1``
that drives 119 fF. Repair after the tree treats 10% of the failing
endpoints, and no repair runs after routing. The shift-mode hold misses of
R09 on the bridge crossings are gone with the shift constraints of a9743c7.

The electrical misses of R11 are slow slews up to 3.69 ns (43 pins), loads
up to 409 fF on the bitmap read registers and their fanout buffers (60
pins), a fanout of 16 on six tree buffers under the clock gate clones, and
typical slews up to 0.549 ns at the bitmap macros' ``B_ADDR``.

4. Own checks
=============

=========================  ================================================================
Check                      R11
=========================  ================================================================
Bridge reset race          pass, 147 of 147 runs
Four-state reset           pass on 6_final.v
Utilization                53.0% at the floorplan, 59.6% final
Clock tree report          slow 4.041 / 0.898 ns (fail), typical 2.547 / 0.541 ns, fast
                           1.691 / 0.331 ns, ``hclk`` under 1 ns at every corner
Scan flush                 pass, 32 chains, 17,490 flops
ECO readiness              fail: 374 banned instances, late-release setup -2.188 ns, 1,816
                           hold buffers (1.02%); run by hand after the export fix
=========================  ================================================================

R10 gave the same own results, with a slow clock of 4.033 / 0.925 ns.

5. Not checked
==============

- routing, drc, rtl, ir, levels, goals, faults and record, in both runs,
  because the sign-off process was killed for memory after the power check
  (12.5 GB resident, with the flow or a second run beside it). A run of the
  remaining checks on R11 (``signoff run --only
  rtl,routing,ir,drc,lvs,levels,goals,faults -j 3``) passed lvs with 13 of
  13 items. Its other checks had not ended when these records were written.
- The ECO readiness figures on R10, where the target lost its database
  names behind the restamp command.
