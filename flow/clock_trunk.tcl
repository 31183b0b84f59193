# ----------------------------------------------------------------------------
# clock_trunk.tcl    Core clock trunk from the port to the centre
# ----------------------------------------------------------------------------

# The clock enters at the southwest corner. A chain of placed buffers takes
# it to the core's centre, where the tree builder starts from the last one.
# Each trunk net has one load, so the tree builder leaves it alone, and it
# builds its trees from the last trunk net although its own buffer list
# holds the trunk's cell too. The buffers are named
# clock_trunk_buf_N and their output nets clock_trunk_N, since a written
# netlist may not give an instance and a net one name.

source [file join [file dirname [info script]] clock_gates.tcl]

# Clock nets are routed on Metal4 and Metal5 (route_setup.tcl), so the tree
# is built and repaired with those layers' resistance and capacitance in
# place of the platform's clock estimate of 2.5 ohm/um.
set_wire_rc -clock -layers {Metal4 Metal5}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set trunk_cell    sg13g2_buf_16
set trunk_spacing 800.0
set master [$db findMaster $trunk_cell]

# ---- Ends of the trunk ------------------------------------------------------

set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set port_box   [[lindex [$clock_port getBPins] 0] getBBox]
set core       [$block getCoreArea]

set start_x [expr {max([$port_box xCenter], [$core xMin]) / double($dbu) + 5.0}]
set start_y [expr {[$port_box yCenter] / double($dbu)}]
set end_x   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set end_y   [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set length  [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set stages  [expr {max(2, int(ceil($length / $trunk_spacing)) + 1)}]

# ---- Loads of the port ------------------------------------------------------

# SRAM clock pins come off for the build and are hung on the register tree
# afterwards (clock_repair.tcl), so that the macros are clocked early.
set loads     {}
set sram_pins {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    } else {
        lappend loads $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}

# ---- Buffer chain -----------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set input_net  $port_net

for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages - 1)}]
    set x [expr {round(($start_x + $fraction * ($end_x - $start_x)) * $dbu)}]
    set y [expr {round(($start_y + $fraction * ($end_y - $start_y)) * $dbu)}]
    set x [expr {$site_width * ($x / $site_width)}]
    set y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]

    set buffer [odb::dbInst_create $block $master "clock_trunk_buf_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net

    set output_net [odb::dbNet_create $block "clock_trunk_$stage"]
    $output_net setSigType CLOCK
    [$buffer findITerm X] connect $output_net
    set input_net $output_net
}

foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
}

# ---- Gated nets -------------------------------------------------------------

# Every gate clone drives its few sinks directly, so the tree builder leaves
# the gates' output nets alone. It otherwise put two buffer levels under
# each of them, however few its sinks. The nets are handed over as database
# objects, because set_cts_config -skip_nets escapes the brackets of names
# such as u_grow_engine.g_lane\[0\].u_grow_lane.gated_clock once more and
# then finds no net.
set gated_nets 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        cts::set_skip_clock_nets $net
        incr gated_nets
    }
}

utl::info FLW 930 [format "clock trunk: %d x %s over %.0f um, %d loads moved, %d SRAM clock pins held back, %d gated nets left to their gates" \
    $stages $trunk_cell $length [llength $loads] [llength $sram_pins] $gated_nets]
