# ----------------------------------------------------------------------------
# eco_readiness.tcl    Banned cells, buffers, late-release setup slack
# ----------------------------------------------------------------------------

# Run by the flow's "run" target, which sets the platform, corners and
# results folder. ECO_DB and ECO_SDC name the database and its SDC there.
# ECO_SELF_TEST=1 adds one banned instance, which must be caught.

source $::env(SCRIPTS_DIR)/load.tcl

set misses {}
proc miss {key text} {
  lappend ::misses $key
  puts "MISS $key: $text"
}

# ---- Load -------------------------------------------------------------------

foreach name {ECO_DB ECO_SDC} {
  if {![file isfile $::env(RESULTS_DIR)/$::env($name)]} {
    puts "FAIL: missing file $::env(RESULTS_DIR)/$::env($name)"
    exit 1
  }
}
load_design $::env(ECO_DB) $::env(ECO_SDC)
set block [ord::get_db_block]
puts "database: $::env(RESULTS_DIR)/$::env(ECO_DB)"

set self_test [expr {[info exists ::env(ECO_SELF_TEST)] && $::env(ECO_SELF_TEST)}]
if {$self_test} {
  set banned_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  odb::dbInst_create $block $banned_master self_test_delay
  puts "self-test: one sg13g2_dlygate4sd3_1 instance added"
}

# ---- Banned instances and buffers -------------------------------------------

# The late kit release bans these cells.
set banned_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}

set cells   0
set banned  0
set first_banned ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match CORE_SPACER [$master getType]]
      || [string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr cells
  if {$name in $banned_cells} {
    incr banned
    if {$first_banned eq ""} { set first_banned "[$inst getName] ($name)" }
  }
}
if {$cells == 0} {
  puts "FAIL: no standard-cell instances in the database"
  exit 1
}

# Buffers and delay cells by their Liberty function, as the stage reports
# count them. No function tells a hold buffer from another buffer.
source [file join [file dirname [file normalize [info script]]] .. flow stage_report.tcl]
set buffers [buffer_counts $block]
set clock_buffers  [dict get $buffers clock]
set signal_buffers [dict get $buffers signal]

puts [format "standard-cell instances %9d  (fill, decap and taps left out)" $cells]
puts [format "banned instances        %9d" $banned]
puts [format "buffers and delay cells %9d  %.2f%% of standard-cell instances, by Liberty function" \
          [expr {$clock_buffers + $signal_buffers}] [expr {100.0 * ($clock_buffers + $signal_buffers) / $cells}]]
puts [format "  on clock nets         %9d" $clock_buffers]
puts [format "  on signal nets        %9d  %.2f%%" $signal_buffers [expr {100.0 * $signal_buffers / $cells}]]
foreach master [lsort [dict keys [dict get $buffers masters]]] {
  puts [format "  %-21s %9d" $master [dict get $buffers masters $master]]
}
if {$banned > 0} {
  miss eco_banned "$banned banned instances, first $first_banned"
}

if {$self_test} {
  if {"eco_banned" in $misses} {
    puts "PASS: the damaged database failed the check"
    exit 0
  }
  puts "FAIL: the banned instance was not caught"
  exit 1
}

# ---- Late-release wire load -------------------------------------------------

# The late release raises wire capacitance by 12% on Metal1 to Metal5 and by
# 6% on TopMetal1 and TopMetal2, resistance unchanged. The kit's values are
# the platform's setRC.tcl for Metal1 to Metal5 and the averaged wire, and
# the technology LEF for the thick metals, which setRC.tcl leaves out.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set kit_rc  [read $rc_file]
close $rc_file

set tech [[ord::get_db] getTech]
set thick_rc {}
foreach layer_name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  set resistance  [expr {[$layer getResistance] / $width / 1000.0}]
  set capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
  if {$resistance <= 0 || $capacitance <= 0} {
    puts "FAIL: $layer_name has no resistance or capacitance in the technology LEF"
    exit 1
  }
  lappend thick_rc $layer_name $resistance $capacitance
  puts [format "%-9s from the LEF: %.4g kohm/um, %.4g pF/um" $layer_name $resistance $capacitance]
}

