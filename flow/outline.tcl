# ----------------------------------------------------------------------------
# outline.tcl    Core and die size from the synthesized netlist
# ----------------------------------------------------------------------------

# The core holds standard cells with scan, and the macros, at the target
# utilization. Scan is added after this step, so each flop is counted at the
# area of its scan twin. ABC buffers are left out because the floorplan
# step removes them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[string match sg13g2_buf_* $name]} continue
    set scan_twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {[string match sg13g2_df* $name] && $scan_twin ne "NULL"} {
        incr flops
        set cell_area [expr {$cell_area + [master_area $scan_twin]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# ---- Core and die -----------------------------------------------------------

set site_width  0.48
set row_height  3.78
set core_area  [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
set core_width  [expr {$site_width * ceil(sqrt($core_area * $::env(TARGET_ASPECT)) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set margin      $::env(CORE_MARGIN)

set ::env(CORE_AREA) [list $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 \
    [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 900 [format "outline: cells %.0f um2 (%d flops at scan size), macros %.0f um2, core %.1f x %.1f um" \
    $cell_area $flops $macro_area $core_width $core_height]
