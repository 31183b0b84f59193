# ----------------------------------------------------------------------------
# eco.tcl    Repair rounds on a routed database: the frozen database's last
#            misses, and the late kit release's ECO
# ----------------------------------------------------------------------------

# One round of a repair stage (mk/eco.mk), run through the flow's "run"
# target in the variant of its input, so that RESULTS_DIR holds the
# round's input database, and ECO_RESULTS receives its 6_1_fill.odb.
# ECO_SPEF_DIR holds sign-off's extraction of the input. ECO_STAGE names the
# stage:
#   mend  the last misses of the post-route stage's result, under the kit's
#         own release: round 1 starts from variant postroute, and the last
#         round's files are the frozen final database (variant mend).
#   eco   the late kit release's ECO on the frozen final database:
#         LAYER_PARASITICS_FILE points load.tcl at the release's layer RC,
#         the extraction is under the release's rules, and ECO_BANNED lists
#         the cells that the release bars.
# Both repair alike; only the release's RC and banned cells differ.

source $::env(SCRIPTS_DIR)/load.tcl

set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : ""}]
if {$eco_stage ni {mend eco}} {
    puts "FAIL: ECO_STAGE is \"$eco_stage\", not mend or eco"
    exit 1
}
set late_release [expr {$eco_stage eq "eco"}]
set required {ECO_SPEF_DIR ECO_RESULTS ECO_CHANGE_LIMIT}
if {$late_release} {
    lappend required ECO_BANNED LAYER_PARASITICS_FILE
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
# The typical corner is loaded beside the flow's two, as in the post-route
# stage: its slew limit at the SRAM inputs (0.476 ns) is tighter than the
# slow corner's (0.595 ns), and sign-off judges every corner.
set ::env(CORNERS) {slow fast typ}
set spef_slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
set spef_fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set spef_typ  $::env(ECO_SPEF_DIR)/typ_1p20V_25C.spef
set inputs [list $spef_slow $spef_fast $spef_typ]
if {$late_release} {
    lappend inputs $::env(ECO_BANNED) $::env(LAYER_PARASITICS_FILE)
}
foreach file $inputs {
    if {![file isfile $file]} {
        puts "FAIL: missing $file"
        exit 1
    }
}

# ---- Load -------------------------------------------------------------------

# The database and libraries as the flow's load_design reads them, but
# without its SDC: that is the flow's write_sdc, whose port budgets name the
# reference register that the tree's stage chose. Sign-off sources
# constraints/func.sdc on the extracted layout, which chooses the register
# nearest the clock's mean arrival at each corner. On R52's frozen database
# the two differed by 0.064 ns at the fast corner: the post-route stage read
# hold at scan_in[25] as +0.046 ns and sign-off as -0.018 ns. The SDC is
# therefore read below, once the parasitics are in.
file mkdir $::env(ECO_RESULTS)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set db    [ord::get_db]

# Fillers go before the estimate, which otherwise keeps stale nets
# (EST-0104 at the first inserted buffer). Unchanged nets then take the
# extracted parasitics over the estimate, and new or changed nets keep the
# estimate from the layer RC (the release's in the late release's ECO).
remove_fillers

estimate_parasitics -placement
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
read_spef -corner typ  $spef_typ

# The functional SDC as the flow reads it (test pins free and timed against
# both clocks), with the port budgets at the registers nearest the mean
# arrival on these parasitics. With the three corners loaded, one register
# is chosen for all of them; sign-off chooses at each corner alone.
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]
foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "ECO port budget reference $name"
}
foreach clock {clk hclk} {
    foreach corner {slow fast typ} {
        puts [format "ECO mean arrival of %s at %s: %.4f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}

# The kit's own release bars no cell beyond the flow's.
set banned {}
if {$late_release} {
    set banned_file [open $::env(ECO_BANNED)]
    set banned [split [string trim [read $banned_file]] "\n"]
    close $banned_file
    if {[llength $banned] == 0} {
        puts "FAIL: $::env(ECO_BANNED) lists no cell"
        exit 1
    }
}
foreach name $banned {
    if {[$db findMaster $name] eq "NULL"} {
        puts "FAIL: banned cell $name is not in the libraries"
        exit 1
    }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
puts "ECO banned cells: [join $banned {, }]"

set test_pins [get_ports {scan_en test_mode}]

# Sign-off holds the test pins low in the functional mode and high in
# shift. Paths from the test pins themselves are timed in neither.
proc eco_mode {mode} {
    set_case_analysis [expr {$mode eq "shift"}] $::test_pins
}

proc eco_figures {label} {
    set line [format "ECO %-12s" $label]
    set worst_setup 1e9
    foreach mode {func shift} {
        eco_mode $mode
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
        append line [format "  %s setup %7.3f ns TNS %8.1f ns hold %7.3f ns" $mode $setup $tns $hold]
    }
    unset_case_analysis $::test_pins
    puts $line
    return $worst_setup
}

set start_setup [eco_figures start]

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
file delete -force $::env(ECO_RESULTS)/eco_met

# ---- Snapshot ---------------------------------------------------------------

# Each cell's master and place, and each signal net's pins. A net whose
# pins differ afterwards, or that reaches a changed cell, is routed again.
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

# Standard cells as the change share counts them: fill, decap, taps and
# macros aside.
proc standard_cell {master} {
    return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
                  && ![string match ENDCAP* [$master getType]]}]
}

array set before {}
set frozen_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set before([$inst getName]) [list [$master getName] [$inst getOrigin] [$inst getOrient]]
    if {[standard_cell $master]} { incr frozen_cells }
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
}

source [file join [file dirname [file normalize [info script]]] .. flow route_setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow macro_diodes.tcl]

# Wire RC of the nets that the late release's ECO makes or changes (the
# mend stage keeps route_setup.tcl's). route_setup.tcl gives
# each corner the kit's layer RC with sign-off's corner factor (1.12 slow,
# 0.88 fast, the C_UNIT of its SPEF), which would replace the release's RC
# that the flow loaded: R29's first ECO trials estimated their new nets so.
# The release's layer RC with the same corner factors is set here instead.
if {$late_release} {
    set corner_cap_factor {slow 1.12 fast 0.88}
    set rc_file  [open $::env(LAYER_PARASITICS_FILE)]
    set rc_lines [split [read $rc_file] "\n"]
    close $rc_file
    set scaled_lines 0
    foreach line $rc_lines {
        if {![regexp {^set_(layer|wire)_rc .*-capacitance\s+(\S+)} $line -> kind capacitance]} continue
        dict for {corner factor} $corner_cap_factor {
            eval "[regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $factor}]"] -corner $corner"
        }
        incr scaled_lines
    }
    if {$scaled_lines < 6} {
        puts "FAIL: eco.tcl scaled $scaled_lines lines of $::env(LAYER_PARASITICS_FILE)"
        exit 1
    }
    puts "ECO corner RC: $scaled_lines layer and wire lines of the release scaled by $corner_cap_factor"
}

