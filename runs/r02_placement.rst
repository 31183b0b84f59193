.. ----------------------------------------------------------------------------
.. r02_placement.rst    Placement after the area and timing rework
.. ----------------------------------------------------------------------------

==================================================
R02 Placement after the area and timing rework
==================================================

:Commit: 4d105b2
:LANES: 4, and 3 in a second run of the same commit
:Stage reached: detailed placement, slow and fast corners
:Command: ``make place NUM_CORES=8 LANES=4`` (and ``LANES=3``) on clean clones

1. Result
=========

Between R01 and this run the solver was pipelined for timing (its unit
synthesis went from -3.56 to +0.46 ns), the refine scanner was cut from
three region contexts to two and its wide accumulators were split (-5.94 to
+0.13 ns in unit synthesis), the pad test was made multi-cycle (3,936 to
2,304 cells), the lane caches were halved by bank, and the outline was made
to count the tie cells that the floorplan adds. The figures are given in the
following table.

=========================================  ======================  ========================
Figure                                     LANES 4                 LANES 3
=========================================  ======================  ========================
Logic cells, flat synthesis                139,677                 119,797
Flops                                      17,081                  15,205
Clock gates                                278                     241
Core (um)                                  2930.9 x 2252.9         2806.6 x 2158.4
Utilization, floorplan / placed            53.0% / 56.5%           53.0% / 55.9%
Setup WNS / TNS, slow corner (ns)          -1.441 / -208.9         -1.206 / -61.3
Setup WNS / TNS, slow, wire cap +12% (ns)  -1.861 / -359.0         -1.639 / -124.8
Setup WNS, fast corner (ns)                +3.176                  not recorded
Hold, fast corner                          145 ends, ~417 buffers  144 ends, ~417 buffers
Hold, slow corner                          152 ends, ~968 buffers  158 ends, ~1,003 buffers
Placer's routing overflow estimate         1,121                   1,098
Scan chains, longest                       601 flops               487 flops
Floorplan and scan check                   pass                    pass
=========================================  ======================  ========================

The cells by unit at LANES 4 (``flow/count_cells.tcl``, a run that keeps the
hierarchy) are: grow lanes 83,689 (7,420 flops), plane solver 29,970,
refine scanner 24,748, claim arbiter 8,802, grow engine glue 5,555, pad test
2,828, record store 2,099, and under 1,600 for every other unit.

2. Worst paths
==============

Every one of the ten worst setup endpoints lies on the cross-lane loop: one
lane's stage valid, through the claim arbiter's compares and grant, into
another lane's group mask or the bitmap write select.

.. code-block:: text

   u_grow_engine.g_lane[0].u_grow_lane.stage_valid[1]/Q
       -> u_grow_engine.g_lane[1].u_grow_lane.group_mask[31]/D     -1.44
       -> u_grow_engine.u_claim_arbiter.write_a_valid[0]/D         -1.43
   u_grow_engine.g_lane[1].u_grow_lane.stage_valid[1]/Q
       -> u_grow_engine.u_claim_arbiter.write_b_valid[1]/D         -1.30

The solver, the refine scanner and the macro outputs no longer appear among
the worst paths. The reset recovery paths through ``test_mode`` have 0.43 ns
of slack.

3. Diagnosis and what followed
==============================

The lane count stays at four, because three lanes give 1,994 grow cycles
and leave under 100 cycles of the 3,600-cycle tile target, and because three
lanes still leave the block near 120,000 cells, far above 31,000 and the
specification's ceiling of 93,000. The timing miss lies in one loop, which
must carry the single-cycle cross-lane check. Its fix is to compute the
per-candidate match vectors a cycle earlier from registered data and to keep
the data muxes off the grant. That change was not made in this run, so the
WNS target of -0.43 ns is not met.

4. Not checked
==============

No global route or clock tree was run, so the overflow figure is the
placer's own estimate and the hold figures rest on ideal clocks. The layout
picture is ``pictures/r02_place.png``.

.. image:: pictures/r02_place.png
   :width: 600
