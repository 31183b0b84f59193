.. ----------------------------------------------------------------------------
.. r13_place_opt.rst    Setup repair at placement
.. ----------------------------------------------------------------------------

=================================
R13 Setup repair at placement
=================================

:Commit: 6982245 (``flow/place_opt.tcl``), on the frozen RTL of e0dff8f
:LANES: 4
:Stage reached: placement
:Command: ``make place NUM_CORES=2`` in a checkout whose build folder was
          copied from R12 after its global placement, so that the flow
          restarted at the resize step (3_4) that the new hook joins
:Picture: ``pictures/r13_place.png``

1. Cause
========

The placement of R12 is the same as R10's: setup WNS -0.657 ns and TNS
-10.2 ns at the slow corner, 125 failing endpoints. Up to R12 the flow
repaired setup first after the clock tree, so the placed netlist kept the
sizing of synthesis, and the worst paths at sign-off of R11 ran through
small gates on long nets (an ``sg13g2_nand4_1`` on 110 fF with a slew of
1.98 ns gave 1.61 ns of one path's delay). The worst placed paths of R10
start at the tile sequencer's buffer select (``u_tile_sequencer.active_buffer``),
whose fanout reaches 128 multiplexer cells of the lanes.

2. Change
=========

``flow/place_opt.tcl`` runs after the resize step's ``repair_design`` and
before legalization. It estimates the wires from placement and runs
``repair_timing -setup`` on every failing endpoint of the functional mode,
with ``scan_en`` and ``test_mode`` held low as sign-off holds them there.
Its step restarts alone when the file changes.

3. Result
=========

The repair took under a minute of the resize step's four. It found 82
failing endpoints, inserted 60 buffers, removed 2, upsized 72 cells and
swapped the pins of 24, and could not clear all of them (RSZ-0062). After
legalization the placement report (``3_place_late_release.rpt``) reads:

==============================  ===============  ===============
Figure, slow corner             R12 (as R10)     R13
==============================  ===============  ===============
Setup WNS / TNS (ns)            -0.657 / -10.2   -0.084 / -0.135
Setup WNS / TNS, wire +12%      -1.173 / -68.0   -0.566 / -27.8
Setup WNS, fast corner (ns)     +3.218           +3.221
Hold, slow corner               146 ends, ~828   145 ends, ~834 bufs
Hold, fast corner               125 ends, ~279   127 ends, ~285
==============================  ===============  ===============

The placed WNS is within the target of -0.43 ns (5% of the period). Worst
endpoints of the clock ``clk`` after the repair, from the report::

   u_tile_sequencer.active_buffer/Q        -> g_lane[3].d1_valid/D                -0.08
   g_lane[3].u_moment_unit.stage3_wyy[1]/Q -> g_lane[3].u_moment_unit.sum_yy[27]/D  -0.03
   g_lane[3].d0_valid/Q                    -> g_lane[2].d0_candidate[1]/D          -0.02
   u_tile_sequencer.active_buffer/Q        -> g_lane[3].d0_valid/D                 +0.03
   u_tile_sequencer.active_buffer/Q        -> g_lane[0].d0_candidate[2]/D          +0.04

The buffer select still starts most of the worst paths, now within
0.1 ns. The late release's wire load costs 0.48 ns at this placement.
The stages after placement have not run on R13; R12 (without the hook)
is the whole pass of this session.