global_route -start_incremental

# ---- Banned instances -------------------------------------------------------

# Every banned instance becomes the smallest buffer that the release keeps.
# Hold repair below restores what a removed delay cell held.
set replacement [$db findMaster sg13g2_buf_2]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
        if {![$inst swapMaster $replacement]} {
            puts "FAIL: [$inst getName] cannot take [$replacement getName]"
            exit 1
        }
        incr swapped
    }
}
puts "ECO banned instances: $swapped replaced by [$replacement getName]"

# ---- Slew and load limits ---------------------------------------------------

# repair_design leaves pins over a limit on the extracted nets: R29's first
# ECO ended with 17 slow-corner slews (the bitmap SRAMs' B_ADDR[7], 0.695 ns
# against 0.595 ns) and one load of 320 fF at sign-off. The post-route
# stage's limit repair takes them first, as in that stage: a stronger drive
# of the driver's family, then a buffer at the driver or beside the load
# pin. Its procedures are read from flow/post_route.tcl, so that both
# stages repair alike, with their messages and buffer names given the ECO's
# prefix. Resizing reloads the parasitics, which would put the extraction
# back on nets that a repair had already changed, so it comes before any.
set post_route_file [open [file join [file dirname [file normalize [info script]]] .. flow post_route.tcl]]
set post_route_text [read $post_route_file]
close $post_route_file
foreach name {limit_violators db_pin signal_pin stronger_drive limit_buffer resize_limit_drivers buffer_limit_pins
              clock_pin_violators buffer_clock_pins split_path_loads buffer_weak_drivers} {
    set start [string first "\nproc $name " $post_route_text]
    if {$start < 0} {
        puts "FAIL: flow/post_route.tcl has no procedure $name"
        exit 1
    }
    set end [expr {$start + 1}]
    while {![info complete [string range $post_route_text $start $end]] || [string range $post_route_text [expr {$end - 1}] $end] ne "\n\}"} {
        incr end
        if {$end >= [string length $post_route_text]} {
            puts "FAIL: procedure $name of flow/post_route.tcl has no end"
            exit 1
        }
    }
    eval [string map [list postroute_limit_ ${eco_stage}${eco_round}_limit_ \
                          postroute_clock_pin_ ${eco_stage}${eco_round}_clock_pin_ \
                          postroute_split_ ${eco_stage}${eco_round}_split_ \
                          postroute_drive_ ${eco_stage}${eco_round}_drive_ \
                          "POST-ROUTE " "ECO "] \
              [string range $post_route_text $start $end]]
}
set limit_buffers 0
set clock_pin_buffers 0
proc reload_parasitics {} {
    estimate_parasitics -placement
    read_spef -corner slow $::spef_slow
    read_spef -corner fast $::spef_fast
    read_spef -corner typ  $::spef_typ
}

