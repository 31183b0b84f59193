.. ----------------------------------------------------------------------------
.. r08_route.rst    Global route beside the west SRAM column
.. ----------------------------------------------------------------------------

============================================
R08 Global route beside the west SRAM column
============================================

:Commit: 2e19fad (baseline, the flow up to global route) and 68c75bd
         (packed west column), both on the synthesis of 2e19fad
:LANES: 4
:Stage reached: global route after the clock tree, no detailed route
:Command: ``make place NUM_CORES=3`` and ``make cts NUM_CORES=3``, then
          global route in an OpenROAD session of its own (section 4)

1. Result
=========

The west column now routes without overflow at layer adjustments of 0.65,
0.5, 0.15 and 0.15 on Metal2 to Metal5, which keep Metal2 clear for
detailed routing, where the old floorplan kept an overflow of 1,146. The
figures are given in the following table. Overflow at the end is the
router's total, and after 5 rounds it is the number of gcells in the
router's first congestion report, which shows how hard it had to work.
Rounds are the router's extra rounds against overflow. Slack at global
route was read at the lower adjustments, and the packed column read
-2.48 ns at the committed ones.

===========================================  ================  ================  ================
Figure                                       Shared column     Packed, 40 um     Packed, 80 um
                                             (2e19fad)         channels          channels (68c75bd)
===========================================  ================  ================  ================
Overflow at 0.35/0.25/0.1/0.1, end           0                 81                0
Overflow at 0.35/0.25/0.1/0.1, 5 rounds      1,457             1,705             469
Rounds at 0.35/0.25/0.1/0.1                  13                30 (limit)        7
Route time at 0.35/0.25/0.1/0.1, 1 thread    376 s             741 s             168 s
Wire length at 0.35/0.25/0.1/0.1             13.50 m           13.03 m           12.91 m
Overflow at 0.65/0.5/0.15/0.15, end          1,146             1,765             0
Overflow at 0.65/0.5/0.15/0.15, 5 rounds     2,599             2,780             952
Rounds at 0.65/0.5/0.15/0.15                 30 (limit)        30 (limit)        13
Setup WNS placed, slow (ns)                  -1.033            -0.713            -0.929
Setup WNS after the tree, slow (ns)          -0.979            -0.735            -0.709
Hold WNS after the tree, slow / fast (ns)    -0.926 / -0.724   +0.052 / +0.042   +0.039 / +0.032
Setup WNS at global route, slow (ns)         -2.35             -2.72             -2.30
Utilization floorplan / after the tree       53.0% / 59.3%     53.0% / 59.4%     53.0% / 59.5%
Floorplan check                              not run           pass              pass
===========================================  ================  ================  ================

The baseline's flow step, with pin access, agreed with the session of
section 4: no overflow at the end, 1,398 gcells after 5 rounds, 13 rounds
and 13.55 m of wire, with a setup WNS of -3.377 ns from the flow's own
report (``5_1_grt_stage.rpt``). Hold repair after the tree found 2,936
endpoints on the baseline, inserted 666 buffers and stopped with RSZ-0064,
which left 186 endpoints failing at the slow corner. On the two packed
trials it found 2,412 and 2,537 endpoints and inserted 6,983 and 6,480
buffers, with none left. The tree's database of the 80 um trial holds
178,198 cells against the baseline's 177,138. The cause of the difference
in hold repair was not looked into here.

The flow's own step on 68c75bd, which had read the old adjustments of
0.35/0.25/0.1/0.1 before they were changed, also ended with no overflow,
after 7 rounds (471 gcells after 5), with 12.95 m of wire. Its report gives
a setup WNS of -2.552 ns (baseline -3.377 ns) and a hold WNS of -0.230 ns
at the slow corner on 89 endpoints (baseline -0.652 ns on 288). Pin access
took 49 minutes on 2 threads and the route 4 minutes.

The layer table of the packed column at the committed adjustments
(0.65/0.5/0.15/0.15) is this.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          481741        273549           56.78%             0 /  0 /  0
   Metal3          853936        460124           53.88%             0 /  0 /  0
   Metal4         1197356        342659           28.62%             0 /  0 /  0
   Metal5         1356118        296920           21.89%             0 /  0 /  0
   Total          3889151       1373252           35.31%             0 /  0 /  0

