.. ----------------------------------------------------------------------------
.. r23_packed_east.rst    Packed east column, whole pass stopped at global route
.. ----------------------------------------------------------------------------

=========================================================
R23 Packed east column, stopped at global route
=========================================================

:Commit: d9e9763 for the floorplan, placement and pins; 52518bd for the
         tree and global route (corner wire load after the tree and at
         global route, stage reports by mode), on the frozen
         ``synth -nofsm`` netlist of R16
:LANES: 4
:Stage reached: global route; the detailed route was stopped after a few
                minutes
:Command: ``make signoff NUM_CORES=10`` in a checkout of main whose build
          held R16's synthesis, so the flow restarted at the floorplan

1. Purpose
==========

R16's worst setup path at sign-off (-2.535 ns) ran between the plane
solver's multiplier and ``moment_chain[0]``, and four of its nets carried
267 to 324 fF. A probe placed each cell of that path on R16's layout: the
path stepped between y = 990 um and y = 1,300 um four times, that is
between the channels below and above ``u_record_hi`` (1,029.7 to
1,249.4 um), and each net went round the macro's open end. The east column
had shared its spare height among its channels, so the solver filled
channels 194 and 282 um tall on both sides of the macro. A second probe
compared the placement estimate of every signal net of R16 with sign-off's
slow-corner SPEF. Summed by length, the extraction was 1.10 to 1.21 times
the nominal estimate, which is about sign-off's corner factor of 1.12; the
longest tenth of the nets in each length class ran 1.37 to 1.55 times. The
estimate is therefore right on average, and the misses come from the nets
that detour, not from the wire values.

R23 packs the east column as the west one has been packed since R08: its
macros are stacked down from the north row with 80 um channels, the
channels between column macros are closed to placement except two rows
under the pins, and the spare height forms one bay of 1,071.9 um above the
south row. The verdict-stream pins move from the channel under the records
to the east edge of the bay. The pass also carries the changes since R16:
the reworked tree of R18, the capture registers fixed at their SRAM pins
(R21), sign-off's corner factors in the placement repair, after the tree
and at global route, and the repeated post-route rounds.

2. Results
==========

The flow's own figures are given in the following table; setup is at the
slow corner, hold at the corner named, both in the functional mode with the
test pins held low, as sign-off holds them.

=======================  ==================  ===================  =====================
Figure                   Placement           Tree                 Global route
=======================  ==================  ===================  =====================
Setup WNS / TNS (ns)     -0.126 / -0.4       -0.474 / -88.6       -1.427 / -484.6
Hold WNS slow / fast     --                  +0.063 / +0.033      -0.306 / -0.187
Cells                    --                  177,670              177,670
Clock buffers            --                  1,937                1,937
Overflow (gcells)        --                  --                   4,510
Run time                 24 + 4 + 5 min      18 min               34 min
=======================  ==================  ===================  =====================

The placement repair started from -1.525 ns (431 endpoints) and resized
153 cells and added 29 buffers in 4 minutes, against 43 minutes in R16.
Global placement took 24 minutes, the tree 18 and global route 34, of
which 20 in the router's 30 extra rounds, on 10 threads.

The global route ended with overflow, which none of the runs since R08 had
left::

   [INFO GRT-0096] Final congestion report:
   Metal2          489055        270360           55.28%             0 /  2 / 743
   Metal3          865562        477833           55.20%             3 /  0 / 587
   Metal4         1215372        396939           32.66%             1 /  4 / 2465
   Metal5         1377795        338305           24.55%            10 /  0 / 715
   Total          3947784       1483437           37.58%            14 /  6 / 4510
   [WARNING GRT-0115] Global routing finished with congestion.

All of it lay in the east column, between x = 2,200 and 2,943 um and
y = 1,400 and 2,240 um. Over ``u_record_lo`` alone, 1,617 gcells of
vertical overflow had no capacity at all: 78 nets were routed straight
across the macro. Most were tie nets of ``u_record_lo``'s unused pins, for
example::

   net5608  u_record_lo.u_macro/A_BM[17] at (2693, 1781)
            tiehi u_record_lo.u_macro_5609 at (2641, 2017)

A count of each macro's interface cells on R23's database gave the cause.
``u_record_lo`` has 255 tie cells (490 um of cell length) and 63 capture
registers (1,058 um), and the two open rows under its pins are about
1,330 um long. The capture registers, fixed first, took the rows, and the
placer put 173 of the tie cells above the macro, in the channel under
``u_tile1_even``. The west column's macros have fewer interface cells
(``u_visit_even`` 109 ties and 16 registers), which is why two rows had
been enough there.

3. Worst paths
==============

At global route the worst functional path no longer crosses a macro. It
is the accumulator of a moment unit::

   Startpoint: u_grow_engine.g_lane[2].u_grow_lane.u_moment_unit.sum_xx[0]$_DFFE_PN0P_
   Endpoint:   u_grow_engine.g_lane[2].u_grow_lane.u_moment_unit.sum_xx[27]$_DFFE_PN0P_
     2.669  clock at the launching register
     ...    47 cells, a21oi, o21ai, nand2 and inv of drive 1, no net over 43 fF
    11.923  data arrival
    10.497  required (clock 2.341 ns at the capturing register, setup 0.367)
    -1.427  slack

The path has no long net, and the clock reaches the launching register
0.33 ns after the capturing one. A timing probe of the synthesized netlist
alone (slow corner, ideal clocks, no wire) gives the same path -0.94 ns, so
its depth comes from synthesis. The next nine paths are the other moment
units' accumulators and the plane solver's ``moment_chain[0][49]``
(-0.99 ns). At the tree the worst paths were clock-gate enables at
-0.47 ns.

4. Fix
======

``flow/macros.tcl`` now opens as many rows under the pins of the macro
above each closed channel as its tie cells and capture registers need at
half the rows' length, and at least two (FLW-0913): 5 rows under
``u_seed_queue``, 3 under ``u_visit_even``, and 5 under ``u_record_lo`` and
``u_record_hi``. The next pass, R24, starts from that floorplan.

.. image:: pictures/r23_place.png
   :width: 600

The picture shows R23's placement: the east column packed under the north
row, its bay open to the centre.

5. Not checked
==============

- The detailed route was stopped a few minutes after it started, so
  whether the router would have cleared the overflow is not known.
- No extraction, sign-off or own check was run on R23.
- The hold misses at global route (-0.306 ns slow, -0.187 ns fast) were
  not traced; the flow does not repair hold at global route, and the
  post-route stage repairs it on the extracted result.
