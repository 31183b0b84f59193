.. ----------------------------------------------------------------------------
.. integration.rst    Placing and timing haiphong_aoi in the chip
.. ----------------------------------------------------------------------------

===============================
Haiphong-AOI Integration Notes
===============================

``haiphong_aoi`` is one flat hard block on IHP SG13G2, about 2.96 x 2.29 mm,
with ten SRAM macros inside it. It is placed in the chip as a macro, and
the pin edges below are those of orientation R0. The top times it by its
Liberty models or, flat, by its netlist and SPEF. The core clock ``clk``
runs at 115 MHz and the AHB clock ``hclk`` at 60 MHz, asynchronous to it,
and both carry the tester's 25 MHz clock in scan shift. The ports and their
behavior are given in *Haiphong-AOI Ports and Registers*, called the
interface specification below, and the floorplan, grid and clocking are
derived in *Haiphong-AOI Specification*.

The block is not signed off. The figures below come from run R15, the
post-route repair on the database of run R12, whose sign-off ended OPEN
with setup at the slow corner missing by 1.210 ns and the slow corner's
clock insertion delay at 4.02 ns against 3.0 ns (R15's run record). The
release is the late kit release's ECO database (flow variant ``eco``), and
figures that only its run can give are marked **refresh at release**.


1. Hand-off views
=================

``make handoff`` writes the views of one routed database to
``build/handoff/``. ``HANDOFF_VARIANT`` names the flow variant (``eco`` by
default) and ``HANDOFF_SPEF_DIR`` the folder of sign-off's extraction of that
same layout. The folder is emptied first, every timing view is written in an
openroad session of its own with one corner loaded, and a check then fails
unless each file is present, not empty and of its kind. The views are listed
below.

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
hold arcs of each input against its clock, clock-to-output arcs and the
clock tree paths of ``clk`` and ``hclk``. It holds no combinational arc,
since no path runs from an input to an output. ``scan_en`` and
``test_mode`` are held at 0 in the functional mode and have no arc,
``ahb_trans[0]`` is not read and ``m_axis_tdata[15]`` is a constant 0, so
neither has an arc either.

The arcs count from the block's clock pins and include the block's own
clock tree. The top times the models with propagated clocks. With an ideal
clock the timer takes the block's clock tree path out of every
clock-to-output arc, as it does for any clock sink: in the slow model of the
R15 trial, ``clk`` to ``m_axis_tdata[26]`` read 3.742 ns propagated and
0.039 ns ideal.

1.1 Trial on R15
----------------

``make handoff HANDOFF_VARIANT=postroute HANDOFF_SPEF_DIR=...`` was run on a
copy of R15's routed database with R15's sign-off parasitics, with the
scripts of commit 59acb14, on two threads beside other jobs. It wrote the
files below in 11 min 10 s, about 2 min per timing session, with at most
1.9 GB resident, and the check passed.

==================================  ==========================
File                                Bytes
==================================  ==========================
``haiphong_aoi.gds``                206,874,594
``haiphong_aoi.v``                  24,592,926
``haiphong_aoi.pg.v``               45,692,934
``haiphong_aoi.lef``                44,608
``haiphong_aoi.func.sdc``           127,649
``haiphong_aoi.shift.sdc``          123,149
``haiphong_aoi_CORNER.lib``         192,409 to 192,413
``haiphong_aoi_CORNER.spef``        191,503,838 to 191,503,841
``haiphong_aoi.scan_chains.txt``    1,174,473
``haiphong_aoi.source.txt``         218
==================================  ==========================

``make handoff-check-test`` links the views into a scratch folder with one
model left out and the abstract emptied, and the check failed on exactly
those two. A model session given a SPEF cut after its first nets stopped
with 177,699 loaded drivers unannotated.

1.2 State at the late release
-----------------------------

No view has yet been written from the ECO database, so every view is
**refresh at release**. The release's ECO keeps the outline, pins and
macros in place and changes at most 8% of the cells, and its sign-off
extracts with wire capacitance raised by 12% on Metal1 to Metal5 and 6% on
TopMetal1 and TopMetal2. The following table gives what
the release changes in each view.

================  ==============================================  ===================
View              At the late release                             Written so far
================  ==============================================  ===================
GDS, netlists     changed cells and rerouted nets                 trial on R15
Abstract          same outline and pins, so equal to that of the  trial on R15
                  database the ECO started from
SDC               same constraints, with reference pins that      trial on R15
                  follow the clock arrivals
Liberty models    slower arcs from the raised capacitance         trial on R15
SPEF              the late release's extraction                   trial on R15
Scan chains       unchanged unless the ECO restitches             trial on R15
================  ==============================================  ===================


2. Outline and pins
===================

The outline of R15's database is 2,962.08 x 2,290.68 um with its origin at
the lower left, and the core is 17.76 um inside the west and east edges and
18.9 um inside the south and north edges. The outline fixed at RTL freeze
(``flow/config.mk``) is 0.48 um narrower, 2,961.6 x 2,290.68 um, so a
database built by the current flow puts its east pins 0.48 um further west.
The release's abstract is the reference for every coordinate below.

Every signal pin lies on the outline, and the top reaches it from outside
on the pin's layer. Pins on the north and south edges are 0.2 x 0.72 um on
Metal2, and those on the west and east edges 0.72 x 0.2 um on Metal3, except
``clk``. The pins of R15's database are given below, with positions along
the edge (x on the north and south edges, y on the west and east edges).

=====  ============================================  ======  ====================  ===========
Edge   Ports                                         Layer   Position (um)         Pitch
=====  ============================================  ======  ====================  ===========
North  ``s_axis_tdata[63:0]``                        Metal2  812.70 to 1,211.70    0.84 or more
North  ``s_axis_tuser``, ``s_axis_tlast``,           Metal2  1,243.62 to 1,295.70
       ``s_axis_tvalid``, ``s_axis_tready``
East   ``m_axis_tdata[31:0]``, ``m_axis_tlast``,     Metal3  845.28 to 896.16      0.96
       ``m_axis_tready``, ``m_axis_tvalid``
South  ``ahb_*`` but ``ahb_trans[0]``, ``hclk``,     Metal2  2,076.06 to 2,149.14  0.84
       ``hresetn``
South  ``ahb_trans[0]``                              Metal2  1,481.34
West   ``clk``, 0.6 x 0.6 um                         Metal3  222.24
West   ``scan_out[31:0]``                            Metal3  538.08 to 567.84      0.96
West   ``test_mode``, ``scan_in[31:0]``,             Metal3  1,303.20 to 1,335.84  0.96
       ``scan_en``, ``rst_n``
=====  ============================================  ======  ====================  ===========

The bits of a bus are not in index order along the edge, and the abstract
gives each pin's place. The height-stream pins lie in the gap between the
two north SRAMs. ``ahb_trans[0]`` is not read by the block (the slave needs
only ``ahb_trans[1]``), and the pin placer left it away from the bus.
``clk`` is the only pin placed by hand, at the southwest corner where the
block's clock trunk starts.

The abstract carries no antenna values, so a net that crosses the block's
edge can break the antenna rule in the merged GDS while the top's own
antenna check passes. The top places an ``sg13g2_antennanp`` beside each of
the block's input pins and beside each gate that a block output drives.


3. Clocks
=========

3.1 Clocks and modes
--------------------

The clocks of each mode are given below. The setup uncertainty is 3% of
each period, and every port budget of section 3.3 is taken against the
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
relation between their phases.

3.2 Insertion delay
-------------------

The block's own check (``make clock-report``) measured the following
arrivals on R15 from the clock port to every register clock pin, with
sign-off's parasitics, the SDC's port driver (``sg13g2_buf_2``) and its 5%
late derate. The 15 SRAM clock pins are listed apart from the flops.

=========  ===============  ======================  ======================  ======================
Clock      Corner           Flops min / mean / max  SRAM clock pins         Port registers mean
=========  ===============  ======================  ======================  ======================
``clk``    slow             3.111 / 3.561 / 4.019   3.176 / 3.265 / 3.422   3.511
``clk``    typical          1.980 / 2.254 / 2.536   2.008 / 2.063 / 2.161   2.224
``clk``    fast             1.339 / 1.518 / 1.722   1.356 / 1.391 / 1.461   1.497
``hclk``   slow             0.846 / 0.917 / 0.955   none                    0.911
``hclk``   typical          0.532 / 0.575 / 0.600   none                    0.572
``hclk``   fast             0.351 / 0.378 / 0.393   none                    0.376
``clk``    each, ``eco``    **refresh at release**  **refresh at release**  **refresh at release**
``hclk``   each, ``eco``    **refresh at release**  **refresh at release**  **refresh at release**
=========  ===============  ======================  ======================  ======================

All times are in ns. The slow corner's 4.019 ns and its skew of 0.908 ns
are over the block's limits of 3.0 and 0.6 ns (an open item). For balancing,
the top treats the block's clock pin as a sink whose latency is the flop
mean, so that its own registers meet the block's at the mean. The port
budgets of section 3.3 count from the port registers' mean, which lies
within 0.05 ns of the flop mean at every corner.

The models of the R15 trial give the block's clock tree paths without the
port driver and without derate, in the following table. Their clock pin
capacitance includes the wire inside the block.

=========  ===============  ================  ================  ==============
Clock      Corner           Min path (ns)     Max path (ns)     Pin cap (fF)
=========  ===============  ================  ================  ==============
``clk``    slow             2.804             3.703             19.8
``clk``    typical          1.801             2.368             20.5
``clk``    fast             1.218             1.611             21.4
``hclk``   slow             0.612             0.724             41.4
``hclk``   typical          0.392             0.459             39.8
``hclk``   fast             0.265             0.309             38.4
=========  ===============  ================  ================  ==============

3.3 Port budgets
----------------

Each interface leaves the following share of its clock's period to the
logic outside the block, in both directions. The SDC counts it from the
mean clock arrival at the block's registers (``-reference_pin``), and it
assumes an ``sg13g2_buf_2`` driver and a 20 fF load at every port.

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

The trial's written SDC takes the mean from
``u_refine_engine.u_refine_scanner.entry_x0[2][5]$_DFFE_PP_/CLK`` for
``clk`` and ``u_ahb_bridge.request_addr[4]$_DFFE_PP_/CLK`` for ``hclk``.
A top that times the block flat reads that SDC and the block's SPEF.


4. Resets
=========

Each reset is asserted asynchronously and released through two flops of its
own domain, so the top needs no timing relation between a reset and either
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
reset does at the ports. ``s_axis_tready`` and ``m_axis_tvalid`` stay 0 for
the first two ``clk`` edges after ``rst_n`` rises. In shift mode
``test_mode`` takes each reset port past its synchronizer straight to its
domain's flops, and the tester holds both inactive while shifting.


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
The chains of R15 (stitched in R12's flow) are given below, and
``haiphong_aoi.scan_chains.txt`` lists each chain's flops from ``scan_in``
to ``scan_out``.

=============  ==========  ==================================================
Chains         Clock       Flops
=============  ==========  ==================================================
0 to 30        ``clk``     559 each, 560 in chains 2, 5, 8, 11, 12, 20, 22,
                           24, 25 and 28 (17,339 in all)
31             ``hclk``    151
=============  ==========  ==================================================

A top that joins chain 31 to a ``clk`` chain needs a lockup latch between
them, because in shift both ports carry one clock and the two trees differ
by about 2.6 ns at the slow corner (flop means of section 3.2).


6. Power
========

6.1 Supply pins and grid
------------------------

The block has one supply, ``VDD`` at 1.2 V with ``VSS``, and no power
domain. Its supply pins are the horizontal TopMetal2 bars of its grid,
which run across the whole width from x = 1.26 to 2,960.82 um. Each net has
32 bars, given below, and the bars of the two nets alternate every 37.8 um.

=======  ==========================================  ===============================
Net      Straps, 2.2 um wide at 75.6 um pitch        Ring bars, 5 um wide
=======  ==========================================  ===============================
``VDD``  30, lower edges at y = 69.2 to 2,261.6 um   lower edges at y = 2.4 and
                                                     2,283.28 um
``VSS``  30, lower edges at y = 31.4 to 2,223.8 um   lower edges at y = 9.4 and
                                                     2,276.28 um, x = 8.26 to
                                                     2,953.82 um
=======  ==========================================  ===============================

TopMetal2 is the kit's top metal, so the chip's grid joins these bars at the
block's west and east edges and cannot cross the block. The block's grid is
given below.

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

The chip's limit is 3% of each rail, and the drops of the chip's grid and the
block's add, so the limit is shared between them. R15's sign-off measured the
block's own drop with the workload's power (91.97 mW at the typical corner)
and every bar held at the supply over its whole length: 0.120% on ``VDD``
(1.44 mV) and 0.088% on ``VSS`` (1.05 mV).

That figure leaves out the drop along the bars themselves, which depends on
where the chip feeds them. A 2.2 um bar across the block has 19.5 ohm
(2,960 um at 0.0145 ohm per square, the sheet resistance that sign-off
takes) and carries about 2.6 mA (76.6 mA over the 30 straps). Fed at both
ends, its middle drops about 6.2 mV (0.52%), and fed at one end about
25 mV (2.1%). These two figures are estimates by hand, not runs. The block
therefore takes 0.7% of each rail, with every bar fed at both the west and
the east edge, and leaves 2.3% to the chip's grid and package.

=================  ======================  ================  =============  ============
Rail               Own drop                Along the bars    Block share    Chip share
=================  ======================  ================  =============  ============
``VDD``            0.120% (R15)            0.52% (estimate)  0.7%           2.3%
``VSS``            0.088% (R15)            0.52% (estimate)  0.7%           2.3%
Either, ``eco``    **refresh at release**  0.52% (estimate)  0.7%           2.3%
=================  ======================  ================  =============  ============


7. Keep-outs
============

The abstract blocks Metal1 to TopMetal2 over the whole outline, so the top
places no cell and routes no wire over the block, TopMetal2 included. The
top joins the signal pins from outside the outline on their own layers and
the supply bars at the west and east edges (section 6.1). The block asks
for no halo, since its rows end at its core and its ring lies in the
17.76 um (west and east) and 18.9 um (south and north) between core and
outline.


8. Not checked
==============

The following were not run for the hand-off.

- No view has been written from the ECO database, and no figure of
  sections 1.2, 3.2 and 6.2 marked **refresh at release** exists yet.
- No chip-level flow has read the abstract, the models or the SDC, and
  whether a router reaches the TopMetal2 supply bars inside the blocked
  outline was not tried. The trial's views were read back once by hand:
  the abstract and the three models into OpenROAD, the slow model into
  OpenSTA under a top of one instance (the two readings of section 1), and
  both SDC files into OpenSTA against ``haiphong_aoi.v``, without a
  warning.
- The models were not compared with flat timing of the block's ports, and
  no model was written for the shift mode. Shift timing at the top needs
  the netlist, SPEF and ``haiphong_aoi.shift.sdc``.
- The GDS was not checked against ``haiphong_aoi.pg.v``. Sign-off's LVS and
  main DRC decks passed on R15 with the kit's extra DRC rules left out, and
  no DRC was run across the block's edge.
- The drop along the supply bars is an estimate (section 6.2). No IR run
  fed the block at its edges only, and the drop at the slow corner's
  leakage was not run.
