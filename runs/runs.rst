.. ----------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

====================
Implementation runs
====================

Each run that decided something has a record beside this table. Slacks are
at the slow corner (setup) and the fast corner (hold), from the flow's own
timer with estimated wires. From R17 on, setup is read in the functional
mode, with ``scan_en`` and ``test_mode`` held low as sign-off holds them.
Area is the design area (cells and macros) that
the flow reports. Overflow is the global placer's routing estimate up to
R02 and the global router's from R03 on. A dash marks a figure the run did not produce.
From R23 on, a hold figure names its corner. R27's commit (``31fafcd*``) is
31fafcd with ``-noabc`` on the fine synthesis passes, a trial that is not on
main (runs/r25_pass.rst). R28's (``f648834*``) is R26's base database with
the post-route stage of c7f88e0; R30's 91e5f91 is a trial of the plane
solver's RTL on a branch that is not on main (runs/r28_chains.rst).
R31 is ``make signoff`` from an empty build folder (runs/r31_clean.rst).
R32's rows are the late release's ECO on R29's frozen database: sign-off's
setup of the single-round ECO, and the flow's final report after the
second round of the two-round ECO (runs/r32_eco.rst). R33's rows are the
ECO on R31's frozen database: each round's setup on sign-off's extraction
of its result under the release's rules, and the ECO sign-off
(runs/r33_eco.rst); R35 is a fourth round on R33's third, not the ECO
database. R34 is a clock tree trial on R31's placed database on a branch
that is not on main (runs/r34_far_sinks.rst), and R36 an ECO round with
changed nets estimated from global routes, on a branch that is not on main
(runs/r33_eco.rst, section 6). R37 to R41 are trials of the post-route
stage and the ECO on branches that are not on main (``post-route-split``
and ``clock-split-clone``, runs/r37_load_splits.rst): R37, R39 and R41
start from R31's base database and R38 and R40 from its frozen one, R37
and R38 were stopped in their first round, a post-route row gives the
stage's own extraction of each round, and R40's sign-off stopped after
its timing checks. Main merges ``clock-split-clone`` after R41's sign-off
(runs/r41_signoff.rst): R41's sign-off row judges its frozen database, R44
is a fourth post-route round on R41's checkpoint (branch
``post-route-rounds``, stopped after that round), and R42 and R43 are the
ECO on R41's frozen database with fc2b1f8's ECO script and with R33's setup
repair (branch ``eco-no-split``); their sign-off rows are the parasitics,
slack, electrical and clock checks alone. R45 to R47 are in
runs/r45_weak_drivers.rst: R45 is main's post-route stage with buffers at
weak drivers (branch ``weak-drivers``, which main merges) from R31's base
database, R46 the ECO with the same buffers on R41's frozen database, and
R47 R45's stage with the tree's long stages on ``sg13g2_buf_16`` (branch
``clock-sizes``, stopped after its second round). R46's sign-off row is
the parasitics, slack, electrical and clock checks alone. R48 is ``make signoff`` in a clean clone of d0475f7
whose build folder was a copy of R45's, so that its frozen database is
R45's (runs/r48_clean_signoff.rst); its ECO rows are the late release's
ECO on that database and its whole sign-off, and R49 is a tree of ``sg13g2_buf_16`` on R45's
placed database (branch ``cts-buf16``), taken to the base layout's final
report. R50 is ``make signoff`` in a clean clone of fa0fb84, whose RTL is
main's after the first three mends of runs/r50_rtl_mends.rst, from an empty
build folder; its later rows (``fae6193*``) ran in the same clone with the
sign-off configurations of 5d9e6c2 picked onto it, and its post-route rows
are the stage's own extraction of each round. R51 is ``make cts`` in a clean clone
of 12049ee, whose RTL had refine beside the grow phase (attempt 3 of
runs/r50_rtl_mends.rst), stopped in the placement step; its row is the
first setup repair after global placement. R50's ECO rows are the late
release's ECO on its frozen database, of which two rounds ran, and the
ECO database's whole sign-off. R52 is ``make signoff`` in a clean clone of
eb62fc9, main's RTL with the rebuilt slope divider and moment select, from
an empty build folder (runs/r52_divider.rst); its placement row is the first
setup repair after global placement and its post-route rows are the stage's
own extraction of each round. R53 is R52's databases carried on by the flow
of c16baa6 in a clone of main with R52's build folder (runs/r53_mend.rst):
its ``mend`` rows are sign-off's extraction of each repair round's input
(round 1: R52's post-route result; round 2: round 1's result), its ECO rows
sign-off's extraction under the release's rules of each ECO round's input
(round 1: the frozen database), and its sign-off rows the whole sign-offs
with ``--record`` of the frozen and the ECO database. R54 is the flow of 31229c2,
which puts an antenna diode beside every SRAM input and every gate that an
SRAM drives, from an empty build folder (runs/r54_diodes.rst), up to the
post-route stage; its post-route rows are the stage's own extraction. R55 is main's flow, which balances the
clock tree again after global route, in R54's build folder, so that its
placement and tree are R54's (runs/r55_clock_balance.rst). R56 is the
flow of 4cdd1f1, with ``sg13g2_buf_16`` in the clock tree, from R54's
placement to its base layout, as a flow variant in the same folder
(runs/r56_strong_tree.rst).

