.. ----------------------------------------------------------------------------
.. r48_clean_signoff.rst    make signoff from a clean clone (R48), a tree of sg13g2_buf_16 (R49), probes
.. ----------------------------------------------------------------------------

==================================================================================
R48 and R49 make signoff from a clean clone, and a tree of sg13g2_buf_16
==================================================================================

:Commits: d0475f7 (R48, main); d0475f7 with the tree builder's buffer
          list changed (R49, branch ``cts-buf16``, section 6). Main's
          5dbf129 adds ``-j 1`` to every call of the flow's own make
          (section 2).
:Databases: R48 is ``make signoff`` in a clean clone of main, whose build
            folder was a hard-linked copy of R45's
            (runs/r45_weak_drivers.rst): make found the base flow and the
            post-route stage up to date and ran the sign-offs and the ECO.
            R49 starts from R45's placed database, in a build folder of
            its own.
:LANES: 4
:Threads: R48's post-route stage and ECO 8 (``POST_ROUTE_CORES``,
          ``ECO_CORES``), sign-off ``-j 6``; R49 2 to the tree and global
          route, 4 to detailed route
:Stage reached: R48 the frozen database's whole sign-off and own checks,
                the ECO database's whole sign-off and own checks (section
                4); R49 the clock report on sign-off's extraction of its
                base database

1. Purpose
==========

R45 met every check of sign-off in a build folder of its own, on 8
threads, while ``make signoff`` ran the post-route stage on 4; the ECO had
not run on its frozen database, and no ECO database after release 1.0
had a whole sign-off. R48 runs ``make signoff`` from a clean clone of
main, so that both databases and both sign-offs come from one commit.
R49 tries the next step that R47 named for the clock: the stronger buffer
in the tree's build.

2. Change
=========

d0475f7 gives the post-route stage and the ECO a thread count of their
own, 8 (``POST_ROUTE_CORES``, ``ECO_CORES``), since a stage repeats
exactly only at one thread count and R45 ran on 8. ``make signoff`` then
runs the frozen database's sign-off with its own checks
(``signoff-frozen``) beside ``make eco`` (``make -j 2 -k``), and the ECO's
sign-off after both.

Under that ``-j 2`` the flow's own make, called for an ECO round's final
report and stream-out (``do-6_report do-gds``), ran both goals side by
side. R48's first ECO round wrote its database after 52 minutes, then its
stream-out read ``6_final.def`` before the report had written it::

   ERROR: RuntimeError: Unable to open file: .../eco_1//6_final.def (errno=2) in Layout.read
   make[1]: *** [mk/eco.mk:96: .../eco_1/6_final.gds] Error 2

``make signoff-eco``, which follows in the same recipe, then ran the round
again from its start, serially. 5dbf129 adds ``-j 1`` to every call of the
flow's make (``ORFS``, ``POST_ROUTE_ORFS``, ``ECO_ORFS``). A two-goal toy
make shows the difference: with ``-j 1`` the second goal starts after the
first ends, without it both start together. No run has used 5dbf129 yet.

3. R48: the frozen database
===========================

``git clone /work/main``, a build folder linked to a hard-linked copy of
R45's, and ``make signoff PYTHON_EXE=...`` at d0475f7. ``restamp.py`` gave
222 of 232 files their earlier dates; the base flow's make found nothing
to do, the post-route stage kept its extraction by key
(``post-route parasitics: final database unchanged
(3920ca3624e83a4e5d836665cf34e300), extraction kept``) and its database by
date. The frozen database is therefore R45's, byte for byte.

Sign-off (``signoff run signoff/haiphong_aoi.toml -D variant=postroute -j 6
--record``, 63 min, beside the ECO)::

   SIGNOFF PASS haiphong_aoi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone sits where sign-off finds no reference copy of the locked limits
beside it, so the lock check did not apply there; ``signoff run --only lock`` in
main's own checkout at the same commit passed (2 of 2 items). Every figure
equals R45's: setup +0.009858 ns (functional, slow), +2.621 ns typical,
+3.388 ns fast; hold +0.0448 ns fast, +0.0897 ns typical, +0.1486 ns slow
(functional) and +0.0504 ns fast in shift; electrical 19 of 19 items;
clocks 16 of 16; 179,481 placed cells; 100.5 mW (clock 52.5 mW); IR drop
0.092% (1.1 mV); DRC, LVS, antenna, gate-level bench and rtl pass.
``--record`` wrote 14 figures to ``runs/signoff.csv``.

