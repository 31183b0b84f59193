.. ----------------------------------------------------------------------------
.. r28_chains.rst    Buffer runs in series, post-route rounds by session
.. ----------------------------------------------------------------------------

=====================================================================
R28 to R30 Buffer runs in series, post-route rounds by session
=====================================================================

:Commit: R28 is f648834's post-route stage (with c7f88e0's
         ``flow/post_route.tcl``) on R26's final database and first
         post-route round; R29's base flow is c7f88e0 (b31efbe's flow
         files) and its post-route stage 09ea8d7; R30 is 91e5f91,
         c7f88e0 with a change to the plane solver's RTL, on a branch
         that is not on main
:LANES: 4
:Threads: 7 for R28 and R29 (``NUM_CORES=7``), 4 for R30
:Command: R28 ``make post-route NUM_CORES=7`` in a checkout of its own
          beside R26's build folder; R29 ``make post-route NUM_CORES=7
          POST_ROUTE_ROUNDS=1`` beside R26's build folder, from placement;
          R30 ``make finish NUM_CORES=4`` from an empty build folder
:Stage reached: R28 the postroute variant's final database and a whole
                sign-off of it (section 3); R29 the postroute variant's
                final database, its whole sign-off with ``--record`` and
                the own checks (section 4); R30 global route, then stopped

1. Purpose
==========

R26's post-route repair read -0.204 ns on its estimate and -1.030 ns on
the extraction of its routed result, and its second round stopped in the
resizer (RSZ-0074). A timing probe of that routed database showed the
cause of the first: the worst path, into the plane solver's
``s4_remainder_c[2]``, ran through 38 ``rebuffer*`` cells in series
(``rebuffer76144`` to ``rebuffer76107``), each driving only the next,
0.11 to 0.14 ns each. The repair had inserted them in that round.

A count of such runs (``flow/buffer_chains.tcl``: single-fanout
``rebuffer*`` cells, at least four in a row) gave the following. Slack is
at the slow corner on sign-off's extraction of each database, at the last
cell of the run.

==========================  =====  ===============  ==========================
Database                    Runs   Longest          Slack on the runs (ns)
==========================  =====  ===============  ==========================
R26 final (base flow)       7      35 cells         -0.334 to +0.130
R26 first post-route round  10     38 cells         -1.030 to +0.117
==========================  =====  ===============  ==========================

R26's placement repair had made the seven runs of the base flow: its log
gives 163 buffers inserted, and 133 of the final database's
``rebuffer*`` cells lie in those runs. Each run isolates side loads of a
critical net on the estimate, and it adds about 4 ns to the side path
once that path is routed.

2. Changes
==========

- ``flow/buffer_chains.tcl`` finds the runs and removes every member
  within 50 um of the member kept before it, so a repeater far from the
  previous one stays. The placement repair (``flow/place_opt.tcl``) and
  the tree's repair (``flow/clock_repair.tcl``) remove the runs after
  their setup repair and repair setup once more without buffering. On
  R26's placement (3_4_place_resized.odb, a probe) this took the estimate
  from -0.116 to -0.068 ns, and to -0.030 ns after the second repair (TNS
  -0.393 to -0.030 ns).