=====  ========  =====  ==========  ========  =========  ===================  ========  =====  ===============
Run    Commit    LANES  Stage       WNS (ns)  TNS (ns)   Hold                 Overflow  DRC    Area (um2)
=====  ========  =====  ==========  ========  =========  ===================  ========  =====  ===============
R01    05e8187   4      placement   -1.656    -247.9     136 ends, ~339 bufs  --        --     3,703,917
R02    4d105b2   4      placement   -1.441    -208.9     145 ends, ~417 bufs  1,121     --     3,729,496
R02    4d105b2   3      placement   -1.206    -61.3      144 ends, ~417 bufs  1,098     --     3,386,667
R03    ac13089   4      clock tree  -1.047    -191.7     0 ends, 1,251 bufs   --        --     --
R03    ac13089   4      global rt.  --        --         --                   632       --     --
R04    6084eab   4      placement   -2.363    -539.4     130 ends, ~400 bufs  --        --     --
R05    0bd65e5   4      placement   -1.492    -183.0     133 ends, ~477 bufs  --        --     3,656,018
R06    5009d1c   4      placement   -0.702    -28.0      150 ends, ~479 bufs  --        --     3,667,507
R07    5c66796   4      clock tree  -1.030    -365.6     0 ends, 2,176 bufs   --        --     --
R08    68c75bd   4      clock tree  -0.709    -56.5      0 ends, 6,480 bufs   --        --     --
R08    68c75bd   4      global rt.  -2.552    -589.8     --                   0         --     --
R09    e38c3e8   4      placement   -1.033    -97.6      167 ends, ~1k bufs   --        --     --
R09    e38c3e8   4      clock tree  -0.979    -73.3      186 ends, 666 bufs   --        --     --
R09    e38c3e8   4      global rt.  -3.377    -519.6     288 ends             0         --     --
R09    b1248c9   4      sign-off    -6.789    --         747 ends             --        38414  --
R10    4ea9be6   4      placement   -0.657    -10.2      125 ends, ~279 bufs  --        --     --
R10    4ea9be6   4      clock tree  -1.037    -291.2     0 ends, 1,816 bufs   --        --     --
R10    4ea9be6   4      global rt.  -1.569    -523.6     40 ends              0         --     --
R10    4ea9be6   4      sign-off    -3.103    --         38 ends              --        10624  --
R11    0670702   4      sign-off    -2.908    --         35 ends              --        0      --
R12    42b46ae   4      placement   -0.657    -10.2      125 ends, ~279 bufs  --        --     --
R12    42b46ae   4      clock tree  -0.434    -48.8      0 ends, 1,798 bufs   --        --     --
R12    42b46ae   4      global rt.  -1.483    -338.6     33 ends              0         --     --
R12    42b46ae   4      sign-off    -2.244    -601.8     21 ends              --        0      --
R13    6982245   4      placement   -0.084    -0.135     127 ends, ~285 bufs  --        --     --
R14    c8baba5   4      ECO, s-off  -1.506    -112.0     16 ends              --        0      --
R15    4b85dba   4      ECO         -0.936    -3.5       0 ends, 799 bufs     --        0      --
R15    4b85dba   4      ECO, s-off  -1.210    -85.3      1 end                --        0      --
R16    2e7680f   4      placement   -0.069    -16.7      --                   --        --     --
R16    2e7680f   4      clock tree  -0.782    -64.2      0 ends               --        --     --
R16    2e7680f   4      global rt.  -1.918    -395.8     13 ends              0         --     --
R16    2e7680f   4      sign-off    -2.535    -638.5     11 ends              --        0      --
R16    601e507   4      post-route  -0.689    -4.9       --                   --        --     --
R17    33a2639   4      clock tree  -0.475    -35.1      0 ends, 764 bufs     --        --     --
R17    33a2639   4      global rt.  -1.494    -300.8     46 ends              0         --     --
R18    fd14333   4      clock tree  -0.605    -30.4      0 ends, 766 bufs     --        --     --
R18    fd14333   4      global rt.  -1.518    -282.9     40 ends              0         --     --
R20    aeb5d80   4      rel. ECO    -1.233    -5.8       0 ends, 93 bufs      --        0      --
R21    99447a1   4      post-route  -0.813    -3.2       0 ends, 73 bufs      --        --     --
R22    2316793   4      post-route  -1.210    -85.4      0 ends, 19 cells     --        --     --
R23    d9e9763   4      placement   -0.126    -0.4       --                   --        --     --
R23    52518bd   4      clock tree  -0.474    -88.6      0 ends               --        --     --
R23    52518bd   4      global rt.  -1.427    -484.6     -0.306 slow          4,510     --     --
R25    31fafcd   4      placement   -0.001    --         --                   --        --     --
R25    31fafcd   4      clock tree  -0.331    -47.9      +0.052 slow          --        --     --
R25    31fafcd   4      global rt.  -1.294    -429.1     -0.195 slow          0         --     --
R25    31fafcd   4      final rpt.  -0.624    -54.4      -0.263 slow          --        0      --
R25    31fafcd   4      s-off base  -1.182    -336.3     -0.244 slow          --        0      --
R25    1541197   4      post-route  -0.335    -19.5      +0.005 func          --        0      --
R26    4c95242   4      placement   -0.116    --         --                   --        --     --
R26    4c95242   4      clock tree  -0.435    -63.1      +0.058 slow          --        --     --
R26    4c95242   4      global rt.  -1.339    -390.5     -0.149 slow          0         --     --
R26    4c95242   4      final rpt.  -0.552    -28.1      -0.267 slow          --        0      --
R26    8b81909   4      post-route  -1.030    -48.1      +0.020 func          --        0      --
R27    31fafcd*  4      placement   -0.125    --         --                   --        --     --
R27    31fafcd*  4      clock tree  -0.332    -46.1      +0.071 slow          --        --     --
R27    31fafcd*  4      global rt.  -1.140    -472.2     -0.178 slow          0         --     --
R28    f648834*  4      post-route  -0.893    -6.1       +0.047 func          --        0      --
R28    f648834*  4      sign-off    -0.893    -6.3       +0.030               --        0      --
R29    c7f88e0   4      placement   -0.030    -0.031     --                   --        --     --
R29    c7f88e0   4      clock tree  -0.276    -29.7      +0.052 slow          --        --     --
R29    c7f88e0   4      global rt.  -1.603    -347.3     -0.190 slow          0         --     --
R29    c7f88e0   4      final rpt.  -0.454    -34.4      -0.285 slow          --        0      --
R29    09ea8d7   4      post-route  -0.123    -4.8       +0.046 func          --        0      --
R29    09ea8d7   4      sign-off    -0.123    -4.6       +0.045               --        0      --
R30    91e5f91   4      placement   -0.872    -13.6      --                   --        --     --
R30    91e5f91   4      clock tree  -0.873    -59.7      +0.057 slow          --        --     --
R30    91e5f91   4      global rt.  -1.705    -499.6     -0.253 slow          0         --     --
R31    a03bd68   4      clock tree  -0.276    -29.7      +0.052 slow          --        --     --
R31    a03bd68   4      global rt.  -1.603    -347.3     -0.190 slow          0         --     --
R31    a03bd68   4      final rpt.  -0.454    -34.4      -0.285 slow          --        0      --
R31    a03bd68   4      post-route  -0.126    -6.2       +0.045 func          --        0      --
R32    95916f6   4      rel. ECO    -0.781    -51.5      --                   --        0      --
R32    0d67a8c   4      rel. ECO    -1.075    -10.6      +0.042 fast          --        0      --
R33    83ef204   4      rel. ECO 1  -0.418    -73.7      +0.048 func          --        0      --
R33    83ef204   4      rel. ECO 2  -0.324    -37.0      +0.049 func          --        0      --
R33    83ef204   4      rel. ECO 3  -0.192    -14.7      +0.049 func          --        0      --
R33    2cf3a79   4      sign-off    -0.192    -14.7      +0.050 fast          --        0      --
R34    04bd241*  4      clock tree  -0.276    -29.6      +0.052 slow          --        --     --
R35    83ef204   4      rel. ECO 4  -0.181    -16.3      --                   --        0      --
R36    f3127a3*  4      rel. ECO 1  -0.444    -47.5      +0.052 fast          --        0      --
R37    e2c4fe0*  4      post-rt. 0  -0.651    -51.8      -0.083 func          --        --     --
R38    e2c4fe0*  4      rel. ECO 1  --        --         --                   --        --     --
R39    15354f5*  4      post-rt. 0  -0.356    -31.5      -0.073 func          --        --     --
R39    15354f5*  4      post-route  -0.358    -17.5      +0.045 func          --        0      --
R39    15354f5*  4      sign-off    -0.366    -17.2      +0.045 fast          --        0      --
R40    15354f5*  4      rel. ECO 1  -0.503    -49.3      -0.009 func          --        0      --
R40    15354f5*  4      rel. ECO 2  -0.328    -6.6       +0.020 func          --        0      --
R40    15354f5*  4      sign-off    -0.426    -18.4      --                   --        --     --
R41    fc2b1f8*  4      post-rt. 0  -0.648    -50.7      -0.025 func          --        --     --
R41    fc2b1f8*  4      post-rt. 1  -0.325    -8.5       +0.045 func          --        --     --
R41    fc2b1f8*  4      post-rt. 2  -0.045    -0.2       +0.049 func          --        --     --
R41    fc2b1f8*  4      post-route  -0.004    -0.0       +0.049 func          --        --     --
R41    fc2b1f8*  4      sign-off    -0.0015   -0.004     +0.049 fast          --        0      --
R44    98a2729*  4      post-rt. 4  -0.064    -0.1       +0.047 func          --        --     --
R42    fc2b1f8*  4      rel. ECO 1  -0.437    -53.9      +0.010 func          --        0      --
R42    fc2b1f8*  4      rel. ECO 2  -0.272    -5.3       +0.049 func          --        0      --
R42    fc2b1f8*  4      sign-off    -0.238    -4.0       +0.050 fast          --        --     --
R43    967d092*  4      rel. ECO 1  -0.453    -72.2      +0.002 func          --        0      --
R43    967d092*  4      rel. ECO 2  -0.234    -29.5      +0.031 func          --        0      --
R43    967d092*  4      sign-off    -0.229    -18.8      +0.050 fast          --        --     --
R45    bb26af5*  4      post-rt. 0  -0.463    -25.8      -0.020 func          --        --     --
R45    bb26af5*  4      post-rt. 1  -0.052    -0.4       +0.045 func          --        --     --
R45    bb26af5*  4      post-rt. 2  -0.023    -0.1       +0.045 func          --        --     --
R45    bb26af5*  4      post-route  +0.010    0.0        +0.045 func          --        0      --
R45    bb26af5*  4      sign-off    +0.0099   0.0        +0.045 fast          --        0      --
R46    bb26af5*  4      rel. ECO 1  -0.323    -18.6      -0.005 func          --        0      --
R46    bb26af5*  4      rel. ECO 2  -0.225    -7.8       +0.050 func          --        0      --
R46    bb26af5*  4      sign-off    -0.303    -7.1       +0.050 fast          --        --     --
R47    c2c24e3*  4      post-rt. 0  -0.476    -31.8      -0.143 func          --        --     --
R47    c2c24e3*  4      post-rt. 1  -0.128    -2.3       -0.005 func          --        --     --
R47    c2c24e3*  4      post-rt. 2  -0.048    -0.1       +0.030 func          --        --     --
R48    d0475f7   4      sign-off    +0.0099   0.0        +0.045 fast          --        0      --
R48    d0475f7   4      rel. ECO 1  -0.296    -22.1      +0.008 func          --        0      --
R48    d0475f7   4      rel. ECO 2  -0.247    -6.0       +0.046 func          --        0      --
R48    d0475f7   4      sign-off    -0.492    -5.4       +0.051 fast          --        0      --
R49    271e35a*  4      clock tree  -0.277    -29.4      +0.062 slow          --        --     --
R49    271e35a*  4      global rt.  -1.613    -345.4     -0.210 slow          0         --     --
R49    271e35a*  4      final rpt.  -0.862    -46.1      -0.190 slow          --        0      --
R50    fa0fb84   4      clock tree  -0.802    -219.9     +0.056 slow          --        --     --
R50    fa0fb84   4      global rt.  -1.617    -713.5     -0.219 slow          0         --     --
R50    fa0fb84   4      final rpt.  -1.001    -137.7     -0.375 slow          --        0      --
R50    fa0fb84   4      post-rt. 0  -1.590    -560.3     -0.366 func          --        --     --
R50    fae6193*  4      post-rt. 1  -0.645    -19.1      -0.084 func          --        --     --
R50    fae6193*  4      post-rt. 2  -0.795    -14.3      -0.101 func          --        --     --
R50    fae6193*  4      post-rt. 3  -0.591    -13.8      +0.047 func          --        --     --
R50    fae6193*  4      post-route  -0.812    -21.9      +0.047 func          --        0      --
R50    fae6193*  4      sign-off    -0.8119   -21.9      +0.045 fast          --        0      --
R50    fae6193*  4      rel. ECO 1  -1.100    -50.1      +0.015 func          --        0      --
R50    fae6193*  4      sign-off    -1.1871   -50.1      +0.048 fast          --        0      --
R51    12049ee   4      placement   -2.794    -254.8     --                   --        --     --
R52    eb62fc9   4      placement   -0.104    -16.8      --                   --        --     --
R52    eb62fc9   4      clock tree  -0.925    -238.3     +0.054 slow          --        --     --
R52    eb62fc9   4      global rt.  -1.465    -617.9     -0.233 slow          0         --     --
R52    eb62fc9   4      final rpt.  -1.223    -244.1     -0.352 slow          --        0      --
R52    eb62fc9   4      post-rt. 0  -1.828    -664.3     -0.346 func          --        --     --
R52    eb62fc9   4      post-rt. 1  -0.574    -50.9      +0.048 func          --        --     --
R52    eb62fc9   4      post-rt. 2  -0.196    -2.3       +0.050 func          --        --     --
R52    eb62fc9   4      post-rt. 3  -0.068    -1.2       +0.049 func          --        --     --
R52    eb62fc9   4      post-route  -0.065    -1.1       +0.050 func          --        --     --
R52    eb62fc9   4      sign-off    -0.0188   -0.1       -0.018 fast          --        0      --
R53    c16baa6   4      mend 1      -0.019    -0.1       -0.018 func          --        --     --
R53    c16baa6   4      mend 2      +0.011    0.0        +0.049 func          --        --     --
R53    c16baa6   4      sign-off    +0.0107   0.0        +0.050 fast          --        0      --
R53    c16baa6   4      rel. ECO 1  -0.443    -138.4     +0.032 func          --        --     --
R53    c16baa6   4      rel. ECO 2  -0.339    -20.6      +0.052 func          --        --     --
R53    c16baa6   4      sign-off    -0.0775   -1.1       +0.052 fast          --        0      --
R54    31229c2   4      clock tree  -0.925    -238.3     +0.054 slow          --        --     --
R54    31229c2   4      global rt.  -1.516    -643.8     -0.235 slow          0         --     --
R54    31229c2   4      final rpt.  -1.148    -200.4     -0.379 slow          --        0      --
R54    31229c2   4      post-rt. 0  -1.745    -664.2     -0.371 func          --        --     --
R54    31229c2   4      post-rt. 1  -0.359    -25.4      +0.036 func          --        --     --
R54    31229c2   4      post-rt. 2  -0.105    -5.3       +0.050 func          --        --     --
R54    31229c2   4      post-rt. 3  -0.097    -0.9       +0.050 func          --        --     --
R54    31229c2   4      post-route  +0.001    0.0        +0.050 func          --        --     --
R54    31229c2   4      mend 1      +0.003    0.0        -0.000 func          --        --     --
R54    31229c2   4      mend 2      -0.013    -0.0       +0.050 func          --        --     --
R55    3ff3f03   4      global rt.  -1.538    -647.8     -0.232 slow          0         --     --
R55    3ff3f03   4      final rpt.  -1.193    -240.1     -0.400 slow          --        0      --
R55    3a9ece5   4      post-rt. 0  -0.629    -178.4     -0.236 func          --        --     --
R55    3a9ece5   4      post-rt. 1  -0.344    -35.1      +0.007 func          --        --     --
R55    3a9ece5   4      post-rt. 2  -0.034    -0.2       +0.028 func          --        --     --
R55    3a9ece5   4      post-rt. 3  -0.125    -0.5       +0.028 func          --        --     --
R56    4cdd1f1   4      clock tree  -0.854    -234.0     +0.064 slow          --        --     --
R56    4cdd1f1   4      global rt.  -1.513    -558.6     -0.216 slow          0         --     --
R56    4cdd1f1   4      final rpt.  -1.299    -273.8     -0.423 slow          --        0      --
=====  ========  =====  ==========  ========  =========  ===================  ========  =====  ===============