# A later round (mk/eco.mk) starts from the result of the round before and
# its extraction. Where that extraction meets setup, hold, slew and load in
# both modes and no banned instance is left, the round changes nothing: it
# leaves eco_met, and make takes its input's files. Fanout is left to
# repair_design, since sta::max_fanout_violation_count stopped R32's second
# round with a segmentation fault (sta::CheckFanouts::check).
if {$eco_round > 1} {
    set met 1
    foreach mode {func shift} {
        eco_mode $mode
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0
            || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {
            set met 0
        }
    }
    unset_case_analysis $test_pins
    set limits [dict size [limit_violators]]
    set clock_pins [dict size [clock_pin_violators]]
    set banned_left 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $banned} { incr banned_left }
    }
    puts "ECO round $eco_round: $limits pins over a slew or load limit, $clock_pins register clock pins near the clock slew limit, $banned_left banned instances on the extraction"
    set hold_met 1
    foreach mode {func shift} {
        eco_mode $mode
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} { set hold_met 0 }
    }
    unset_case_analysis $test_pins
    # An SRAM pin without a diode beside it (flow/macro_diodes.tcl) is a
    # miss as well.
    set diodes_missing [lindex [place_macro_diodes input 1] 2]
    set input_clean [expr {$hold_met && $limits == 0 && $clock_pins == 0 && $banned_left == 0 && $diodes_missing == 0}]
    if {$met && $limits == 0 && $clock_pins == 0 && $banned_left == 0 && $diodes_missing == 0} {
        set marker [open $::env(ECO_RESULTS)/eco_met w]
        puts $marker "round $eco_round: met on the extraction of the round before"
        close $marker
        puts "ECO round $eco_round: setup, hold and limits met, nothing changed"
        exit 0
    }
}

resize_limit_drivers limits
buffer_limit_pins limits
# Register clock pins near the clock slew limit: R33 left five over 150 ps
# at the typical corner, up to 167.3 ps at u_tile0_odd.read_pending.
buffer_clock_pins limits
eco_figures limits

# ---- Repair -----------------------------------------------------------------

