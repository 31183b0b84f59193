.. ----------------------------------------------------------------------------
.. r54_diodes.rst    Antenna diodes at the SRAMs, layout R54
.. ----------------------------------------------------------------------------

==================================================================
R54 Antenna diodes at the SRAM pins
==================================================================

:Commits: flow of 31229c2 (``flow/pre_route.tcl``,
          ``flow/macro_diodes.tcl``, ``make antenna-strict``), main's RTL
          unchanged since R52
:LANES: 4
:Threads: 8 (``NUM_CORES=8``); ``make antenna-strict`` 6 threads
:Command: ``make cts NUM_CORES=8`` and ``make post-route NUM_CORES=8``
          from an empty build folder, then ``make antenna-strict
          FINAL_VARIANT=base``, ``postroute`` and ``mend_1``, ``make mend
          NUM_CORES=8``, and ``signoff run signoff/haiphong_aoi.toml
          --only antenna -D variant=mend``
:Stage reached: the base layout, the post-route stage and ``make mend``'s
                two rounds (the frozen database), judged by ``make
                antenna-strict`` (base, post-route, first round) and by
                signoff's antenna item alone (frozen database, FAIL); no
                whole sign-off, and no ECO

1. Purpose
==========

R53's frozen and ECO databases pass signoff's antenna item, which runs
OpenROAD's ``check_antennas``. Their GDS break the kit's cumulative antenna
ratio on two nets into an SRAM, read by the kit's antenna deck in a
stricter form that counts a driver or a diode only from the metal that
joins it:

- ``u_visit_odd`` ``B_ADDR[6]`` (net ``net57542``): 266 on Metal4 against
  200;
- ``u_visit_odd`` ``B_ADDR[0]`` (net ``net57617``): 233 on Metal4 against
  200.

OpenROAD sees neither the wire inside an SRAM nor the gates behind its
pins, so its repair gave these nets no diode, and a new route moves such
faults to other nets. R54 puts a diode beside every SRAM input and every
gate that an SRAM output drives, before global route, and adds
``make antenna-strict`` as the check that stands in for signoff's item
there (specification, section 5.3; pending row ``antenna_inside_macros``).
R53's databases were not at hand on this machine and were not checked
again.

2. Diodes
=========

The hook before global route (``flow/pre_route.tcl``) found 2,586 signal
inputs on the ten SRAMs and 426 gate inputs driven by SRAM outputs, and
added 3,012 ``sg13g2_antennanp``, legalized with every other cell locked
(max displacement 145.9 um). Each diode names its pin, and the post-route
stage added one wherever a repair had left a pin without its own: 145 in
its first round and 6 in its second, 151 in all (their pins' first diodes
stay on the nets that the new buffers split off), so the post-route result
holds 3,163 of these diodes and every pin has its own.

Where a pin row is crowded, the diodes end further from their pins. On the
post-route result 90 of the SRAM inputs' diodes lie more than 50 um from
their pins, the furthest 144.0 um (``u_visit_even`` ``A_BM[0]``, at the
macro's west end, where the channel's placement blockage leaves three rows
below its halo and the clock tree's and capture registers' cells fill
them), and 3 of the gates' diodes more than 25 um, the furthest 37.9 um
(``u_seed_queue`` ``b_rdata[16]``).

3. Base flow
============

The base flow reproduced R52 up to the clock tree exactly (setup
-0.925 ns, -238.3 ns; hold +0.054 ns slow), since only the route stage
changed. It took 1 h 53 min from synthesis to the stream-out on 8 threads,
66 minutes of it in the route stage.

=====================  ======================  ======================
Stage                  R54                     R52
=====================  ======================  ======================
clock tree, setup      -0.925 ns, -238.3 ns    -0.925 ns, -238.3 ns
global route, setup    -1.516 ns, -643.8 ns    -1.465 ns, -617.9 ns
global route overflow  0                       0
final report, setup    -1.148 ns, -200.4 ns    -1.223 ns, -244.1 ns
final report, hold     -0.379 ns slow          -0.352 ns slow
route DRC              0                       0
=====================  ======================  ======================

Detailed routing ended without a violation, the flow's one round of
antenna repair inserted 693 diodes, and a second route ended without a
violation; ``check_antennas`` then read 22 nets over its rule. Global route used 58.2% of Metal2 and 54.0% of Metal3.

