# ----------------------------------------------------------------------------
# post_route.tcl    Post-route repair of timing and electrical limits
# ----------------------------------------------------------------------------

# Run by "make post-route" (mk/post_route.mk) through the flow's "run"
# target. It starts from the base variant's final database with the
# parasitics that sign-off extracted from it (POST_ROUTE_SPEF_DIR), and
# writes 6_1_fill.odb and its SDC into POST_ROUTE_RESULTS, from which the
# flow's final report and stream-out make the postroute variant's 6_final.*.
# Nets that a repair creates or changes carry the placement estimate until
# the result is extracted again after its route.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {POST_ROUTE_SPEF_DIR POST_ROUTE_RESULTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}

# The typical corner is loaded beside the flow's two. Its slew limit at the
# SRAM inputs is 0.476 ns against 0.595 ns at the slow corner, and R15, which
# repaired slow and fast alone, left five bitmap SRAM inputs over it there
# (B_ADDR[7] at 0.665 ns).
set ::env(CORNERS) {slow fast typ}
set spef_files [dict create \
    slow $::env(POST_ROUTE_SPEF_DIR)/slow_1p08V_125C.spef \
    fast $::env(POST_ROUTE_SPEF_DIR)/fast_1p32V_m40C.spef \
    typ  $::env(POST_ROUTE_SPEF_DIR)/typ_1p20V_25C.spef]
foreach file [dict values $spef_files] {
    if {![file isfile $file]} {
        puts "FAIL: missing parasitics $file"
        exit 1
    }
}

file mkdir $::env(POST_ROUTE_RESULTS)

# ---- Checkpoint ----------------------------------------------------------------

# Each extracted round leaves its routed database, its SPEF files and a
# state file. A run that finds them, made from the same base database,
# parasitics and script, goes on from the last finished round instead of
# starting again, since a round takes about an hour at this size and a
# stopped session would otherwise lose every round before it.
set routed_odb  $::env(POST_ROUTE_RESULTS)/post_route_routed.odb
set routed_spef $::env(POST_ROUTE_RESULTS)/post_route_routed.spef
set state_file  $::env(POST_ROUTE_RESULTS)/post_route_state.tcl
proc file_digest {path} {
    return [lindex [exec md5sum $path] 0]
}
# A SPEF file carries the time of its extraction (*DATE), so its digest
# leaves that line out: the same layout extracted again keeps its key.
proc spef_digest {path} {
    return [lindex [exec sh -c {grep -v '^\*DATE' "$1" | md5sum} sh $path] 0]
}
set checkpoint_key [list [file_digest $::env(RESULTS_DIR)/6_final.odb] \
                        [spef_digest [dict get $spef_files slow]] \
                        [file_digest [info script]] \
                        [file_digest [file join [file dirname [info script]] route_setup.tcl]] \
                        [file_digest [file join [file dirname [info script]] buffer_chains.tcl]]]
set resume 0
if {[file isfile $state_file]} {
    source $state_file
    set resume_files [list $routed_odb $routed_spef \
                          [file rootname $routed_spef]_slow.spef [file rootname $routed_spef]_fast.spef]
    set present 1
    foreach file $resume_files {
        if {![file isfile $file]} { set present 0 }
    }
    if {$state_key eq $checkpoint_key && $present} {
        set resume 1
        puts "POST-ROUTE resuming after extracted round $state_round ($state_file)"
    } else {
        puts "POST-ROUTE checkpoint not used: its inputs differ or its files are missing"
    }
}
proc write_state {round previous_setup} {
    set file [open $::state_file w]
    puts $file [list set state_key $::checkpoint_key]
    puts $file [list set state_round $round]
    puts $file [list set state_previous_setup $previous_setup]
    close $file
}

# Each session ends after one extracted round, and mk/post_route.mk starts
# the next one, which resumes from the checkpoint. A second round in the
# session that had routed the first stopped both R25 and R26 in the
# resizer (RSZ-0074, "Failed to build tree from global routes ... found
# route to 1 pins, expected 2"), at the first buffer on a net that the
# previous round's incremental global route had left with a partial tree.
# The first round starts from a fresh session on the base database and
# never met it.
set continue_file $::env(POST_ROUTE_RESULTS)/post_route_continue
file delete -force $continue_file
proc end_session {round} {
    set file [open $::continue_file w]
    puts $file $round
    close $file
    puts "POST-ROUTE session ends after extracted round $round; the next one resumes from the checkpoint"
    exit 0
}
if {!$resume} {
    file delete -force $state_file
}

