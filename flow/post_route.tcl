# ----------------------------------------------------------------------------
# post_route.tcl    Post-route repair of timing and electrical limits
# ----------------------------------------------------------------------------

# Run by "make post-route" (mk/post_route.mk) through the flow's "run" target, which sets
# the platform, corners and the base variant's results folder. It reads the
# final database with the parasitics that sign-off extracted from it
# (POST_ROUTE_SPEF_DIR), repairs on them, and routes the changed nets again:
#
#   1. clock nets over the kit's fanout limit of 8 get one more buffer level
#   2. repair_design for slew, load and fanout
#   3. repair_timing for setup, in the functional mode (test pins held low)
#   4. repair_timing for hold, in the functional mode and then in shift
#   5. legalization of the new and resized cells only
#   6. incremental global route and detailed route of the changed nets,
#      one round of antenna repair, filler cells and supply connections
#
# It writes 6_1_fill.odb and its SDC into POST_ROUTE_RESULTS, a flow variant of its
# own, from which the flow's final report and stream-out make 6_final.*.
# Nets that the repair leaves alone keep their sign-off parasitics. Nets that
# it creates or changes get the placement estimate, which reads low against
# extraction, so the repair's own slack is optimistic and the stage's figures
# are the sign-off run on its result.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {POST_ROUTE_SPEF_DIR POST_ROUTE_RESULTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set spef_slow $::env(POST_ROUTE_SPEF_DIR)/slow_1p08V_125C.spef
set spef_fast $::env(POST_ROUTE_SPEF_DIR)/fast_1p32V_m40C.spef
foreach file [list $spef_slow $spef_fast] {
    if {![file isfile $file]} {
        puts "FAIL: missing parasitics $file"
        exit 1
    }
}

file mkdir $::env(POST_ROUTE_RESULTS)
load_design 6_final.odb 6_final.sdc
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
estimate_parasitics -placement
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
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

pr_figures start

# ---- Snapshot and global routes -----------------------------------------------

# Snapshot before the repair: each cell's master and origin, and each
# signal net's pins. A net whose pins differ afterwards (a buffer inserted
# or removed, a gate cloned, pins swapped) or that reaches a moved or
# resized cell is routed again.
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
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getOrigin]]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
}

# Buffers are counted by function before and after. The hold repair's own
# RSZ-0032 count restarts at zero whenever it backs out a buffer (R15: 233
# in its log, 799 in the database).
source [file join [file dirname [info script]] stage_report.tcl]
set buffers_before [buffer_counts $block]

source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental

# ---- 1. Clock nets over the fanout limit ------------------------------------

# The tree builder left some gated roots driving up to 16 sinks against the
# kit's limit of 8 (R11). Each such net gets one buffer of the driver's own
# master for every group of at most 8 sinks, grouped in x order, so that all
# its sinks keep the same number of levels.
set fanout_limit 8
set clock_splits 0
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
    set master [[$driver getInst] getMaster]
    set sorted {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend sorted [list [$box xMin] [$box yMin] $iterm]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set groups [expr {int(ceil(double([llength $sorted]) / $fanout_limit))}]
    set size   [expr {int(ceil(double([llength $sorted]) / $groups))}]
    for {set g 0} {$g < $groups} {incr g} {
        set chunk [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        if {[llength $chunk] == 0} continue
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
        set name "postroute_clock_split_${clock_splits}"
        insert_buffer -buffer_cell [$master getName] -load_pins $pins \
            -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
        incr clock_splits
    }
}
puts "POST-ROUTE clock nets: $clock_splits buffers added under nets over fanout $fanout_limit"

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
    set box [$bterm getBBox]
    $inst setLocation [$box xCenter] [$box yCenter]
    $inst setPlacementStatus PLACED
    incr out_buffers
}
puts "POST-ROUTE scan outputs: $out_buffers port buffers added"

# ---- 2. to 4. Repair ----------------------------------------------------------

repair_design
pr_figures repair_design

# No buffer removal: merging two routed nets stops the incremental global
# router on a pin away from its segments' ends (GRT-0703, R15).
pr_mode func
repair_timing -setup -max_iterations 2000 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
unset_case_analysis $test_pins
pr_figures repair_setup

# Hold in each mode in turn. R14 repaired hold with the test pins free,
# which also buffered paths from the test pins that neither mode times.
# SRAM clock pins get 0.1 ns more hold uncertainty during the repair alone.
# Their clock nets are long, and the estimate of a new buffer level ahead of
# them reads low (R14: -0.173 ns at sign-off for +0.050 ns here).
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input && name =~ *_CLK"]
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

# ---- 5. Legalization of the changed cells -------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move; their own nets are the only ones routed again.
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
detailed_placement
foreach inst $kept state $status {
    $inst setPlacementStatus $state
}
check_placement

# A locked cell does not move, but check anyway: any cell whose origin
# changed counts as changed too.
foreach inst $kept {
    if {[$inst getOrigin] ne [lindex $before([$inst getName]) 1]} {
        lappend changed $inst
    }
}
set removed 0
foreach name [array names before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts [format "POST-ROUTE cells: %d new, resized or moved, %d removed, of %d before" \
          [llength $changed] $removed [array size before]]

write_db $::env(POST_ROUTE_RESULTS)/post_route_placed.odb

# ---- 6. Routing of the changed nets ------------------------------------------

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

# The routing layers are those that route_setup.tcl set.
set droute_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
                     -output_drc $::env(POST_ROUTE_RESULTS)/post_route_drc.rpt]
detailed_route {*}$droute_args
if {[repair_antennas]} {
    detailed_route {*}$droute_args
}
check_antennas -report_file $::env(POST_ROUTE_RESULTS)/post_route_antennas.log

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