# No repair_design. The release changes wire capacitance alone, so no
# fanout changes, and sign-off passes fanout on the frozen database (R31:
# worst 7 of 8). Slew and load are mended above on the extracted figures.
# On R29's frozen database repair_design found 10 fanout, 9 slew and 3 load
# misses by its own count, inserted 13 buffers and resized 2 cells, and
# setup on the estimate went from -0.639 to -1.875 ns (probe of this
# session); in R32's rounds it cost 0.35 and 0.37 ns before any setup
# repair.
#
# No buffer removal: merging two routed nets stops the incremental global
# router on a pin away from its segments' ends (GRT-0703). No buffering
# along paths either, as in the post-route stage: R32's first round
# inserted 584 buffers and left 17 runs of four or more rebuffer* cells in
# series (325 cells), read -0.134 ns on the estimate and -0.811 ns once
# extracted. The repair sizes, swaps pins, clones and splits loads, named
# in its move sequence; R33 ran with -skip_buffering, which also left out
# the load split, and its worst path kept a sg13g2_nand3_1 (no stronger
# drive in the kit) driving 62 fF into five loads at 0.75 ns. The repair's
# own split leaves nets of eight loads or fewer alone, so split_path_loads
# splits those.
source [file join [file dirname [file normalize [info script]]] .. flow buffer_chains.tcl]
proc eco_chains {label} {
    set runs [buffer_chain_runs $::block rebuffer 4]
    set cells 0
    foreach run $runs { incr cells [llength $run] }
    puts "ECO chains $label: [llength $runs] runs of 4 or more rebuffer cells in series, $cells cells"
}
eco_chains start
# The repair works to the post-route stage's setup margin of 0.1 ns, since
# each round's estimate of its changed nets read 0.09 to 0.25 ns better than
# their extraction in R33.
# A driver on a path within the margin that slews 0.6 ns or more into at
# most eight loads gets a buffer at its pin for them (flow/post_route.tcl,
# buffer_weak_drivers), so that it drives the buffer's input alone. The
# post-route stage takes drivers of one or two loads; R52's frozen sign-off
# missed by 0.019 ns behind clock_gate_and_85, an sg13g2_and2_2 (no stronger
# drive in the kit) slewing 0.646 ns into four loads and 202 fF.
eco_mode func
buffer_weak_drivers weak 500 0.1 0.6 8
foreach mode {func shift} {
    eco_mode $mode
    repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,clone,split" -max_iterations 2000 \
        -repair_tns 100 -skip_last_gasp -skip_buffer_removal
}
# Off-path loads of the drivers on paths within the margin go behind a
# buffer (flow/post_route.tcl, split_path_loads), and the repair sizes
# again. Shift mode times the same paths (R33: -0.658 ns in both modes).
eco_mode func
split_path_loads setup
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,clone,split" -max_iterations 2000 \
    -repair_tns 100 -skip_last_gasp -skip_buffer_removal
unset_case_analysis $test_pins
set repaired_setup [eco_figures repair_setup]
eco_chains repair_setup

# A later round whose setup repair reads worse than the extraction it
# started from keeps its input, where that input is free of hold misses,
# limit misses and banned cells: R48's third round started at -0.247 ns,
# its repair ended at -0.433 ns on the estimate after the load split, and
# sign-off read -0.492 ns on its result. The marker makes make take the
# input's files, as for a round that finds everything met.
if {$eco_round > 1 && $input_clean && $repaired_setup < $start_setup} {
    set marker [open $::env(ECO_RESULTS)/eco_met w]
    puts $marker [format "round %d: repair read %.3f ns against %.3f ns at the start, input kept" \
                      $eco_round $repaired_setup $start_setup]
    close $marker
    puts [format "ECO round %d: setup repair read %.3f ns against %.3f ns at the start, the round keeps its input" \
              $eco_round $repaired_setup $start_setup]
    exit 0
}