if {$resume} {
    load_design [file join .. [file tail $::env(POST_ROUTE_RESULTS)] post_route_routed.odb] 6_final.sdc
} else {
    load_design 6_final.odb 6_final.sdc
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# Fillers go first, since removing them after the estimate leaves the
# estimator with stale nets (EST-0104 at the first insert_buffer). Placement
# estimates go in next and the SPEF over them. Sign-off's
# parasitics then hold for every routed net (R12: -2.244 ns setup and
# -0.153 ns hold, as sign-off), and the repair estimates the nets it makes
# or changes instead of leaving them without wire, as R14 did. There a new
# clock buffer ahead of SRAM clock pins read 0.2 ns faster than routed.
remove_fillers
source [file join [file dirname [info script]] corner_rc.tcl]
proc load_parasitics {} {
    estimate_parasitics -placement
    dict for {corner file} $::spef_files {
        read_spef -corner $corner $file
    }
    set ::parasitics_routed 0
}
# The parasitics in use: the base database's, or from the first extracted
# round on the round's own (load_routed, further below).
set parasitics_routed 0
proc reload_parasitics {} {
    if {$::parasitics_routed} {
        load_routed
    } else {
        load_parasitics
    }
}
if {!$resume} {
    load_parasitics
}
set_dont_use $::env(DONT_USE_CELLS)

set test_pins [get_ports {scan_en test_mode}]

# The test pins are held as in each sign-off mode: low in the functional
# mode, high in shift, where the scan flops take SCD. Paths from the test
# pins themselves are constant in both modes and are timed in neither.
proc pr_mode {mode} {
    set_case_analysis [expr {$mode eq "shift"}] $::test_pins
}

proc pr_figures {label} {
    pr_mode func
    set wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    pr_mode shift
    set hold_shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
    unset_case_analysis $::test_pins
    puts [format "POST-ROUTE %-14s setup WNS %7.3f ns  TNS %9.1f ns  hold WNS %7.3f ns (func)  hold WNS %7.3f ns (shift)" \
              $label $wns $tns $hold $hold_shift]
}

if {!$resume} {
    pr_figures start
}

# ---- Snapshot and global routes -----------------------------------------------

# Snapshot before each repair round: each cell's master and origin, and
# each signal net's pins. A net whose pins differ afterwards (a buffer
# inserted or removed, a gate cloned, pins swapped) or that reaches a moved
# or resized cell is routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc snapshot {} {
    global before pins_before block
    array unset before
    array unset pins_before
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins_before([$net getName]) [net_pins $net]
    }
}

snapshot

# Buffers are counted by function before and after. The hold repair's own
# RSZ-0032 count restarts at zero whenever it backs out a buffer (R15: 233
# in its log, 799 in the database).
source [file join [file dirname [info script]] stage_report.tcl]
set buffers_before [buffer_counts $block]

source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# SRAM clock pins, which the hold repairs guard.
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input && name =~ *_CLK"]

# ---- Slew and load limits -------------------------------------------------------

# repair_design finds the slew and load misses on the extracted nets, but it
# places its buffers along its own Steiner estimate and resizes a driver only
# for the slew at the driver. Nets that detour around the macros are
# extracted at up to six times that estimate (R15: 129 fF estimated and
# 382 fF extracted at b_rdata[14] on sg13g2_sdfrbpq_1, whose 2.0 ns slew
# passed), so the repair left them as they were. Every pin over a limit at
# any corner is therefore mended on the extracted figures: a signal driver
# takes the drive of its own family that brings load and slew under 0.9 of
# their limits, and what stays over gets a buffer. The first round does it
# on the base database and every later round on the extraction of the
# previous one, since a round's changed nets can break a limit again (R28:
# sign-off read 10 slow slews up to 2.69 ns behind _352225_ and two loads up
# to 340 fF after three rounds, where the first round had left no pin over
# a limit on its own estimate).

# A pin counts as over its limit from 0.97 of it. The stage's own extraction
# and sign-off's read the same layout differently: R31's stage left no pin
# over a limit on its last extraction, and sign-off read
# u_tile1_odd.rdata[15] at 301.3 fF against 300 fF. The report lists pins
# in order of slack, so it is read again at twice the length while its last
# pin is still within the margin.
proc limit_violators {{ratio_floor 0.97}} {
    set found {}
    foreach kind {max_capacitance max_slew} {
        set count 1000
        while {1} {
            sta::redirect_string_begin
            report_check_types -$kind -max_count $count -digits 4 -no_line_splits
            set listed 0
            set last_ratio 0.0
            foreach line [split [sta::redirect_string_end] \n] {
                if {![regexp {^(\S+/\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\((VIOLATED|MET)\)} $line -> name limit value]} continue
                incr listed
                if {$limit <= 0.0} continue
                set ratio [expr {$value / $limit}]
                set last_ratio $ratio
                if {$ratio < $ratio_floor} continue
                if {![dict exists $found $name] || [dict get $found $name] < $ratio} {
                    dict set found $name $ratio
                }
            }
            if {$listed < $count || $last_ratio < $ratio_floor} break
            if {$count >= 64000} {
                puts "FAIL: more than $count pins within [expr {100 * $ratio_floor}]% of their $kind limit"
                exit 1
            }
            set count [expr {$count * 2}]
        }
    }
    return $found
}

proc db_pin {pin} {
    regexp {([^/]+)$} [get_full_name $pin] -> port
    return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm $port]
}

