# ----------------------------------------------------------------------------
# clock_gates.tcl    Clock gates merged to one level and cloned
# ----------------------------------------------------------------------------

# Flat synthesis gives one sg13g2_slgcp_1 to each enable, and some of them
# clock registers across the whole die. Each gate is split here into clones
# that share its GATE, CLK and SCE nets, one for each group of nearby sinks,
# and every clone is placed at its sinks' centroid. A clone drives its sinks
# directly, and the tree builder leaves its output net alone (clock_trunk.tcl),
# so a gated register sits one gate below a leaf of the tree.

# The hook runs before the stage sets the cells that the late kit release
# bans as don't-use, so it sets them itself: without this, repair_design
# below buffered the enable nets with 374 sg13g2_buf_1 (R11, fanout73072
# and others, first seen on 4_1_cts.odb).
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sinks and load of one clone. The gate is a drive-1 cell whose output
# slews 0.02 ns plus 3.9 ns/pF at the typical corner, so 28 fF gives
# 0.13 ns, inside the 0.15 ns that sign-off allows at a clock pin. The wire
# counts 0.30 fF for each um of the sinks' half-perimeter, as the global
# routes on Metal4 and Metal5 gave in R17, where 0.145 fF/um left 357
# gates above 0.15 ns. The kit's fanout limit of 8 binds the count.
set ::clock_gate_sinks     8
set ::clock_gate_load      0.028
set ::clock_gate_wire_load 0.00030
set ::clock_gate_clones    0
set ::clock_gate_pin_load  [dict create]

proc clock_gate_sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_gate_pin_load {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::clock_gate_pin_load $key]} {
        set load [get_property [lindex [get_lib_pins $key] 0] capacitance]
        dict set ::clock_gate_pin_load $key [expr {$load eq "" ? 0.0 : $load}]
    }
    return [dict get $::clock_gate_pin_load $key]
}

# Bisection at the median of the longer side, until a group is within the
# sink count and its pins and half-perimeter wire within the load
proc clock_gate_regions {sinks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    set load 0.0
    foreach sink $sinks {
        lassign [lindex $sink 1] x y
        lappend xs $x
        lappend ys $y
        set load [expr {$load + [lindex $sink 2]}]
    }
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load   [expr {$load + $::clock_gate_wire_load * ($width + $height)}]
    if {[llength $sinks] < 2 || ([llength $sinks] <= $::clock_gate_sinks && $load <= $::clock_gate_load)} {
        return [list $sinks]
    }

    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [clock_gate_regions [lrange $sorted 0 [expr {$half - 1}]]] \
                   [clock_gate_regions [lrange $sorted $half end]]]
}

proc clock_gate_place {inst x y} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set site  [[lindex [$block getRows] 0] getSite]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$site getHeight], $y))}]
    set x [expr {[$core xMin] + [$site getWidth] * (($x - [$core xMin]) / [$site getWidth])}]
    set y [expr {[$core yMin] + [$site getHeight] * (($y - [$core yMin]) / [$site getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_gate_split {gate} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm [clock_gate_sink_location $iterm] [clock_gate_pin_load $iterm]]
        }
    }
    if {[llength $sinks] == 0} {
        return 0
    }

    set regions [clock_gate_regions $sinks]
    for {set index 0} {$index < [llength $regions]} {incr index} {
        set region [lindex $regions $index]
        set sum_x 0
        set sum_y 0
        foreach sink $region {
            lassign [lindex $sink 1] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $region]}]
        set y [expr {$sum_y / [llength $region]}]

        # The gate itself keeps the first region.
        if {$index == 0} {
            clock_gate_place $gate $x $y
            continue
        }

        set number [incr ::clock_gate_clones]
        set clone  [odb::dbInst_create $block [$gate getMaster] "clock_gate_region_$number"]
        foreach pin {GATE CLK SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "clock_gate_region_${number}_clock"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $region {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        clock_gate_place $clone $x $y
    }
    return [expr {[llength $regions] - 1}]
}

# ---- Gates behind a gate ----------------------------------------------------

# Synthesis puts 154 gates of register enables behind nine of the ten gates
# of the RTL. About 7,300 of 17,350 registers then passed two gates, which
# set the tree's latest arrival. Each such inner gate moves to its outer
# gate's clock, and its enable becomes the AND of the two enables. The gated
# clock does not change, because the inner gate's latch holds its enable
# only while the outer gate's clock is low, and both gates take scan_en as
# test enable, which is checked here through its buffers.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set and_master  [[ord::get_db] findMaster sg13g2_and2_2]

proc clock_gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_gate_test_source {net} {
    set driver [clock_gate_driver $net]
    while {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set net    [[$driver findITerm A] getNet]
        set driver [clock_gate_driver $net]
    }
    return [$net getName]
}

set merged_gates 0
set merged_pass  1
while {$merged_pass > 0} {
    set merged_pass 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $gate_master} continue
        set outer [clock_gate_driver [[$inst findITerm CLK] getNet]]
        if {$outer eq "" || [$outer getMaster] ne $gate_master} continue
        if {[clock_gate_test_source [[$inst findITerm SCE] getNet]] ne
            [clock_gate_test_source [[$outer findITerm SCE] getNet]]} {
            utl::error FLW 943 "[$inst getName] and [$outer getName] have different test enables"
        }

        set number [incr merged_gates]
        set and    [odb::dbInst_create $block $and_master "clock_gate_and_$number"]
        set enable [odb::dbNet_create $block "clock_gate_enable_$number"]
        [$and findITerm A] connect [[$outer findITerm GATE] getNet]
        [$and findITerm B] connect [[$inst findITerm GATE] getNet]
        [$and findITerm X] connect $enable
        [$inst findITerm GATE] disconnect
        [$inst findITerm GATE] connect $enable
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [[$outer findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        $and setLocation $x $y
        $and setPlacementStatus PLACED
        incr merged_pass
    }
}

# ---- Clones -----------------------------------------------------------------

set gates  0
set clones 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    incr gates
    incr clones [clock_gate_split $inst]
}

# Each enable now drives several gates across its old gate's region, so its
# net is buffered again. The clones are legalized before the build, because
# on clones left where they were put the tree builder disconnected the clock
# pins of 28 flops without a message.
estimate_parasitics -placement
repair_design
detailed_placement

utl::info FLW 933 [format "clock gates: %d moved from behind another gate, %d gates with %d clones, at most %d sinks and %.0f fF each" \
    $merged_gates $gates $clones $::clock_gate_sinks [expr {$::clock_gate_load * 1e3}]]
