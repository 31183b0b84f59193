# ----------------------------------------------------------------------------
# place_report.tcl    Slack with late-release wire load, hold estimate
# ----------------------------------------------------------------------------

# The late kit release raises wire capacitance by 12% on Metal1 to Metal5.
# Slack is reported with that load as well, so that the ECO only has to
# repair the change. Placement estimates use the kit's per-layer and
# per-length values from setRC.tcl, which cover Metal1 to Metal5 only, so
# the 6% on the thick metals does not enter here.

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set kit_rc  [read $rc_file]
close $rc_file

set report_file $::env(REPORTS_DIR)/3_place_late_release.rpt
close [open $report_file w]

foreach {label factor} {kit 1.00 late_release 1.12} {
    foreach line [split $kit_rc "\n"] {
        if {![regexp {^set_(layer|wire)_rc .*-capacitance ([0-9.eE+-]+)} $line -> kind value]} continue
        eval [regsub -- {-capacitance [0-9.eE+-]+} $line "-capacitance [expr {$value * $factor}]"]
    }
    estimate_parasitics -placement
    set report [open $report_file a]
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts $report [format "%-13s %-5s setup WNS %8.3f ns  TNS %10.3f ns" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    }
    puts $report "\n$label, slow corner: ten worst endpoints of each group"
    close $report
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -format summary >> $report_file
}

# ---- Worst paths, late release ----------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} \
    >> $report_file

# ---- Hold buffers -----------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# An estimate, not a count: before the tree most hold misses are at the
# macro inputs, and one sg13g2_buf_2 adds about 45 ps at the fast corner.
set buffer_delay 0.045
set report [open $report_file a]
foreach corner $::env(CORNERS) {
    set hold_endpoints 0
    set hold_buffers   0
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        incr hold_endpoints
        incr hold_buffers [expr {int(ceil(-[$path slack] * 1e9 / $buffer_delay))}]
    }
    puts $report "$corner hold: $hold_endpoints endpoints below zero, estimated $hold_buffers sg13g2_buf_2 of 45 ps to repair them"
}

# ---- Buffers placed ---------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]
puts $report "3_place  [buffer_line [buffer_counts [ord::get_db_block]]]"
close $report