proc signal_pin {pin direction} {
    set net [[db_pin $pin] getNet]
    expr {[get_property $pin direction] eq $direction && $net ne "NULL"
          && [$net getSigType] ne "CLOCK" && ![sta::is_clock $pin]}
}

# Load limit and output slew both scale with drive in this kit
# (sg13g2_sdfrbpq_1 300 fF, sg13g2_sdfrbpq_2 600 fF).
proc stronger_drive {master ratio} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} { return "" }
    set sizes {}
    foreach lib_cell [get_lib_cells */${family}_*] {
        set cell [get_name $lib_cell]
        if {[regexp {_([0-9]+)$} $cell -> size] && "${family}_$size" eq $cell
            && $size > $drive && $cell ni $::env(DONT_USE_CELLS)} {
            lappend sizes $size
        }
    }
    set sizes [lsort -integer -unique $sizes]
    if {[llength $sizes] == 0} { return "" }
    foreach size $sizes {
        if {$size >= $drive * $ratio / 0.9} { return ${family}_$size }
    }
    return ${family}_[lindex $sizes end]
}

proc limit_buffer {pin loads} {
    lassign [[db_pin $pin] getAvgXY] found x y
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set name "postroute_limit_[incr ::limit_buffers]"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
}

# Drivers over a limit take a stronger drive of their family; the
# parasitics are then loaded again, since the resized drivers leave the
# estimator with nets out of date (EST-0104 at the next buffer).
proc resize_limit_drivers {label} {
    set start [limit_violators]
    set resized 0
    dict for {name ratio} $start {
        set pin [get_pins $name]
        if {![signal_pin $pin output]} continue
        set inst [get_cells -of_objects $pin]
        set stronger [stronger_drive [get_property $inst ref_name] $ratio]
        if {$stronger eq ""} continue
        replace_cell $inst $stronger
        incr resized
    }
    if {$resized > 0} {
        reload_parasitics
    }
    puts "POST-ROUTE $label limits: [dict size $start] pins over a limit on the extracted nets, $resized drivers resized"
}

# What stays over gets a buffer: at the driver for all its loads, or beside
# a load pin.
set limit_buffers 0
proc buffer_limit_pins {label} {
    set before $::limit_buffers
    dict for {name ratio} [limit_violators] {
        set pin [get_pins $name]
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {![signal_pin $pin output] || [llength $loads] == 0} continue
        limit_buffer $pin $loads
    }
    dict for {name ratio} [limit_violators] {
        set pin [get_pins $name]
        if {![signal_pin $pin input]} continue
        limit_buffer $pin $pin
    }
    puts "POST-ROUTE $label limits: [expr {$::limit_buffers - $before}] buffers, [dict size [limit_violators]] pins left over a limit"
}

# ---- Register clock pins -------------------------------------------------------

# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner. The tree builder hangs a few registers far from their driver: R31
# left u_tile0_odd.read_pending 868 um from its level-6 buffer, at 153.6 ps
# at sign-off, and the release's wire capacitance took five pins over in
# R33's ECO. The tree's stages fix no such pin on a routed database, so
# register clock pins from 0.9 of the limit on the extraction are found
# here. The pins of one clock net get one buffer of the tree's size for
# them alone, halfway between the net's driver and their centre, so that
# each half of the long wire carries half its length.
proc clock_pin_violators {{limit 0.150} {ratio_floor 0.9}} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] < $limit * $ratio_floor} continue
        sta::redirect_string_begin
        report_slews -scenes typ -digits 4 $pin
        set line [sta::redirect_string_end]
        if {![regexp {\^\s+[-0-9.e]+:([-0-9.e]+)\s+v\s+[-0-9.e]+:([-0-9.e]+)} $line -> rise fall]} {
            puts "FAIL: no typical slew for [get_full_name $pin] in \"[string trim $line]\""
            exit 1
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew >= $limit * $ratio_floor} {
            dict set found [get_full_name $pin] $slew
        }
    }
    return $found
}