Own checks (``signoff-frozen``, after the sign-off):

=========================  =====================================================
Check                      R48
=========================  =====================================================
Bridge reset race          147 of 147 runs clean; limit run: the 18 races are
                           the runs with a level two edges behind its toggle
Reset simulation           pass (407 clk and 212 hclk cycles)
Utilization                60.2% (53.0% at the floorplan)
ECO readiness              -0.982 ns, 661 endpoints (-0.621 ns on the kit's
                           wire load, 176 endpoints)
Clock report, slow         3.294 / 0.761 ns: FAIL
Clock report, typ / fast   2.147 / 0.516 ns, 1.488 / 0.386 ns: pass
SRAM access                pass (every connected SRAM pin has a wire)
Scan flush                 every chain flushed (296 s)
=========================  =====================================================

``signoff-frozen`` therefore ended with make's error for the clock report,
as R45 would have.

4. R48: the ECO database
========================

``make eco`` (three rounds, ``eco/eco.tcl`` of d0475f7, which is R42's
script, on 8 threads) ran beside the frozen sign-off. Round 1 ran twice
(section 2): 06:02 to 07:17 the second time, round 2 to 08:20 and round 3
to 09:08, each with sign-off's extraction of its input under the release's
rules.

Setup in the functional mode at the slow corner (shift reads the same
paths), on the ECO session's timing of its input's extraction at each
round's start and on its estimate after the setup repair, against R42 on
R41's frozen database:

=====================  ==========================  ==========================
Round                  R48 start / after repair    R42 start / after repair
=====================  ==========================  ==========================
1                      -0.468 / -0.187 ns          -0.538 / -0.187 ns
2                      -0.296 / -0.187 ns          -0.437 / -0.239 ns
3                      -0.247 / -0.433 ns          -0.272 / +0.100 ns
Result (sign-off)      -0.49168 ns, 53 endpoints   -0.23816 ns, 58 endpoints
=====================  ==========================  ==========================

Every repair ended at the plane solver's divider
(``s5_quotient_c[0]``) with RSZ-0062. In round 3 the functional repair
took the estimate from -0.247 to -0.189 ns and the shift repair to
-0.052 ns; the load split then moved 48 loads of 33 drivers behind
buffers, the estimate fell to -0.530 ns, and the last repair left it at
-0.433 ns. The extraction of the result agreed with that fall: the round
lost 0.245 ns against its input, which was hold-clean (+0.046 ns), free of
banned cells and with no pin over a limit. A round that ends worse than
it started is kept as it stands; section 5 reads why the repair stops.

The ECO's sign-off, first in part (``signoff run
signoff/haiphong_aoi_eco.toml --only parasitics,slack,electrical,clocks
-j 3``, beside the whole one)::

   PASS  electrical   19 of 19 items passed, 646 s
   OPEN  slack        38 of 39 items passed, 652 s
           fail setup/func/slow_1p08V_125C: -0.49168 ns (at least 0), u_refine_engine.u_plane_solver.s4_remainder_c[24]$_DFF_P_/Q to u_refine_engine.u_plane_solver.s5_quotient_c[0]$_DFF_P_/D; 53 of 41351 endpoints miss, by 5.37 ns in all
   SIGNOFF PARTIAL haiphong_aoi_eco (not signed off): 3 passed; open: slack; not run: ...

