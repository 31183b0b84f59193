.. ----------------------------------------------------------------------------
.. r16_pass.rst    Whole pass on the synth -nofsm netlist
.. ----------------------------------------------------------------------------

==================================================
R16 Whole pass on the frozen netlist of -nofsm
==================================================

:Commit: base flow of 2e7680f (synthesis ``synth -nofsm`` of a6dabf8, the
         outline as numbers, setup repair at placement of 6982245, the tree
         of 40ea279); post-route repair of 601e507
:LANES: 4
:Stage reached: GDS of the base variant and its whole sign-off; the
                post-route repair up to its first route (see section 4)
:Command: ``make finish NUM_CORES=10`` from the cached synthesis and global
          placement; ``signoff run signoff/haiphong_aoi.toml -D variant=base
          -j 6 --out build/signoff/r16_base``; ``make -k reset-sim
          utilization scan-flush eco-readiness macro-access
          FINAL_VARIANT=base``; ``make clock-report`` on sign-off's
          parasitics; the post-route stage by its file target with
          ``NUM_CORES=9``, on the same parasitics
:Pictures: ``pictures/r16_base.png`` (cells of the routed base database,
           fill removed)

1. Purpose
==========

R16 is the first layout of the netlist that ``synth -nofsm`` gives, with
the outline written as numbers and setup repair at placement. It was to
show whether the rtl check passes on a layout and where the base flow
stands before the post-route repair. The reworked tree (R17, R18), the
fixed capture registers (R21) and the corner factors at placement were
merged after its tree was built, and are not in it.

2. Flow
=======

The stages ran on a machine shared with four other sessions (load average
about 20 on 15 cores), so their times are long. The flow's own figures are
given in the following table. They use the platform's nominal wire RC at
every corner, which reads setup short of sign-off (section 3).

================  ==========  ==========  ==============  ==========  ==========
Stage             Setup (ns)  TNS (ns)    Hold slow/fast  Overflow    Time
================  ==========  ==========  ==============  ==========  ==========
Placement repair  -0.069      -16.7       --              --          3 min
Clock tree        -0.782      -64.2       +0.063/+0.049   --          12 min
Global route      -1.918      -395.8      -0.105/-0.074   0           27 min
Detailed route    --          --          --              --          2 h 23 min
Final             -1.854      -253.6      -0.122/-0.072   --          4 min
================  ==========  ==========  ==============  ==========  ==========

Detailed routing ended with no marker. Its one antenna round found 410 nets
over the ratio at global route and left 18 after the diodes. The final
database has 178,530 standard cells before fill, 59.8% of the core with
the macros.

3. Sign-off of the base database
================================

The whole run took about 74 minutes at ``-j 6``. The main figures are
these:

* setup -2.535 ns at the slow corner in the functional mode, 1,050
  endpoints, TNS -638.5 ns, from the plane solver's
  ``u_weight_multiplier.product[24]`` through ``sg13g2_nor2_1`` driving
  273 fF (slew 3.47 ns) into ``moment_chain[0][49]``;
* hold -0.107 ns slow, -0.053 ns typical and -0.051 ns fast at the tile
  bank's ``A_DIN`` in the functional mode, and -0.051 ns fast at a scan
  input of ``u_pad_test.comp_id[7]`` in shift;
* 18 antenna nets (worst ratio 374.3 on Metal3);
* electrical 2 of 19 items: 32 slow slews up to 3.479 ns, 39 loads up to
  357.5 fF, 24 SRAM ``A_DOUT`` loads up to 86.5 fF at the typical corner,
  one typical slew at an SRAM address pin, and 10 clock buffers with a
  fanout of 16;
* clocks 14 of 16 items: two register clock pins of
  ``moment_chain[0][50]`` slew 200 ps at the typical corner, against 150 ps;
* size passes against the corrected ceiling of 204,000 cells, so its
  pending row is removed;
* lock, design, bench, structure, placement, coverage, equiv, crossings,
  grid, parasitics, corners, power, exceptions, constrained, sdc, ir, drc,
  macros, gatesim, routing, mutants, lvs and goals pass.

The rtl check passes every item on the layout, with 8 of 56,148 compare
points resting on 20,000 random cycles, so its pending row is removed.
LVS passes 13 of 13 items, static IR drop is 0.116% on VDD and 0.083% on
VSS, and power is 91.82 mW on the workload run. The record check fails
because the run was not a ``--record`` run and runs/signoff.csv, written by
R15, lacks 12 figures that sign-off now reports. The verdict line was::

   SIGNOFF FAIL haiphong_aoi (not signed off): 23 passed; failed: size,
   rtl, clocks, record; open: antenna, slack, electrical; not applicable:
   frozen, rebuilt, levels, faults

size and rtl failed only on their pending rows, under which nothing
failed, and the rows are removed. clocks and record now have pending rows
of their own.

The sign-off note on corners reads::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
   capacitance times 1.12 and 0.88

The flow's estimate had been nominal at every corner, so its setup read
short of sign-off at every stage (R22). ``flow/corner_rc.tcl`` now gives
the slow and fast corners sign-off's factors in the post-route repair and
at placement.

4. Post-route repair
====================

The stage started from the base database with the run's own extraction.
Its figures up to its first route are given in the following table.

===========================  ==========  ==========  ===========  ===========
Step                         Setup (ns)  TNS (ns)    Hold func    Hold shift
===========================  ==========  ==========  ===========  ===========
Start (sign-off's SPEF)      -2.535      -638.5      -0.107       -0.051
Limits and repair_design     -2.033      -671.4      -0.107       -0.051
Setup repair                 -0.689      -4.9        -0.107       -0.051
Hold repair, estimated       --          --          +0.050       +0.050
Routed, own extraction       -1.446      -159.8      +0.021       +0.021
===========================  ==========  ==========  ===========  ===========

The limit repair found 71 pins over a limit on the extracted nets, resized
7 drivers and added 55 buffers, leaving 2 pins over. The stage added 20
clock buffers under nets over the fanout limit and 58 scan port buffers,
and changed 1,727 cells in all (0.96% of 179,203); 3,872 nets were routed
again. The route of the first round took about 30 minutes at 9 threads.
Its extraction, made as sign-off makes it, reads setup 0.76 ns worse than
the repair's own estimate, because the repair judged its new buffers and
resized drivers on placement wires. The stage then started its second
round (setup and hold repair on the extracted result), which had not
ended when these results were written.

5. Results
==========

The own checks on the base database gave the following results.

=========================  =============================================  ======
Check                      Result                                         State
=========================  =============================================  ======
Clock, slow                3.905 ns insertion, 0.850 ns skew              fail
Clock, typical             2.451 ns, 0.510 ns                             pass
Clock, fast                1.654 ns, 0.342 ns                             pass
Reset simulation           no unknown control output after reset          pass
Utilization                53.0% at the floorplan, 59.8% final            pass
Scan flush                 32 chains, 17,482 flops                        pass
SRAM pin access            every connected SRAM pin reached by a wire     pass
Late-release readiness     0 banned; setup -2.316 ns, 1,322 endpoints     miss
=========================  =============================================  ======

6. Not checked
==============

The post-route stage of R16 had not ended its first route when the results
were written, so neither its database nor its sign-off exists. The tree of
R18 and the capture-register placement have not been routed.
