.. ----------------------------------------------------------------------------
.. r17_clock.rst    Clock tree with one gate level (R17, R18)
.. ----------------------------------------------------------------------------

==============================================
R17 and R18 Clock tree with one gate level
==============================================

:Commit: 33a2639 (R17), fd14333 (R18), flow scripts only; both on the
         placed database of the base flow on the ``synth -nofsm`` netlist
         with setup repair at placement, the same one that the current tree
         (flow of 40ea279) was built on for comparison
:LANES: 4
:Stage reached: global route
:Command: ``make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=base
          NUM_CORES=3 LANES=4 .../base/5_1_grt.odb`` on copies of
          ``1_*`` to ``3_place.*``, dated in stage order; ``make clock-report
          CLOCK_DATABASE=.../5_1_grt.odb CLOCK_SPEF_DIR=`` (28930d7, global
          route estimate); functional-mode timing in a separate openroad
          session with ``func.sdc``, ``scan_en`` and ``test_mode`` held low
          and global-route parasitics; ``signoff run
          signoff/haiphong_aoi.toml --only equiv -D database=5_1_grt``, and
          ``--only structure`` and ``--only crossings`` alike on R18

1. Cause
========

The current tree misses both clock limits at the slow corner: on this
placement it reads 3.702 ns of insertion delay and 0.785 ns of skew at
global route, and on R12's layout 3.979 / 0.807 ns at global route and
4.019 / 0.908 ns extracted. Its trunk takes the clock to the centre in
about 0.75 ns. The rest goes to the gates: synthesis puts 154 gates of
register enables behind nine of the ten gates of the RTL, so about 7,300 of
17,350 registers pass two ``sg13g2_slgcp_1`` of about 0.3 ns each at the
slow corner, each with a tree of its own below it, and the tree builder
delays every other branch to match (1,456 delay buffers on this placement).

An earlier version of this rework, on the previous placement, left the gate
output nets to the gates themselves, with clones of at most eight sinks, and
reached 3.225 / 0.618 ns at global route. Its latest registers still passed
two gates and, above them, two delay buffers (0.40 ns). The builder appears
to judge a gate by its own load alone, so that a gate which drives only
other gates looks early and its branch is delayed. The trace below is that
tree's latest clock path at the slow corner, with placement estimates::

   clock_trunk_buf_3            sg13g2_buf_16   0.733 ns
   clkbuf_3_0_0_clock_trunk_3   sg13g2_buf_8    1.605
   delaybuf_2546_clk            sg13g2_buf_8    1.765
   clkbuf_5_1_0_clock_trunk_3   sg13g2_buf_8    1.907
   delaybuf_2416_clk            sg13g2_buf_8    2.142
   clkbuf_leaf_963_clock_trunk_3 sg13g2_buf_8   2.504
   clock_gate_region_3449       sg13g2_slgcp_1  2.772
   clock_gate_region_848        sg13g2_slgcp_1  3.105

2. Fix
======

``flow/clock_gates.tcl`` first moves each gate that sits behind another to
the clock ahead of the outer gate and gives it the AND of both enables
(``clock_gate_and_N``, ``sg13g2_and2_2``). The gated clock is unchanged,
because the inner latch holds its enable only while the outer gate's clock
is low, and both take ``scan_en`` as test enable, which the script checks
through the enable's buffers. Every gate is then split into clones of at
most eight sinks, which drive their registers directly, and
``flow/clock_trunk.tcl`` hands the gate output nets to the tree builder as
nets to skip. It does so by database object, because ``set_cts_config
-skip_nets`` escaped the lane gates' names a second time and found no net
(``STA-0361 net 'u_grow_engine.g_lane\\[2\\].u_grow_lane.gated_clock' not
found``). The tree is built and repaired with the wire values of Metal4 and
Metal5 (``set_wire_rc -clock``), and ``flow/route_setup.tcl`` routes clock
nets on those two layers. ``flow/clock_repair.tcl`` takes out delay buffers
that sit on the latest branches, keeps the branch moves from closing a loop,
gives every SRAM its own ``sg13g2_buf_4`` and repairs setup in the
functional mode. The gates are clustered like the registers
(``-macro_clustering_size 8 -macro_clustering_max_diameter 60``).

With one gate level the builder balances the gates and the registers with
5 delay buffers, in place of about 2,500 in the earlier rework and 1,456 in
the current tree. The latest clock path of R17 at global route is the
trunk, eight tree buffers and one gate::

   clock_trunk_buf_3                sg13g2_buf_16   0.751 ns   slew 0.033
   clkbuf_0_clock_trunk_3           sg13g2_buf_8    0.894
   clkbuf_5_9_0_clock_trunk_3       sg13g2_buf_8    1.877
   clkbuf_leaf_161_clock_trunk_3    sg13g2_buf_8    2.395
   clock_gate_region_235            sg13g2_slgcp_1  2.703      slew 0.232

