.. ----------------------------------------------------------------------------
.. r50_rtl_mends.rst    RTL mends after R48 and their first layout (R50)
.. ----------------------------------------------------------------------------

==================================================================
R50 RTL mends after R48 and their first layout
==================================================================

:Commits: RTL of main at 42b87d0. R50 ran in a clean clone of fa0fb84
          (branch ``r50-layout``), whose files equal 42b87d0's but for
          one assertion in ``csr_block`` (no cell) and the R48 record,
          with 5d9e6c2's sign-off configurations picked on from the
          post-route stage's second round (fae6193). Attempt 3 of
          section 3 was on main from b95679e to 3edd440.
:LANES: 4
:Threads: 8 (``NUM_CORES=8``), sign-off ``-j 6``
:Stage reached: the base flow, the whole sign-off of the base layout,
                the post-route stage (frozen database), the late
                release's ECO in two rounds (ECO database), and both
                databases' whole sign-offs and own checks

1. Purpose
==========

Four defects of the RTL were reported against 7a09cec, each with its
input, its outcome and its cause. Three are mended on main and the fourth
is open. Every database laid out so far (R31, R33, R45 and R48) is of the RTL
before these mends, so R50 starts a layout of main's RTL with
``make signoff`` from an empty build folder.

2. Defects and mends
====================

The defects, the mends and the tests that show them are given in the
following table. Each test fails on 7a09cec and passes on main.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Defect
     - Mend
     - Test, 7a09cec against main
   * - A descriptor write that the core had done just before ``rst_n``
       ended ERROR
     - ``csr_block`` decides completion from one flop, cut by a flop that
       the asynchronous reset clears; the bridge's acknowledge toggle and
       busy flag keep no core reset, and the ``hclk`` half refuses a
       waiting transfer only at the third low sample of the core's level
     - ``reset_write`` (31 points of ``rst_n`` from three to seven
       ``hclk`` periods after the address phase, in the ``reset_sweep``
       run): 13 points ERROR with the new word, against 0 (23 OKAY at
       ``hclk`` edges 1 to 3 of the assertion, 8 ERROR with the old word)
   * - ``rst_n`` could change the descriptor macro's pins between ``clk``
       edges
     - every flop in the cone of A_MEN, A_WEN, A_ADDR, A_DIN and A_BM is
       on ``core_sync_rst_n``, which two ``clk`` flops sample on both
       edges (``csr_block``, ``descriptor_table``, ``tile_sequencer`` and
       the descriptor requests of ``region_dispatch``,
       ``region_rescan``, ``pad_test`` and ``refine_scanner``)
     - ``make check-reset-macro``: 23 registers reach the pins through
       logic, against none
   * - A spill into the full seed queue left a large legal region
       incomplete
     - ``region_rescan`` marks the slot of a dropped spill and rescans
       its window before the grow phase ends, pass after pass until a
       pass drops nothing; ERRORS[2] and verdict bit 14 read 0
     - ``largebody`` and ``overflow`` cases in the ``spill`` run: 60 x 60,
       64 x 62 and 64 x 63 bodies with bit 14 and ERRORS 0x4, against
       exact records in 4,169 to 4,649 grow cycles with one pass each
   * - Tiles of long one-pixel-wide regions miss 3,600 cycles
     - open (section 3)
     - ``thin`` and ``path`` runs, listed misses: 4,279 to 5,612 and
       14,186 cycles on both

The rescan costs no cycle on a tile without a drop. Eleven of the twelve
bench runs print the same cycle counts on main as on 7a09cec, and the
workload run's figure stays 3,490 cycles. The sampled reset releases the
registers two ``clk`` edges after the rest of the domain, which the
bridge's in-reset level covers, since it reaches the ``hclk`` half only
after two ``hclk`` edges (interface specification, section 6.1).

The function run of main's RTL (``signoff run signoff/haiphong_aoi.toml
--only lock,design,bench,mutants,coverage -j 6``, cade0c4) passed: bench
16 of 16, coverage 99.74% of lines and 99.16% of branches, mutants 27 of
30 and 17 of 20 in control logic. Its survivors are listed in the README.
CI (``.ci/run`` on a clean clone of 250638a, empty HOME) passed in 515 s.

3. Attempts at long one-pixel-wide regions
==========================================

