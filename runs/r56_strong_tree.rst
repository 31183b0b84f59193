.. ----------------------------------------------------------------------------
.. r56_strong_tree.rst    Clock tree on sg13g2_buf_16, layout R56
.. ----------------------------------------------------------------------------

==================================================================
R56 Clock tree on sg13g2_buf_16, base layout
==================================================================

:Commits: flow of 4cdd1f1 (``CTS_ARGS`` with ``sg13g2_buf_16`` at the root
          and branches, SRAM clock buffers on a tree net within 400 um in
          ``flow/clock_repair.tcl``, the balance after global route of
          3ff3f03); main's RTL unchanged since R52
:LANES: 4
:Threads: 6 (``NUM_CORES=6``), beside R55's post-route stage on 8
:Command: in R55's build folder, a flow variant ``ck3`` with R54's
          placed database (``3_place.odb`` and the files before it),
          ORFS's ``do-4_1_cts do-4_cts do-5_1_grt`` and then ``finish``
          with the new ``CTS_ARGS`` given on the command line (the same
          arguments that 4cdd1f1 writes into ``flow/config.mk``), then
          ``signoff run signoff/haiphong_aoi.toml --only parasitics -D
          variant=ck3 -j 1`` and the clock report's script at the slow and
          typical corners
:Stage reached: the base layout and sign-off's extraction of it; no
                post-route stage, no frozen or ECO database, no whole
                sign-off

1. Purpose
==========

R55's base layout misses both clock limits at the slow corner after the
balance on the global routes, 3.138 ns of insertion delay and 0.603 ns of
skew, and its median sink (2.79 ns) leaves only 0.21 ns below the
insertion limit (runs/r55_clock_balance.rst). R49 had shown that
``sg13g2_buf_16`` in the tree builder takes about 0.44 ns off the
extracted insertion delay, with skew then set by one SRAM's clock buffer
hung on a far net (runs/r48_clean_signoff.rst, section 6.2). R56 takes
R49's tree builder arguments with R55's balance, and bounds the distance
from an SRAM clock buffer to its tree net.

2. Tree step and global route
=============================

The tree step put 657 ``sg13g2_buf_16`` into the tree (58 before) and
ended at setup -0.854 ns (TNS -234.0 ns) and hold +0.064 ns, functional
mode, slow corner, on the placement estimate (R55: -0.925 ns, +0.054 ns).
Its register median was 2.286 ns against R55's 2.570 ns. In a first try
without the 400 um bound (variant ``ck2``, otherwise the same),
``u_tile1_even``'s clock buffer was hung on ``clknet_3_6_0_clock_trunk_3``,
1,213 um away, and the global routes read its clock pin at 1.827 ns
against a median of 2.323 ns; the balance after global route found no net
for it. With the bound it hangs 126 um from its net.

The balance after global route (as judged, with the register tree's
offset):

=========  ========  ==========  =======  ==========  ========  ========  ========
Round      Outside   Moved       No net   Min (ns)    1%        Median    Max
=========  ========  ==========  =======  ==========  ========  ========  ========
start      --        --          --       2.002       2.141     2.360     2.641
1          826       407         404      2.066       2.146     2.363     2.565
2          733       138         590      2.053       2.148     2.363     2.565
3          670       76          592      2.087       2.149     2.364     2.565
=========  ========  ==========  =======  ==========  ========  ========  ========

Global route ended with no overflow (Metal2 58.08%, Metal3 53.95%) and
functional setup -1.513 ns, hold -0.216 ns at the slow corner (R55:
-1.538 ns, -0.232 ns).

3. Base layout
==============

.. image:: pictures/r56_route.png
   :width: 600
   :alt: R56's routed base layout, cells in blue and SRAM macros in pink

*R56's routed base layout (``make picture-route FLOW_VARIANT=ck3``).*

Detailed routing ended without a violation (1 h 29 min on 6 threads,
beside another run), the flow's antenna round left 13 nets over
``check_antennas``' rule, and the final report read functional setup
-1.299 ns (TNS -273.8 ns) and hold -0.423 ns at the slow corner (R55:
-1.193 ns, -0.400 ns), 184,022 cells at 61.1% utilization.

The clock report's script on sign-off's extraction of the base layout:

==============================  ======================  ======================
Figure                          R56 base                R55 base
==============================  ======================  ======================
slow: flops, min / mean / max   2.253 / 2.547 / 2.833   2.535 / 2.827 / 3.138
slow: macro clock pins          2.253 .. 2.750 ns       2.566 .. 2.967 ns
slow: port registers            2.353 .. 2.768 ns       2.573 .. 3.138 ns
slow: insertion / skew          2.833 / 0.580 ns pass   3.138 / 0.603 ns FAIL
typical: insertion / skew       1.908 / 0.426 ns pass   --
==============================  ======================  ======================

Both limits are met on the base layout at the slow corner, with 0.167 ns
of insertion delay and 0.020 ns of skew to spare. The earliest pin is an
SRAM clock pin, aimed 0.25 ns ahead of the median for hold.

4. Not done
===========

The post-route stage, ``make mend``, the ECO and the sign-offs were not
run on this layout; the post-route stage added about 0.12 ns of skew on
earlier layouts with its buffers ahead of register clock pins, and the
late release's rules add to the ECO database's delays, so the 0.020 ns of
skew margin is not expected to hold without a balance after those stages.
The fast corner was not read. The layout was built as a flow variant
beside main's base variant; main's ``make`` now builds the same tree in
the base variant.
