.. ----------------------------------------------------------------------------
.. r50_rtl_mends.rst    RTL mends after R48 and their first layout (R50)
.. ----------------------------------------------------------------------------

==================================================================
R50 RTL mends after R48 and their first layout
==================================================================

:Commits: RTL of main at 42b87d0. R50 ran in a clean clone of fa0fb84
          (branch ``r50-layout``), whose files equal 42b87d0's but for
          one assertion in ``csr_block`` (no cell) and the R48 record.
:LANES: 4
:Threads: 8 (``NUM_CORES=8``), sign-off ``-j 6``
:Stage reached: the base flow's final report and stream-out, the whole
                sign-off of the base layout, and the post-route stage's
                first round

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

3. Attempt 1 at long one-pixel-wide regions
===========================================

A lane grows one region at a time, and a region one pixel wide gives it
one pop per grow loop, so the grow phase follows the longest walks that
the lanes are given. The attempt gave each lane three region contexts
(slot, seed, window and band), tagged every frontier entry and stage with
its context, kept the moment sums of each context on shared products
behind an eight-entry input FIFO, let a pixel with one neighbor left
prefetch the words two steps on, and gave a lane at most one region wider
than one pixel. It is kept as runs/patches/lane_contexts.patch (branch
``thin-regions`` at 1c8af2a, on 7a09cec), and its intervals against
7a09cec's follow.

==========================  ==============  ==============
Tile interval (cycles)      7a09cec         Attempt 1
==========================  ==============  ==============
thin, L = 32                4,279           3,184
thin, L = 48                5,205           3,357
thin, L = 56                5,612           3,495
path, 2,043 pixels          14,186          14,182
workload run figure         3,490           3,243
==========================  ==============  ==============

The figures are the ``thin``, ``path`` and ``workload`` runs of main's
testbench and cases, built on each RTL.

It met the line-pad tiles but not the outline. The lanes grew from 7,432
to 11,372 flops and the block from 156,487 to 186,106 cells by unit
(``make synth-count``, 18.9%), the floorplan at the fixed outline read 60%
utilization against 53%, and at 141ba24 the scan stitch failed on a chain
of 717 flops. The setup repair after global placement started from
-1.569 ns at the lanes' tile-cache requests. The locked die area allows no
larger outline, so the attempt is not on main. The path is not helped by
any lane scheme, since each of its pixels is found one grow loop after the
one before it, and 2,043 loops of even 2 cycles take 4,086. No second or
third attempt has been made.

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

Its second round was running when this record was written.

5. Not run or not checked
=========================

- R50's post-route stage was in its second round when this record was
  written. The frozen database, the late release's ECO, both whole
  sign-offs with ``--record`` and the own checks on a final database
  (clock report, scan flush, four-state reset simulation on the final
  netlist, utilization, SRAM access, ECO readiness) have not run on main's
  RTL. No database of main's RTL is signed off.
- The base layout's sign-off is no sign-off of a frozen database: the
  post-route stage repairs on sign-off's extraction, and the figures
  recorded in runs/signoff.csv are R48's frozen database's.
- The thin and path tiles stay listed misses. Attempts 2 and 3 at them
  have not been made, and attempt 1 was taken no further than the setup
  repair after global placement.
- The grow share at three and five lanes was measured on 7a09cec only.
- The rescan's bound is on its passes, not a hard bound on cycles, and no
  queue depth is proven for the tiles of the throughput class. A drop there
  would cost time, never a pixel.
- Review row S12 (the acknowledge's return after ``rst_n`` is released) has
  no change.
- Survivor 7 of the function run is equivalent only for windows with
  x0 <= x1. The internal bench checks that premise on every rescanned
  window, and the sign-off bench cannot kill the mutant.
