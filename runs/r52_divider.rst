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
:Stage reached: the base flow and the post-route stage's first round; the
                later rounds, the frozen database, the ECO and the
                sign-offs are not in this record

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
-1.828 ns (R50: -1.590 ns). Its first repair read +0.101 ns on the
estimate, with hold at +0.050 ns, and lost that in the route of its
changed nets::

   POST-ROUTE start          setup WNS  -1.828 ns  TNS    -664.3 ns  hold WNS  -0.346 ns (func)
   POST-ROUTE repair_hold    setup WNS   0.101 ns  TNS       0.0 ns  hold WNS   0.050 ns (func)
   POST-ROUTE repair cells: 2041 new, resized or moved, 0 removed, of 181170 before
   POST-ROUTE nets: 4522 nets routed again
   POST-ROUTE routed         setup WNS  -0.574 ns  TNS     -50.9 ns  hold WNS   0.048 ns (func)

On that extraction the worst endpoints are the grow engine's
(``bitmap_read_addr`` -0.57 ns, lane registers -0.51 ns on 83 endpoints,
clock gate enables -0.46 ns on 207, the claim arbiter's write masks
-0.30 ns), and the divider's read +0.139 to +0.505 ns. The worst path
starts at a lane's ``d0_pixel[4]``, a drive-1 flop with 100 fF on its
output (0.64 ns of slew), and is launched 0.40 ns later than it is
captured.

5. Not run or not checked
=========================

- The post-route stage's later rounds, the frozen database's sign-off, the
  late release's ECO and the ECO database's sign-off of R52 are not in this
  record.
- The equivalence of the new divider step and moment select was proven on
  each function alone, with a Yosys miter; the whole plane solver was
  checked by the bench and the function run only.
- The trial with the step kept as a module through ABC was judged on the
  synthesized netlist alone and was not placed.
