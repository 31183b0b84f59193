.. ----------------------------------------------------------------------------
.. r55_clock_balance.rst    Clock balance on the global routes, layout R55
.. ----------------------------------------------------------------------------

==================================================================
R55 Clock balance on the global routes
==================================================================

:Commits: flow of 3ff3f03 (``flow/clock_balance.tcl``, the hook after
          global route, and the ``scan_out`` port buffers beside their
          drivers in ``flow/post_route.tcl``); main's RTL unchanged since
          R52
:LANES: 4
:Threads: 8 (``NUM_CORES=8``)
:Command: ``make post-route NUM_CORES=8`` in R54's build folder, which
          kept R54's placement and clock tree (unchanged inputs) and
          redid global route, route, the final report, sign-off's
          extraction and the post-route stage; ``make clock-report``'s
          script on the base layout with that extraction
:Stage reached: the base layout and its extraction, and the post-route
                stage (run again with the fix of 3a9ece5 as ``make
                build/flow/.../postroute/6_final.gds``, 2 h 50 min). No
                frozen or ECO database, no whole sign-off

1. Purpose
==========

R53's frozen database misses the clock limits of the specification,
section 5.5, at the slow corner: 3.287 ns of insertion delay and 0.901 ns
of skew against 3.0 and 0.6 ns (pending row ``clock_insertion_skew``).
R55 finds where the extraction reads the tree later than the estimate
that it was balanced on, and balances the tree again on the global
routes.

2. Cause
========

Every ``clk`` sink's arrival at the slow corner (functional constraints,
5% late derate) was read with OpenSTA on R54's databases, which hold the
same placement and clock tree as R55's, three ways: the tree step's
database on the placement estimate, the global-route database on the
global routes' parasitics, and the base layout on sign-off's extraction.
The script that read them is not part of the tree; the figures are its
output.

==========================  ========  ========  ========  ==============  ==============
Parasitics (R54)            Min       Median    Max       Gates' tree     Register tree
                                                          mean            mean
==========================  ========  ========  ========  ==============  ==============
placement estimate          2.234     2.498     2.637     2.502           2.457
global routes               2.293     2.572     2.863     2.577           2.521
sign-off's extraction       2.433     2.781     3.201     2.827           2.685
==========================  ========  ========  ========  ==============  ==============

Figures in ns; 17,616 sinks (flops and SRAM clock pins). The "register
tree" is the tree builder's tree of ungated registers, whose root is a
chain of four ``sg13g2_buf_8`` delay buffers (0.42 ns); the "gates' tree"
holds the clock gates, whose registers are 88% of the sinks.

Timed cell by cell, the clock buffers' own delays agree within about
0.01 ns between the estimate and the extraction; the difference lies in
the wires of the long tree nets. The latest sinks (3.12 to 3.20 ns) sit
below leaf buffers north of the SRAM rows in the east half, whose driver
on the level above lies south of the SRAMs. The SRAMs block Metal1 to
Metal4 and Metal5 runs east to west only, so those nets are routed around
the macros: ``clknet_8_255__leaf_clock_trunk_3`` spans 875 um and was
routed with 1,912 um (2.2 times), and its far leaf buffer arrived
0.243 ns after the net's driver on the extraction against 0.039 ns on the
placement estimate and 0.165 ns on the global routes. Thirty tree nets
that span over 300 um were routed with 1.5 to 2.2 times their span. The earliest
sinks (2.43 to 2.55 ns) are ungated registers of the refine scanner on
the register tree, which the extraction reads 0.086 ns less late than
the gates' tree.

3. Balance after global route
=============================

The hook after global route (``flow/post_global_route.tcl``) runs
``flow/clock_balance.tcl`` (specification, section 5.5): each clock gate,
leaf buffer or register hung on a branch net whose sinks lie over
0.08 ns from the median moves to a tree net within 300 um whose box
crosses no SRAM, three rounds, each routed incrementally; sinks below the
register tree's delay chain count 0.085 ns earlier. Its log on R55
("as judged" includes that offset):

=========  ========  ==========  =======  ==========  ========  ========  ========
Round      Outside   Moved       No net   Min (ns)    1%        Median    Max
=========  ========  ==========  =======  ==========  ========  ========  ========
start      --        --          --       2.259       2.424     2.648     2.969
1          1,036     510         501      2.344       2.442     2.650     2.894
2          776       220         544      2.344       2.447     2.651     2.894
3          649       95          547      2.344       2.448     2.652     2.894
=========  ========  ==========  =======  ==========  ========  ========  ========

