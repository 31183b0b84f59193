.. ----------------------------------------------------------------------------
.. r22_post_route_probe.rst    Post-route hold round probed on R15
.. ----------------------------------------------------------------------------

=====================================================
R22 Post-route extraction and hold round on R15
=====================================================

:Commit: ``flow/post_route.tcl`` of 2316793, with sections 1 to 6 (the
         first repair and its route) cut out, on R15's final database
:LANES: 4
:Stage reached: second repair round, its route and extraction; the
                antenna rounds were stopped
:Command: the flow's ``run`` target with 4 threads, beside a 10-thread
          detailed route and three other sessions (load average about 20)

1. Purpose
==========

R15's post-route repair judged its new nets on the placement estimate, and
its own route then moved hold at the SRAM data inputs by up to 0.22 ns, so
sign-off read -0.013 ns where the stage had +0.050 ns. The stage now
extracts its routed result as sign-off does and repairs once more where the
extraction fails. R22 runs that second round alone on R15, whose routed
database is the first round's result.

2. Sign-off's parasitic corners
================================

The first try extracted in the stage's own session and read -0.595 ns of
setup, against sign-off's -1.210 ns on the same layout. Sign-off's SPEF
files carry the corner in their units::

   slow_1p08V_125C.spef:*C_UNIT 1.12 PF
   typ_1p20V_25C.spef:*C_UNIT 1 PF
   fast_1p32V_m40C.spef:*C_UNIT 0.88 PF

Sign-off therefore times the slow corner with 12% more wire capacitance
and the fast corner with 12% less, while the flow's estimate
(the platform's layer RC) is nominal at every corner. The flow has read
setup with too little wire load and hold with too much at every stage.
``flow/corner_rc.tcl`` now gives each corner the platform's RC with
sign-off's factor, and the stage scales its own extraction the same way.
With both, its figures equal sign-off's to the last digit.

3. Extraction in a session of its own
=====================================

OpenRCX rewrote the wires that it read. The next detailed route stopped
with 23 errors of this kind::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 556.32)
   end=(0.96, 556.5), layer Metal2 on net
   u_grow_engine.g_lane\[2\].u_grow_lane.bitmap_data\[73\]

The stage now writes a copy of its database and extracts it in a separate
``openroad`` session with sign-off's rules and via resistances, then reads
the SPEF back. Its own database keeps the router's wires.

4. Results
==========

The figures of the second try are given in the following table. Hold is
the worst of the slow and fast corners in each mode.

===================================  ==========  ========  ==========  ===========
Point                                Setup (ns)  TNS (ns)  Hold func   Hold shift
===================================  ==========  ========  ==========  ===========
Sign-off of R15                      -1.210      -85.3     -0.013      -0.001
Start, sign-off's SPEF               -1.210      -85.3     -0.013      +0.027
Own extraction before the round      -1.210      -85.3     -0.013      +0.027
After hold repair, estimated         -1.210      -85.3     +0.050      +0.050
After the route, own extraction      -1.210      -85.4     +0.048      +0.048
===================================  ==========  ========  ==========  ===========

The round changed 19 cells and routed 38 nets again. The estimate of the
new hold buffers' wires was within 2 ps of the extraction, so the 0.05 ns
of extra hold uncertainty at SRAM clock pins during that round is more
than the probe needed. It is kept, since the full stage adds several
hundred buffers. The shift-mode hold of +0.027 ns against sign-off's
-0.001 ns at ``scan_in[19]`` comes from the port budget, which sign-off
applies and the flow's constraints do not.

The detailed route of 38 nets took about 70 minutes at 4 threads on the
loaded machine, most of it in pin access of the whole block. The antenna
rounds found R15's 3 nets over the ratio and had started their first
repair when the run was stopped to free the cores for the whole pass; it
is not known whether a second round clears them.

5. Not checked
==============

Sign-off was not run on the probe's result, and the first repair round of
the stage as it now stands (drive repair on extracted loads, the typical
corner, the corner RC) did not run in this probe.