set clock_pin_buffers 0
proc buffer_clock_pins {label} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set found [clock_pin_violators]
    set groups {}
    dict for {name slew} $found {
        set iterm [db_pin [get_pins $name]]
        dict lappend groups [[$iterm getNet] getName] [list $name $iterm $slew]
    }
    dict for {net_name sinks} $groups {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            puts "POST-ROUTE $label clock pins: $net_name has no driving cell, [llength $sinks] pins left"
            continue
        }
        lassign [$driver getAvgXY] - driver_x driver_y
        set pins {}
        set sx 0.0
        set sy 0.0
        foreach sink $sinks {
            lassign $sink name iterm slew
            lassign [$iterm getAvgXY] - x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins [get_pins $name]
            puts [format "POST-ROUTE %s clock pin %s at %.1f ps on %s, %.0f um from its driver" $label $name \
                      [expr {1000.0 * $slew}] $net_name \
                      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
        }
        set cx [expr {$sx / [llength $sinks]}]
        set cy [expr {$sy / [llength $sinks]}]
        set name "postroute_clock_pin_${label}_[incr ::clock_pin_buffers]"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -location [list [expr {($driver_x + $cx) / 2.0 / $dbu}] [expr {($driver_y + $cy) / 2.0 / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
    }
    puts "POST-ROUTE $label clock pins: [dict size $found] register clock pins from 0.9 of 150 ps at the typical corner, [dict size $groups] buffers"
}

# ---- Setup repair --------------------------------------------------------------

# No buffer removal by the repair: merging two routed nets stops the
# incremental global router on a pin away from its segments' ends
# (GRT-0703, R15). No buffering along paths either: on R26 the repair strung
# 38 of its rebuffer* cells in series on a side path of the plane solver,
# estimated at -0.204 ns and extracted at -1.030 ns after the route. The
# repair sizes, swaps pins, clones and splits loads, named in its move
# sequence. Up to R31 it ran with -skip_buffering, which also takes the
# load split out (its log: "SizeUpMove SwapPinsMove CloneMove"); with the
# split named it still split no net (R37's first round, 0 buffers), since it
# leaves nets of eight loads or fewer alone. split_path_loads below splits
# those. Slew and load are still buffered, by repair_design and the limit
# repairs. Runs of rebuffer cells that the placement or the tree's
# repair left are counted here but stay: removing them on the routed
# database stopped the incremental global router with GRT-0703 as well
# (R28). Those stages remove their own (flow/buffer_chains.tcl).
# The load split of repair_timing leaves nets of eight loads or fewer alone
# (its split_load_min_fanout), and those hold the worst paths here: R31's
# kept a single-size sg13g2_a221oi_1 driving three loads and 55 fF at
# 0.99 ns, R33's a sg13g2_nand3_1 driving five and 62 fF at 0.75 ns. On each
# path within the setup margin, every signal driver whose other loads have
# at least 0.3 ns more slack than the path gives those loads a buffer at the
# driver, so that the driver carries the path's own load and the buffer's
# input alone. The setup repair then sizes both again. A probe on R31's
# frozen database with sign-off's extraction took setup from -0.126 ns to
# 0.000 ns on the estimate so, with 170 buffers for 454 loads.
#
# The repair works to a setup margin of 0.1 ns: each round's estimate of its
# changed nets read 0.02 to 0.17 ns better than their extraction after R31's
# first round, and 0.09 to 0.25 ns in R33's ECO rounds.
proc split_path_loads {label {max_paths 500} {margin 0.3} {slack_max 0.1}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    # The splits are planned on the timing before any of them: a path read
    # after an insertion stops OpenSTA (Properties::getProperty, a probe on
    # R31's frozen database).
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths \
                          -endpoint_path_count 1 -slack_max $slack_max] {
        set pins {}
        foreach point [get_property $path_end points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
        lappend paths [list [get_property $path_end slack] $pins]
    }
    # Any other timing query may free the path ends (a pin's slack read
    # between them stopped OpenSTA as well), so they are read first.
    set plan {}
    foreach path $paths {
        lassign $path path_slack pins
        for {set index 0} {$index < [llength $pins] - 1} {incr index} {
            set pin [get_pins [lindex $pins $index]]
            if {[get_property $pin direction] ne "output" || ![signal_pin $pin output]} continue
            set name [lindex $pins $index]
            if {[dict exists $plan $name]} continue
            set next [lindex $pins [expr {$index + 1}]]
            set off {}
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                if {[get_full_name $load] eq $next} continue
                if {[get_property $load slack_max] > $path_slack + $margin} {
                    lappend off [get_full_name $load]
                }
            }
            dict set plan $name $off
        }
    }
    set splits 0
    set moved 0
    dict for {name off} $plan {
        if {[llength $off] == 0} continue
        lassign [[db_pin [get_pins $name]] getAvgXY] - x y
        set buffer "postroute_split_${label}_[incr splits]"
        set loads {}
        foreach load $off { lappend loads [get_pins $load] }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        incr moved [llength $off]
    }
    puts "POST-ROUTE $label splits: $splits of [dict size $plan] drivers on failing paths gave $moved loads with $margin ns more slack a buffer"
}

# A gate without a stronger drive of its own (sg13g2_nand3_1,
# sg13g2_nand4_1, or sg13g2_nor4_2 at the top of its family) that drives a
# long wire into one or two loads is left as it is by both: the repair
# can't size it, and the load split has no other load to take off. R41's
# sign-off ended at -0.0015 ns on such a path (sg13g2_nor4_2 into 91 fF at
# a slew of 1.24 ns). Every signal driver on a path within the setup
# margin that drives at most two loads at a slew of 0.6 ns or more gets an
# sg13g2_buf_4 at its pin for those loads, so that the gate drives the
# buffer's input alone and the buffer the wire. A probe on R41's frozen
# database with sign-off's extraction found 9 such drivers on 59 paths
# (slews of 0.60 to 1.53 ns); the buffers took setup from -0.002 to
# +0.040 ns on the estimate, and the setup repair after them to +0.101 ns.
# They go in ahead of the repair, on the extracted nets: after it, the
# estimate met the margin on all but 2 paths in R45's first try, and no
# driver was buffered.
proc buffer_weak_drivers {label {max_paths 500} {slack_max 0.1} {slew_min 0.6} {max_loads 2}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    # Path points are read first, as in split_path_loads.
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths \
                          -endpoint_path_count 1 -slack_max $slack_max] {
        set pins {}
        foreach point [get_property $path_end points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
        lappend paths $pins
    }
    set plan {}
    foreach pins $paths {
        foreach name $pins {
            if {[dict exists $plan $name]} continue
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "output" || ![signal_pin $pin output]} continue
            set slew [get_property $pin slew_max]
            set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {[llength $loads] == 0 || [llength $loads] > $max_loads || $slew < $slew_min} continue
            dict set plan $name [list $slew $loads]
        }
    }
    set buffers 0
    dict for {name info} $plan {
        lassign $info slew loads
        set pin [get_pins $name]
        puts [format "POST-ROUTE %s weak driver %s (%s) at %.3f ns into %d loads" $label $name \
                  [get_property [get_cells -of_objects $pin] ref_name] $slew [llength $loads]]
        lassign [[db_pin $pin] getAvgXY] - x y
        set buffer "postroute_drive_${label}_[incr buffers]"
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer -net_name ${buffer}_net
    }
    puts "POST-ROUTE $label weak drivers: $buffers buffers on [llength $paths] paths within $slack_max ns"
}

