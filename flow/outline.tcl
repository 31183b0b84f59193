# ----------------------------------------------------------------------------
# outline.tcl    Core and die size from the synthesized netlist
# ----------------------------------------------------------------------------

# The core holds standard cells with scan, and the macros, at the target
# utilization, counted as the floorplan check counts them after the step.
# Scan is added after this step, so each flop is counted at the area of its
# scan twin. ABC buffers are left out because the floorplan step removes
# them. Synthesis leaves one tie cell of each kind, and the step's tie
# repair then gives every load its own, so ties are counted by load.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc tie_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                incr loads
            }
        }
    }
    return [expr {max($loads, 1)}]
}

set cell_area  0.0
set macro_area 0.0
set flops      0
set ties       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[string match sg13g2_buf_* $name]} continue
    if {[string match sg13g2_tie* $name]} {
        set loads [tie_loads $inst]
        incr ties $loads
        set cell_area [expr {$cell_area + $loads * [master_area $master]}]
        continue
    }
    set scan_twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {[string match sg13g2_df* $name] && $scan_twin ne "NULL"} {
        incr flops
        set cell_area [expr {$cell_area + [master_area $scan_twin]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# ---- Core and die -----------------------------------------------------------

# The floorplan snaps the core to whole sites and rows, so the corners are
# put on that grid here, in database units, and the check sees exactly the
# core computed below.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set core_area   [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION) * $dbu * $dbu}]
set core_width  [expr {$site_width * round(sqrt($core_area * $::env(TARGET_ASPECT)) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set margin_x    [expr {$site_width * ceil($::env(CORE_MARGIN) * $dbu / $site_width)}]
set margin_y    [expr {$row_height * ceil($::env(CORE_MARGIN) * $dbu / $row_height)}]

proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set ::env(CORE_AREA) [list [microns $margin_x] [microns $margin_y] \
    [microns [expr {$margin_x + $core_width}]] [microns [expr {$margin_y + $core_height}]]]
set ::env(DIE_AREA)  [list 0 0 \
    [microns [expr {2 * $margin_x + $core_width}]] [microns [expr {2 * $margin_y + $core_height}]]]

utl::info FLW 900 [format "outline: cells %.0f um2 (%d flops at scan size, %d ties), macros %.0f um2, core %s x %s um" \
    $cell_area $flops $ties $macro_area [microns $core_width] [microns $core_height]]
