.. ----------------------------------------------------------------------------
.. r21_closure_probe.rst    Slew, load and capture placement probes on R15
.. ----------------------------------------------------------------------------

=====================================================
R21 Slew, load and capture placement probes on R15
=====================================================

:Commit: 99447a1 and c79fc68 (``flow/post_route.tcl``), dae0fe7
         (``flow/capture_place.tcl``)
:LANES: 4
:Stage reached: post-route repair through hold repair, without
                legalization or routing; capture placement on the input of
                global placement
:Databases: R15's final database (``eco/6_final.odb`` and its SDC) with
            the slow, typical and fast SPEF of R15's sign-off; R12's and
            the ``synth -nofsm`` netlist's ``3_2_place_iop.odb``, and the
            latter's ``3_place.odb``
:Command: the head of ``flow/post_route.tcl`` through the flow's ``run``
          target (``FLOW_VARIANT=base``, ``NUM_CORES=2``) with R15's
          database in place of 6_final.odb; ``openroad`` sessions of their
          own for the estimate, the plain ``repair_design`` and the
          distances

1. Cause of the slew and load misses
====================================

R15 ended with 56 pins over their load limit and 33 over their slew limit
at the slow corner, although its post-route stage ran ``repair_design`` on
sign-off's own parasitics. Loaded as that stage loads it (placement
estimate, then the SPEF over it), R15 reads exactly sign-off's figures.
With the estimate alone it shows one slew violator and no load violator::

   PROBE est max_slew violators 1
   PROBE est max_capacitance violators 0
   PROBE start setup WNS -1.210 TNS -85.3
   PROBE start max_slew violators 33
   PROBE start max_capacitance violators 56

``repair_design`` counts a miss on the extracted load, but it inserts its
buffers along its own Steiner tree with the estimated wire, and it resizes
a driver only when the slew at that driver is over its limit. The nets
over their limits are routed far beyond their pin box, so the tree saw no
miss and the repair did nothing to them. The bitmap read register
``b_rdata[14]`` is the clearest case: its ``sg13g2_sdfrbpq_1`` drives
390 fF against 300 fF, while its output slew of 2.02 ns is under the
2.507 ns limit, so it was neither resized nor buffered. On a sample of
4,452 nets the extracted wire is 1.15 times the estimate, but on the
violators it is 1.7 to 6 times, as the following table shows (slow corner,
wire capacitance).

====================================  ===========  =========  ==========
Net driver                            Pin box      Estimate   Extracted
====================================  ===========  =========  ==========
``b_rdata[14]`` (bitmap, even)        728 um       128.8 fF   382.4 fF
``moment_chain[0][17]`` (solver)      318 um       56.5 fF    352.1 fF
``_446470_`` into ``p_pixel[2]``      642 um       111.0 fF   278.4 fF
``u_tile0_even`` ``A_DOUT[53]``       340 um       58.9 fF    99.1 fF
``u_visit_even`` ``B_ADDR[7]`` net    357 um       61.8 fF    222.0 fF
====================================  ===========  =========  ==========

A plain ``repair_design`` on R15 in the same session found 60 load
violations and left all 56 pins, with ``b_rdata[14]`` still at 390 fF::

   [INFO RSZ-0036] Found 60 capacitance violations.
   [INFO RSZ-0038] Inserted 30 buffers in 95 nets.
   PROBE plain setup WNS -1.210 TNS -128.1
   PROBE plain max_slew violators 28
   PROBE plain max_capacitance violators 56

The five typical-corner misses at the bitmap SRAM inputs (``B_ADDR[7]``
of both banks at 0.665 and 0.620 ns, ``B_BM[1]``, ``A_ADDR[1]`` and
``B_ADDR[0]``) come from the same nets. The SRAM input limit at the typical corner is 0.476 ns against
0.595 ns at the slow corner, and the stage did not load the typical corner
at all.

2. Fix in the post-route stage
==============================

The stage now loads the typical corner and its SPEF with the other two.
Before the clock-net and port buffers, every signal driver over a slew or
load limit at any corner takes the drive of its own family that brings
both under 0.9 of their limits, and the parasitics are loaded again, since
the resized cells leave the estimator out of date (the first attempt
stopped at the next buffer with EST-0104). A driver without a stronger
drive then gets an ``sg13g2_buf_4`` at its pin, and a load pin still over
its slew limit gets one beside it. The same R15 session then gives the
following figures. The 0 violators after the buffers rest on estimated
wires for the new nets, which sign-off must confirm.

===============================  ===================  =====  =====
Step on R15                      Setup WNS / TNS      Slew   Load
===============================  ===================  =====  =====
Start (as sign-off)              -1.210 / -85.3 ns    33     56
Plain ``repair_design``          -1.210 / -128.1 ns   28     56
13 drivers resized               -1.041 / -64.6 ns    31     44
70 buffers                       -1.041 / -64.6 ns    0      0
``repair_design``                -1.127 / -107.5 ns   0      0
Setup and hold repair            see section 3
===============================  ===================  =====  =====