source [file join [file dirname [info script]] buffer_chains.tcl]
proc setup_repair {label} {
    set runs [buffer_chain_runs $::block rebuffer 4]
    puts "CHAINS $label: [llength $runs] runs of 4 or more rebuffer cells, left in place"
    pr_mode func
    buffer_weak_drivers $label
    repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,clone,split" -max_iterations 2000 \
        -repair_tns 100 -skip_last_gasp -skip_buffer_removal
    split_path_loads $label
    repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,clone,split" -max_iterations 2000 \
        -repair_tns 100 -skip_last_gasp -skip_buffer_removal
    unset_case_analysis $::test_pins
    pr_figures $label
}

# The first round (sections 1 to 6) runs unless a checkpoint is resumed.
if {!$resume} {
global_route -start_incremental

# ---- 1. Drivers over their limits --------------------------------------------

# Stronger drives first (section "Slew and load limits" above); buffers for
# what stays over follow the port buffers below.
resize_limit_drivers repair

# ---- Clock nets over the fanout limit ----------------------------------------

# The tree builder left some gated roots driving up to 16 sinks against the
# kit's limit of 8 (R11). Their sinks are grouped in x order, at most 8 a
# group, and each group past the first gets a copy of the driver, connected
# pin for pin to the driver's own input nets and placed at the group's
# centre, so that every sink keeps its number of levels. Up to R31 each
# group got a buffer behind the driver instead, one level more: R31's
# sign-off extraction put the nine registers of u_seed_queue_control
# behind postroute_clock_split_075850 at 3.357 ns at the slow corner, 0.18
# ns after any other register, which set the insertion delay and 0.18 ns
# of the 0.825 ns skew. Where the copies would take the driver's clock
# input net over the limit itself, the groups get buffers as before.
set fanout_limit 8
set clock_splits 0
set clock_clones 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
    if {[llength [$net getBTerms]] > 0} continue
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set sorted {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend sorted [list [$box xMin] [$box yMin] $iterm]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set groups [expr {int(ceil(double([llength $sorted]) / $fanout_limit))}]
    set size   [expr {int(ceil(double([llength $sorted]) / $groups))}]
    # The driver's clock input net, which each copy loads once more.
    set clock_input ""
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_input [$iterm getNet]
        }
    }
    set clone 0
    if {$clock_input ne ""} {
        set input_loads 0
        foreach iterm [$clock_input getITerms] {
            if {[$iterm isInputSignal]} { incr input_loads }
        }
        set clone [expr {$input_loads + $groups - 1 <= $fanout_limit}]
    }
    for {set g 0} {$g < $groups} {incr g} {
        set chunk [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        if {[llength $chunk] == 0} continue
        if {$clone && $g == 0} continue
        set pins {}
        set sx 0
        set sy 0
        foreach item $chunk {
            lassign $item x y iterm
            incr sx $x
            incr sy $y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set cx [expr {double($sx) / [llength $chunk] / $dbu}]
        set cy [expr {double($sy) / [llength $chunk] / $dbu}]
        if {$clone} {
            set name "postroute_clock_clone_${clock_clones}"
            set copy [odb::dbInst_create $block $master $name]
            foreach iterm [$driver_inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
            foreach item $chunk {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}]
            $copy setPlacementStatus PLACED
            incr clock_clones
        } else {
            set name "postroute_clock_split_${clock_splits}"
            insert_buffer -buffer_cell [$master getName] -load_pins $pins \
                -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
            incr clock_splits
        }
    }
}
# The copies were made in the database alone: the parasitics are loaded
# again so that the estimate knows their nets.
if {$clock_clones > 0} {
    reload_parasitics
}
puts "POST-ROUTE clock nets: $clock_clones copies of drivers and $clock_splits buffers added under nets over fanout $fanout_limit"

# Register clock pins near the slew limit (section "Register clock pins").
buffer_clock_pins repair

# ---- Scan inputs -------------------------------------------------------------

# Scan stitching wires each scan_in port straight to its first scan flop.
# Every port needs a buffer of its own (sign-off electrical item).
set port_buffers 0
foreach port [get_ports scan_in*] {
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] == 0} continue
    set box [$bterm getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    set bufname "postroute_input_[regsub -all {[^A-Za-z0-9]} $name _]"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list $x $y] \
        -buffer_name $bufname -net_name ${bufname}_net
    incr port_buffers
}
puts "POST-ROUTE scan inputs: $port_buffers port buffers added"

