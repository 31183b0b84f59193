.. ----------------------------------------------------------------------------
.. r20_eco_trial.rst    Late-release ECO trial on R15's routed database
.. ----------------------------------------------------------------------------

=====================================================
R20 Late-release ECO trial on R15's routed database
=====================================================

:Commit: ``eco/eco.tcl`` and ``eco/late_release.py`` of aeb5d80
:Database: R15's routed database (the post-route stage's output of
           4b85dba on R12, formerly variant ``eco``), copied as the
           frozen final database into ``postroute/6_final.*``
:LANES: 4
:Stage reached: ``eco`` variant's ``6_final.odb`` and GDS (``make eco``
                exit 0), ``make eco-check``
:Command: ``make eco NUM_CORES=3`` (``make eco-rules``, sign-off's
          extraction of the frozen database with the release's rules,
          ``eco/eco.tcl`` through the flow's ``run`` target), then
          ``make eco-check`` and ``make eco-check-test``

1. Release and parasitics
=========================

``make eco-rules`` found the four banned cells in the slow, typical and
fast Liberty files (``sg13g2_buf_1`` and the three
``sg13g2_dlygate4sd*_1``) and wrote the layer RC and the extraction rules.
Its check compared 1,225 capacitance values of the rules and 9 of the layer
RC with the kit's, and every layer was scaled by its factor::

   Metal1       capacitance x 1.12000 to 1.12000 over 85 values
   TopMetal1    capacitance x 1.06000 to 1.06000 over 248 values
   LATE RELEASE PASS

Sign-off's extraction of the frozen database with these rules gave each of
the 177,953 nets 1.12 times the capacitance of R15's own extraction (1.11999
to 1.12001), and kept sign-off's corner spread (``*C_UNIT 1.12 PF`` slow,
``0.88`` fast). The self-test failed the check on Metal3 at 1.10, on
TopMetal2 at 1.12, on unscaled files and on a banned list without
``sg13g2_buf_1``.

2. Repair
=========

R15's database holds no banned instance, so the first step changed
nothing. Under the release its functional setup slack falls from sign-off's
-1.210 ns (kit rules) to -1.979 ns, over 1,027 endpoints after the load
repair. The session's own figures are given in the following table. Every
unchanged net carries sign-off's extracted parasitics, so the start figures
are sign-off's timing with the release. Nets that the repair makes or
changes are estimated. Shift is timed with the functional constraints and
the test pins held high.

================  ======================  =================  =================
Step              Setup func WNS / TNS    Hold func          Hold shift
================  ======================  =================  =================
Start             -1.979 / -375.2 ns      -0.008 ns          +0.007 ns
repair_design     -1.751 / -421.0 ns      -0.159 ns          +0.007 ns
Setup, func       -1.388 / -8.6 ns        --                 --
Setup, shift      -1.233 / -5.8 ns        -0.159 ns          +0.007 ns
Hold, both        -1.233 / -5.8 ns        +0.050 ns          +0.050 ns
================  ======================  =================  =================

repair_design found 36 slew, 17 fanout and 91 capacitance violations and
inserted 69 buffers in 143 nets. The functional setup pass upsized 747
cells, inserted 283 buffers and swapped the pins of 240 cells, and left 32
endpoints (RSZ-0062). The shift pass found the same 32 endpoints, since the
same paths are timed there, and took them to -1.233 ns with 94 upsizes, 31
buffers and 61 swaps. It stopped with 17 endpoints, the worst at lane 3's
``d1_valid``. Hold repair inserted 93 buffers for 129 endpoints, the worst
at ``u_visit_odd`` ``B_ADDR[7]`` (-0.259 ns in the repair's estimate).

Before routing the ECO had changed 1,308 of 179,334 standard cells
(0.73%), and 3,339 nets lost their wires.

The router's first pass went to no marker in five rounds (12,461, 1,541,
1,378, 21, 0). Antenna repair found 16 violations and inserted 28 diodes,
the second pass went to no marker as well (519, 31, 12, 2, 2, 0), and the
flow's antenna check then found no net and no pin over the ratio. Pin
access took 36 minutes in each pass, against 15 at eight threads in R15.
The ECO session took 3 h 11 min at three threads, of which 24 min went to
loading and repair and the rest to routing, beside other flow runs.

3. Checks
=========

