.. ----------------------------------------------------------------------------
.. r37_load_splits.rst    Post-route and ECO trials: load splits, limit margin, clock pins
.. ----------------------------------------------------------------------------

==================================================================================
R37 to R41 Post-route and ECO trials: load splits, limit margin, clock pins
==================================================================================

:Commits: branch ``post-route-split``: e2c4fe0 (R37, R38), 15354f5 (R39,
          R40); branch ``clock-split-clone``: fc2b1f8 (R41), which adds
          7874c99, 1e177f6 and fc2b1f8 to 15354f5. Neither branch is on
          main; fc2b1f8's change to ``flow/`` and ``eco/`` against the
          release is in ``runs/patches/r41_fc2b1f8.diff``.
:Databases: R31's base database (post-route trials R37, R39, R41) and R31's
            frozen final database (ECO trials R38, R40), copied into build
            folders of their own
:LANES: 4
:Threads: R37 and R39 8, R41 5 (``NUM_CORES``); R38 and R40 6; sign-off ``-j 6``
:Stage reached: R39 the frozen database, its whole sign-off with
                ``--record`` and the own checks; R40 the ECO database and the slack,
                electrical and clock items of its sign-off; R41
                the post-route stage's antenna session, not yet signed
                off; R37 and R38 were stopped in their first round

1. Purpose
==========

R31's frozen database misses three sign-off items: setup (-0.126 ns), one
load (``u_tile1_odd.rdata[15]``, 301.3 fF against 300 fF) and one register
clock pin slew (``u_tile0_odd.read_pending``, 153.6 ps against 150 ps at the
typical corner). R33's ECO database misses setup (-0.192 ns) and five clock
pin slews up to 167.3 ps. These runs try, in the post-route stage and in
the ECO together, since the ECO reads its limit procedures from the
post-route stage:

- limits from 0.97 of Liberty's: a pin counts as over its slew or load limit
  from 0.97 of it, read with ``report_check_types -max_count`` (R31's stage
  left no pin over a limit on its last extraction, and sign-off read one at
  1.004 of it);
- register clock pins from 0.9 of 150 ps at the typical corner: the pins of
  each clock net get one ``sg13g2_buf_8`` halfway between the net's driver
  and their centre;
- load splits on the worst paths (section 3);
- a setup margin of 0.1 ns in the setup repair (R39 on);
- clock nets over fanout 8 split among copies of their driver, cells beside
  a resized FIRM capture register free during legalization, and no early
  stop of the rounds (R41 only, section 7).

2. Tool behaviour found
=======================

``repair_timing -skip_buffering``, which R31's post-route stage and R33's
ECO ran, also leaves out the resizer's load split: both logs read
``Repair move sequence: SizeUpMove SwapPinsMove CloneMove``. With
``-sequence "sizeup,swap,clone,split"`` and no ``-skip_buffering`` the
sequence reads ``SizeUpMove SwapPinsMove CloneMove SplitLoadMove``, but R37's
first round inserted no buffer: the resizer splits only nets of more than
eight loads (``split_load_min_fanout``), and the worst paths of R31 and R33
run through nets of three to five loads (R31: ``sg13g2_a221oi_1``, three
loads, 55 fF, 0.99 ns; R33: ``sg13g2_nand3_1``, five loads, 62 fF, 0.75 ns).
R38's first ECO round read the same -0.241 ns on its estimate as R33's.

``find_timing_paths`` returns path ends that any later timing query may
free: reading a pin's slack between two of them, or inserting a buffer,
stopped OpenROAD in ``sta::Properties::getProperty`` (two probes). The
stage's own split (15354f5) therefore reads every path first and plans
all splits before the first insertion.

3. Probes on R31's databases
============================

Each probe ran in a session of its own through the flow's ``run`` target;
none wrote a database.

- Load split (``split_path_loads`` of 15354f5 with a margin of 0.0 ns) on
  R31's frozen database with sign-off's extraction: setup on the estimate
  went from -0.126 ns (5.7 ns in all) to 0.000 ns, with 170 buffers for 454
  loads on 426 drivers; the resizer's setup repair afterwards changed
  nothing.
