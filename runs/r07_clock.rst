.. ----------------------------------------------------------------------------
.. r07_clock.rst    Clock gates cloned by region before the tree
.. ----------------------------------------------------------------------------

================================================
R07 Clock gates cloned by region before the tree
================================================

:Commit: a54ca5a and 5c66796 (flow), on the placed database of e38c3e8
:LANES: 4
:Stage reached: clock tree with timing repair
:Command: ``make -C $FLOW_HOME ... do-4_1_cts do-4_cts`` with NUM_CORES 3
          (a54ca5a) and 2 (5c66796) on copies of the placed database, then
          ``make clock-report CLOCK_SPEF_DIR=`` on the three tree databases

1. Result
=========

Every clock gate is now split before the tree is built, so that each gated
net covers at most 300 um of half-perimeter, and after the build the
branches whose registers arrive early or late are moved to other tree
nets. On the placed block of e38c3e8 this took the latest clock arrival at
the slow corner from 6.93 to 4.27 ns and the skew from 1.85 to 0.79 ns.
The typical and fast corners are now within both limits, and the slow
corner misses both. The baseline is the tree that the flow of e38c3e8
built on the same placed database. The clones alone were built first
(a54ca5a), and the branch moves were added in 5c66796. All clock figures
come from ``make clock-report`` with placement estimates
(``build/clock_tree/*/CORNER.log``).

==================  ============  ============  ============  =======
Clock clk (ns)      e38c3e8 flow  Clones        With moves    Limit
==================  ============  ============  ============  =======
Slow, flops         5.079-6.925   3.494-4.412   3.485-4.274
Slow, SRAM pins     5.362-5.823   3.494-3.701   3.490-3.669
Slow, port regs     5.209-6.925   3.597-4.412   3.560-4.233
Slow, insertion     6.925         4.412         4.274         3.000
Slow, skew          1.846         0.918         0.789         0.600
Typical, insertion  4.850         3.167         2.982         3.000
Typical, skew       1.411         0.710         0.529         0.600
Fast, insertion     3.694         2.456         2.269         3.000
Fast, skew          1.211         0.602         0.422         0.600
==================  ============  ============  ============  =======

The timing and size after the tree, from the flow's stage report
(``reports/.../4_cts_stage.rpt``), are given in the following table.

=========================================  ==================  ==================  ==================
Figure                                     e38c3e8 flow        Clones              With moves
=========================================  ==================  ==================  ==================
Setup WNS / TNS, slow corner (ns)          -0.979 / -73.3      -0.922 / -262.2     -1.030 / -365.6
Hold WNS, slow / fast corner (ns)          -0.926 / -0.724     +0.057 / +0.047     +0.058 / +0.050
Hold endpoints below zero                  186 slow, 368 fast  0                   0
Hold buffers                               666 (RSZ-0064)      2,628               2,176
Clock gates                                280                 1,311               1,311
Clock, delay and trunk buffers             4,238 + 828 + 4     5,911 + 1,550 + 4   5,911 + 1,550 + 4
Dummy clock loads                          1,389               1,189               1,189
Clock cell area, gates aside (um2)         132,957             184,368             184,368
Cells, fill excluded                       177,138             176,949             176,489
Cell area (um2)                            2,645,667           2,697,167           2,692,562
Utilization                                59.3%               60.1%               60.0%
Stage time                                 14.4 min, 8 thr.    17.4 min, 3 thr.    17.2 min, 2 thr.
=========================================  ==================  ==================  ==================

The cell area grows by 46,900 um2 (1.8%), mostly in the 1,031 gate clones
(31,800 um2) and the larger tree. Setup WNS is 17 ps better than R03's
-1.047 ns and 51 ps worse than the baseline's, and TNS is worse. The
worst paths now all end at gate enables, whose clock comes earlier than
the flops':

.. code-block:: text

   u_tile_sequencer.active_buffer/Q -> clock_gate_region_58/GATE    -1.03
   u_tile_sequencer.active_buffer/Q -> _509916_/GATE                -1.03
   u_tile_sequencer.active_buffer/Q -> _510134_/GATE                -1.02

Hold repair ended at +0.058 ns (slow) and +0.050 ns (fast) with 2,176
buffers. That is 1.7 times the 1,251 of R03, and the baseline run stopped
at 666 buffers with 186 endpoints still failing.

2. Cause
========

The worst clock path of the baseline tree, traced on R05's placement at
the slow corner, shows where the time goes:

.. code-block:: text

   clock_trunk_buf_0 .. clock_trunk_buf_3   sg13g2_buf_16      0.20 .. 1.18 ns
   delaybuf_794_clk .. delaybuf_825_clk     32 x sg13g2_buf_8  1.29 .. 4.37 ns
   clkbuf_regs_0_clk .. clkbuf_6_52_0       7 levels           4.48 .. 5.74 ns
   clkbuf_leaf_1_clock_trunk_3_regs         sg13g2_buf_8       6.38 ns

The tree builder puts every clock gate on a tree of its own (its macro
tree, ``CTS-0011 Clock net "clock_trunk_3" for macros has 121 sinks`` on
e38c3e8) and builds a separate tree below each gate's output. Synthesis gives one gate to each enable, so
a gate such as ``u_plane_solver.u_run_gate`` clocks 796 sinks over
952 x 1557 um, and on R05 153 inferred gates sat behind nine of the ten
gates of the RTL. A flop behind two gates then passes two trees as wide as the die.
The builder balances the free registers to those branches with 32 delay
buffers (3.1 ns) ahead of the register tree. The last leaf in the trace
hangs 1,173 um from its branch point on the far side of the west SRAM
column, which adds another 0.64 ns.

3. Fix
======

``flow/clock_gates.tcl`` runs in the trunk hook before the trunk is built.
It bisects the sinks of each gate at the median of the longer side until
each region is at most 300 um in half-perimeter, and adds a clone of the
gate for each region after the first. The clones share the gate's GATE,
CLK and SCE nets and are placed at their sinks' centroid. Gates behind
another gate are split first, so that the outer gate's regions hold their
clones. On e38c3e8 this made 432 clones of 154 inner gates and 599 clones
of 126 outer gates.

Two problems came up on the way and are handled in the hook:

- Without legalization the tree builder disconnected the clock pins of two
  clones, and so the clock of 28 flops, with no message. The hook now
  legalizes the clones before the build, and ``flow/clock_repair.tcl``
  stops with FLW-0935 on any flop or gate whose clock pin is open. On that
  database it stopped as it should:
  ``[ERROR FLW-0935] 2 clock pins are not connected after the tree build``.
- Without a new ``repair_design`` the clone enables were left unbuffered
  across each old gate's region, and setup on R05's placement fell to
  -4.97 ns (``u_tile_sequencer.tile_start -> clock_gate_region_805/GATE``).
  ``repair_design`` after the split found 42 slew and 144 fanout
  violations and inserted 421 buffers.

After the tree, ``flow/clock_repair.tcl`` makes three changes before the
timing repair:

- Clock buffers that hang more than 600 um from their driver move to a
  tree net at most half as far whose driver switches at most 0.1 ns
  earlier (five buffers on e38c3e8).
- Each leaf buffer and each clock gate on the tree whose registers arrive
  on average more than 0.12 ns from the median moves to a tree net within
  300 um whose arrival makes up the difference (204 branches, median
  3.832 ns at the slow corner).
- The SRAM clock pins join the net whose arrival, plus 0.3 ps for each um
  of wire, lies closest to 0.25 ns ahead of the flops' mean. They were
  hung 59 to 394 um away (R03: up to 1,193 um).

The moves took the slow-corner skew from 0.918 to 0.789 ns and the hold
buffers from 2,628 to 2,176, and setup WNS at the gate enables fell by
108 ps.

``make clock-report`` now also fails when a register or macro clock pin is
reached by neither clock. It did so on the scratch database with the two
disconnected clones:
``clock_tree_report: FAIL no clock reaches u_descriptor_table.u_descriptors.u_macro/A_CLK``.

4. Variants
===========

Each variant below was built in a scratch session on R05's placed database
(0bd65e5) with the trunk and the tree builder's settings of the flow, and
measured at the slow corner with placement estimates, before timing
repair. The figures are the flops' clock arrivals in ns.

===========================================  ======  ======  ======  =============
Variant                                      Min     Median  Max     Clock buffers
===========================================  ======  ======  ======  =============
Flow before this change                      5.00    5.54    6.38    4,881
Inner gates removed, flops on the outer one  4.12    4.47    5.20    3,995
Trunk stage every 400 um instead of 800      5.08    5.62    6.47    4,884
Gate tree clustered like registers           4.96    5.58    6.38    4,839
Clones, 300 um regions                       3.63    3.97    4.60    7,274
Clones, 8 sinks in 120 um                    3.59    3.92    4.50    13,981
Clones, 300 um, clock wires as Metal4        3.23    3.55    4.14    7,268
Flow before, clock wires as Metal4           4.69    5.18    6.02    4,893
Clones, 300 um, legalized                    3.48    3.99    4.47    7,215
===========================================  ======  ======  ======  =============

Removing the inner gates stands for mux enables on their 7,341 flops,
which would cost about 133,000 um2 of sg13g2_mux2_1, and gains less than
the clones, so synthesis was left as it was. The clone rows without
legalization count 16,923 to 16,926 flops instead of 16,951, because some
lost their clock (section 3). Clusters of eight sinks doubled the clock
buffers, because the builder puts two levels of buffers
under every gated net, however small. The Metal4 rows use the kit's
Metal4 resistance and capacitance for clock wires (``set_wire_rc -clock
-layer Metal4``) in place of the platform's clock estimate of 2.5 ohm/um.
They only hold if the router keeps clock nets on Metal4 and Metal5, which
the flow does not yet ask for.

5. Open items
=============

At the slow corner the insertion delay limit of 3.0 ns is still missed by
1.27 ns and the skew limit of 0.6 ns by 0.19 ns. The trunk alone takes
1.18 ns from the port to the core's centre (the R05 trace in
section 2), and the builder's binary H-tree adds seven buffer
levels of about 0.2 ns each for the register tree. With gates on a tree
of their own, every gated flop passes a gate and two more buffer levels
below it, and the free registers are delayed to match (1,550 delay
buffers). The next steps are clock routing on Metal4 and Metal5 with
clock estimates to match (0.4 to 0.5 ns in the variants), and a tree
whose upper levels drive up to eight loads instead of two.

The gate enables now hold the worst setup paths at about -1.0 ns, since a
gate is clocked about one gate and two buffer levels ahead of its flops.
The hold buffers (2,176) are 1.7 times those of R03.

6. Not checked
==============

All figures rest on placement estimates of the wires. Routing, extraction
and the sign-off timing and clock checks were not run on this tree. The
clones are logically the gate they copy, but the equivalence check was not
run on the new netlist. Setup repair was held to 300 moves as before. The
variants in section 4 were built without the branch moves and without the
new ``repair_design``.