A lane grows one region at a time, and a region one pixel wide gives it
one pop per grow loop, so the grow phase follows the longest walks that
the lanes are given. Three attempts were made, each on a branch of its
own, and each was measured with main's testbench and cases built on its
RTL. Their intervals and sizes are given in the following table. The
thin run sends L = 32, 48, 56, 32 and 48, and the intervals of its last
three tiles are sustained. Attempt 1 was measured against 7a09cec, whose
thin, path and workload figures equal d84c948's.

=============================  ========  ==========  ==========  ==========  ==========
Figure                         d84c948   Attempt 1   Attempt 2   Attempt 3   Attempt 4
=============================  ========  ==========  ==========  ==========  ==========
thin, L = 32 (cycles)          4,279     3,184       2,341       2,880       2,856 to
                                                                             2,904 (c)
thin, L = 48 (cycles)          5,205     3,357       4,058       3,541       3,496 to
                                                                             3,517 (c)
thin, L = 56 (cycles)          5,612     3,495       3,653       3,797       3,798 to
                                                                             3,819
path, 2,043 pixels (cycles)    14,186    14,182      12,782      14,157      14,157
workload run figure (cycles)   3,490     3,243       2,504       2,940       3,517 (c)
size at synthesis              --        +18.9% (a)  +0.85% (b)  +0.99% (b)  +1.16% (b)
=============================  ========  ==========  ==========  ==========  ==========

(a) cells by unit (``make synth-count``) against 7a09cec. (b) chip area at
synthesis against d84c948's 4,494,336 um2, as a share of its standard-cell
part (about 3.278 mm2). The outline's 53% starting utilization, within one
point, leaves about 1.3% of standard-cell area. (c) attempt 4 carries
attempt 3's integration, whose workload run holds the L = 32 and 48 tiles
(``thinlines``), so its thin run holds L = 56 tiles only.

Attempt 1 (runs/patches/lane_contexts.patch, branch ``thin-regions`` at
1c8af2a, on 7a09cec) gave each lane three region contexts (slot, seed,
window and band), tagged every frontier entry and stage with its context,
kept the moment sums of each context on shared products behind an
eight-entry input FIFO, let a pixel with one neighbor left prefetch the
words two steps on, and gave a lane at most one region wider than one
pixel. It met the line-pad tiles but not the outline. The lanes grew from
7,432 to 11,372 flops and the block from 156,487 to 186,106 cells by unit,
the floorplan at the fixed outline read 60% utilization against 53%, and
at 141ba24 the scan stitch failed on a chain of 717 flops. The setup repair
after global placement started from -1.569 ns at the lanes' tile-cache
requests.

Attempt 2 (runs/patches/tile_overlap.patch, branch ``tile-att2`` at
b712b02) lets the next tile grow while this tile refines. The tile
sequencer has a grow stage and a refine stage, each with its own page,
tile buffer, bitmap half and component count, the record store keeps one
set of written flags per half and the pixel count in word 0 or word 5, a
flush of the growing tile waits while the refining tile's pass 1 has still
to read its slot, and a half is cleared after its tile's last pass-3 scan.
The floorplan of its netlist reads 53.6%. The L = 56 tile misses because
its grow phase alone takes 3,523 cycles. The L = 48 tile that follows an
L = 32 tile misses at the descriptor pages: tile n + 2 uses the page of
tile n, which software can write only after tile n has released it, so
two consecutive intervals last at least the page reload (about 1,170
cycles in the testbench), the grow phase and the refine phase of tile
n + 2 (2,341 and 4,058 cycles).

Attempt 3 (runs/patches/refine_beside_grow.patch, branch ``tile-att3`` at
9e42e9c and ``refine-beside-grow`` at db2e4fe) refines each region as soon
as its grow has ended, beside the grow phase of the same tile. The grow
engine counts, in slot order, the regions whose grow has ended (dispatched,
no lane or moment unit holding it, the queue, head buffer and refills
empty and no rescan pending), the refine scanner's pass-1 reads and probes
wait for that count, the scanner takes a tile bank only in a cycle in which
no lane asks for it and each bank reads one word ahead, and the bitmap
reads of refine use port a when no candidate lies in that bank. It brings
the L = 32 and L = 48 tiles within 3,600 cycles. The L = 56 tile misses
because its grow phase takes 3,454 cycles and its last regions then need
about 340 cycles of scans and three serial solves. A variant with two words
buffered a bank gave 3,823, 3,508 and 2,847 cycles for 1.76% of area.

The path is not helped by any of them, since each of its pixels is found
one grow loop after the one before it, and 2,043 loops of even 2 cycles
take 4,086. Attempts 2 and 3 together would cost about 1.84% of area,
over what the outline leaves, and were not built together.