- Clock arrivals on R31's frozen database at the slow corner with
  sign-off's extraction and the functional SDC: 2,565 flops arrive after
  3.0 ns, 452 after 3.1 ns and 9 after 3.2 ns. The 9 are
  ``u_seed_queue_control``'s address registers at 3.350 to 3.357 ns,
  behind ``postroute_clock_split_075850``, a buffer that the post-route
  stage put under a clock net over fanout 8 (0.309 ns); the next flop
  arrives at 3.173 ns. The earliest flops arrive at 2.532 ns
  (``u_refine_scanner.resid_height``). The split buffer thus sets the
  insertion delay and 0.18 ns of the skew; without it the slow corner
  would read about 3.17 ns and 0.64 ns, both still over their limits.
- Clock nets over fanout 8 split among copies of their driver (7874c99)
  on R31's base database with its extraction: two nets, two copies, no
  buffer; ``read_address[8]`` read 2.949 ns before and 2.948 ns after on the
  estimate, so no sink gains a level.

4. R39: the post-route stage of 15354f5 on R31's base database
==============================================================

The stage's figures in the functional mode, on its own extraction of each
routed result. Hold is the worst of both modes.

=====================  ============  ============  ========  =====  =========
Round                  Estimate      Extracted     Hold      Nets   Changed
=====================  ============  ============  ========  =====  =========
Start (base database)  --            -0.971 ns     -0.267    --     --
0                      +0.101 ns     -0.356 ns     -0.073    3,763  1,646
1                      +0.103 ns     -0.358 ns     +0.045    471    144
R31 round 0            -0.030 ns     -0.687 ns     -0.078    2,996  1,333
R31 round 3 (last)     -0.105 ns     -0.126 ns     +0.045    55     6
=====================  ============  ============  ========  =====  =========

Round 0 found 8 register clock pins from 135 ps at the typical corner (the
farthest ``u_tile0_odd.read_pending``, 876 um from its driver, at 156.4 ps)
and gave them 6 buffers; the load split gave 240 loads on 163 of 303
drivers a buffer. It took the first extraction from R31's -0.687 ns to
-0.356 ns. Round 1 repaired 59 cells to +0.103 ns on its estimate and read
-0.358 ns once extracted; the stage then stopped, since a round had gained
less than 0.02 ns. The worst path after round 1 runs from
``g_lane[2].candidate_pixel[3]`` to ``clock_gate_region_243/GATE``, through
an ``sg13g2_nand4_1`` driving one load 293 um away (84 fF, 1.30 ns), a net
that no round changed, and four fanout buffers that R31's later rounds had
sized up (``fanout73248`` ``sg13g2_buf_8`` in R31, ``sg13g2_buf_4`` here).

Round 0 also moved the resized capture register ``u_visit_even.b_rdata[0]``
186 um from its SRAM pins while it was legalized with every neighbour
locked, and its clock gate's four pins slewed 201 ps at the typical corner
on the next extraction, which round 1 buffered. The ECO frees the
neighbours of such a cell; the post-route stage did not (1e177f6 does).

