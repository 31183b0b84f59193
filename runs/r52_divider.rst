.. ----------------------------------------------------------------------------
.. r52_divider.rst    Divider and moment select timing, layout R52
.. ----------------------------------------------------------------------------

==================================================================
R52 Divider and moment select timing, and their layout
==================================================================

:Commits: RTL of main at eb62fc9 (merged at cc141e0). R52 ran in a clean
          clone of eb62fc9 from an empty build folder.
:LANES: 4
:Threads: 8 (``NUM_CORES=8``), sign-off ``-j 6``
:Stage reached: the base flow, the post-route stage (frozen database) and
                its whole sign-off; the late release's ECO was
                started and not finished

1. Purpose
==========

Both databases of R50, main's RTL after the three mends of
runs/r50_rtl_mends.rst, missed setup at the plane solver's slope dividers
(-0.812 ns frozen, -1.187 ns after the late release's ECO), and the moment
select followed them (-0.458 ns). R52 is the layout of main's RTL once both
paths were rebuilt, with ``make signoff NUM_CORES=8`` in a clean clone.

2. Cause and change
===================

Two causes lay in the RTL, and neither repair at placement or after
routing could reach them, since both set the depth of the logic.

- The centred moment's magnitude w - o was formed from w - o - 1 by a
  51-bit increment after the adder, so two carry chains ran in series
  ahead of the select.
- In the divider step, Yosys's ``opt_share`` moved the select between the
  far and near sums (4r + 2b -+ 3D and -+ D) ahead of their adders, so that
  the chosen sum followed the first sum's carry chain in series. Each adder
  also waited for the remainder's sign through its operand XOR. The worst
  path of R50's frozen database ran through 45 cells.

w - o now has an adder of its own beside w - o - 1, and the step forms each
of its sums for both signs of the remainder and chooses among them by
AND-OR terms, which ``opt_share`` leaves alone. Both functions were proven
equal to the previous ones over all inputs with a Yosys miter and SAT
(``miter -equiv``, ``sat -verify -prove-asserts``); a copy of the step with
one select term wrong, and a moment select with a wrong constant, each
failed the same proof. The figures before and after are given in the
following table.

=====================================================  ===========  ===========
Figure                                                 R50's RTL    R52's RTL
=====================================================  ===========  ===========
one step alone, clock to D, slow corner (ns)           5.795        4.151
one step alone, area with its flops (um2)              11,941       15,178
synthesized netlist, chip area (um2)                   4,488,143    4,518,975
divider endpoints at global placement (ns)             -0.724 to    +0.383 to
                                                       -1.422       +0.948
moment select at global placement (ns)                 -0.752       +2.016
first setup repair after global placement (ns)         -0.818, 115  -0.104, 1
=====================================================  ===========  ===========

The step alone was synthesized as in the flow (Kogge-Stone carry chains,
``flow/abc_map.tcl``'s script, slow-corner Liberty) with registers on its
inputs and outputs. The global placement figures are OpenSTA on each run's
``3_3_place_gp.odb`` with placement parasitics, before any repair, with
``scan_en`` and ``test_mode`` held low. The repair row is the flow's own
table (worst slack and violating endpoints).

In the whole flat netlist ABC still maps the step's adders with ripple
sections (from ``s3_divisor[1]``, about 24 stages), since its area recovery
relaxes every path of a module up to that module's worst one. A trial that
kept the step as a module of its own through ABC and flattened it after
mapping gained 0.25 to 0.45 ns more on the synthesized netlist, but was not
taken, since the flat step already leaves the divider off the worst paths
at placement.

The bench of the function run passed (16 of 16, figure 3,490 cycles,
unchanged) on eb62fc9, and the function run on main at 0f9309b gave
coverage 99.74% of lines and 99.15% of branches and mutants 27 of 30 and
17 of 20 in control logic, with the same six survivors as before.

3. Base flow
============

``git clone /work/main``, ``git checkout eb62fc9``, build folder empty,
``make signoff NUM_CORES=8``. The flow's own figures at each stage are
given in the following table against R50's, with setup in the functional
mode at the slow corner on estimated wires.

=====================  ======================  ======================
Stage                  R52                     R50
=====================  ======================  ======================
synthesis              4.519 mm2 with macros   4.488 mm2 with macros
placement repair       -0.104 ns, 1 endpoint   -0.818 ns, 115
clock tree, setup      -0.925 ns, -238.3 ns    -0.802 ns, -219.9 ns
clock tree, hold       +0.054 ns slow          +0.056 ns slow
global route, setup    -1.465 ns, -617.9 ns    -1.617 ns, -713.5 ns
global route overflow  0                       0
final report, setup    -1.223 ns, -244.1 ns    -1.001 ns, -137.7 ns
final report, hold     -0.352 ns slow          -0.375 ns slow
cells, utilization     181,160, 60.6%          179,291, 60.4%
route DRC              0                       0
=====================  ======================  ======================

The base flow took 2 h 4 min from synthesis to the final report and the
stream-out, on 8 threads beside a 4-thread placement and the function run
of other commits. Detailed routing ended without a violation after the
antenna repair (425 violations, 701 diodes) and a second route. The layout
is in runs/pictures/r52_route.png.

The worst paths of the tree step and of the final report run from a lane's
stage-7 registers into the enables of its own clock gates (``d0_valid``
and ``d0_pixel`` into ``clock_gate_region_*/GATE``, -0.93 ns at the tree,
-1.22 ns at the final report), and at global route into a lane's moment
accumulator (``stage3_wyz[1]`` into ``sum_yz[33]``, -1.46 ns). On sign-off's
extraction of the base layout (OpenSTA with its slow SPEF and the flow's
SDC, test pins held low) the divider's endpoints read +0.019 to +0.483 ns
and the moment select +1.474 ns, while 400 endpoints of the grow engine
miss, by up to 1.83 ns: 301 clock gate enables, the claim arbiter's write
masks (-1.35 ns) and lane registers (-0.95 ns).

4. Post-route stage
===================

The stage started from sign-off's extraction of the base layout at
-1.828 ns (R50: -1.590 ns). On that extraction the divider's endpoints read
+0.019 to +0.483 ns, and the misses were the grow engine's. Its rounds are
given in the following table, with setup and hold in the functional mode on
the stage's own extraction. The stage numbers them 0 to 3.

=====  ====================  =====================  =====  ======
Round  Repair, estimate      Routed and extracted   Cells  Nets
=====  ====================  =====================  =====  ======
start  --                    -1.828 ns, -664.3 ns   --     --
1      +0.101 ns, 0.0 ns     -0.574 ns, -50.9 ns    2,041  4,522
2      +0.069 ns, 0.0 ns     -0.196 ns, -2.3 ns     153    465
3      +0.102 ns, 0.0 ns     -0.068 ns, -1.2 ns     45     164
4      +0.101 ns, 0.0 ns     -0.065 ns, -1.1 ns     4      48
=====  ====================  =====================  =====  ======

The rounds converged, unlike R50's, and stopped at the stage's limit of
three extracted repair rounds at -0.065 ns, with hold at +0.050 ns and no
pin over a slew, load or clock slew limit. The last round found the paths
met on its estimate (+0.101 ns) and changed four cells: on these paths the
estimate reads about 0.17 ns lighter than the extraction, so the repair
stops short of them.

After the first round the worst endpoints were the grow engine's
(``bitmap_read_addr`` -0.57 ns, lane registers -0.51 ns on 83 endpoints,
clock gate enables -0.46 ns on 207, the claim arbiter's write masks
-0.30 ns). The worst path started at a lane's ``d0_pixel[4]``, a drive-1
flop with 100 fF on its output (0.64 ns of slew), launched 0.40 ns later
than it was captured. After the last round the misses are the enables of
about 25 clock gates of one lane, from ``g_lane[3]``'s ``d0_candidate``
(-0.07 to -0.04 ns). The divider's endpoints read +0.139 to +0.505 ns and
the moment select +1.472 ns throughout.

5. Frozen database and its sign-off
===================================

Two antenna rounds ran after the stage's last round, then the fill and the flow's final report of the postroute
variant (182,973 cells, 60.9%; +0.325 ns on the flow's estimate). The
frozen database is in runs/pictures/r52_frozen.png (the flow's final
picture of the postroute variant).

The frozen database's whole sign-off (``signoff run
signoff/haiphong_aoi.toml -D variant=postroute -j 6 --record``, beside the
late release's ECO) gave the following misses::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_grow_engine.u_visited_bitmap.u_visit_even.u_macro/A_ADDR[0] 0.6115 ns (at most 0.5952), u_grow_engine.u_visited_bitmap.u_visit_even.u_macro/A_ADDR[4] 0.5986 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.01876 ns (at least 0), u_grow_engine.g_lane[2].u_grow_lane.d0_valid$_DFFE_PN0P_/Q to clock_gate_region_2095/GATE; 10 of 41970 endpoints miss, by 0.09177 ns in all
   fail hold/func/fast_1p32V_m40C: -0.018028 ns (at least 0), scan_in[25] to u_grow_engine.g_lane[3].u_grow_lane.bitmap_data[0]$_DFFE_PN0N_/SCD; 3 of 41930 endpoints miss, by 0.02793 ns in all

The shift mode repeats the slew and hold items. The run ended SIGNOFF FAIL, 26 passed, failed: slack, electrical. Passed: antenna, bench (16 of 16), clocks (16 of 16), constrained, corners, coverage, crossings, design, DRC, equivalence, exceptions, the gate-level bench (24 of 24), grid, LVS, macros, parasitics, placement, power, SDC, size, structure, routing, IR drop, rtl and mutants. The record check did not apply, no figures went to main's runs/signoff.csv, and the own checks that follow the run did not run.

Setup on sign-off's extraction (-0.019 ns, ten clock gate enables of the
lanes) is 0.046 ns better than the stage's own last extraction
(-0.065 ns). The divider and the moment select are off the misses. The
hold miss is at a scan input into a lane's scan chain, at the fast
corner, by 18 ps; the stage's own hold repair used the flow's estimate and
port constraints and read +0.050 ns. The two SRAM address pins are on the
bitmap's port a, whose nets the antenna rounds after the last extraction
changed, as in R50.

5. Not run or not checked
=========================

- The frozen database misses setup by 0.019 ns, hold by 0.018 ns and two
  SRAM address slews (section 5). No ECO of those misses on the routed
  database was made.
- The late release's ECO of R52 was started beside the frozen sign-off and
  stopped when the session's runs ended, so R52 has no ECO database and no
  ECO sign-off.
- The own checks of R52's frozen database (clock report, reset simulation, scan flush, SRAM access, utilization, ECO readiness) did not run.
- The equivalence of the new divider step and moment select was proven on
  each function alone, with a Yosys miter; the whole plane solver was
  checked by the bench and the function run only.
- The trial with the step kept as a module through ABC was judged on the
  synthesized netlist alone and was not placed.