# A scan_out port that shares its net with any load gets a buffer of its
# own, so that the functional paths keep their delay. Sign-off flagged 10
# such ports on R12 and 24 on R15, some with a buffer among the loads
# (scan_out[0]).
set out_buffers 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [get_ports scan_out*] {
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} continue
    set bufname "postroute_output_[regsub -all {[^A-Za-z0-9]} $name _]"
    set inst   [odb::dbInst_create $block $buffer_master $bufname]
    set outnet [odb::dbNet_create $block ${bufname}_net]
    [$inst findITerm A] connect $net
    $bterm connect $outnet
    [$inst findITerm X] connect $outnet
    # The port's old net keeps its name, which may be the port's own
    # (scan_out[12]); the Verilog netlist then names the buffer's input and
    # the port alike and shorts them. R28's sign-off read two loops and two
    # fighting drivers there, and 1,243 registers' next states differed.
    if {[$net getName] eq $name} {
        $net rename ${bufname}_in_net
    }
    # The buffer stands beside the net's driver, the chain's last flop, so
    # that the long wire to the port lies behind the buffer and ends on no
    # gate. Placed at the port, it put that wire ahead of its own input:
    # on R54 the scan_out[25] buffer's input read an antenna ratio of 435
    # on Metal2 against 200, which no repair round cleared.
    set box [$bterm getBBox]
    set location [list [$box xCenter] [$box yCenter]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_box [[$iterm getInst] getBBox]
            set location [list [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
                               [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
        }
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr out_buffers
}
puts "POST-ROUTE scan outputs: $out_buffers port buffers added"

# ---- Buffers at the remaining limits ------------------------------------------

# A driver without a stronger drive (a macro output, a single-size gate)
# gets a buffer at its pin for all its loads, and a load pin still over its
# slew limit (the SRAM inputs at the end of a long wire) a buffer beside it.
buffer_limit_pins repair

# ---- 2. to 4. Repair ----------------------------------------------------------

repair_design
pr_figures repair_design

setup_repair repair_setup

# Hold in each mode in turn. R14 repaired hold with the test pins free,
# which also buffered paths from the test pins that neither mode times.
# SRAM clock pins get 0.1 ns more hold uncertainty during the repair alone.
# Their clock nets are long, and the estimate of a new buffer level ahead of
# them reads low (R14: -0.173 ns at sign-off for +0.050 ns here).
puts "POST-ROUTE hold guard on [llength $macro_clocks] SRAM clock pins"
set_clock_uncertainty -hold 0.15 $macro_clocks
foreach mode {func shift} {
    pr_mode $mode
    repair_timing -hold -hold_margin 0.05
}
unset_case_analysis $test_pins
pr_figures repair_hold_guard
unset_clock_uncertainty -hold $macro_clocks
pr_figures repair_hold

set buffers_after [buffer_counts $block]
puts "POST-ROUTE before: [buffer_line $buffers_before]"
puts "POST-ROUTE after:  [buffer_line $buffers_after]"
puts [format "POST-ROUTE buffers added: %d on clock nets, %d on signal nets" \
          [expr {[dict get $buffers_after clock] - [dict get $buffers_before clock]}] \
          [expr {[dict get $buffers_after signal] - [dict get $buffers_before signal]}]]
}

# ---- 5. Legalization of the changed cells -------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move; their own nets are the only ones routed again.
proc legalize_changed {label} {
    global before block
    set changed {}
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)]
            && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
            lappend kept $inst
        } else {
            lappend changed $inst
        }
    }
    set status {}
    foreach inst $kept {
        lappend status [$inst getPlacementStatus]
        if {[$inst isPlaced] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    # A changed cell that was FIRM (a capture register held at its SRAM
    # pins, flow/capture_place.tcl) may move while it is legalized and is
    # FIRM again afterwards. Resized in place and left FIRM, it overlapped
    # its neighbour and stopped the stage (R25, DPL-0033).
    set firm {}
    foreach inst $changed {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend firm $inst
        }
    }
    # Standard cells within 10 um of a changed FIRM cell may move as well, so
    # that it finds room at its place, as in the ECO (eco/eco.tcl). With
    # every neighbour locked, R39's first round moved u_visit_even's resized
    # b_rdata[0] 186 um from its SRAM pins, and its clock gate's four pins
    # slewed 201 ps at the typical corner on the next extraction. A moved
    # neighbour counts as changed.
    set firm_radius [expr {10 * [$block getDbUnitsPerMicron]}]
    set freed 0
    foreach inst $firm {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $firm_radius}]
        set y0 [expr {[$box yMin] - $firm_radius}]
        set x1 [expr {[$box xMax] + $firm_radius}]
        set y1 [expr {[$box yMax] + $firm_radius}]
        foreach other $kept {
            if {[$other getPlacementStatus] ne "LOCKED"} continue
            set near [$other getBBox]
            if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
            set master [$other getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [string match ENDCAP* [$master getType]]} continue
            $other setPlacementStatus PLACED
            incr freed
        }
    }
    puts "POST-ROUTE $label: [llength $firm] changed FIRM cells legalized with the new ones, $freed cells beside them free to move"
    set origins {}
    foreach inst $firm {
        lappend origins [$inst getOrigin]
    }
    detailed_placement
    foreach inst $kept state $status {
        $inst setPlacementStatus $state
    }
    foreach inst $firm origin $origins {
        $inst setPlacementStatus FIRM
        lassign $origin x y
        lassign [$inst getOrigin] nx ny
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > 20.0} {
            puts [format "POST-ROUTE %s: FIRM cell %s moved %.1f um from its place" $label [$inst getName] $distance]
        }
    }
    check_placement -verbose

    # A locked cell does not move, but any cell whose origin changed counts
    # as changed too.
    foreach inst $kept {
        if {[$inst getOrigin] ne [lindex $before([$inst getName]) 1]} {
            lappend changed $inst
        }
    }
    set removed 0
    foreach name [array names before] {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    puts [format "POST-ROUTE %s cells: %d new, resized or moved, %d removed, of %d before" \
              $label [llength $changed] $removed [array size before]]
    return $changed
}

