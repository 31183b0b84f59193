# ----------------------------------------------------------------------------
# clock_gates.tcl    Clock gates cloned by region before the tree
# ----------------------------------------------------------------------------

# Flat synthesis gives one sg13g2_slgcp_1 to each enable, and some of them
# clock registers across the whole die. Each gate is split here into clones
# that share its GATE, CLK and SCE nets, one for each region of its sinks,
# and every clone is placed at its sinks' centroid. The tree builder then
# sees short gated nets instead of one tree per gate that is as wide as the
# die. Gates behind another gate are split first, so that the outer gate's
# regions are formed with their clones in place.

# The hook runs before the stage sets the cells that the late kit release
# bans as don't-use, so it sets them itself: without this, repair_design
# below buffered the enable nets with 374 sg13g2_buf_1 (R11, fanout73072
# and others, first seen on 4_1_cts.odb).
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Half-perimeter of a clone's sink region in um
set ::clock_gate_region 300.0
set ::clock_gate_clones 0

proc clock_gate_sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bisection at the median of the longer side
proc clock_gate_regions {sinks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [lindex $sink 1] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $sinks] < 2 || $width + $height <= $::clock_gate_region} {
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
            lappend sinks [list $iterm [clock_gate_sink_location $iterm]]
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

# ---- Gates by level ---------------------------------------------------------

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set inner_gates {}
set outer_gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set behind_gate 0
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq $gate_master} {
            set behind_gate 1
        }
    }
    if {$behind_gate} {
        lappend inner_gates $inst
    } else {
        lappend outer_gates $inst
    }
}

# ---- Clones -----------------------------------------------------------------

set inner_clones 0
foreach gate $inner_gates {
    incr inner_clones [clock_gate_split $gate]
}
set outer_clones 0
foreach gate $outer_gates {
    incr outer_clones [clock_gate_split $gate]
}

# Each enable now drives several gates across its old gate's region, so its
# net is buffered again. The clones are legalized before the build, because
# on clones left where they were put the tree builder disconnected the clock
# pins of 28 flops without a message.
estimate_parasitics -placement
repair_design
detailed_placement

utl::info FLW 933 [format "clock gates: %d inner gates with %d clones, %d outer gates with %d clones, regions of %.0f um" \
    [llength $inner_gates] $inner_clones [llength $outer_gates] $outer_clones $::clock_gate_region]