- The post-route repair no longer buffers in its setup repair
  (``-skip_buffering``). Removing runs on the routed database stopped the
  incremental global router (GRT-0703, R28's first attempt), as R15's
  buffer removal had, so the stage counts them and leaves them.
- Each extracted round runs in an OpenROAD session of its own. The script
  ends its session after the round's checkpoint and leaves
  ``post_route_continue``; ``mk/post_route.mk`` starts the next session,
  at most five, which resumes from the checkpoint.
- ``make post-route`` keys the base database's extraction by the content
  of ``6_final.odb`` and the sign-off configuration, not by dates, since
  the flow's finish step merges the GDS again on every call.
- 09ea8d7 renames a scan_out port's old net when it carries the port's
  name (section 3).
- d6f602c repairs slew and load limits in every extracted round on the
  previous round's extraction, and runs another round while a pin stays
  over a limit. It ran once, after R29 had been built, in a resumed
  fourth round on a copy of R28's checkpoint: the extraction of round 3
  had 3 pins over a limit, the round resized 2 drivers and added 1
  buffer, changed 10 cells and routed 92 nets again, and its extraction
  read -0.802 ns setup and +0.050 ns hold. No whole run has used it.

3. R28: R26's database with the new rounds
=============================================

R28 resumed R26's first round from its checkpoint. The checkpoint's key
holds the digests of the scripts, and the change of
``flow/post_route.tcl`` voided it, so the state file's key was written
once by hand with the new digests; the base database, its parasitics and
the round's files are R26's. The first attempt removed the runs of
rebuffer cells and stopped on GRT-0703; the second left them in place.

===========  ================  =================  ============  ==============
Round        Repair estimate   Extracted setup    Cells         Nets routed
             (ns)              WNS / TNS (ns)     changed       again
===========  ================  =================  ============  ==============
0 (R26)      -0.204            -1.030 / -48.1     1,296         2,807
1            -0.282            -0.886 / -13.6     153           413
2            -0.444            -0.833 / -4.0      61            169
3            -0.559            -0.893 / -6.1      7             84
===========  ================  =================  ============  ==============

Hold stayed at +0.047 ns in both modes after each round. Each round ran
in its own session, and none stopped in the resizer. The last session
found 53 antenna violations after the rounds, repaired them once, and
routed with 0 markers. The runs of rebuffer cells stayed on the worst
paths, and each round's repair read 0.35 to 0.6 ns better than its own
extraction, which is about what the resized cells of a 38-cell run add in
wire once routed.

A whole sign-off of R28's postroute database (``signoff run
signoff/haiphong_aoi.toml -D variant=postroute -j 6``, 44 minutes, no
``--record``) ended SIGNOFF FAIL with 18 checks passed. Its figures:

- Setup -0.893 ns at the slow corner in the functional mode
  (``s4_remainder_c[24]`` to ``s4_remainder_c[2]``, through R26's run of
  rebuffer cells), 71 endpoints, 6.32 ns in all; the stage's own
  extraction had read -0.893 ns too. Hold +0.030 ns, and every other
  slack item passed (38 of 39).
- Antenna: no net over the ratio, so the pending row's miss is gone; LVS
  13 of 13, DRC 3 of 3, grid, placement, macros and crossings pass.
- Electrical 13 of 19: 10 slow slews up to 2.69 ns on the net of
  ``_352225_/Y`` (clock gate enables and an antenna diode), and loads of
  340.1 fF (``u_seed_queue_control.read_pointer[3]``) and 306 fF
  (``group_base[51]``) against 300 fF. The first round had left no pin
  over on its own estimate, and the later rounds did not repair limits.
- Clocks: three register clock pins slew 221.9 ps at the typical corner.
  ``u_tile0_odd.read_pending`` hangs directly on the level-6 clock buffer
  ``clkbuf_6_3_0_clock_trunk_3_regs``, 790 um away, with 273 fF of net.
- Structure, equivalence, rtl and the gate-level bench fail, and power and
  IR could not run, since the workload failed on the final netlist. The
  cause is the stage's scan_out port buffer: the port's old net kept the
  name ``scan_out[12]`` (and ``scan_out[21]``), and the Verilog netlist
  then gave the buffer's input and the port one name, which shorts them
  (2 loops and 2 fighting drivers, 1,243 registers' next states unlike the
  synthesized netlist). 09ea8d7 renames that net; R29 runs with it.

The limit repair of every round (d6f602c) ran once more on a copy of
R28's checkpoint, as a test of that path (section 2).

4. R29: the runs removed in the base flow
==========================================

R29 ran the base flow from placement on R26's synthesis and floorplan
(the build folder was a copy of R26's, so make restarted at
``3_4_place_resized``). The placement repair found the same seven runs as
in R26, longest 35, and removed 126 cells; the tree's repair made none.
Its figures are given in the following table, in the functional mode at
the slow corner (setup) and the corner named (hold).

=======================  ==================  ===================  ==================  ==================
Figure                   Placement           Tree                 Global route        Final report
=======================  ==================  ===================  ==================  ==================
Setup WNS / TNS (ns)     -0.030 / -0.031     -0.276 / -29.7       -1.603 / -347.3     -0.454 / -34.4
R26 at the same stage    -0.116 / --         -0.435 / -63.1       -1.339 / -390.5     -0.552 / -28.1
Hold WNS slow / fast     --                  +0.052 / +0.049      -0.190 / -0.107     -0.285 / -0.165
Cells                    --                  177,356              177,356             178,019
Utilization              --                  60.0%                60.0%               60.0%
Overflow (gcells)        --                  --                   0                   --
Run time                 7 + 3 min           9 min                12 min              63 min route
=======================  ==================  ===================  ==================  ==================

