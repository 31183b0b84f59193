# ----------------------------------------------------------------------------
# pre_route.tcl    The flow's hook before global routing: routing set-up and
#                  antenna diodes at the SRAM macros
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# A diode beside each macro input and each gate that a macro drives
# (macro_diodes.tcl). The placed cells are locked while the diodes are
# legalized, so that the tree and the placement stay as they are and each
# diode takes the free site nearest its pin.
place_macro_diodes route
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[string match macro_diode_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
if {[report_macro_diodes route_legalized] > 0} {
    puts "FAIL: macro pins without a diode within reach after legalization"
    exit 1
}
