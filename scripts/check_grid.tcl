# ----------------------------------------------------------------------------
# check_grid.tcl    Supply grid connectivity, macros included
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

# Standard cells before detailed placement sit off their rails, so they are
# unplaced in this session and check_power_grid judges the grid and the
# macros' supply pins alone.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

set failed 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        puts "grid $net: unconnected"
        set failed 1
    } else {
        puts "grid $net: connected"
    }
}
exit $failed