Its clock items (16) and parasitics passed as well, and hold was
+0.0508 ns at worst (the slack check's figure).

The worst path launches at 2.729 ns and captures at 2.540 ns, with 8.18 ns
of data path through nine ``sg13g2_o21ai_1``, four ``sg13g2_nand3_1``,
three each of ``sg13g2_a221oi_1`` and ``sg13g2_a21oi_2`` and three
``sg13g2_buf_2`` among others. The whole ECO sign-off (``make signoff-eco``'s part, ``-j 6 --record``,
68 min)::

   SIGNOFF OPEN haiphong_aoi_eco (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record

It is the first whole sign-off of an ECO database since release 1.0.
Every check but slack passes, the frozen outline, pins and logic among
them (``frozen`` 5 of 5 items), DRC, LVS, the gate-level bench, rtl and
IR drop; slack is open on its pending row. Setup at the typical and fast
corners +2.569 and +3.358 ns; hold +0.0508 ns fast, +0.0973 ns typical,
+0.1656 ns slow (functional) and +0.0508 ns fast in shift; worst register
clock pin slew 133.6 ps; 179,756 placed cells, 60.3% utilization;
102.4 mW (clock 53.5 mW); IR drop 0.0925%. ``--record`` wrote 15
figures to ``runs/signoff.csv``.

``make eco-check``: 275 cells added (244 of them buffers: 232
``sg13g2_buf_2``, 6 ``sg13g2_buf_4``, 6 ``sg13g2_buf_8``), 785 resized,
424 moved (415 of them resized as well), none removed; 1,069 changed,
0.596% of the frozen database's 179,481 standard cells against the 8%
limit; 0 banned instances; no macro moved. The release's rules check
passed. The own checks on the ECO database: reset simulation passes
(407 clk and 212 hclk cycles), utilization 60.3%, SRAM access passes,
every scan chain flushed (258 s); the clock report on the ECO sign-off's
extraction fails at the slow corner, 3.477 / 0.850 ns (R33:
3.527 / 0.903 ns), and passes at typical (2.259 / 0.566 ns) and fast
(1.563 / 0.411 ns). ``make signoff`` ended at 10:28 after 5 h 48 min
(one ECO round twice), with make's error for the two clock reports and
the first ECO round.

The ECO's change picture (``make eco-picture``): 1,037 of the 178,977
standard cells added, resized or moved, in red:

.. image:: pictures/r48_eco.png
   :width: 480

Main's ECO script after R48 adds one rule to the one that R48 ran
(section 5.1).

5. Why the ECO stops near -0.19 ns
===================================

Every ECO round since R42 ends its estimate between -0.18 and -0.25 ns at
``u_refine_engine.u_plane_solver.s5_quotient_c[0]`` or
``s4_remainder_c[24]``, the plane solver's divider, with RSZ-0062
(unable to repair all setup violations). R48's first round read
-0.468 ns at its start on the release's extraction of R45's database and
-0.187 ns after its setup repair, at ``s5_quotient_c[0]`` again. Three
probes read the cause on R42's rounds (R41's frozen database, whose
divider is the same).

The path. On R42's last extraction (sign-off after the third round) the
worst path, ``s3_remainder_c[24]`` into ``s4_remainder_c[24]``, has 39
cells between the registers: 30 logic gates and 7 buffers that the
repairs put in. 28 of the 30 gates are at the strongest drive their
family has in the kit (nine ``sg13g2_o21ai_1``, six ``sg13g2_a21oi_2``,
five ``sg13g2_nand3_1``, three ``sg13g2_a221oi_1``, two each of
``sg13g2_nor3_2`` and ``sg13g2_nand2_2``, one ``sg13g2_xnor2_1``). Sizing,
the ECO's main move, has little left on it; the five ``sg13g2_buf_2`` can
still grow. The path's clocks cost it too: its launch register is clocked
at 2.838 ns and its capture register at 2.468 ns, 0.37 ns apart before
0.18 ns of reconvergence credit.

The estimate. On R42's second-round result with its extraction, the same
path reads -0.001 ns on the ECO's placement estimate alone and -0.272 ns
on the extraction; its data part is 0.26 ns slower on the extraction
(8.147 against 7.883 ns over 39 cells). Over the 985 endpoints that fail
on either, the estimate minus the extraction is -0.03 ns at the median,
+0.12 ns at the 90th percentile and +0.40 ns at most: the estimate is not
light on the whole, but it is light on this path, and the repair works
where it reads the most gain.

The load split. A probe ran R42's second round up to the ECO's load split
(``split_path_loads``) and read ``s5_quotient_c[0]`` before and after it:
+0.0914 ns, then -0.2386 ns. None of the 16 split buffers' outputs was
below +0.036 ns, and no cell of the path changed. Six nets of the path,
among them ``_380017_`` (7 to 13 fF) and ``_380690_`` (6 to 15 fF), read
about twice the capacitance after the split: those nets had been
re-estimated by the repair before it, and the insertion updated their
estimate. R42's round then read -0.272 ns on its result's extraction, near
the figure after the split, and better than its start (-0.437 ns). In
R48's third round (section 4) the split took the estimate from -0.052 to
-0.530 ns and the result's extraction read -0.492 ns, worse than the
round's start (-0.247 ns). So the figure after the split is the one that
the extraction confirms, and the repair's figure before it is light; and
the split itself, or the repair after it on those figures, can cost more
than the round gains.

So the ECO's repair can't close this path by sizing and pin swaps: most of
its gates have no stronger drive, and a part of each round's gain is
estimate that the next extraction takes back. What is left is the clock
skew between the divider's stages (section 6) or buffering along the path,
which the ECO leaves out since R32 (runs/r32_eco.rst).

5.1 Change: a round that reads worse keeps its input
------------------------------------------------------

``eco/eco.tcl`` after R48: from round 2 on, when the setup repair (with
its load split) reads a worse worst slack over both modes than the
extraction that the round started from, and that input has no hold miss,
no pin over a limit, no register clock pin near the clock slew limit and
no banned instance, the round leaves the ``eco_met`` marker and ends, and
make takes its input's files, as for a round that finds everything met.
On R48 this would have kept round 2's result, -0.247 ns on the ECO's
timing of its extraction, in place of -0.492 ns.

The rule was run once on R48's data: round 3 again, with main's script,
on round 2's result and its extraction, 8 threads, results to a scratch
folder. The session repeated R48's round to the figure (-0.189, -0.052,
the same 48 split loads, -0.433 ns) and then ended::

   ECO round 3: setup repair read -0.433 ns against -0.247 ns at the start, the round keeps its input