# SRAM clock pins get 0.1 ns more hold uncertainty during the repair alone,
# since the estimate of a new net ahead of them reads low against routing.
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
                      -filter "direction == input && name =~ *_CLK"]
set_clock_uncertainty -hold 0.15 $macro_clocks
foreach mode {func shift} {
    eco_mode $mode
    repair_timing -hold -hold_margin 0.05
}
unset_case_analysis $test_pins
unset_clock_uncertainty -hold $macro_clocks
eco_figures repair_hold

# ---- Antenna diodes at the SRAMs ------------------------------------------------

# A buffer that the repair put behind an SRAM output, or between a diode and
# its SRAM input, needs a diode of its own (flow/macro_diodes.tcl). The new
# diodes are legalized and routed with the changed cells.
place_macro_diodes repair

# ---- Legalization of the changed cells ----------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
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
# A resized capture register is FIRM (held at its SRAM pins by
# flow/capture_place.tcl). Left FIRM, it keeps its origin while it grows and
# overlaps its neighbour: R29's first ECO stopped there on 4 cells
# (DPL-0033). It is legalized with the new cells and is FIRM again after.
set firm {}
foreach inst $changed {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
    }
}
# Cells beside a changed FIRM cell may move as well, so that it finds room
# at its place: with every neighbour locked, R29's first ECO moved
# u_visit_even's resized b_rdata[0] 200 um from its SRAM, and its clock pin
# slewed 260 ps at the typical corner. A moved neighbour counts as changed.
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
        if {![standard_cell [$other getMaster]]} continue
        $other setPlacementStatus PLACED
        incr freed
    }
}
puts "ECO [llength $firm] changed FIRM cells legalized with the new ones, $freed cells beside them free to move"
detailed_placement
foreach inst $kept state $status {
    $inst setPlacementStatus $state
}
foreach inst $firm {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# No changed cell may end far from its place.
set far 0
foreach inst $changed {
    if {![info exists before([$inst getName])]} continue
    lassign [lindex $before([$inst getName]) 1] x y
    lassign [$inst getOrigin] nx ny
    set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 20.0} {
        puts [format "ECO moved %s by %.1f um" [$inst getName] $distance]
        incr far
    }
}
puts "ECO $far changed cells moved more than 20 um"

foreach inst $kept {
    lassign $before([$inst getName]) master origin orient
    if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
        lappend changed $inst
    }
}

# ---- Change share -----------------------------------------------------------

# Checked before routing, so that a repair over the limit stops here.
set counted 0
foreach inst $changed {
    if {[standard_cell [$inst getMaster]]} { incr counted }
}
set removed 0
foreach name [array names before] {
    if {[$block findInst $name] eq "NULL" && [standard_cell [$db findMaster [lindex $before($name) 0]]]} {
        incr removed
    }
}
set share [expr {100.0 * ($counted + $removed) / $frozen_cells}]
puts [format "ECO cells: %d added, resized or moved, %d removed, of %d standard cells (%.2f%%)" \
          $counted $removed $frozen_cells $share]
if {$share > $::env(ECO_CHANGE_LIMIT)} {
    puts [format "FAIL: the ECO changes %.2f%% of the standard cells, above %s%%" $share $::env(ECO_CHANGE_LIMIT)]
    exit 1
}
write_db $::env(ECO_RESULTS)/eco_placed.odb

# ---- Routing of the changed nets ------------------------------------------------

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
puts "ECO nets: [array size dirty] nets routed again"
global_route -end_incremental

set droute_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
                     -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt]
detailed_route {*}$droute_args
if {[repair_antennas]} {
    detailed_route {*}$droute_args
}
check_antennas -report_file $::env(ECO_RESULTS)/eco_antennas.log
if {[report_macro_diodes final] > 0} {
    puts "FAIL: the repair round left SRAM pins without a diode beside them"
    exit 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
    puts "FAIL: the ECO left unrouted nets"
    exit 1
}

# The constraints are the frozen database's.
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_final.sdc
puts "ECO written to $::env(ECO_RESULTS)/6_1_fill.odb"