Global route ended with no overflow (Metal2 58.15%, Metal3 54.04%), and
the stage's setup and hold on the global routes were within 0.03 ns of
R54's (functional slow setup -1.538 ns against -1.516 ns, hold -0.232 ns
against -0.235 ns).

4. Base flow
============

=====================  ======================  ======================
Stage                  R55                     R54
=====================  ======================  ======================
global route, setup    -1.538 ns, -647.8 ns    -1.516 ns, -643.8 ns
global route overflow  0                       0
final report, setup    -1.193 ns, -240.1 ns    -1.148 ns, -200.4 ns
final report, hold     -0.400 ns slow          -0.379 ns slow
route DRC              0                       0
flow diodes            669                     693
check_antennas         19 nets                 22 nets
=====================  ======================  ======================

.. image:: pictures/r55_route.png
   :width: 600
   :alt: R55's routed base layout, cells in blue and SRAM macros in pink

*R55's routed base layout (``make picture-route``).*

The route stage took 58 minutes. The clock report's script on the base
layout with sign-off's extraction, slow corner:

==========================  ======================  ======================
Figure                      R55 base                R54 base
==========================  ======================  ======================
flops, min / mean / max     2.535 / 2.827 / 3.138   2.433 / 2.812 / 3.201
macro clock pins            2.566 .. 2.967 ns       2.565 .. 2.989 ns
insertion delay             3.138 ns (FAIL)         3.201 ns (FAIL)
skew                        0.603 ns (FAIL)         0.768 ns (FAIL)
sinks, 10% / 50% / 90%      2.724 / 2.793 / 3.007   2.701 / 2.782 / 2.993
gates' tree / register      2.833 / 2.770 ns        2.827 / 2.685 ns
tree, mean
==========================  ======================  ======================

The balance took 0.165 ns off the skew of the base layout and 0.063 ns
off its insertion delay; both still miss. The register tree now arrives
0.063 ns before the gates' tree on the extraction, against 0.142 ns on
R54. The latest sinks are no longer behind the detoured nets but along
the west edge (x under 300 um), clock gates at 3.12 to 3.14 ns, with no
earlier tree net within 300 um; 1,963 sinks arrive after 3.0 ns. The
median of 2.79 ns leaves the insertion limit 0.21 ns above it, so the
limit needs a faster tree, not a better balance alone.

5. Post-route stage
===================

The first try stopped at the ``scan_out`` port buffers (an instance's box
has no ``xCenter``); 3a9ece5 mends it, and the stage ran again from the
same extraction. Its figures on its own extraction, functional mode:

=============  ==============  ==============  ==============
Round          Setup           TNS             Hold
=============  ==============  ==============  ==============
start          -1.772 ns       -714.6 ns       -0.397 ns
0 (routed)     -0.629 ns       -178.4 ns       -0.236 ns
1              -0.344 ns       -35.1 ns        +0.007 ns
2              -0.034 ns       -0.2 ns         +0.028 ns
3              -0.125 ns       -0.5 ns         +0.028 ns
=============  ==============  ==============  ==============

It stopped after three rounds with setup open (-0.125 ns) and no pin over
a slew or load limit; its two antenna rounds left ``check_antennas`` at 0
nets, so the ``scan_out[25]`` buffer's net of R54 no longer reads over the
rule there.

The clock report's script on the result with the stage's own extraction
of its last round (before the antenna rounds and fill; not sign-off's)
read 3.484 ns of insertion delay and 0.954 ns of skew at the slow corner
(flops 2.530 to 3.484 ns, 99th percentile 3.108 ns, 2,014 sinks after
3.0 ns). The latest sinks lie on two chains: registers of the claim
arbiter at the west edge behind ``clkbuf_leaf_45_clock_trunk_3_regs``,
which the balance after global route had hung below another leaf buffer
(``clkbuf_leaf_46_clock_trunk_3_regs``), at 3.45 ns, and
``u_tile0_odd.read_pending`` behind the stage's own clock-pin buffer and
driver copy, at 3.484 ns. The stage therefore undoes the balance of the
base layout, and a balance on the extraction after it is needed.

6. Not done
===========

``make mend``, the frozen database's whole sign-off, the late release's
ECO and its sign-off were not run, and ``make antenna-strict`` has not
read R55's layouts. The clock report was not run on sign-off's extraction
of the post-route result.