with the marker ``round 3: repair read -0.433 ns against -0.247 ns at the
start, input kept``. No ECO database has been made with the rule, and no
sign-off has judged one.

6. Clock: estimate against extraction, and R49
==============================================

6.1 Where the extracted clock is later
--------------------------------------

The clock report on R45's databases at the slow corner:

===============================================  ===========  ========  =================
Database, parasitics                             Insertion    Skew      Flops' mean
===============================================  ===========  ========  =================
Base, global-route estimate (``5_1_grt.odb``)    2.708 ns     0.380 ns  2.556 ns
Base, sign-off's extraction (``6_final.odb``)    3.175 ns     0.645 ns  2.833 ns
Frozen, global-route estimate                    2.766 ns     0.439 ns  2.556 ns
Frozen, sign-off's extraction (R45, R48)         3.294 ns     0.761 ns  2.831 ns
===============================================  ===========  ========  =================

The global-route estimate reads the clock 0.53 ns earlier and its skew
0.32 ns smaller than the extraction of the same frozen database, and the
post-route stage itself adds about 0.12 ns to both (its buffers halfway
to register clock pins, section 5.8 of the specification).

A probe timed R45's frozen database twice in one session, on the
global-route estimate with the platform's layer values and capacitance
x 1.12 (sign-off's slow-corner factor), then on sign-off's extraction:

- Each clock buffer's own delay is the same on both: on average
  0.169 / 0.170 ns for the 1,941 ``sg13g2_buf_8``, 0.153 / 0.165 ns for
  the trunk's four ``sg13g2_buf_16``; the clock gates 0.216 / 0.201 ns.
- The wires differ. A tree net's wire delay (latest load against its
  driver) is 0.003 ns on average on the estimate and 0.006 ns on the
  extraction, and the trunk's 800 um nets 0.030 and 0.041 ns. The largest
  differences are on the long branch nets (``clkbuf_4_13_0...regs``,
  0.096 against 0.174 ns).
- Arrivals drift apart level by level: +0.08 ns at the trunk's end,
  +0.11 to +0.14 ns at the register tree's levels 1 to 6, and at the
  flops +0.17 ns on average, +0.075 ns at the 10th percentile, +0.36 ns
  at the 90th and +0.44 ns at most.

The tree is built and balanced on the estimate (the tree builder, then
``clock_repair.tcl``'s moves of late and early branches); the extraction
adds most where a sink's path has the most or the longest wires, which
is what opens the skew. The balance therefore needs the extraction's
wire delay, not the estimate's, in the tree build.

6.2 R49: the tree's buffers up to sg13g2_buf_16
------------------------------------------------

R49 changes the tree builder's arguments alone (``flow/config.mk``,
``CTS_ARGS``): ``-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
-root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -sink_clustering_buffer
sg13g2_buf_8``, in place of ``sg13g2_buf_2`` to ``sg13g2_buf_8``. The
trunk's own ``sg13g2_buf_16`` did not stop the builder from taking the
trunk's end net (``Clock net "clock_trunk_3" for macros has 5720
sinks``), contrary to the note in ``clock_trunk.tcl``.

