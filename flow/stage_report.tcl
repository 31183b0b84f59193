# ----------------------------------------------------------------------------
# stage_report.tcl    Slack, hold misses and utilization of a stage
# ----------------------------------------------------------------------------

# The flow's own metrics are switched off (SKIP_REPORT_METRICS) because they
# cost minutes a stage at this size. This report gives the figures that the
# run table needs, from the parasitics that the stage has loaded.

# ---- Buffers by function ----------------------------------------------------

# A buffer or a delay cell is a Liberty cell with one input and one output
# whose function is that input. Instance names are not used, since they
# tell which step made a cell and not what the cell is.
proc is_buffer_cell {master} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "" || $cell eq "NULL"} {
        return 0
    }
    set inputs  {}
    set outputs {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        switch [sta::liberty_port_direction $port] {
            input    { lappend inputs [$port name] }
            output   { lappend outputs [string map {( "" ) "" " " ""} [$port function]] }
            internal { }
            default  { lappend outputs {} }
        }
    }
    $iterator finish
    return [expr {[llength $inputs] == 1 && [llength $outputs] == 1 && [lindex $outputs 0] eq [lindex $inputs 0]}]
}

# Buffers that drive a clock net are counted apart from the rest.
proc buffer_counts {block} {
    global buffer_cell
    set counts [dict create clock 0 signal 0 masters {}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![info exists buffer_cell($master)]} {
            set buffer_cell($master) [is_buffer_cell $master]
        }
        if {!$buffer_cell($master)} continue
        set kind signal
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set kind clock
            }
        }
        dict incr counts $kind
        set masters [dict get $counts masters]
        dict incr masters $master
        dict set counts masters $masters
    }
    return $counts
}

proc buffer_line {counts} {
    set clock  [dict get $counts clock]
    set signal [dict get $counts signal]
    set line [format "buffers and delay cells by function %d (%d on clock nets, %d on signal nets)" \
        [expr {$clock + $signal}] $clock $signal]
    foreach master [lsort [dict keys [dict get $counts masters]]] {
        append line [format ", %s %d" $master [dict get $counts masters $master]]
    }
    return $line
}

proc report_stage {stage} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set report [open $::env(REPORTS_DIR)/${stage}_stage.rpt w]

    # ---- Slack by corner ----------------------------------------------------

    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        set hold_endpoints 0
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            incr hold_endpoints
        }
        set line [format "%-8s %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %9.3f ns, %d endpoints below zero" \
            $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}] \
            $hold_endpoints]
        puts $report $line
        utl::info FLW 940 $line
    }

    # ---- Cells and utilization ----------------------------------------------

    set cells      0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill_* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set line [format "%-8s cells %d, cell area %.0f um2, utilization %.1f%%" $stage $cells $cell_area \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $report $line
    utl::info FLW 941 $line

    set line [format "%-8s %s" $stage [buffer_line [buffer_counts $block]]]
    puts $report $line
    utl::info FLW 942 $line

    # ---- Each sign-off mode ---------------------------------------------------

    # The lines above time the flow's constraints, which leave scan_en and
    # test_mode free, so paths from them into the clock gates lead the setup
    # figures there (R17). Sign-off holds both low in the functional mode and
    # high in shift, and so do the lines below.
    set test_pins [get_ports {scan_en test_mode}]
    foreach {mode value} {func 0 shift 1} {
        set_case_analysis $value $test_pins
        foreach corner $::env(CORNERS) {
            set scene [sta::find_scene $corner]
            set line [format "%-8s %-5s %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %9.3f ns" \
                $stage $mode $corner \
                [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
                [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
            puts $report $line
            utl::info FLW 943 $line
        }
        unset_case_analysis $test_pins
    }

    puts $report "\nWorst setup paths, slow corner, flow constraints"
    close $report
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
        -format summary >> $::env(REPORTS_DIR)/${stage}_stage.rpt

    set_case_analysis 0 $test_pins
    set report [open $::env(REPORTS_DIR)/${stage}_stage.rpt a]
    puts $report "\nWorst setup paths, slow corner, functional mode"
    close $report
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -format summary >> $::env(REPORTS_DIR)/${stage}_stage.rpt
    report_checks -path_delay max -scenes slow -group_path_count 1 -sort_by_slack \
        -fields {cap slew fanout} -digits 3 >> $::env(REPORTS_DIR)/${stage}_stage.rpt
    foreach corner $::env(CORNERS) {
        set report [open $::env(REPORTS_DIR)/${stage}_stage.rpt a]
        puts $report "\nWorst hold paths, $corner corner, functional mode"
        close $report
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -sort_by_slack -format summary >> $::env(REPORTS_DIR)/${stage}_stage.rpt
    }
    unset_case_analysis $test_pins
}