# ---- 6. Routing of the changed nets ------------------------------------------

proc route_changed {changed} {
    global pins_before block
    array set dirty {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
            set dirty($name) $net
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set dirty([$net getName]) $net
        }
    }
    foreach name [array names dirty] {
        set wire [$dirty($name) getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "POST-ROUTE nets: [array size dirty] nets routed again"
    global_route -end_incremental

    detailed_route {*}$::droute_args
}

# The routing layers are those that route_setup.tcl set. Each detailed
# route of a few thousand nets takes 25 to 40 minutes at this size, most
# of it in pin access of the whole block (R15), so antennas are repaired
# once, after the last round.
set droute_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
                     -output_drc $::env(POST_ROUTE_RESULTS)/post_route_drc.rpt]

# A buffer that the repair put behind an SRAM output, or between a diode and
# its SRAM input, needs a diode of its own (macro_diodes.tcl). The new
# diodes are legalized and routed with the changed cells.
if {!$resume} {
    place_macro_diodes repair
    set changed [legalize_changed repair]
    write_db $::env(POST_ROUTE_RESULTS)/post_route_placed.odb
    route_changed $changed
}

# ---- 7. Hold on the routed result ----------------------------------------------

# The round's own route moved hold at SRAM data inputs by up to 0.22 ns on
# R15, where the repair had judged new nets on the placement estimate. The
# result is therefore extracted as sign-off extracts it (OpenRCX with the
# kit's rules and sign-off's via resistances, one extraction for every
# corner, its capacitance scaled for each corner as sign-off scales it),
# and hold is repaired once more where it is under 0.02 ns. SRAM clock pins
# keep 0.05 ns of extra hold uncertainty in that round, since each new
# buffer again comes with an estimated wire until the next extraction.
#
# The extraction runs in a session of its own on a copy of the database,
# because it rewrites the wires that it reads (a later detailed route then
# stops on non-orthogonal segments, DRT-1010).
set rcx_rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rcx_script  $::env(POST_ROUTE_RESULTS)/post_route_extract.tcl

set script [open $rcx_script w]
puts $script "read_db $routed_odb"
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $rcx_rules"
puts $script "write_spef $routed_spef"
close $script