R17 met both limits at global route, but 357 gate clones slewed more than
0.15 ns at the typical corner (2,062 register clock pins, up to 0.258 ns),
which the sign-off clock check does not allow. The clone's load limit had
counted 0.145 fF for each um of its sinks' half-perimeter, and the global
routes on Metal4 and Metal5 gave about 0.30 fF/um (a clone of five sinks
over 81 um carried 44.6 fF). R18 counts 0.30 fF/um against the same 28 fF,
which splits the 284 gates into 5,899 in place of 4,129.

3. Result
=========

The figures at global route are given in the following table. The clock
figures come from the clock report script of 28930d7 with global-route
estimates, and the others from the functional-mode session. The current
tree is the flow of 40ea279 on the same placed database.

==================================  ================  ================  ================
Figure at global route              Current tree      R17               R18
==================================  ================  ================  ================
Slow, insertion / skew (ns)         3.702 / 0.785     2.704 / 0.456     2.717 / 0.463
Slow, flops (ns)                    2.917-3.702       2.249-2.704       2.255-2.717
Slow, SRAM clock pins (ns)          2.917-3.185       2.297-2.508       2.325-2.417
Typical, insertion / skew (ns)      2.402 / 0.490     1.795 / 0.317     1.808 / 0.324
Fast, insertion / skew (ns)         1.671 / 0.333     1.265 / 0.224     1.273 / 0.225
Clock pins over 0.15 ns, typical    8                 2,062             1
Setup WNS / TNS, func, slow (ns)    -1.918 / -393.9   -1.494 / -300.8   -1.518 / -282.9
Setup endpoints below zero          849               943               945
Gate enables, worst (ns)            -1.349            -0.909            -1.050
Hold WNS, slow / fast (ns)          -0.105 / -0.074   -0.188 / -0.078   -0.198 / -0.073
Global-route overflow               0                 0                 0
Cells                               178,530           175,535           178,396
Clock gates                         1,348             4,129             5,899
Delay / hold buffers                1,456 / 1,913     5 / 764           6 / 766
==================================  ================  ================  ================

R18 keeps R17's insertion delay and skew within 0.013 ns and brings the
register clock pins under 0.15 ns at the typical corner, except one ungated
register beside the tile banks (``u_tile_writer.u_tile1_odd.read_pending``,
0.183 ns, which reads 0.232 ns on the current tree). Its latest clock path
at the slow corner is the trunk (0.755 ns), eight tree buffers (2.440 ns)
and one gate (2.716 ns). The smaller clones cost the gate enables: the
5,899 gates took 2,091 buffers on their enable nets in place of 1,456, and
the worst enable is 0.14 ns later than in R17. The worst setup ends of all
three trees are the plane solver's ``moment_chain[0]`` registers (-1.918 ns
on the current tree, -1.494 and -1.518 ns on R17 and R18), followed by gate
enables. The SRAM clock pins, each behind a buffer of its own, slew
0.053 ns at the typical corner, against up to 0.294 ns on the current tree.
Each run took about 14 to 16 minutes for the tree and 42 minutes for global
route at three threads, 30 of them in pin access.

The equivalence check of sign-off proved the netlists of R17 and R18 at
global route equal to the synthesized one, the registers' clocks included,
so the moved gates keep every register's clock. The structure and crossings
checks pass on R18. For R18::

   PASS  equiv        6 of 6 items passed, 107 s
   clocks: 17482 of 17482 registers' clocks and edges proved equal to the
   synthesised netlist
   PASS  structure    7 of 7 items passed, 57 s
   PASS  crossings    8 of 8 items passed, 128 s

4. Not checked
==============

- Detailed routing, extraction and the sign-off timing, clock and
  electrical checks were not run on either tree. The clock-pin slew is an
  estimate from the global routes.
- The equivalence check compares with ``scan_en`` held at 0. Scan flush,
  the four-state reset simulation and the rtl check were not run on either
  tree.
- Hold at global route is not repaired by the flow. The worst ends are SRAM
  data inputs (``u_tile0_even.u_macro/A_DIN[32]`` in R17,
  ``u_seed_queue.u_macro/A_DIN[3]`` in R18 at the fast corner), where the
  SRAM clock leads the flops' mean by 0.17 to 0.2 ns, against the 0.5 ns
  that section 5.6 of the specification plans. The aim of 0.25 ns in
  ``flow/clock_repair.tcl`` was not changed here.
- The flow's stage report times setup with ``scan_en`` free, and the paths
  from it into the gates' test enables read -2.087 ns (R17) and -2.329 ns
  (R18) at global route. The table gives the functional mode, as sign-off
  times it.
- The flow was not run again on the earlier placement, and no tree was
  built with longer buffer spacing or larger tree buffers, which could
  shorten the eight-stage branch.
