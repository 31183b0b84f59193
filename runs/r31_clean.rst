.. ----------------------------------------------------------------------------
.. r31_clean.rst    make signoff from an empty build folder
.. ----------------------------------------------------------------------------

=====================================================
R31 make signoff from an empty build folder
=====================================================

:Commit: a clone of main at a03bd68, brought to 95916f6 and 0d67a8c during
         the post-route stage; both change only the ECO's files and the
         documents, so every stage that ran is a03bd68's
:LANES: 4
:Threads: 8 (``NUM_CORES=8``), beside the 7-thread ECO runs of R32
:Command: ``make signoff NUM_CORES=8`` in a fresh clone whose ``build``
          links to an empty folder
:Stage reached: the postroute variant's final database, its whole sign-off
                with ``--record`` and the own checks

1. Purpose
==========

No post-route database had been built from an empty build folder since the
post-route stage was split into sessions: R29, the best one judged by
sign-off, started from R26's placement and ran one extracted round after the
first. R31 is the run that the specification's closure asks for: ``make
signoff`` on a clean checkout, with the post-route stage of d6f602c, which
repairs slew and load limits in every extracted round and runs up to three.

2. Base flow
============

Synthesis started at 23:10 and the flow's final report was written at
00:48, 1 h 38 min on 8 threads. Detailed routing took 51 min 36 s. Every
stage's figures equal R29's, which ran the same base flow on 7 threads from
R26's placement, so the flow repeats across the two thread counts at this
size.

==================  ====================  ====================
Stage               R29 (setup WNS/TNS)   R31 (setup WNS/TNS)
==================  ====================  ====================
Tree                -0.276 / -29.7 ns     -0.276 / -29.683 ns
Global route        -1.603 / -347.3 ns    -1.603 / -347.274 ns
Final report        -0.454 / -34.4 ns     -0.454 / -34.358 ns
==================  ====================  ====================

3. Post-route repair
====================

Sign-off's extraction of the base database took 17 minutes. The stage then
ran its first round and three extracted rounds, each in a session of its
own, and stopped at its limit of three. The figures below are the stage's
own, on its extraction of each routed result (OpenRCX with the kit's rules,
sign-off's corner factors), in the functional mode. Hold is the worst of
both modes.

=====================  =========  ============  ============  ========  =====  =========
Round                  Session    Estimate      Extracted     Hold      Nets   Changed
=====================  =========  ============  ============  ========  =====  =========
Start (base database)  --         --            -0.971 ns     -0.267    --     --
0                      37 min     -0.030 ns     -0.687 ns     -0.078    2,996  1,333
1                      27 min     -0.027 ns     -0.311 ns     +0.045    376    121
2                      29 min     -0.103 ns     -0.274 ns     +0.045    114    22
3                      27 min     -0.105 ns     -0.126 ns     +0.045    55     6
=====================  =========  ============  ============  ========  =====  =========

The limit repair, which d6f602c runs in every round, found 28 pins over a
slew or load limit on the base extraction and 6 on round 0's, and none
after round 1. Round 0 also added 4 buffers under clock nets over a fanout
of 8 and 62 scan port buffers, as in R29. No round found a run of four or
more buffers in series. Each round's estimate of the nets that it had
changed again read better than their extraction, by 0.66 ns in round 0 and
0.02 to 0.28 ns later, so the three rounds gained less each time. R29 had
reached -0.123 ns with one round after the first, so the extra rounds and
the limit repair bought no setup.

The antenna session found 50 nets over the ratio, then 3, then 1.

4. Checks
=========

The whole sign-off (``signoff run signoff/haiphong_aoi.toml --record``,
-j 6) took 56 minutes beside other runs and ended SIGNOFF OPEN with 25
checks passed. Among them::

   PASS  antenna      1 of 1 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  power        4 of 4 items passed, 1524 s
   PASS  lvs          13 of 13 items passed, 2020 s
   PASS  ir           2 of 2 items passed, 2485 s
   PASS  drc          3 of 3 items passed, 2529 s

The gate-level bench passed 24 of 24 runs, and rtl, equivalence and
mutants passed. The three open checks match the pending rows::

   OPEN  slack    fail setup/func/slow_1p08V_125C: -0.12563 ns (at least 0), u_grow_engine.g_lane[1].u_grow_lane.a_pixel[0]$_DFFE_PN0P_/Q
                  to u_grow_engine.g_lane[1].u_grow_lane.group_mask[31]$_DFF_PN0_/D; 135 of 41351 endpoints miss, by 5.678 ns in all
   OPEN  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tile_writer.u_tile1_odd.rdata[15]$_DFFE_PP_/Q 301.3 fF (at most 300)
   OPEN  clocks   fail slew/func/typ_1p20V_25C: 153.6 ps (at most 150), u_tile_writer.u_tile0_odd.read_pending$_DFF_P_/CLK; 1 of 17482 pins over

Setup in shift and every hold item are met. The slow slews that R29 left
at the bitmap SRAMs' ``B_ADDR[7]`` are gone, since the limits were
repaired in every round.

The own checks ran beside the sign-off on the same database, since the
``make signoff`` target runs them only after it:

=============================  =========================================
Check                          R31
=============================  =========================================
Reset simulation               pass
Utilization                    60.1% (53.0% at the floorplan), pass
ECO readiness                  -1.333 ns late release (759 endpoints),
                               -0.975 ns kit (206), 0 banned, known miss
Scan flush                     32 chains, 17,482 flops, pass
SRAM pin access                pass
Clock report, slow             3.357 ns / 0.825 ns, fail
Clock report, typical          2.171 ns / 0.541 ns, pass
Clock report, fast             1.494 ns / 0.392 ns, pass
=============================  =========================================

The clock figures equal R29's within 5 ps, as its tree is R29's.

5. Not done
===========

- The ECO part of ``make signoff`` did not run on R31's database, and the
  bridge reset-race runs were left out of the parallel own checks.
- ``runs/signoff.csv`` holds the figures that ``--record`` wrote.