The resized drivers are mainly the flops over 300 fF (``b_rdata[14]``,
the plane solver's ``moment_chain`` registers, ``write_b_valid[1]``), each
now ``sg13g2_sdfrbpq_2``. The buffers went to 44 SRAM outputs over 64 fF, five
single-size gates (``sg13g2_xnor2_1``, ``sg13g2_o21ai_1``) into the lane 2
pixel registers, and 21 bitmap SRAM inputs over their slew limit. The worst
path of R15 improves by itself::

   b_rdata[14]/Q (sg13g2_sdfrbpq_2)  390.1 fF  slew 1.023 ns  delay 0.975 ns
   _404513_/Y (sg13g2_nor2_1)        113.5 fF  slew 1.520 ns  delay 1.927 ns
   slack -0.095 ns (R15: -1.210 ns)

3. Setup and hold repair
========================

The rest of the stage's repair then ran on in the same session, in the
functional mode for setup and in each mode for hold. Its own figures are
given below, beside those of R15's stage on R12.

=======================  ====================  ====================
Stage figure             R15 stage on R12      R21 on R15
=======================  ====================  ====================
Setup WNS / TNS          -0.936 / -3.5 ns      -0.813 / -3.2 ns
Setup endpoints left     9                     5
Setup repair             496 resized,          259 resized,
                         157 buffers           99 buffers
Hold WNS, both modes     +0.050 ns             +0.050 ns
Hold buffers             233                   73
Slew / load violators    not counted           0 / 0
=======================  ====================  ====================

The endpoints left are the lane 3 valid and candidate registers behind the
tile sequencer's buffer select and one plane solver register::

   g_lane[3].u_grow_lane.d0_valid/D          -0.813 (VIOLATED)
   g_lane[3].u_grow_lane.d1_valid/D          -0.800 (VIOLATED)
   g_lane[3].u_grow_lane.d0_candidate[3]/D   -0.717 (VIOLATED)
   g_lane[3].u_grow_lane.d1_candidate[3]/D   -0.630 (VIOLATED)
   u_plane_solver.moment_chain[0][17]/D      -0.190 (VIOLATED)

The path from ``b_rdata[14]`` now reads +1.703 ns. These figures rest on
the estimate for every net that the stage made or changed, which read low
in R15 (-0.936 ns in the stage against -1.210 ns at sign-off), so they are
not sign-off figures.

4. Capture registers
====================

Every SRAM output is captured in a register that must sit at the macro's
pins. Measured on the databases, the registers lay far from their pins,
both in R15 and in the new placement of the ``synth -nofsm`` netlist, as
the following table shows (distance from the output pin to the register's
input, per macro).

==================  ===================  ===================
Macro               R15 mean / worst     New placement
==================  ===================  ===================
``u_tile0_even``    167 / 342 um         170 / 353 um
``u_tile0_odd``     192 / 343 um         187 / 349 um
``u_tile1_even``    116 / 317 um         114 / 328 um
``u_tile1_odd``     77 / 326 um          43 / 129 um
``u_visit_even``    112 / 319 um         146 / 352 um
``u_visit_odd``     67 / 268 um          68 / 161 um
``u_seed_queue``    157 / 350 um         190 / 310 um
``u_record_lo``     136 / 355 um         114 / 336 um
``u_record_hi``     106 / 237 um         168 / 283 um
``u_descriptors``   149 / 276 um         128 / 294 um
==================  ===================  ===================

``flow/capture_place.tcl`` runs before global placement. It places each
flop that an SRAM output drives in the free site nearest its pin, in the
rows within eight rows of the pin edge, and sets it FIRM. On the input of
global placement of both netlists it fixed 426 registers, 16.4 um from
their pins on average and 28.0 um at most, with no overlap among fixed
cells::

   [INFO FLW-0921] 426 capture registers fixed at their SRAM pins, 16.4 um
   from the pin on average, 28.0 um at most

Detailed placement of the new netlist's input with these registers fixed
placed every other cell (no failure, at most 60.5 um of displacement from
the unlegalized start) and ``check_placement`` found nothing, so the fixed
sites are legal. The post-route stage's buffers at SRAM outputs over 64 fF
(section 2) are the fallback for any register that still lies away from
its pin.

5. Not checked
==============

- Neither change has run through a whole pass. Legalization, the routing
  of the changed nets and sign-off have not run on the post-route change,
  so its buffered nets are judged on estimates only.
- The flow's own global placement step has not run with the capture
  registers fixed. A stand-alone global placement of the new netlist's
  input with the flow's density and phase settings, routability-driven but
  not timing-driven, converged (overflow 0.0998 in 404 s), and detailed
  placement after it had no failure; none of the 426 fixed registers
  moved. Resizing, the clock tree and the later stages have not run. Fixing the bitmap read registers at the
  west column lengthens their output nets toward the lanes, which the
  placement stage and the post-route stage must then drive.
- The probes ran on R15, whose database the stage had already repaired
  once, and not on a base database.
- The guard that keeps clock pins (``sta::is_clock``) out of the resizing
  and buffering, and the one that skips a driver without load pins, were
  added after the repair probe. The committed stage (c79fc68) was run again
  on R15 up to ``repair_design`` and gave the same 89 pins, 13 resized
  drivers, 70 buffers and no pin left; its setup and hold repair were not
  run again.
- The typical corner costs the stage a third SPEF (about 4 GB resident
  with three corners in the probes).
