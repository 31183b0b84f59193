# ----------------------------------------------------------------------------
# final_report.tcl    Stage figures after the final extraction
# ----------------------------------------------------------------------------

# The final session holds the global routes as well, so route_report.tcl,
# which tells the two stages apart by grt::have_routes, labelled these
# figures 5_1_grt (R10, R11). This hook names its stage itself.

source [file join [file dirname [info script]] stage_report.tcl]

report_stage 6_final