The shared column at the same adjustments ended so.

.. code-block:: text

   Metal2          481061        276352           57.45%             0 /  2 / 125
   Metal3          853904        500916           58.66%             2 /  1 / 138
   Metal4         1196380        409089           34.19%             1 /  2 / 478
   Metal5         1355474        436545           32.21%             3 /  1 / 405
   Total          3886819       1622902           41.75%             6 /  6 / 1146

2. Cause
========

In R03 every one of the 592 overflowing gcells lay over ``u_visit_even``
and ``u_visit_odd``, and 480 of them had no capacity at all. The macros
block Metal1 to Metal4 and the router gave no track over them, so a net
between logic above and below a column macro can only go round the
macro's open end. The old floorplan shared the column's spare height among
its channels, which made them 190 to 575 um tall, and global placement
filled each with an island of lane logic. The 25 nets in the empty gcells
joined cells in two such islands. Some were lane logic split between
channels, and others had been added after placement, where the clock tree
and the repairs put a buffer on the far side of a macro from its loads::

   delaynet_742_clk  slgcp_1/CLK (170,951)  buf_8/A (151,1438)  buf_8/X (326,1302)
   net77395          visit_odd B_MEN (pins at y 792)  buf_2/X (240,947)
   net55552          sdfrbpq_1/D (191,1045)  nor2_1/B (187,1053)  buf_8/X (187,1306)

The smaller netlist of 2e19fad routed clean at the lower adjustments, but
only after 13 rounds, and its first report showed the same pattern (407
gcells over ``u_visit_odd`` and 1,050 over ``u_record_lo`` in the east
column, whose weight multiplier was split across that macro).

3. Fix
======

``flow/macros.tcl`` now packs the west column. The macros are stacked down
from the north row, and each channel is only as tall as its escaping pins
need, at least 80 um. The spare height, 1,121 um, forms one bay above the
south row that is open to the centre along its whole height, so its logic
never sits behind a macro. The two channels between column macros are
closed by hard placement blockages, except for the two rows under the pins.
The north channel and the east column keep their soft blockages at the
mouths.

The first packed trial used the 40 um minimum and closed the channels
completely. It had two faults. The tie cells of the seed queue's pins
could not be placed under the macro, so they were legalized above it, and
about 40 tie nets crossed the seed queue. The 40 um channels also overflowed
where their buses leave the column (45 gcells at x 300 to 500 um after 30
rounds). The two pin rows now hold 112 tie cells under the seed queue and
83 under ``u_visit_even``, besides 68 and 36 buffers and 33 gates, and the
80 um channels give the buses room to turn.

.. image:: pictures/r08_place.png
   :width: 600

4. Method
=========

The route was judged in a session that reads the slow Liberty files, the
tree's database and its SDC, sources ``flow/route_setup.tcl`` and calls
``global_route`` with the flow's arguments, on one thread. It leaves out the
flow's pin access step (14 minutes on 8 threads), which changed the
baseline's figures by under 5%, as the table shows. The slack at global
route comes from the same session after ``estimate_parasitics
-global_routing``, and so differs from the flow's report. The session
reproduced R03 at an overflow of 595 (632 with pin access). Placement and the tree
took 40 and 14 minutes on 3 threads.

5. Not checked
==============

No detailed route was run, so the adjustments' effect on detailed routing
time is not measured. The committed adjustments were judged in the session
of section 4 only, not in the flow's own step. The east column still holds islands
between its macros, and at 5 rounds it carried most of the remaining
overflow (467 of 469 gcells over ``u_record_hi`` at the lower adjustments,
744 of 952 at the committed ones), which the router cleared. Packing the
east column the same way is the next step if it overflows. Some loads of
the outputs of ``u_seed_queue`` and ``u_visit_even`` now sit at the
channel's mouth, up to 420 um from their pins, and the macros' read paths
were not reviewed separately.