proc extract_routed {label} {
    global routed_odb routed_spef rcx_script
    # The checkpoint is void until this extraction has ended.
    file delete -force $::state_file
    write_db $routed_odb
    file delete -force $routed_spef
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $rcx_script >@ stdout 2>@ stderr
    if {![file isfile $routed_spef]} {
        puts "FAIL: extraction of $routed_odb wrote no SPEF"
        exit 1
    }
    dict for {corner factor} $::corner_cap_factor {
        set corner_spef [file rootname $routed_spef]_$corner.spef
        exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $factor PF/" $routed_spef > $corner_spef
    }
    read_routed $label
}

proc load_routed {} {
    global routed_spef
    estimate_parasitics -placement
    dict for {corner factor} $::corner_cap_factor {
        read_spef -corner $corner [file rootname $routed_spef]_$corner.spef
    }
    read_spef -corner typ $routed_spef
    set ::parasitics_routed 1
}
proc read_routed {label} {
    load_routed
    pr_figures $label
}

if {$resume} {
    read_routed resumed
} else {
    extract_routed routed
    write_state 0 ""
    end_session 0
}

proc worst_hold {} {
    set worst 1e9
    foreach mode {func shift} {
        pr_mode $mode
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
    }
    unset_case_analysis $::test_pins
    return $worst
}

proc worst_setup {} {
    pr_mode func
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    unset_case_analysis $::test_pins
    return $worst
}

# Setup and hold are repaired again on each extraction that shows them
# failing, since each repair judges its new nets on the estimate (R16: -0.689
# ns estimated, -1.446 ns extracted after the first route). A round repairs,
# routes the changed nets and extracts again. The rounds stop when both are
# met, or after POST_ROUTE_ROUNDS rounds (3 unless set). A round that gains
# little does not stop them: R31's rounds gained 0.376, 0.037 and 0.148 ns,
# and R39, which stopped after a round that gained less than 0.02 ns, ended
# at -0.358 ns against R31's -0.126 ns.
set max_rounds [expr {[info exists ::env(POST_ROUTE_ROUNDS)] ? $::env(POST_ROUTE_ROUNDS) : 3}]
set round 0
set previous_setup ""
if {$resume} {
    set round $state_round
    set previous_setup $state_previous_setup
}
while {1} {
    set routed_setup  [worst_setup]
    set routed_hold   [worst_hold]
    set routed_limits [dict size [limit_violators]]
    set routed_clock_pins [dict size [clock_pin_violators]]
    puts "POST-ROUTE extracted round $round: $routed_limits pins over a slew or load limit, $routed_clock_pins register clock pins near the clock slew limit"
    if {$routed_hold >= 0.02 && $routed_setup >= 0.0 && $routed_limits == 0 && $routed_clock_pins == 0} {
        puts "POST-ROUTE setup, hold and limits met on the routed result after $round extracted rounds"
        break
    }
    if {$round >= $max_rounds} {
        puts [format "POST-ROUTE stopped after %d extracted rounds: setup %.3f ns, hold %.3f ns" \
                  $round $routed_setup $routed_hold]
        break
    }
    if {$previous_setup ne ""} {
        puts [format "POST-ROUTE round %d gained %.3f ns of setup" $round [expr {$routed_setup - $previous_setup}]]
    }
    set previous_setup $routed_setup
    incr round
    snapshot
    global_route -start_incremental
    resize_limit_drivers round_$round
    buffer_limit_pins round_$round
    buffer_clock_pins round_$round
    if {$routed_setup < 0.0} {
        setup_repair repair_setup_routed_$round
    }
    set_clock_uncertainty -hold 0.05 $macro_clocks
    foreach mode {func shift} {
        pr_mode $mode
        repair_timing -hold -hold_margin 0.05
    }
    unset_case_analysis $test_pins
    unset_clock_uncertainty -hold $macro_clocks
    pr_figures repair_hold_routed_$round
    place_macro_diodes round_$round
    set changed [legalize_changed round_$round]
    route_changed $changed
    extract_routed rerouted_$round
    write_state $round $previous_setup
    end_session $round
}

# ---- 8. Antennas --------------------------------------------------------------

# Repair and routing repeat until no net is over the ratio, at most three
# times (R15: 3 nets left after one round).
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$droute_args
    incr antenna_rounds
}
puts "POST-ROUTE antenna rounds: $antenna_rounds"
# The diodes and the rerouted nets carry estimates here, not an extraction.
puts "POST-ROUTE after antennas: [dict size [limit_violators]] pins over a slew or load limit on the last extraction and estimates"
check_antennas -report_file $::env(POST_ROUTE_RESULTS)/post_route_antennas.log
if {[report_macro_diodes final] > 0} {
    puts "FAIL: the post-route stage left SRAM pins without a diode beside them"
    exit 1
}

# ---- 9. Fill and supplies -------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
    puts "FAIL: the post-route repair left unrouted nets"
    exit 1
}

# The constraints are the base flow's, unchanged.
write_db  $::env(POST_ROUTE_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(POST_ROUTE_RESULTS)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(POST_ROUTE_RESULTS)/6_final.sdc
puts "POST-ROUTE written to $::env(POST_ROUTE_RESULTS)/6_1_fill.odb"
