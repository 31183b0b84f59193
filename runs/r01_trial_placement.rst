.. ----------------------------------------------------------------------------
.. r01_trial_placement.rst    First full-size synthesis and placement
.. ----------------------------------------------------------------------------

=============================================
R01 First full-size synthesis and placement
=============================================

:Commit: 05e8187 (RTL), with ``rtl/plane_solver_multiplier.sv`` added to the file list
:LANES: 4
:Stage reached: detailed placement, slow and fast corners
:Command: ``make place NUM_CORES=4`` on a clean clone

1. Result
=========

The first synthesis of the whole RTL gave 141,009 logic cells (16,170
flops, 257 clock gates) against the planned 31,000 and the specification's
size ceiling of 93,000 (1.5 times 62,000). The count by unit, from a run
that keeps the hierarchy, is given in the following table (163,572 cells in
that run, which maps slightly differently).

=================================  ========  =======  ============
Unit                               Cells     Flops    Plan (cells)
=================================  ========  =======  ============
Grow lanes, four                   78,235    6,912    9,200
Plane solver                       30,787    3,045    6,000
Refine scanner                     27,309    3,610    2,500
Claim arbiter                      8,872     98       2,500
Grow engine glue                   5,174     234
Pad test                           4,530     502
Record store                       1,883     223
Tile writer                        1,554     353
Every other unit                   < 800             
=================================  ========  =======  ============

The outline was computed from the cell area at scan size and the macros at
53% and 1.3:1, which gave a core of 2880.5 x 2218.9 um instead of the planned
2.10 x 1.62 mm.

=============================================  ========================  =========
Figure                                         Value                     Target
=============================================  ========================  =========
Utilization at floorplan                       54.1%                     53% +/- 1
Utilization after placement                    58%
Setup WNS, slow corner                         -1.656 ns                 >= -0.43
Setup TNS, slow corner                         -247.9 ns
Setup WNS, slow, wire cap +12%                 -2.260 ns
Setup WNS, fast corner                         +3.058 ns
Hold, fast corner                              136 ends, ~339 buffers
Scan chains (16 ports)                         about 1,070 flops each    <= 700
=============================================  ========================  =========

2. Worst paths
==============

Every one of the ten worst setup endpoints lies in one grow lane, behind the
lane's look-ahead and lookup stages, then in the claim arbiter's write
selection.

.. code-block:: text

   Startpoint: u_grow_engine.g_lane[3].u_grow_lane.b_pixel[0]$_DFFE_PN0P_
   Endpoint:   u_grow_engine.g_lane[3].u_grow_lane.d0_valid$_DFFE_PN0P_
                9.71   data arrival time
                8.06   data required time
               -1.66   slack (VIOLATED)

   u_grow_engine.g_lane[3].u_grow_lane.d1_candidate[3]   -2.25 (+12% wire cap)
   u_grow_engine.g_lane[3].u_grow_lane.d1_valid          -2.08 (+12% wire cap)
   u_grow_engine.u_claim_arbiter.write_a_valid[1]        -1.70 (+12% wire cap)

The solver's unit synthesis alone missed by 3.56 ns (three-input 48-bit
subtractions and the determinant), which the flat run hides behind the lane
paths.

3. Diagnosis and what followed
==============================

The cell count comes from the lanes' caches (eight 64-bit tile words and
eight bitmap words a lane, each with its own lookups and wide selects), from
the solver's three unrolled multipliers and its radix-4 dividers, and from the
refine scanner's three region contexts and 32 weight comparators. No lane
count from 3 to 5 brings the block near 31,000, so the units are cut in area
before the outline is fixed, and the lane and solver paths are restructured
for timing. The 16 scan chains could not hold 16,170 flops under 700 each, so
the scan ports were widened to 32.

4. Not checked
==============

No global route was run, so there is no routing overflow figure. The layout
picture is ``pictures/r01_trial_place.png``.

.. image:: pictures/r01_trial_place.png
   :width: 600