Sign-off (``signoff run signoff/haiphong_aoi.toml -D variant=postroute
--record``, -j 6, 56 min 28 s beside R40 and R41)::

   SIGNOFF FAIL haiphong_aoi (not signed off): 25 passed; failed: clocks, electrical; open: slack
   FAIL  electrical  fail pending/*: nothing fails under the pending row haiphong_aoi:electrical: remove the row
   FAIL  clocks      fail pending/*: nothing fails under the pending row haiphong_aoi:clocks: remove the row
   OPEN  slack       fail setup/func/slow_1p08V_125C: -0.36558 ns (at least 0), u_grow_engine.g_lane[2].u_grow_lane.candidate_pixel[3]$_DFFE_PN0P_/Q
                     to clock_gate_region_243/GATE; 162 of 41351 endpoints miss, by 17.17 ns in all

Electrical and clocks fail only on the pending rows that R31 needs: every
slew, load and fanout item and every clock item passes, and the worst
register clock pin slew at the typical corner is 133.5 ps. Hold is met in
both modes (+0.045 ns fast). Power 100.5 mW, IR drop 0.092%, DRC and LVS
pass, utilization 60.2%.

Own checks: reset simulation, utilization (60.2%), SRAM access and scan
flush (32 chains) pass; ECO readiness reads -0.982 ns with the late
release's wire load on estimated wires (627 endpoints; R31 -1.333 ns).
The clock report reads 3.362 / 0.830 ns at the slow corner (fail), 2.181 /
0.550 ns typical and 1.504 / 0.402 ns fast (pass); R31 read 3.357 / 0.825 ns.

R39 fixes the load and the clock pin slew at sign-off, and loses 0.24 ns of
setup against R31, so it does not replace R31's flow.

.. figure:: pictures/r39_post_route.png
   :width: 100%

   R39's frozen database, the cells that the post-route stage added,
   resized or moved in red (``make eco-picture`` with the base variant as
   the frozen side).

5. R40: the ECO of 15354f5 on R31's frozen database
===================================================

Setup in the functional mode; shift read the same in every row.
"Extracted" is sign-off's extraction of the round's result under the
release's rules.

=======  ==========  ===========  ==========  =================  ========
Round    Start       After        Extracted   R33 extracted      Changed
                     repair                                      cells
=======  ==========  ===========  ==========  =================  ========
1        -0.658 ns   -0.193 ns    -0.503 ns   -0.418 ns          1,091
2        -0.503 ns   -0.253 ns    -0.328 ns   -0.324 ns          170
3        -0.328 ns   -0.177 ns    -0.426 ns   -0.192 ns          83
=======  ==========  ===========  ==========  =================  ========

Round 1 found 6 register clock pins from 135 ps and gave them 5 buffers;
from round 1's extraction on no clock pin or limit was within the margin.
The load split gave 166 loads on 127 of 264 drivers a buffer in round 1
and 41 on 28 of 67 in round 2. Total negative slack fell faster than in
R33 (-49.3 and -6.6 ns after rounds 1 and 2, against -73.7 and -37.0 ns),
and the worst endpoint did not.

The ECO sign-off (``make signoff-eco``, ``signoff run
signoff/haiphong_aoi_eco.toml --record``, -j 6, beside R41) read the third
round's result::

   PASS  electrical  19 of 19 items passed
   OPEN  slack       fail setup/func/slow_1p08V_125C: -0.42614 ns (at least 0), u_grow_engine.u_claim_arbiter.write_b_valid[1]$_DFF_PN0_/Q
                     to clock_gate_region_2737/GATE; 146 of 41351 endpoints miss, by 18.44 ns in all
   FAIL  clocks      fail pending/*: nothing fails under the pending row haiphong_aoi_eco:clocks: remove the row

Every clock item passes, so the ECO's clock pin buffers close R33's five
clock pin slews. The third round, which changed 83 cells, read -0.177 ns on
its estimate and -0.426 ns once extracted, worse than its start
(-0.328 ns), and the ECO database misses setup by 0.23 ns more than R33's.
The sign-off process was then stopped by the kernel's out-of-memory killer
(17 GB resident, beside R41), about 18 minutes in, after 19 checks had ended
(design, bench, size, structure, antenna, grid, coverage, equiv,
placement, crossings, parasitics, electrical, slack, corners, frozen,
exceptions, clocks, constrained, sdc): LVS, DRC, IR drop, power, the
gate-level bench, mutants and rtl did not finish on R40, and its verdict
line was not written.
``make eco-check`` passed (1,347 changed, 0.752%, 0 banned, no macro
moved), and of the own checks reset simulation, utilization (60.3%), SRAM
access and scan flush passed; the clock report failed at the slow corner
(3.528 / 0.903 ns) and, at 0.602 ns, the typical skew.

6. R37 and R38
==============

R37 (e2c4fe0, the post-route stage with the limit margin, the clock pins
and the move sequence with the split) read -0.030 ns on its first round's
estimate and -0.651 ns extracted, against R31's -0.030 and -0.687 ns, and
its first round found no net to split. R38 ran the ECO of e2c4fe0: its first
round found 6 clock pins and 36 pins over a limit, and read -0.241 ns on the
estimate, R33's figure. Both were stopped once the load split of 15354f5
was written, which R39 and R40 then ran.

7. R41: further fixes on branch clock-split-clone
=================================================

fc2b1f8 adds to 15354f5:

- clock nets over fanout 8 split among copies of their driver (7874c99,
  section 3);
- cells within 10 um of a resized FIRM capture register free to move during
  legalization, and a FIRM cell that moves more than 20 um reported
  (1e177f6);
- no early stop: every round up to three runs while setup, hold, a limit
  or a clock pin fails (fc2b1f8).

=====================  ============  ============  ========  =====  =========
Round                  Estimate      Extracted     Hold      Nets   Changed
=====================  ============  ============  ========  =====  =========
0                      +0.101 ns     -0.648 ns     -0.025    3,854  1,693
1                      +0.103 ns     -0.325 ns     +0.045    466    130
2                      +0.102 ns     -0.045 ns     +0.049    215    46
3                      +0.102 ns     -0.004 ns     +0.049    76     11
=====================  ============  ============  ========  =====  =========

Round 0 used 2 driver copies and no split buffer, gave 6 clock pins 5
buffers, and freed 34 cells beside its 3 resized FIRM registers; its
extraction found no clock pin near the limit. With the same estimate as
R39's round 0 (+0.101 ns), its extraction read -0.648 ns against R39's
-0.356 ns: the gap between the estimate of the changed nets and their
routes varies by 0.3 ns between two runs that differ in a few cells.

Rounds 1 to 3 gained 0.323, 0.280 and 0.041 ns; the split found paths to
split in round 1 alone (18 loads on 10 of 26 drivers), and no round after
round 0 found a limit or a clock pin within its margin. The stage stopped
after its three rounds at -0.004 ns (TNS -0.0 ns) and +0.049 ns of hold
on its own extraction, against R31's -0.126 ns. Its antenna session then
found 49 nets over the ratio, then 2. Sign-off has not judged this
database yet (section 9).

8. What the runs show
=====================

- The limit margin and the clock pin buffers close two of R31's three
  sign-off misses (R39's sign-off), and the clock pin buffers leave no pin
  near the limit after the first ECO round (R40).
- The load split and the setup margin bring every round's estimate to
  +0.1 ns, but the extraction of the first round's changes reads 0.46 to
  0.75 ns worse (R39, R41), against 0.66 ns in R31. The limit is still the
  estimate of the changed nets, not the repair.
- The stage's stop after a round that gains less than 0.02 ns ended R39 at
  -0.358 ns. Without it, R41's rounds gained 0.323, 0.280 and 0.041 ns and
  ended at -0.004 ns on the stage's own extraction, the best setup of any
  frozen database so far. R31's rounds gained 0.376, 0.037 and 0.148 ns.
- In the ECO the same repair ended worse than R33 (-0.426 ns against
  -0.192 ns): its third round read 0.25 ns worse once extracted than on its
  estimate, and worse than its own start.

9. Not done
===========

- No run combines R31's setup with R39's limit margin and clock pins; the
  frozen database on main stays R31's, and the ECO database R33's.
- R39's sign-off ran beside R40 and R41, and its own checks beside R40's
  sign-off.
- R41's frozen database has no sign-off yet, and no ECO has run on it.
  Its flow (fc2b1f8) goes to main only after a whole sign-off of it.
- R40's sign-off was stopped before LVS, DRC, IR drop, power, the
  gate-level bench, mutants and rtl had finished (section 5).
- On main, the comments of ``flow/post_route.tcl`` and ``eco/eco.tcl``
  still say that the setup repair splits loads, which section 2 shows it
  does not. They are corrected on the branches; main's flow files stay as
  R31 and R33 ran them, and the specification (section 8.2) is corrected.
- The worst path of R39 after round 1 kept cells that R31's later rounds
  had sized up; why round 1's estimate read that path 0.46 ns better than
  its extraction was not settled.
