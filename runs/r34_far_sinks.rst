.. ----------------------------------------------------------------------------
.. r34_far_sinks.rst    Clock tree trial: registers far from their tree driver
.. ----------------------------------------------------------------------------

==========================================================
R34 Clock tree trial: registers far from their tree driver
==========================================================

:Commit: branch ``far-sinks`` (04bd241, three commits on 635cf85), not on main
:Database: R31's placed database (``3_place.odb``, a03bd68's flow), copied
           into a build folder of its own
:LANES: 4
:Threads: 4 (``NUM_CORES=4``), beside R33's 8-thread ECO
:Command: ``make cts NUM_CORES=4``, then ``make clock-report`` with
          ``CLOCK_SPEF_DIR`` empty (placement estimates) at the slow and
          typical corners on this tree and on R31's
:Stage reached: clock tree (``4_cts.odb``)

1. Purpose
==========

R29's and R31's sign-offs failed one register clock pin:
``u_tile_writer.u_tile0_odd.read_pending`` at 153.6 ps against 150 ps at
the typical corner. A script over R31's frozen database listed every sink
of a clock net more than 250 um from its driver (origin to origin): 22
registers and 5 clock gates, the farthest that register, 868 um from the
level-6 buffer ``clkbuf_6_2_0_clock_trunk_3_regs``, which drives it alone
beside an antenna diode. The tree builder hangs such registers straight on
a branch buffer. ``flow/clock_repair.tcl`` already moves tree buffers that
lie more than 600 um from their driver, but no register.

2. Change
=========

A new section of ``flow/clock_repair.tcl``, after the far buffers, finds
every register more than 250 um from its tree driver with its clock
arrival, before any pin moves (a first version read each arrival after the
moves before it and stopped with EST-0104). Each such register moves to
the tree net whose driver is nearest to it within 250 um, has fewer than
eight loads, and switches within 0.15 ns of the register's arrival. A
register with no such net gets an ``sg13g2_buf_8`` halfway along its wire.
Clock gates stay: a first version moved five of them and made each gated
branch about 0.15 ns later.

3. Results
==========

The stage's own lines::

   [INFO FLW-0946] 14 far registers moved to nearer tree nets, 4 buffered halfway
   [INFO FLW-0944] u_tile_writer.u_tile0_odd.read_pending$_DFF_P_ on clknet_6_2_0_clock_trunk_3_regs (873 um):
                   no tree net within 250 um and 0.15 ns, buffer clock_sink_split_3 at (374, 618)
   [INFO FLW-0944] u_tile_writer.u_tile1_even.read_pending$_DFF_P_ on clknet_6_55_0_clock_trunk_3_regs (904 um):
                   no tree net within 250 um and 0.15 ns, buffer clock_sink_split_1 at (2366, 1705)

The farthest register now stands 436 um from its driver. The tree's
timing equals R31's:

==========  =======================  =======================
Figure      R31 (a03bd68)            R34 (far-sinks)
==========  =======================  =======================
Setup       -0.276 ns, -29.683 ns    -0.276 ns, -29.622 ns
Hold        +0.052 ns slow           +0.052 ns slow
Slow clk    2.611 / 0.348 ns         2.617 / 0.390 ns
Buffers     1,948 on clock nets      1,952 on clock nets
==========  =======================  =======================

The clock rows are insertion delay and skew from ``make clock-report``
with placement estimates, so they are lower than the extracted figures of
a routed database. The skew at this stage rose by 0.042 ns: the
earliest flop moved from 2.263 to 2.227 ns, since the moved registers take
a driver that switches before their old arrival and no longer have the
long wire.

4. Not done
===========

- No route, post-route repair or sign-off ran on this tree, so the clock
  pin slew at sign-off is not measured. The change stays on its branch
  until a whole run judges it, since main's flow must rebuild R31's frozen
  database.
- The choice of the new driver does not yet weigh the register's new
  arrival against the median; the 0.042 ns of skew shows that it should.

5. The change as run
====================

