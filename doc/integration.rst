.. ----------------------------------------------------------------------------
.. integration.rst    Placing and timing haiphong_aoi in the chip
.. ----------------------------------------------------------------------------

===============================
Haiphong-AOI Integration Notes
===============================

``haiphong_aoi`` is one flat hard block on IHP SG13G2, 2,961.6 x
2,290.68 um, with ten SRAM macros inside it. It is placed in the chip as a
macro, and the pin edges below are those of orientation R0. The top times it
by its Liberty models or, flat, by its netlist and SPEF. The core clock
``clk`` runs at 115 MHz and the AHB clock ``hclk`` at 60 MHz, asynchronous
to it, and both carry the tester's 25 MHz clock in scan shift. The ports and
their behavior are given in *Haiphong-AOI Ports and Registers*, called the
interface specification below, and the floorplan, grid and clocking are
derived in *Haiphong-AOI Specification*.

The block is not signed off. The release is the late kit release's ECO
database (flow variant ``eco``) of run R33, made by the ECO in three rounds
on the frozen final database of run R31 (flow variant ``postroute``, made
by ``make signoff`` from an empty build folder), and the views and figures
below are R33's unless a section names another run. R33's whole sign-off
ended SIGNOFF FAIL with 27 checks passed (run record *R33 Late-release ECO
on R31's frozen database, and its sign-off*, section 4), and the page *ECO
database against the frozen database* sets its figures beside R31's. Two
open items concern the top. Setup at the slow corner misses by 0.192 ns in
the functional mode inside the block, and the block's own clock report gives
the slow corner an insertion delay of 3.527 ns and a skew of 0.903 ns
against 3.0 and 0.6 ns (section 3.2). The other open item, five register
clock pins that slew up to 167.3 ps against 150 ps at the typical corner,
lies inside the block.


1. Hand-off views
=================

``make handoff`` writes the views of one routed database to
``build/handoff/``. ``HANDOFF_VARIANT`` names the flow variant (``eco`` by
default) and ``HANDOFF_SPEF_DIR`` the folder of sign-off's extraction of that
same layout (by default the ECO configuration's). The folder is emptied
first, every timing view is written in an openroad session of its own with
one corner loaded, and a check then fails unless each file is present, not
empty and of its kind. The views are listed below.

==================================  ===================================================
File                                Contents
==================================  ===================================================
``haiphong_aoi.gds``                complete layout, cells and SRAMs merged (the
                                    variant's ``6_final.gds``)
``haiphong_aoi.v``                  logic netlist without fill and antenna cells (the
                                    variant's ``6_final.v``)
``haiphong_aoi.pg.v``               netlist with supply pins and every instance, for
                                    LVS at the top
``haiphong_aoi.lef``                abstract: outline, pins, every layer blocked over
                                    the outline
``haiphong_aoi.MODE.sdc``           constraints of the mode as sign-off reads them,
                                    written out with the slow corner's clock arrivals
``haiphong_aoi_CORNER.lib``         timing model of the functional mode, one per corner
``haiphong_aoi_CORNER.spef``        sign-off's extraction, one per corner
``haiphong_aoi.scan_chains.txt``    chain, clock and flop, in shift order
``haiphong_aoi.source.txt``         database, parasitics folder and commit written from
==================================  ===================================================

MODE is ``func`` or ``shift``, and CORNER is ``slow_1p08V_125C``,
``typ_1p20V_25C`` or ``fast_1p32V_m40C``. The SRAMs are timed by their
``fast_1p32V_m55C`` views at the fast corner. The written SDC files hold
resolved numbers and pins and no comments, and the reason for each
exception stands in ``constraints/func.sdc`` and ``constraints/shift.sdc``.

The models are written from the functional SDC without its
``set_driving_cell`` line, because ``write_timing_model`` would otherwise
count the clock port's driver into every arc. They carry no OCV derate, so
the top applies its own, as it does to its cells. A model holds setup and
hold arcs of each data input against its clock, a setup arc alone for each
reset input, clock-to-output arcs and the clock tree paths of ``clk`` and
``hclk``. It holds no combinational arc, since no path runs from an input to
an output. ``scan_en`` and ``test_mode`` are held at 0 in the functional
mode and have no arc, ``ahb_trans[0]`` is not read and
``m_axis_tdata[15]`` is a constant 0, so neither has an arc either. The
models list ``VDD`` and ``VSS`` as input pins of no capacitance and without
arcs, not as supply pins.

The arcs count from the block's clock pins and include the block's own
clock tree. In R33's models, ``clk`` to ``m_axis_tdata[26]`` is 3.233 ns at
the slow corner, 2.062 ns at the typical and 1.384 ns at the fast corner
(rising output, 1 fF), against 3.110, 1.983 and 1.334 ns in the frozen
database's models of R29. The top therefore times the models with propagated
clocks. With an ideal clock the timer takes the block's clock tree path out
of every clock-to-output arc, as it does for any clock sink. This was seen
on the slow model of the R15 trial (3.742 ns propagated, 0.039 ns ideal on
the same arc) and was not repeated on R29's or R33's models.

1.1 Views of R33
----------------

``make handoff NUM_CORES=4`` in R33's checkout wrote the views from the
ECO database and the extraction of R33's whole sign-off under the late
release's rules, the defaults of the target. It ran at commit 2cf3a79, with
runs/signoff.csv changed by that sign-off's ``--record``, which no view
reads, took 5 min 58 s, and ``make handoff-check`` passed on all 14 views.
The files are given below.

==================================  ==========================
File                                Bytes
==================================  ==========================
``haiphong_aoi.gds``                209,563,824
``haiphong_aoi.v``                  24,441,891
``haiphong_aoi.pg.v``               45,304,087
``haiphong_aoi.lef``                44,605
``haiphong_aoi.func.sdc``           126,989
``haiphong_aoi.shift.sdc``          122,489
``haiphong_aoi_CORNER.lib``         192,411 to 192,414
``haiphong_aoi_CORNER.spef``        194,981,305 to 194,981,308
``haiphong_aoi.scan_chains.txt``    1,173,819
``haiphong_aoi.source.txt``         219
==================================  ==========================

``make handoff-check-test`` on these views failed its damaged copy on
exactly the two views that it had damaged (the abstract and the slow-corner
model). The frozen database's views were last written from R29, at 95916f6
with ``HANDOFF_VARIANT=postroute`` and R29's sign-off extraction with the
kit's rules: 14 views in 7 min 50 s on one thread, the check passing, and
the same self-test failing its damaged copy alike.

1.2 State at the late release
-----------------------------

The ECO keeps the outline, pins, pin order, ports and logic of the frozen
database, which R33's sign-off checked (its ``frozen`` check, 5 of 5
items), and moves no macro. It changed 788 of the frozen database's
179,227 standard cells (0.440%: 68 added, 712 resized, 398 moved, none
removed) and left no banned cell (``make eco-check``). Its sign-off
extracts with wire capacitance raised by 12% on Metal1 to Metal5 and 6% on
TopMetal1 and TopMetal2. The following table gives what the release
changed in each view.

================  ==============================================  ===================
View              At the late release                             Written
================  ==============================================  ===================
GDS, netlists     changed cells and rerouted nets                 R33
Abstract          same outline and pins, identical to R29's       R33
SDC               same constraints; the reference pins of the     R33
                  port budgets follow the clock arrivals
Liberty models    arcs of the repaired paths and of the raised    R33
                  capacitance, up to 0.15 ns later (section 3.3)
SPEF              the late release's extraction                   R33, release rules
Scan chains       same chains, since the ECO does not restitch    R33
================  ==============================================  ===================


2. Outline and pins
===================

R33's abstract, byte for byte the same as R29's (``diff`` of the two
files), gives an outline of 2,961.6 x 2,290.68 um, the outline fixed at RTL
freeze, with its origin at the lower left. The core is 17.76 um inside the
west and east edges and 18.9 um inside the south and north edges. R33's
sign-off found outline, pins and pin order kept against R31's frozen
database (its ``frozen`` check).

Every signal pin lies on the outline, and the top reaches it from outside
on the pin's layer. Pins on the north and south edges are 0.2 x 0.72 um on
Metal2, and those on the west and east edges 0.72 x 0.2 um on Metal3, except
``clk``. The 259 signal pins of the abstract are given below, with the
positions of their centres along the edge (x on the north and south edges,
y on the west and east edges) and the smallest pitch between neighbours.

=====  ============================================  ======  ====================  =======
Edge   Ports                                         Layer   Position (um)         Pitch
=====  ============================================  ======  ====================  =======
North  ``s_axis_tdata[63:0]``                        Metal2  812.70 to 1,119.30    0.84
North  ``s_axis_tuser``, ``s_axis_tlast``,           Metal2  1,517.46 to 1,588.86
       ``s_axis_tvalid``, ``s_axis_tready``
East   ``m_axis_tdata[31:0]`` but bit 15,            Metal3  976.80 to 1,113.12    0.96
       ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tvalid``
East   ``m_axis_tdata[15]``                          Metal3  717.60
South  ``ahb_*`` but ``ahb_trans[0]``, ``hclk``,     Metal2  1,592.22 to 2,148.30  0.84
       ``hresetn``
South  ``ahb_trans[0]``                              Metal2  1,481.34
West   ``clk``, 0.6 x 0.6 um                         Metal3  222.24
West   ``rst_n``                                     Metal3  305.76
West   ``scan_out[31:0]``                            Metal3  702.24 to 732.00      0.96
West   ``test_mode``, ``scan_in[31:0]``,             Metal3  1,304.16 to 1,335.84  0.96
       ``scan_en``
=====  ============================================  ======  ====================  =======

The bits of a bus are not in index order along the edge, and the abstract
gives each pin's place. The height-stream pins lie in the gap between the
two north SRAMs. On the south edge ``hresetn`` is at 1,607.34 um and
``hclk`` at 1,650.18 um, among the AHB pins, which lie between 1,592.22 and
1,776.18 um except 30 bits of ``ahb_wdata`` spread from 1,989.54 to
2,148.30 um. ``ahb_trans[0]`` is not read by the block (the slave needs
only ``ahb_trans[1]``) and ``m_axis_tdata[15]`` is a constant 0, and the
pin placer left both away from their buses. ``clk`` is the only pin placed
by hand, at the southwest corner where the block's clock trunk starts.

The abstract carries no antenna values, so a net that crosses the block's
edge can break the antenna rule in the merged GDS while the top's own
antenna check passes. The top places an ``sg13g2_antennanp`` beside each of
the block's input pins and beside each gate that a block output drives.


3. Clocks
=========

3.1 Clocks and modes
--------------------

The clocks of each mode are given below. The setup uncertainty is 3% of
each period, and every port budget of section 3.4 is taken against the
clock named.

=========  ======================  ===================  ====================================
Clock      Functional mode         Shift mode           Serves
=========  ======================  ===================  ====================================
``clk``    8.695 ns (115 MHz)      40 ns (25 MHz)       streams, pipeline, SRAMs, chains 0
                                                        to 30
``hclk``   16.666 ns (60 MHz)      40 ns (25 MHz)       AHB-Lite slave, its half of the
                                                        bridge, chain 31
=========  ======================  ===================  ====================================

The two clocks are asynchronous in the functional mode. Only the bridge
crosses between them, through its own synchronizers, so the top needs no
relation between their phases. The bridge requires the ``clk`` period to be
shorter than the ``hclk`` period, and the outcomes of accesses near a reset
hold for such clocks (interface specification, section 6.1).

3.2 Insertion delay
-------------------

The block's own check (``make clock-report``) measured the following
arrivals on R33's ECO database and on R31's frozen database, from the clock port to every
register clock pin, with sign-off's extraction, the SDC's port driver
(``sg13g2_buf_2``) and its 5% late derate. The 15 SRAM clock pins are
listed apart from the flops.

=========  ===============  ======================  ======================  ======================
Clock      Corner           Flops min / mean / max  SRAM clock pins         Port registers mean
=========  ===============  ======================  ======================  ======================
``clk``    slow             2.624 / 2.957 / 3.527   2.670 / 2.835 / 2.992   2.986
``clk``    typical          1.690 / 1.896 / 2.279   1.712 / 1.814 / 1.921   1.917
``clk``    fast             1.150 / 1.281 / 1.563   1.150 / 1.223 / 1.300   1.298
``hclk``   slow             0.964 / 1.038 / 1.103   none                    1.050
``hclk``   typical          0.597 / 0.645 / 0.686   none                    0.653
``hclk``   fast             0.384 / 0.418 / 0.443   none                    0.423
``clk``    slow, R31        2.532 / 2.830 / 3.357   2.554 / 2.704 / 2.839   2.853
=========  ===============  ======================  ======================  ======================

All times are in ns. The slow corner's insertion delay of 3.527 ns and skew
of 0.903 ns are over the block's limits of 3.0 and 0.6 ns (an open item;
R31's frozen database 3.357 and 0.825 ns). The typical corner (2.279 and
0.589 ns) and the fast corner (1.563 and 0.413 ns) are within them, and so
is ``hclk`` at every corner. For
balancing, the top treats the block's clock pin as a sink whose latency is
the flop mean, so that its own registers meet the block's at the mean. The
port budgets of section 3.4 count from the port registers' mean, which lies
within 0.03 ns of the flop mean at every corner.

R33's models give the block's clock tree paths without the port driver and
without derate, in the following table, for a rising clock, with R29's
frozen models' figures beside them. Their clock pin capacitance includes
the wire inside the block.

=========  ===============  ================  ================  ==============
Clock      Corner           Min path (ns)     Max path (ns)     Pin cap (fF)
=========  ===============  ================  ================  ==============
``clk``    slow             2.386 (2.299)     3.244 (3.087)     20.6 (20.1)
``clk``    typical          1.538 (1.481)     2.096 (1.997)     21.2 (20.8)
``clk``    fast             1.047 (1.002)     1.440 (1.376)     22.0 (21.7)
``hclk``   slow             0.613 (0.595)     0.742 (0.716)     82.4 (75.3)
``hclk``   typical          0.393 (0.382)     0.475 (0.459)     76.4 (70.1)
``hclk``   fast             0.267 (0.260)     0.321 (0.311)     70.6 (65.1)
=========  ===============  ================  ================  ==============

3.3 Port arcs
-------------

The port arcs of R33's models are given below for each interface, as the
range over its outputs of the later of rise and fall at the tables' first
load (1 fF), and as the largest setup and hold constraint over its inputs,
all in ns. They count from the block's clock pin and include its clock
tree, which is why the ``clk`` inputs need up to 2.134 ns of hold at the
slow corner. At the slow corner R29's frozen models gave the clock-to-output
and hold arcs up to 0.15 ns less, and the ``s_axis_*`` and
``m_axis_tready`` setup up to 0.04 ns more. The scan ports have arcs of their own, which are not listed.

======================  ================  ================  ================  ================
Interface               Arc               Slow              Typical           Fast
======================  ================  ================  ================  ================
``m_axis_*`` outputs    clock to output   3.168 to 3.523    2.025 to 2.227    1.362 to 1.480
``s_axis_tready``       clock to output   3.215             2.051             1.385
``s_axis_*`` inputs     setup / hold      0.367 / 2.134     0.148 / 1.375     0.019 / 0.941
``m_axis_tready``       setup / hold      -0.217 / 1.774    -0.229 / 1.157    -0.216 / 0.807
``ahb_*`` outputs       clock to output   1.206 to 2.064    0.759 to 1.232    0.514 to 0.765
``ahb_*`` inputs        setup / hold      1.117 / 0.446     0.661 / 0.272     0.390 / 0.182
======================  ================  ================  ================  ================

3.4 Port budgets
----------------

Each interface leaves the following share of its clock's period to the
logic outside the block, in both directions. The SDC counts it from the
mean clock arrival at the block's port registers (``-reference_pin``), and
it assumes an ``sg13g2_buf_2`` driver and a 20 fF load at every port.

=================================  =======  ==========  =================
Interface                          Edge     Clock       Outside the block
=================================  =======  ==========  =================
``s_axis_*`` height stream         north    ``clk``     3.7 ns
``m_axis_*`` verdict stream        east     ``clk``     3.3 ns
``ahb_*`` AHB-Lite slave           south    ``hclk``    8.3 ns
Scan chains 0 to 30, functional    west     ``clk``     2.174 ns (25%)
Scan chain 31, functional          west     ``hclk``    4.167 ns (25%)
Every port, shift mode             any      tester      10 ns (25%)
=================================  =======  ==========  =================

R33's written SDC takes the mean from
``u_refine_engine.u_refine_scanner.hold_slot[4]$_DFFE_PP_/CLK`` for ``clk``
and ``u_ahb_bridge.rsp_rdata[20]$_DFFE_PN0P_/CLK`` for ``hclk``, in both
modes. R33's sign-off found every port register within 0.344 ns of the
mean for ``clk`` and within 0.063 ns for ``hclk`` at the slow corner,
against a limit of 0.5 ns (R29: 0.316 and 0.061 ns). A top that times the block flat
reads that SDC and the block's SPEF.


4. Resets
=========

Each reset is asserted asynchronously and released through flops of its own
domain, so the top needs no timing relation between a reset and either
clock. Either reset may come alone. The resets are given below.

===========  ========  ==========================  ============================
Port         Domain    Minimum assertion           Condition
===========  ========  ==========================  ============================
``rst_n``    ``clk``   66.7 ns (four ``hclk``      both clocks running
                       periods)
``hresetn``  ``hclk``  66.7 ns                     both clocks running;
                                                   ``ahb_trans`` IDLE and
                                                   ``ahb_ready`` 1 while low
===========  ========  ==========================  ============================

The specification, section 6.2, derives the length from the bridge's
handshake, and the interface specification, section 6, gives what each
reset does at the ports. Each reset input must fall with one clean edge.
``s_axis_tready`` and ``m_axis_tvalid`` stay 0 for the first two ``clk``
edges after ``rst_n`` rises. In shift mode ``test_mode`` takes each reset
port past its synchronizer straight to its domain's flops, and the tester
holds both inactive while shifting.


5. Test modes and scan chains
=============================

Two pins select the mode. Both are static in each mode and are held by case
analysis in its SDC.

==========  =============  ===========  =============================================
Mode        ``test_mode``  ``scan_en``  Clocks
==========  =============  ===========  =============================================
Functional  0              0            ``clk`` 115 MHz, ``hclk`` 60 MHz
Scan shift  1              1            the tester's 25 MHz clock on both clock ports
==========  =============  ===========  =============================================

In shift mode the SRAM wrappers hold every macro enable inactive, so
shifting never writes a macro. ``scan_en`` is also the test enable of every
clock gate. Every flop is a scan flop, and the 32 chains are stitched by
location, none across the two domains, so the block holds no lockup latch.
The chains of R33 are given below, and ``haiphong_aoi.scan_chains.txt``
lists each chain's flops from ``scan_in`` to ``scan_out``. They were
stitched by location at the global placement of R31's base flow, which
repeated R29's, and the ECO does not restitch them. The scan flush (``make
scan-flush``) passed with this list, 32 chains and 17,482 flops, on R33's
ECO netlist and on R31's frozen netlist.

=============  ==========  ==================================================
Chains         Clock       Flops
=============  ==========  ==================================================
0 to 30        ``clk``     559 each, 560 in chains 18, 19, 24 and 26
                           (17,333 in all)
31             ``hclk``    149
=============  ==========  ==================================================

A top that joins chain 31 to a ``clk`` chain needs a lockup latch between
them, because in shift both ports carry one clock and the two trees differ
by about 1.9 ns at the slow corner (flop means of 2.957 and 1.038 ns,
section 3.2).


6. Power
========

6.1 Supply pins and grid
------------------------

The block has one supply, ``VDD`` at 1.2 V with ``VSS``, and no power
domain. Its supply pins are the horizontal TopMetal2 bars of its grid,
which run across the whole width from x = 1.26 to 2,960.34 um in the
abstract. Each net has 32 bars, given below, and the bars of the two nets
alternate every 37.8 um.

=======  ==========================================  ===============================
Net      Straps, 2.2 um wide at 75.6 um pitch        Ring bars, 5 um wide
=======  ==========================================  ===============================
``VDD``  30, lower edges at y = 69.2 to 2,261.6 um   lower edges at y = 2.4 and
                                                     2,283.28 um
``VSS``  30, lower edges at y = 31.4 to 2,223.8 um   lower edges at y = 9.4 and
                                                     2,276.28 um, x = 8.26 to
                                                     2,953.34 um
=======  ==========================================  ===============================

TopMetal2 is the kit's top metal, so the chip's grid joins these bars at the
block's west and east edges and cannot cross the block. The block's grid is
given below. R33's sign-off grid check, as R31's and R29's, found every
supply pin on its net and both nets fed.

==============  ===================================================================
Layer           Use
==============  ===================================================================
Metal1          cell rails, 0.44 um
Metal4          SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
Metal5          straps, 2.2 um at 75.6 um, and 2.2 um at 25.2 um over each SRAM
TopMetal1       vertical straps, 2.2 um at 75.6 um, and the ring's west and east sides
TopMetal2       horizontal straps and ring bars, the block's supply pins
==============  ===================================================================

6.2 Static IR drop
------------------

Sign-off holds the block to 3% of each rail as a level of its own
(specification, section 5.4). In the chip the drops of the chip's grid and
the block's add, so the chip's 3% is shared between them. R33's sign-off
measured the block's own drop with the workload's power (102.3 mW at the
typical corner) and every TopMetal2 bar held at the supply over its whole
length: 0.091% on ``VDD`` (1.10 mV) and 0.093% on ``VSS`` (1.11 mV), the
``VSS`` worst at a leaf buffer of the clock tree (R29: 0.090% and 0.092%
with 100.4 mW).

That figure leaves out the drop along the bars themselves, which depends on
where the chip feeds them. A 2.2 um bar across the block has 19.5 ohm
(2,959 um at 0.0145 ohm per square, the sheet resistance that sign-off
takes) and carries about 2.8 mA (83.7 mA, R29's 100.4 mW at 1.2 V, over the
30 straps). Fed at both ends, its middle drops about 6.8 mV (0.57%), and fed
at one end about 27 mV (2.3%). These two figures are estimates by hand from
R29's power, not runs. The block therefore takes 0.7% of each rail, with
every bar fed at both the west and the east edge, and leaves 2.3% to the
chip's grid and package.

=================  ======================  ================  =============  ============
Rail               Own drop                Along the bars    Block share    Chip share
=================  ======================  ================  =============  ============
``VDD``            0.091% (R33)            0.57% (estimate)  0.7%           2.3%
``VSS``            0.093% (R33)            0.57% (estimate)  0.7%           2.3%
=================  ======================  ================  =============  ============


7. Keep-outs
============

R33's abstract blocks Metal1 to TopMetal2 over the whole outline, so the top
places no cell and routes no wire over the block, TopMetal2 included. The
top joins the signal pins from outside the outline on their own layers and
the supply bars at the west and east edges (section 6.1). The block asks
for no halo, since its rows end at its core and its ring lies in the
17.76 um (west and east) and 18.9 um (south and north) between core and
outline.


8. Not checked
==============

The following were not run for the hand-off.

- The views come from an ECO database that is not signed off (setup
  -0.192 ns and five clock pin slews open, section 3.2 and the
  introduction).
- R33's views were checked only by ``make handoff-check``, for presence,
  size and kind, and that check's self-test failed its damaged copy. No
  chip-level flow has read the abstract, the models or the SDC, and whether
  a router reaches the TopMetal2 supply bars inside the blocked outline was
  not tried. The views of the R15 trial were read back once by hand (the
  abstract and the three models into OpenROAD, the slow model into OpenSTA
  under a top of one instance, and both SDC files into OpenSTA against the
  netlist, without a warning). That was not repeated on R29's or R33's
  views.
- The models were not compared with flat timing of the block's ports, and
  no model was written for the shift mode. Shift timing at the top needs
  the netlist, SPEF and ``haiphong_aoi.shift.sdc``. Whether the top's tools
  accept ``VDD`` and ``VSS`` as signal pins of the models was not tried.
- The GDS was not checked against ``haiphong_aoi.pg.v``. R33's sign-off
  passed LVS (13 of 13 items) and the main DRC decks, with the kit's extra
  DRC rules left out and density not checked, and no DRC was run across the
  block's edge.
- The drop along the supply bars is an estimate (section 6.2). No IR run
  fed the block at its edges only, and the drop at the slow corner's
  leakage was not run.