Attempt 3 was merged into main as b95679e, after a review that found no
error in the RTL and added internal-bench checks of grown regions and
shared ports. On that commit the thin run held five L = 56 tiles (3,809 to
3,811 cycles), the L = 32 and 48 tiles were the ``thinlines`` tiles of the
workload run (figure 3,517 cycles), and CI's floorplan check read 53.7%.
Its layout R51 (``make cts NUM_CORES=8`` in a clean clone of 12049ee) was
stopped in the placement step, whose first setup repair after global
placement ended as follows, against R50's at the same step::

   R51  final |  25 | 322 | 228 | 0 | 115 | +0.1% | -2.794 | -254.8 | -926.5 | 720 | u_grow_engine.g_lane[1].u_grow_lane.group_count[0]$_DFF_PN0_/D
   R50  final |   8 | 213 | 252 | 0 | 165 | +0.1% | -0.818 |  -38.3 |  -38.8 | 115 | u_refine_engine.u_plane_solver.moment_chain[0][50]$_DFFE_PP_/D

The worst path of R51's global placement (OpenSTA, placement parasitics,
``scan_en`` and ``test_mode`` held low) starts at the refine scanner's
``issue_entry`` register and runs through the scanner's issue logic and the
grow engine's port choice into the claim arbiter's ``write_b_mask`` at
-3.02 ns, and the lanes' ``group_count`` and ``group_mask`` follow at
-2.7 to -2.9 ns. The attempt decides a refine bitmap read on port b in the
same cycle as the claims that it keeps off that port, so the scanner's
issue logic joins the cross-lane loop. It was taken back out at 3edd440
and is kept as runs/patches/refine_beside_grow.patch.

Attempt 4 (runs/patches/refine_ahead.patch, branch ``refine-ahead`` at
e9df1a9, on 213e4d8) is attempt 3 with each refine read on bitmap port b
announced a cycle ahead. The scanner registers the banks and the word that
it will read next (9 flops), the claim arbiter keeps port-b claims off a
bank from that register alone, and the scanner reads port b only for the
announced word when no lane asks for the bank and no candidate lies in the
word. An assertion checks that no port-b read goes without its
announcement, and it fired in the workload run on a copy with the word
match removed. On the synthesized netlist and after the placement repair
no path runs from the scanner's issue logic into the arbiter or the
lanes, and the first setup repair after global placement ended as
follows::

   Attempt 4  final |   3 | 245 | 164 | 0 |  79 | +0.1% | -0.715 |  -28.7 |  -10.6 |  60 | u_refine_engine.u_plane_solver.s5_quotient_c\[0\]$_DFF_P_/D

Its worst endpoints are the plane solver's of 213e4d8 (``s5_quotient_c[0]``,
``moment_chain[0]``, ``s4_remainder_c[23]``), which main has since rebuilt
(runs/r52_divider.rst). Its intervals are attempt 3's within a few cycles,
so the L = 56 tiles and the path still miss. The function run on it passed
(bench 16 of 16, coverage 99.65% of lines and 99.27% of branches, mutants
28 of 30 and 17 of 20), its floorplan read 53.8%, and ``test=budget`` stays
a listed miss. Its mutant run left survivor 94 (``moment_unit.sv``, line
236), which attempt 3's run proved equivalent and whose proof ran out of
time here. In the workload run's grow phases 5.2% of the bank-cycles keep
claims off port b for an announcement that no refine read then uses. Its branch raises four phase ceilings of the workload run
(after the grow phase, 548 to 555, 699 to 716 and 853 to 883 cycles, and
one line-pad interval 2,940 to 2,946) above the table of specification
section 2.2, which was not changed. Its 1.16% and the rebuilt divider's
0.94% together exceed the outline's 1.3%, so it is not on main. An
announcement of two words, chosen before the port choice, took the issue
decision off the scanner's own near-critical path (``issue_entry`` into
``bitmap_target``, +0.009 ns after the placement repair) but needed 1.58%
of area alone, and was not placed.

4. R50
======

``git clone /work/main``, ``git checkout fa0fb84``, build folder empty,
``make signoff NUM_CORES=8``. The following table gives the flow's own
figures at each stage against R31's (release 1.0, the same flow on the
frozen RTL), with setup in the functional mode at the slow corner on
estimated wires.