The branch's change to ``flow/clock_repair.tcl`` (``git diff 635cf85 04bd241``),
kept here since the branch is not on main::

   diff --git a/flow/clock_repair.tcl b/flow/clock_repair.tcl
   index a831ee5..1e40073 100644
   --- a/flow/clock_repair.tcl
   +++ b/flow/clock_repair.tcl
   @@ -254,6 +254,92 @@ utl::info FLW 937 "$moved_buffers far clock buffers moved"
    estimate_parasitics -placement
    set candidates [tree_candidates $tree_nets]
    
   +# ---- Far registers ----------------------------------------------------------
   +
   +# The builder also hangs some registers straight on a branch buffer far
   +# from them. R31 had 22 registers more than 250 um from their driver, the
   +# farthest u_tile0_odd.read_pending, 868 um from the level-6 buffer
   +# clkbuf_6_2_0_clock_trunk_3_regs, whose clock pin slewed 153.6 ps at
   +# sign-off's typical corner against 150 ps. Each register further than
   +# sink_reach from its driver moves to the tree net whose driver stands
   +# nearest to it within sink_reach, has room under the fanout limit, and
   +# switches within sink_window of the register's own clock arrival now, so
   +# that its arrival moves by about that much at most. A register with no
   +# such net gets a buffer of the tree's own size halfway along its wire
   +# (R31's CTS trial: u_tile0_odd.read_pending and u_tile1_even.read_pending,
   +# 873 and 904 um away beside their SRAMs, had none). Clock gates stay, since
   +# moving one shifts its whole branch.
   +set sink_reach  250.0
   +set sink_window 0.15
   +set moved_sinks 0
   +set split_sinks 0
   +# The far registers and their arrivals are found first: timing is not read
   +# again once a pin has moved (EST-0104 at the next arrival in a trial).
   +set far_sinks {}
   +foreach net $tree_nets {
   +    set driver_x ""
   +    foreach candidate $candidates {
   +        if {[lindex $candidate 0] eq $net} {
   +            lassign $candidate - - - driver_x driver_y
   +        }
   +    }
   +    if {$driver_x eq ""} continue
   +    foreach iterm [$net getITerms] {
   +        if {![$iterm isInputSignal]} continue
   +        set inst [$iterm getInst]
   +        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
   +        lassign [center [$inst getBBox]] x y
   +        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
   +        if {$distance <= $sink_reach} continue
   +        set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
   +        lappend far_sinks [list $iterm $net $x $y $driver_x $driver_y $distance \
   +                               [get_property $pin arrival_max_rise] $pin]
   +    }
   +}
   +set unmatched {}
   +foreach sink $far_sinks {
   +    lassign $sink iterm net x y driver_x driver_y distance pin_arrival pin
   +    set inst [$iterm getInst]
   +    set best ""
   +    set best_distance 1e9
   +    for {set index 0} {$index < [llength $candidates]} {incr index} {
   +        lassign [lindex $candidates $index] other loads arrival other_x other_y
   +        if {$other eq $net || $loads >= $fanout_limit} continue
   +        if {abs($arrival - $pin_arrival) > $sink_window} continue
   +        set other_distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
   +        if {$other_distance > $sink_reach || $other_distance >= $best_distance} continue
   +        set best $index
   +        set best_distance $other_distance
   +    }
   +    if {$best eq ""} {
   +        lappend unmatched $sink
   +        continue
   +    }
   +    lassign [lindex $candidates $best] other loads arrival
   +    $iterm disconnect
   +    $iterm connect $other
   +    lset candidates $best 1 [expr {$loads + 1}]
   +    incr moved_sinks
   +    utl::info FLW 945 [format "%s moved from %s (%.0f um, pin at %.3f ns) to %s (%.0f um, driver at %.3f ns)" \
   +        [$inst getName] [$net getName] $distance $pin_arrival [$other getName] $best_distance $arrival]
   +}
   +estimate_parasitics -placement
   +foreach sink $unmatched {
   +    lassign $sink iterm net x y driver_x driver_y distance pin_arrival pin
   +    set name "clock_sink_split_${split_sinks}"
   +    set mid_x [expr {($driver_x + $x) / 2.0 / $dbu}]
   +    set mid_y [expr {($driver_y + $y) / 2.0 / $dbu}]
   +    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
   +        -location [list $mid_x $mid_y] -buffer_name $name -net_name ${name}_net
   +    incr split_sinks
   +    utl::info FLW 944 [format "%s on %s (%.0f um): no tree net within %.0f um and %.2f ns, buffer %s at (%.0f, %.0f)" \
   +        [[$iterm getInst] getName] [$net getName] $distance $sink_reach $sink_window $name $mid_x $mid_y]
   +}
   +utl::info FLW 946 "$moved_sinks far registers moved to nearer tree nets, $split_sinks buffered halfway"
   +
   +estimate_parasitics -placement
   +set candidates [tree_candidates $tree_nets]
   +
    # ---- Early and late branches ------------------------------------------------
    
    # The builder balances gated and free branches only coarsely. Each leaf