``make eco-check`` compared the ECO database with the frozen one::

   standard cells, frozen           179,334
   added                                564
     of them buffers                    536
   removed                                0
   resized                              772
   moved                                399
   resized and moved                    399
   changed                            1,336  0.745% of the frozen standard cells (limit 8%)
   banned instances                       0
   macros, moved or changed               0  of 10
   PASS

The 28 added cells that are no buffers are the antenna diodes. Every moved
cell was also resized, so the lock held the unchanged cells in place.
Sign-off's goal, which counts those 399 cells twice, would read 0.967%.
``make eco-check-test`` on the same pair failed the check on one added
``sg13g2_buf_1``, on 9.708% of the cells moved and on a moved macro, and
passed.

The trial's figures against the frozen database are given in the
following table. The frozen figures are sign-off's (kit rules, R15) and the
session's start (release rules, every net extracted). The ECO's are the
session's after repair and one sign-off timing session, and its router and
antenna figures are the flow's own checks.

======================================  ==================  ==================
Figure                                  Frozen (R15)        ECO (R20)
======================================  ==================  ==================
Setup, func, slow, kit rules            -1.210 ns           --
Setup, func, release rules              -1.979 ns           -1.233 ns
Setup, func, slow, release, extracted   --                  -1.734 ns
Hold, func, slow, release, extracted    --                  +0.040 ns
Setup TNS, func, release rules          -375.2 ns           -5.8 ns
Hold, func, release rules               -0.008 ns           +0.050 ns
Hold, shift, release rules              +0.007 ns           +0.050 ns
Banned instances                        0                   0
Changed standard cells                  --                  1,336 (0.745%)
Router markers, antenna nets            0, 3                0, 0
======================================  ==================  ==================

Sign-off's extraction of the ECO database with the release's rules
(``signoff run signoff/haiphong_aoi_eco.toml --only parasitics -D
variant=eco -j 1``, stopped after its first timing session) then timed
the functional mode at the slow corner::

   u_claim_arbiter.write_a_addr[10] -> g_lane[3].u_grow_lane.d0_valid   -1.7337   slack (VIOLATED)
   u_claim_arbiter.write_a_addr[10] -> g_lane[3].u_grow_lane.d1_valid   -1.7325   slack (VIOLATED)
   u_tile_sequencer.active_buffer   -> g_lane[3].u_grow_lane.d0_candidate[3]   -1.2392
   hold                                                                  0.0395   slack (MET)

So the session's -1.233 ns read 0.5 ns low on the changed nets, as the
post-route repair's estimate did (section 5.8 of the specification), and
the setup target is missed by 1.734 ns. Hold is met there. The same
session lists 39 slew, 55 capacitance and 5 fanout lines over their limits
(``moment_chain[0][18]`` at 390 fF against 300 fF, ``fanout73061`` at 17
against 8). The miss stands in the frozen database already (-1.210 ns with
the kit's rules).

4. Faults met
=============

The first attempt stopped with signal 11 in OpenSTA's fanout check, which
the session called for a count of fanout violations (``sta::max_fanout_
violation_count``) with two modes loaded. The counts were taken out, and
repair_design prints its own. A second attempt began the extraction again,
because an edit of the generator had made the derived rules newer than
their parasitics, and it was stopped once the slow and fast files were
written. Sign-off removed the slow file on the stop, so it was formed again
from the typical file's text with ``*C_UNIT 1.12 PF``, as sign-off forms it.

5. Not checked
==============

- No sign-off run of the ECO database: beyond the one timing session above
  (functional mode, slow corner), its timing, electrical items, ``frozen``
  (outline, pins, pin order, ports, logic), the goal ``eco_changed_pct``,
  routing, antenna, DRC and LVS are not judged.
- The typical corner: the session loads the slow and fast corners only, so
  the typical corner's tighter slew limit at the SRAM pins (R15: ``B_ADDR``
  pins at 0.665 ns against 0.476 ns) is not repaired, and the typical
  extraction of the frozen database shows such pins over the limit
  (``u_visit_even`` ``B_ADDR[7]`` at 0.735 ns).
- Shift at its own 25 MHz: the session times shift with the functional
  constraints.
- The replacement of banned instances: R15's database holds none, so the
  step ran without effect. The ``swapMaster`` from ``sg13g2_buf_2`` to
  ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd3_1`` and back was tried on a copy
  in a scratch session only.
- R15's database predates the ``scan_out`` buffers and ``synth -nofsm``; no
  frozen database of the current flow exists yet.
