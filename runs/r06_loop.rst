.. ----------------------------------------------------------------------------
.. r06_loop.rst    Placement with the shortened cross-lane claim loop
.. ----------------------------------------------------------------------------

======================================================
R06 Placement with the shortened cross-lane claim loop
======================================================

:Commit: 6fef95f and 5009d1c
:LANES: 4
:Stage reached: detailed placement, slow and fast corners
:Command: ``make place NUM_CORES=3``

1. Changes since R05
====================

The claim loop keeps its schedule. A grant is still decided, written and
pushed in the cycle of its check, so the loop takes the same cycles as
before and the bench gives the same tile interval (3,361 cycles). Only the
logic between the stage-d flops and the grant was made shorter.

Commit 6fef95f changes the claim arbiter and the lane's frontier.

* A lane's offered word of a bank is chosen between its two slot pairs.
  Left and right always lie in one bank, and so do up and down, which an
  assertion checks.
* Ports a and b pick their lane by a one-hot select from the rotation.
  Every candidate is compared with every lane's offered word while the
  select settles, and the select only gates the compares.
* A port-b grant no longer waits for the compare of the port-b word with
  the port-a word. That compare gates only the merged port-b mask.
* The frontier entry at the push index is written whenever the lane
  presents, so the grant reaches only the mask bits and the count. An
  assertion checks that the entry is free or emptied by a spill.
* The staged pixels are counted a cycle ahead (``stage_total``), so the
  room check that sets ``present`` holds no population count of them.

Commit 5009d1c follows the first placement.

* An empty stage-d entry takes stage b's word whether or not it has
  candidates, and only its valid bit waits for the candidate test. An
  assertion checks that an empty entry holds no candidate.
* The frontier count is chosen among values formed ahead by the pop and
  the push, which both arrive late.
* The claim compares take the bank of a slot pair from its first slot.

2. Result
=========

The figures are given in the following table, from the flow's report
(``flow/place_report.tcl``) and logs. Logic cells are counted in the
synthesized netlist with buffers and ties aside, the rule of the size
check.

=========================================  ======================  ======================  ======================
Figure                                     R05 (0bd65e5)           R06 (6fef95f)           R06 (5009d1c)
=========================================  ======================  ======================  ======================
Logic cells, flat synthesis                132,569                 not counted             133,219
Flops / clock gates                        16,939 / 280            17,236 / 280            17,236 / 280
Design area (um2), utilization placed      3,656,018, 56%          3,675,300, 56%          3,667,507, 56%
Setup WNS / TNS, slow corner (ns)          -1.492 / -183.0         -1.202 / -35.0          -0.702 / -28.0
Setup WNS / TNS, slow, wire cap +12% (ns)  -2.085 / -391.0         -1.683 / -107.0         -1.251 / -106.6
Setup WNS, fast corner (ns)                +3.280                  +2.926                  +2.901
Hold, fast corner                          133 ends, ~477 buffers  132 ends, ~379 buffers  150 ends, ~479 buffers
Hold, slow corner                          157 ends, ~1,102 bufs   157 ends, ~898 buffers  179 ends, ~1,084 bufs
=========================================  ======================  ======================  ======================

The refine scanner changed between 0bd65e5 and 2e19fad, on which both
commits are built. A synthesis of 2e19fad counts 132,644 logic cells and
17,224 flops, so the loop changes add 575 cells (0.4%) and 12 flops.

The worst slack by start point, from an own report on the three placed
databases, shows where the loop went. Each figure is the worst path from
any flop of that name.

========================================  ========  =========  =========
Start point                               R05 (ns)  6fef95f    5009d1c
========================================  ========  =========  =========
``d0_candidate`` (stage d)                -1.492    +0.133     +0.283
``d0_valid``                              -1.269    +0.220     +0.012
``stage_valid``                           -0.215    +0.515     +0.939
claim write registers                     -0.237    -0.866     +0.626
``rotation``                              -0.136    +0.999     +0.763
``active_buffer`` (tile sequencer)        -0.335    -1.202     -0.315
``a_pixel`` (stage a)                     -0.207    -0.788     -0.702
``b_pixel`` (stage b)                     -0.065    -0.765     +0.256
``tile_wait``                             -0.271    -0.414     +0.253
========================================  ========  =========  =========

The loop from a lane's candidate through the grant into its frontier and
the bitmap write valids now meets the clock. The first placement showed
the paths behind it, the tile-fill and claim broadcasts into stage b and
the stage-a lookup into the pop. The second commit took the band compare
off the wide stage-d loads, and the worst paths of 5009d1c run from stage
a's pixel through the cache tag compare and ``a_ready`` into the pop and
the frontier count::

    g_lane[3].a_pixel[1]/Q  -> g_lane[3].group_count[1]/D               -0.70
    g_lane[3].a_pixel[1]/Q  -> g_lane[3].group_count[2]/D               -0.68
    g_lane[3].a_pixel[1]/Q  -> g_lane[3].group_mask[33]/D               -0.63

The same start point lay at -0.207 ns in R05 and at -0.788 ns in the first
placement, with the same logic, so placement alone moves these lane paths
by half a nanosecond between runs.

3. Diagnosis and next step
==========================

The remaining path forms the neighbour coordinates of stage a with a
carry, compares them with the cache tags and decides the pop in the same
cycle. Registering the coordinates a stage ahead removes the carry. A
placement of that change (bc2f8ee, not merged) gave -0.896 / -13.2 ns, with
the pop paths gone from the worst ten and the tile-fill start
(``active_buffer``) worst at -0.90 ns. That start drives the tile buffers' read multiplexer across the block from
the tile sequencer, so a copy of it next to the multiplexer would shorten
it. The target of -0.43 ns is not met by 5009d1c.

The bench passes 16 of 16 runs at both commits with the new assertions,
and each new assertion was seen to fail on a damaged copy of the RTL. At
5009d1c the mutants catch 28 of 30 over all modules and 15 of 20 in
control logic (16 of 20 at 0bd65e5, on another draw). The clock-gate
enables were not judged, because placement uses ideal clocks. The wide
stage-d loads still wait for the grant through ``d0_done``, so their
gates may be the next ends after the clock tree. The floorplan and scan
check was not run on these databases.