proc apply_rc {thin_factor thick_factor} {
  set applied 0
  foreach line [split $::kit_rc "\n"] {
    if {![regexp {^set_(layer|wire)_rc .*-capacitance ([0-9.eE+-]+)} $line -> kind value]} continue
    if {$kind eq "layer" && ![regexp {^set_layer_rc -layer Metal[1-5] } $line]} {
      puts "FAIL: unexpected line in setRC.tcl: $line"
      exit 1
    }
    eval [regsub -- {-capacitance [0-9.eE+-]+} $line "-capacitance [expr {$value * $thin_factor}]"]
    incr applied
  }
  # Metal1 to Metal5 and the signal and clock wire
  if {$applied != 7} {
    puts "FAIL: $applied capacitance lines in setRC.tcl, 7 expected"
    exit 1
  }
  foreach {layer_name resistance capacitance} $::thick_rc {
    set_layer_rc -layer $layer_name -resistance $resistance -capacitance [expr {$capacitance * $thick_factor}]
  }
}

# ---- Setup slack at the slow corner -----------------------------------------

# Both figures come from one global route, so their difference is the
# capacitance change alone.
source_env_var_if_exists FASTROUTE_TCL
if {![info exists ::env(FASTROUTE_TCL)] || $::env(FASTROUTE_TCL) eq ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
# Route with the flow's own arguments, because the worst slack moves by a
# few tenths of a ns with the congestion iterations. Congestion is allowed,
# so an overflow still gives an estimate.
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
} else {
  set route_args {-congestion_iterations 30 -verbose}
}
puts "global_route -allow_congestion $route_args"
global_route -allow_congestion {*}$route_args

# Functional mode, as sign-off times setup there. With the test pins free,
# paths from test_mode into the clock gates' SCE pins, which neither mode
# times, read -2.70 ns on R15's post-route database.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set scene [sta::find_scene slow]
foreach {label thin thick} {kit 1.00 1.00 late_release 1.12 1.06} {
  apply_rc $thin $thick
  estimate_parasitics -global_routing
  set wns($label) [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set tns($label) [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  set failing 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  set endpoints($label) $failing
  puts [format "%-13s slow setup WNS %8.3f ns  TNS %10.3f ns  %6d failing endpoints" \
            $label $wns($label) $tns($label) $failing]
}
puts [format "late release moves setup WNS by %+.3f ns" [expr {$wns(late_release) - $wns(kit)}]]
report_checks -path_delay max -scenes slow -format end -group_path_count 5

if {$wns(late_release) < 0} {
  miss eco_late_release_wns [format "setup WNS %.3f ns at the slow corner with late-release wire load, %d endpoints" \
                               $wns(late_release) $endpoints(late_release)]
}

# ---- Verdict ----------------------------------------------------------------

# A miss whose key stands in signoff/pending is known. Own rows have a key
# without a colon, and only the eco_ rows are judged here.
set pending {}
set pending_file [file join [file dirname [file normalize [info script]]] .. signoff pending]
if {[file exists $pending_file]} {
  set rows [open $pending_file]
  foreach line [split [read $rows] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+\S} $line -> key]} {
      puts "FAIL: pending row without a reason: $line"
      exit 1
    }
    if {[string match eco_* $key] && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $rows
}

set failing {}
foreach key [lsort -unique $misses] {
  if {$key in $pending} {
    puts "KNOWN $key"
  } else {
    lappend failing $key
  }
}
foreach key $pending {
  if {$key ni $misses} {
    puts "STALE $key: nothing misses under this pending row, so it must be removed"
    lappend failing $key
  }
}
if {[llength $failing] > 0} {
  puts "FAIL: [join [lsort -unique $failing] {, }]"
  exit 1
}
puts [expr {[llength $misses] > 0 ? "PASS with known misses" : "PASS"}]
exit 0