The tree step (``make cts``, 2 threads, 14 min with its setup and hold
repairs), global route (2 threads, 35 min) and the flow's route and final
report (4 threads beside R48's ECO: the route stage 2 h 25 min, its first
detailed route 1 h 34 min) ran on R45's placed
database. Sign-off extracted the base layout (``signoff run
signoff/haiphong_aoi.toml --only parasitics -D variant=base -j 1``), and
``make clock-report`` read it. R49 has no post-route stage; its figures
compare with R45's base database on R45's base extraction, the layout that
R45's post-route stage started from:

========================================  ======================  ======================
Figure                                    R49 (buf_16 tree)       R45 base
========================================  ======================  ======================
Tree buffers (``sg13g2_buf_16``)          603                     45
Cell area                                 2,751,296 um2           2,739,321 um2
Register median at the tree step          2.273 ns                2.548 ns
  (placement estimate, slow)
Clock report, global-route estimate,      2.488 / 0.636 ns        2.708 / 0.380 ns
  slow: insertion / skew
Clock report, extraction, slow            2.735 / 0.661 ns        3.175 / 0.645 ns
  flops (with the registers clocked       2.074 .. 2.735 ns,      2.530 .. 3.175 ns,
  with the SRAMs)                         mean 2.515              mean 2.833
  SRAM clock pins                         2.074 .. 2.439 ns       2.554 .. 2.837 ns
  port registers                          2.287 .. 2.719 ns       2.655 .. 3.162 ns
Clock report, extraction, typical         1.824 / 0.439 ns        --
Clock report, extraction, fast            1.296 / 0.311 ns        --
Setup, flow's final report (estimate),    -0.862 ns (TNS -46.1)   -0.454 ns (TNS -34.4)
  functional, slow
Hold, same, fast                          -0.101 ns               -0.165 ns
========================================  ======================  ======================

The stronger tree takes 0.44 ns off the extracted insertion delay and
meets 3.0 ns at the slow corner with 0.27 ns to spare, before the
post-route stage's additions (about 0.12 ns on R45). Skew stays over
0.6 ns, and the earliest sink sets it: one SRAM's clock pins at
2.074 ns, 0.44 ns ahead of the flops' mean where the rule aims for
0.25 ns (specification section 5.5). ``clock_repair.tcl`` hung
``u_record_store.u_record_lo``'s clock buffer on a branch net 986 um
away, whose arrival at the tree step fitted the aim with its estimate of
0.3 ps per um; the flops and port registers alone span 2.287 to 2.735 ns.

Setup on the flow's own estimate is 0.41 ns worse than R45's at the same
step. The worst path ends at a clock gate's enable
(``u_claim_arbiter.write_b_mask[1]`` into ``clock_gate_region_1095``),
launched at 2.397 ns and captured at the gate's clock pin at 1.948 ns:
with the faster tree the gates sit further ahead of the registers that
launch their enables. The post-route stage repairs paths of this kind,
but by how much on R49 is not known, since R49 went no further.

The tree's arrivals at the slow corner on the tree step's estimate, as
the flow draws them (``reports/.../base/cts_slow_clk_layout``, red the
latest, reduced):

.. image:: pictures/r49_clock_tree.png
   :width: 600

7. Diagnosis and next steps
===========================

- Frozen database: R48 is a sign-off of R45's database, not a rebuild.
  The clone's build folder held R45's results, so the flow did not run,
  and lock and rebuilt did not apply. Its sign-off gave SIGNOFF PASS, but
  its own clock report fails at the slow corner, as R45's, so the
  database is not signed off.
- ECO: R48's ECO database misses setup under the release by 0.492 ns,
  worse than its second round's result (-0.247 ns on the ECO's timing of
  its extraction), because its third round lost 0.245 ns. Main's script
  now keeps a round's input when the round reads worse (section 5.1); the
  ECO on R48's frozen database with that rule, and its whole sign-off,
  are the next run. Past that, the divider's paths need less clock skew
  between their stages, or buffering along them, since their gates are at
  their strongest drive.
- Clock: the tree builder's stronger buffers (R49) bring the extracted
  insertion delay under 3.0 ns on the base layout. To close skew as well,
  the SRAM clock pins need their aim held (a bound on the branch distance
  for their buffer, or the arrival read with the extraction's wire
  delay), and the clock gate enables need the post-route stage's repair
  to be judged. Both need a whole run from the tree step on: the tree, the
  route, the post-route stage and both sign-offs, about 8 hours on this
  machine, more than one session gives after the runs above.