=====================  ======================  ======================
Stage                  R50 (main's RTL)        R31 (release 1.0)
=====================  ======================  ======================
synthesis              4.490 mm2 with macros   --
floorplan              53.3% utilization       --
clock tree, setup      -0.802 ns, -219.9 ns    -0.276 ns, -29.7 ns
clock tree, hold       +0.056 ns slow          +0.052 ns slow
global route, setup    -1.617 ns, -713.5 ns    -1.603 ns, -347.3 ns
global route overflow  0                       0
final report, setup    -1.001 ns, -137.7 ns    -0.454 ns, -34.4 ns
final report, hold     -0.375 ns slow          -0.285 ns slow
cells, utilization     179,291, 60.4%          --
route DRC              0                       0
=====================  ======================  ======================

The base flow took 1 h 37 min from synthesis to the final report and the
stream-out. Global routing ended without overflow and detailed routing
without a violation, after the antenna repair (475 violations, 775 diodes)
and a second route. The layout is in runs/pictures/r50_route.png.

The final report's worst functional paths run from a lane's stage-7
registers into the enables of the clock gates of its own registers, as in
R49's base layout::

   u_grow_engine.g_lane[1].u_grow_lane.d0_pixel[3]$_DFFE_PN0P_/Q   clock_gate_region_2079/GATE   -1.00
   u_grow_engine.g_lane[1].u_grow_lane.d0_pixel[3]$_DFFE_PN0P_/Q   clock_gate_region_2086/GATE   -1.00

At the tree step the worst paths were the plane solver's divider
(``s3_remainder_c[24]`` into ``s4_bits_c[0]``, -0.80 ns) and the same clock
gate enables (-0.79 ns). None of the mended units is on them. The sampled
reset adds recovery paths from ``u_core_reset`` into the flops of
``region_dispatch`` and the other units on it, with +3.47 ns or more at the
tree step. Setup on the estimate is 0.55 ns worse than R31's at the same
stage, and the post-route stage repairs on sign-off's extraction, so the
base figures alone do not decide the frozen database.

The whole sign-off of the base layout (``signoff run
signoff/haiphong_aoi.toml -D variant=base -j 6``, 51 min, beside the
post-route stage) ended as follows::

   SIGNOFF FAIL haiphong_aoi (not signed off): 23 passed; failed: structure, antenna, slack, clocks, electrical, record
   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tdata[14]
   fail nets: 22 nets break an antenna rule: net75564 on Metal3 at fanout75566/A (ratio 336.31, at most 200.00), ...
   fail setup/func/slow_1p08V_125C: -1.5899 ns (at least 0), u_grow_engine.g_lane[1].u_grow_lane.d0_pixel[3]$_DFFE_PN0P_/Q to clock_gate_region_2079/GATE; 1378 of 41986 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.36635 ns (at least 0), u_refine_engine.u_record_store.sum_word[27]$_DFFE_PN0P_/Q to u_refine_engine.u_record_store.u_record_lo.u_macro/A_DIN[27]; 67 of 41946 endpoints miss
   fail slew/func/slow_1p08V_125C: 30 pins over; worst u_refine_engine.u_record_store.u_record_lo.u_macro/A_ADDR[7] 1.102 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 249.73 ps (at most 150), u_tile_writer.u_tile1_even.read_pending$_DFF_P_/CLK; 5 of 17718 pins over

DRC, LVS, routing, the gate-level bench (24 of 24 on both netlists),
equivalence, rtl, crossings, placement, grid, macros, IR drop and power
(102.5 mW) passed. Verdict bit 14 is now a constant 0 and is listed with
bit 15 in both sign-off configurations. The other misses are those that
the post-route stage repairs on the frozen database (runs/r45_weak_drivers.rst);
the record check compares with R48's frozen figures.

The post-route stage started from sign-off's extraction of the base layout
at -1.590 ns (R45 from R31's: -0.463 ns). Its first round's repair read
-0.728 ns and, after the route of the changed nets, -0.645 ns on its own
estimate, with hold repaired to +0.051 ns::

   POST-ROUTE start          setup WNS  -1.590 ns  TNS    -560.3 ns  hold WNS  -0.366 ns (func)
   POST-ROUTE repair_setup   setup WNS  -0.728 ns  TNS     -14.1 ns  hold WNS  -0.366 ns (func)
   POST-ROUTE repair_hold    setup WNS  -0.728 ns  TNS     -14.1 ns  hold WNS   0.051 ns (func)
   POST-ROUTE routed         setup WNS  -0.645 ns  TNS     -19.1 ns  hold WNS  -0.084 ns (func)

The session that ran the stage ended while the extraction of the second
round was running. The round's routed database had been written. In the
next session that extraction was run with the stage's own script
(``post_route_extract.tcl``) on that database, its two corner copies were
made as the stage makes them, and the checkpoint file was written with the
stage's key and round, so that ``make signoff`` resumed after it. The
change of 5d9e6c2 to the sign-off configurations was picked onto the clone
first (branch ``r50-layout`` at fae6193). It made the base extraction run
again, and the stage took its checkpoint, so the new SPEF differed from the
earlier one only in its date.

The stage's rounds are given in the following table, with setup and hold
in the functional mode on the stage's own extraction. The stage numbers
them 0 to 3.

=====  ====================  =====================  =====  ======
Round  Repair, estimate      Routed and extracted   Cells  Nets
=====  ====================  =====================  =====  ======
start  --                    -1.590 ns, -560.3 ns   --     --
1      -0.728 ns, -14.1 ns   -0.645 ns, -19.1 ns    --     --
2      -0.729 ns, -14.8 ns   -0.795 ns, -14.3 ns    203    634
3      -0.715 ns, -15.0 ns   -0.591 ns, -13.8 ns    108    290
4      -0.542 ns, -5.1 ns    -0.812 ns, -21.9 ns    77     376
=====  ====================  =====================  =====  ======

The rounds did not converge. Each repair gained 0.1 to 0.3 ns on the
estimate, and the route of the changed nets then lost as much or more, so
the stage stopped after its last round at -0.812 ns, with hold at
+0.047 ns. Three antenna rounds and the fill followed.

From the second round on, the worst endpoints are the plane solver's slope
dividers. The twelve worst functional endpoints of the last round's
database (OpenSTA on the checkpoint with the stage's slow SPEF and the
flow's SDC, ``scan_en`` and ``test_mode`` held low) are all divider
registers (``s4_bits_c[0]`` -0.81 ns, ``s4_remainder_c[23]`` -0.73 ns,
``s4_remainder_b[23]`` -0.69 ns, ``s3_remainder_b[23]`` -0.63 ns). The
worst runs from ``s3_remainder_c[24]`` through 45 cells into
``s4_bits_c[0]``::

   u_refine_engine.u_plane_solver.s3_remainder_c[24]$_DFFE_PP_/Q    3.173
   u_refine_engine.u_plane_solver.s4_bits_c[0]$_DFF_P_/D           11.481
   data required time                                              10.669
   slack (VIOLATED)                                                -0.812

In the synthesized netlist of d84c948 the same path arrives at 9.08 ns
with ideal clocks and no wires (-0.586 ns). A copy of the divider step on
its own has 18 levels of generic gates after the Kogge-Stone carry map and
30 to 35 cells after ABC (5.8 ns at the slow corner). Writing the step's
select as an AND-OR gave 5.2 ns on its own, but -0.657 ns on that path in
the whole netlist (branch ``divider-select``, not on main), so it was not
taken further.

The frozen database's whole sign-off (``signoff run signoff/haiphong_aoi.toml
-D variant=postroute -j 6 --record``, 50 min, beside the ECO) ended as
follows::

   SIGNOFF FAIL haiphong_aoi (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_grow_engine.u_visited_bitmap.u_visit_even.u_macro/B_ADDR[2] 0.632 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.81186 ns (at least 0), u_refine_engine.u_plane_solver.s3_remainder_c[24]$_DFFE_PP_/Q to u_refine_engine.u_plane_solver.s4_bits_c[0]$_DFF_P_/D; 57 of 41986 endpoints miss, by 21.93 ns in all
   fail slew/func/typ_1p20V_25C: 151.83 ps (at most 150), u_refine_engine.u_record_store.u_record_hi.b_read_pending$_DFF_P_/CLK; 1 of 17718 pins over

DRC, LVS, antenna, routing, the gate-level bench (24 of 24), equivalence,
rtl, structure, crossings, placement, grid, macros, IR drop, power, bench
(16 of 16), coverage and mutants passed. Sign-off's setup equals the
stage's own last extraction (-0.812 ns). The slew miss is on a net that
the antenna rounds after the last extraction changed, and the clock pin is
the one that the first round buffered at 303 ps. The figures that
``--record`` wrote to the clone's runs/signoff.csv are given below. Main's
runs/signoff.csv keeps R48's, the last frozen database that passed its
timing checks.

=====================  ===============  ===============
Figure                 R48 (frozen)     R50 (frozen)
=====================  ===============  ===============
setup_slack_ns         +0.009858        -0.811861
hold_slack_ns          +0.044824        +0.045373
power_mw               100.489          102.851
cell_area_um2          2.75465e+06      2.78486e+06
synth_cells            278,427          279,897
wire_length_um         1.05225e+07      1.07642e+07
=====================  ===============  ===============

Its own clock report (``make clock-report`` on sign-off's extraction)
fails at the slow and typical corners::

   clock clk, corner slow_1p08V_125C
     flops               17616   min  2.402   mean  2.753   max  3.271 ns
     macro clock pins       15   min  2.464   mean  2.656   max  2.891 ns
     port registers        189   min  2.443   mean  2.772   max  3.094 ns
     insertion delay     3.271 ns   limit 3.000   FAIL
     skew                0.869 ns   limit 0.600   FAIL
   clock clk, corner typ_1p20V_25C
     skew                0.602 ns   limit 0.600   FAIL

The other own checks on the frozen database passed or stood as listed:
the four-state reset simulation of the final netlist (407 ``clk`` and 212
``hclk`` cycles checked), every one of 32 scan chains flushed, every
connected SRAM pin reached by a wire, utilization 53.3% at the floorplan
and 60.6% final, and the bridge's reset-race runs (147 of 147 clean, and the 18 listed races of the limit run). ECO readiness
read -1.308 ns on the kit's wire load and -1.721 ns with the late release's
(819 endpoints) on estimated wires, the listed miss ``eco_late_release_wns``.

The routed frozen database is in runs/pictures/r50_frozen.png (the flow's
final picture of the postroute variant).

The late release's ECO (``make eco``, three rounds) started beside the
frozen sign-off, from sign-off's extraction of the frozen database under
the release's rules::

   ECO start         func setup  -1.168 ns TNS   -198.9 ns hold   0.026 ns
   ECO repair_setup  func setup  -1.110 ns TNS    -37.7 ns hold   0.026 ns

Its first round added, resized or moved 1,020 cells (0.56%) and routed
3,197 nets again, and sign-off's extraction of its result read -1.100 ns.
The second round's repair read -1.113 ns on its estimate, changed 243 cells
and routed 918 nets. The ``make signoff`` was stopped in the first
extraction of the third round, so that the ECO sign-off could end within
the session, and ``make signoff-eco ECO_ROUNDS=2 NUM_CORES=8`` took the
second round's files as the ECO database and ran its whole sign-off and
own checks (56 min)::

   SIGNOFF OPEN haiphong_aoi_eco (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -1.1871 ns (at least 0), u_refine_engine.u_plane_solver.s3_remainder_c[24]$_DFFE_PP_/Q to u_refine_engine.u_plane_solver.s4_bits_c[0]$_DFF_P_/D; 120 of 41986 endpoints miss, by 50.1 ns in all

Slack stands open under the pending row ``haiphong_aoi_eco:slack``.
Electrical, clocks, DRC, LVS, antenna, the gate-level bench, equivalence,
the frozen outline, pins and logic, IR drop and power (104.9 mW) passed.
``make eco-check`` counted 1,272 changed standard cells (0.703% of the
frozen ones, limit 8%), no banned instance and no moved macro. The own
checks on the ECO database gave the four-state reset simulation PASS,
utilization 60.8% final, every connected SRAM pin reached, every one of 32 scan chains flushed, and the
clock report FAIL at 3.596 ns of insertion delay and 1.113 ns of skew at
the slow corner and 0.760 ns of skew at the typical one.

5. Not run or not checked
=========================

- Neither of R50's databases passes sign-off, so no layout of main's RTL is
  signed off. R51 was stopped in its placement step.
- R50's post-route stage did not converge. Its second round's checkpoint
  was rebuilt by hand after the session that ran it ended (section 4).
  The divider's depth after ABC was looked at on a copy of one step only.
- The thin tile with line pads of 56 pixels and the path tile stay listed
  misses. Attempts 2 and 3 were not built together. Attempt 2 had no
  mutant, coverage or gate-level run and was not placed. Attempt 3 was
  placed once (R51) and not routed.
- The grow share at three and five lanes was measured on 7a09cec only.
- The rescan's bound is on its passes, not a hard bound on cycles, and no
  queue depth is proven for the tiles of the throughput class. A drop there
  would cost time, never a pixel. The rescan term of the grown-count rule
  is never exercised (review row S15).
- Review row S12 (the acknowledge's return after ``rst_n`` is released) has
  no change.
- Survivor 7 of the function run is equivalent only for windows with
  x0 <= x1. The internal bench checks that premise on every rescanned
  window, and the sign-off bench cannot kill the mutant.