``make antenna-strict FINAL_VARIANT=base`` on the base GDS (36 minutes)
read no gate over a limit inside an SRAM's outline. It failed on 24
standard-cell inputs outside them, up to 960.6 on Metal3 at (1467.9,
231.6) um, and listed 5 more between 200 and 220. The base layout is the
post-route stage's input, before that stage's three antenna rounds.

4. Post-route stage
===================

The stage took 3 h 0 min with sign-off's extraction of the base layout.
Its figures on its own extraction, functional mode:

=============  ==============  ==============  ==============
Round          Setup           TNS             Hold
=============  ==============  ==============  ==============
start          -1.745 ns       -664.2 ns       -0.371 ns
0 (routed)     -0.359 ns       -25.4 ns        +0.036 ns
1              -0.105 ns       -5.3 ns         +0.050 ns
2              -0.097 ns       -0.9 ns         +0.050 ns
3              +0.001 ns       0.0 ns          +0.050 ns
=============  ==============  ==============  ==============

Setup, hold and the limits were met after three rounds, on no pin over a
slew or load limit. Its antenna rounds found 81 nets over ``check_antennas``'
rule, then 2, then 1; ``u_grow_engine.g_lane[3].u_grow_lane.bitmap_data[36]``
at ``_267924_/B1`` stayed over it after the third, for the repair rounds
of ``make mend`` to take up.

``make antenna-strict FINAL_VARIANT=postroute`` on the stage's result (46
minutes on 6 threads) read no gate over a limit inside an SRAM's outline.
It failed on one standard-cell input, ``postroute_output_scan_out_25_/A``
(the ``scan_out[25]`` port buffer at the west edge, on
``g_lane[3].u_grow_lane.bitmap_data[36]``), at 436.1 on Metal2, the net
that ``check_antennas`` also leaves over its rule (its Metal2 partial ratio
435.4 at that pin), and listed 4 inputs between 200.2 and 200.7 on Metal4.

The first repair round of ``make mend`` on this result (0 diodes missing at
the SRAMs, 122 cells changed, 0.07%) inserted one diode on that net, and
``check_antennas`` still read it over the rule at the same pin. A diode
does not raise the platform LEF's cumulative ratio of 200 in
``check_antennas``, so its repair cannot mend a Metal2 fragment of that
size; the route of the net has to change. On sign-off's extraction of the post-route result the first round started
at setup +0.003 ns and hold -0.000 ns, and the second round, on that of the
first round's result, at -0.013 ns and +0.050 ns; it changed 9 cells and
again inserted one diode on that net, which ``check_antennas`` still read
over the rule. ``make mend`` then wrote the frozen database (variant
``mend``, the second round's files).

``make antenna-strict FINAL_VARIANT=mend_1`` (48 minutes on 4 threads) read
the first round's GDS as the post-route result: no gate over a limit inside
an SRAM outline, the one input at 436.1 on Metal2, and 4 between 200 and
220. ``signoff run signoff/haiphong_aoi.toml --only antenna -D
variant=mend`` failed on the frozen database, in 133 s: ``1 nets break an
antenna rule: u_grow_engine.g_lane[3].u_grow_lane.bitmap_data[36] on Metal2
at postroute_output_scan_out_25_/A (ratio 435.41, at most 200.00)``. The
frozen database has no whole sign-off; it would fail it on this net.

The post-route stage puts each ``scan_out`` port buffer at its port and
leaves the net from the chain's last flop to the buffer's input, here a
long Metal2 run to the west edge, where ``check_antennas`` counts its gate
alone. A buffer beside the driver instead would put the long wire on the
port side, which reaches no gate. That change was not made or tried in
this run.

The layout of the post-route result is in runs/pictures/r54_postroute.png
(standard cells in blue, SRAMs in pink, pins in green); at this scale the
diodes are not told apart from the other cells.

5. Open
=======

- The frozen database of main's flow fails signoff's antenna item on
  ``bitmap_data[36]`` and has no whole sign-off; the late release's ECO
  was not run.
  R53's figures in the README stand for layouts without the diodes.
- One standard-cell net over the antenna rule on the post-route result and
  after both mend rounds, by ``check_antennas`` and by ``make
  antenna-strict`` alike (section 4): ``g_lane[3].u_grow_lane.bitmap_data[36]``
  into the ``scan_out[25]`` port buffer, 436.1 on Metal2.
- Diodes up to 144.0 um from their SRAM pins (section 2).