The worst path at global route is the plane solver's increment after the
moment difference (section 5), then the refine scanner's ``run_even`` and
``resid_far`` (-1.13 and -1.11 ns) and the divider step into
``s4_remainder_c[24]`` (-1.10 ns), all of synthesis's drive-1 cells, since
global route has no repair. The detailed route ended with 0 markers and
14 antenna nets.

The post-route stage ran with ``POST_ROUTE_ROUNDS=1``, a limit set for the
session's time; the setting is a run's, and the stage's default stays at
three. Its first attempt was stopped during the extraction of the base
database, when R28's sign-off showed the scan_out fault, and it ran again
with 09ea8d7.

=================  ==================  ==================  =============  =============
Round              Start, extracted    Repair estimate     Cells          Extracted
                   setup / hold (ns)   setup / hold (ns)   changed, nets  setup / hold
=================  ==================  ==================  =============  =============
0 (35 min)         -0.971 / -0.267     -0.030 / +0.050     1,333; 2,996   -0.687 / -0.078
1 (23 min)         -0.687 / -0.078     +0.002 / +0.050     116; 333       -0.123 / +0.046
=================  ==================  ==================  =============  =============

The first round found 28 pins over a limit on the extraction, resized 8
drivers and buffered 13 pins, added 4 clock buffers under nets over
fanout 8, 32 scan input and 30 scan output port buffers, and 1,061 buffers
on signal nets in all (TNS -333.4 to -50.4 ns extracted). No run of
rebuffer cells was found in either round. After the first round the worst
path ran from ``g_lane[2].candidate_pixel[0]`` into
``clock_gate_region_243/GATE``: ``_272519_`` (``sg13g2_nand4_1``) drove
85 fF of routed wire with a 1.53 ns slew, where the repair's placement
estimate of the changed net had read far less, and the gate's clock came
0.57 ns before the launching register's. The second round sized that
path.

The last session found 50 antenna violations, repaired and routed three
times (3 nets and then 1 net left after the first two), and wrote the
postroute database; the flow's final report and stream-out then made its
``6_final.*``. The layout picture (``runs/pictures/r29_final.png``) is the
routed database of the last round, before fill.

The whole sign-off with ``--record`` (``signoff run
signoff/haiphong_aoi.toml -D variant=postroute -j 6 --record``, 45
minutes) ended SIGNOFF FAIL with 25 checks passed. Antenna and record
failed on pending rows with nothing left under them (no antenna net; the
figures written to ``runs/signoff.csv``), and both rows are removed. The
open checks:

- Slack 38 of 39: setup -0.123 ns at the slow corner in the functional
  mode, ``g_lane[1].a_pixel[0]`` to ``g_lane[1].group_mask[31]``, 117 of
  41,351 endpoints, 4.641 ns in all. Setup +2.621 ns typical and
  +3.388 ns fast; hold +0.147, +0.089 and +0.045 ns at the slow, typical
  and fast corners in both modes.
- Electrical 17 of 19: 4 slow slews in each mode, worst
  ``u_visit_even.u_macro/B_ADDR[7]`` 0.634 ns and ``u_visit_odd`` 0.630 ns
  against 0.595 ns.
- Clocks 14 of 16: ``u_tile0_odd.read_pending`` clock pin 153.6 ps at the
  typical corner against 150 ps in both modes.

The worst path, from sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``
(clock buffers and most cells left out). The capture clock arrives at
11.163 ns, 0.50 ns before the launch clock's 2.965 ns one period later.
``_425281_`` (``sg13g2_a221oi_1``) drives 55 fF with a 1.13 ns slew:

