# ----------------------------------------------------------------------------
# post_global_route.tcl    Hook after global route
# ----------------------------------------------------------------------------

# The clock tree is balanced on the global routes (clock_balance.tcl), and
# the stage's figures are then reported on them (route_report.tcl).

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] route_report.tcl]