::

   Startpoint: u_grow_engine.g_lane[1].u_grow_lane.a_pixel[0]$_DFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_grow_engine.g_lane[1].u_grow_lane.group_mask[31]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk)
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3   12.1813    0.0942    0.2031    2.9637 ^ _518543_/GCLK (sg13g2_slgcp_1)
                       0.0942    0.0008    2.9646 ^ u_grow_engine.g_lane[1].u_grow_lane.a_pixel[0]$_DFF
        3   66.1213    0.2010    0.5534    3.5180 v u_grow_engine.g_lane[1].u_grow_lane.a_pixel[0]$_DFF
        1   13.0055    0.1772    0.2083    7.1246 v _296395_/Y (sg13g2_o21ai_1)
        3   38.0595    0.2704    0.3084    7.4330 ^ _296480_/Y (sg13g2_nand3_1)
        2   13.6775    0.1311    0.2123    7.6453 v _296866_/Y (sg13g2_nor2_1)
                       0.0863    0.0003   10.8188 v u_grow_engine.g_lane[1].u_grow_lane.group_mask[31]$
                                          10.8188   data arrival time
                                 8.6950    8.6950   clock clk (rise edge)
                                 0.0000    8.6950   clock source latency
        1   20.1198    0.0783    0.0465    8.7415 ^ clk (in)
        4   18.7244    0.1336    0.2038   11.1627 ^ clock_gate_region_4611/GCLK (sg13g2_slgcp_1)
                       0.1336    0.0007   11.1634 ^ u_grow_engine.g_lane[1].u_grow_lane.group_mask[31]$
                                -0.2610   10.9024   clock uncertainty
                                 0.1188   11.0212   clock reconvergence pessimism
                                -0.3257   10.6955   library setup time
                                          10.6955   data required time
   -------------------------------------------------------------------------------------
                                          10.6955   data required time
                                         -10.8188   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.1233   slack (VIOLATED)

Structure, equivalence, rtl, the gate-level bench (24 of 24), LVS (13 of
13), DRC, routing, power (100.4 mW) and IR (0.092%) pass. Sign-off's
figures: 134,870 logic cells, 179,221 placed cells, utilization 60.2%,
10.50 m of wire, clock latency 2.670 ns and skew 0.788 ns at the slow
corner.

The own checks on the same database:

================================  ==================================================
Check                             Result
================================  ==================================================
``make clock-report``             FAIL at slow: insertion 3.360 ns, skew 0.830 ns
                                  (flops 2.530 to 3.360 ns); typical 2.174 / 0.544 ns
                                  and fast 1.495 / 0.393 ns pass
``make reset-sim``                PASS
``make utilization``              PASS, 53.0% at the floorplan, 60.1% final
``make macro-access``             PASS, every connected SRAM pin reached
``make scan-flush``               PASS, 32 chains, 17,482 flops
``make eco-readiness``            known miss: -1.333 ns late release (775 ends),
                                  -0.975 ns with the kit's wire load, 0 banned
================================  ==================================================

R28's tree, after its own post-route rounds, read 3.120 / 0.673 ns at the
slow corner, so R29's tree is 0.24 ns later and 0.16 ns wider; the cause
was not found in this run.

5. R30: the plane solver's difference by its own adder
======================================================

At R29's global route the worst path ran from the weight product through
the adder of w - o - 1 and then through the increment to w - o into
``moment_chain[0][50]`` (-1.603 ns), a 51-bit carry chain of drive-1
``nand4``/``nor4`` cells after the adder. 91e5f91 computes w - o with its
own adder beside w - o - 1, the same values (the bench gave 16 of 16 and
the same 3,490 cycles a tile). The synthesized cell area was 4,463,864 um2
against R26's 4,465,244 um2.

==================  ==================  ==================  ==================
Stage               R29 WNS / TNS (ns)  R30 WNS / TNS (ns)  R30 worst path
==================  ==================  ==================  ==================
Placement           -0.030 / -0.031     -0.872 / -13.6      divider step
Tree                -0.276 / -29.7      -0.873 / -59.7      divider step
Global route        -1.603 / -347.3     -1.705 / -499.6     divider step
==================  ==================  ==================  ==================

The moment difference left the worst paths, but the slope divider's step
(``slope_step``, from ``s3_remainder_c[24]`` into ``s4_bits_c[0]`` and
``s4_remainder_c``) came out about 40 cells deep, where R29's synthesis
had it at -1.1 ns at global route. The sign bit of the remainder drives
the operand's 25 exclusive-ors and the selection of the next remainder;
the divider's RTL is the same in both runs. R30 is not taken;
it was stopped before detailed routing. The moment difference and the
divider step are both listed with the setup miss.

6. State
========

- main carries every change of this record. R29's database is the best
  judged by sign-off, but it was built beside R26's build folder, with
  one post-route round after the first, and before d6f602c.
- The next pass: ``make signoff`` from an empty build folder, with the
  limits repaired in every round and the stage's three rounds.
- Open and not worked on here: the estimate of the nets that each
  post-route round changes (0.1 to 0.7 ns optimistic); the far register
  on a level-6 clock buffer; the tree's slow-corner insertion and skew;
  the plane solver's divider step, whose mapping swings by 0.6 ns between
  syntheses of equal RTL paths; the late release's ECO on this database.
