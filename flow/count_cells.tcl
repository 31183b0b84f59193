# ----------------------------------------------------------------------------
# count_cells.tcl    Logic cells by unit, hierarchy kept
# ----------------------------------------------------------------------------

# The netlist for the flow is synthesized flat. This separate run keeps the
# hierarchy through mapping, then flattens, so that every cell name starts
# with its instance path. Buffers are left out of the count.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

synth -top $::env(DESIGN_NAME) -run :fine
synth -top $::env(DESIGN_NAME) -run fine:
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
source [file dirname $::env(SYNTH_SCRIPT)]/abc_map.tcl
abc {*}$abc_args
opt_clean -purge
flatten
opt_clean -purge

# ---- Count by instance path -------------------------------------------------

proc cell_names {selection} {
    set names {}
    foreach entry [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"] {
        lappend names [string trimleft [lindex [split $entry /] end] \\]
    }
    return $names
}

# Flattening prefixes each name with $flatten and escapes; generated parts
# of a path start with $ and belong to the unit above them.
proc unit_of {cell} {
    set path {}
    foreach part [lrange [split [string map {$flatten "" \\ ""} $cell] .] 0 end-1] {
        if {![string match {$*} $part] && $part ne ""} { lappend path $part }
    }
    if {[llength $path] == 0} { return "(top)" }
    set unit [lindex $path 0]
    if {[llength $path] > 1 && [string match *engine* $unit]} {
        append unit . [regsub {\[[0-9]+\]$} [lindex $path 1] {[*]}]
    }
    return $unit
}

set counts [dict create]
set flops  [dict create]
foreach cell [cell_names {t:sg13g2_* t:sg13g2_buf_* %d}] { dict incr counts [unit_of $cell] }
foreach cell [cell_names {t:sg13g2_*df*}]                { dict incr flops  [unit_of $cell] }

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-48s %8s %8s" unit cells flops]
set total 0
foreach unit [lsort [dict keys $counts]] {
    set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    puts $report [format "%-48s %8d %8d" $unit [dict get $counts $unit] $flop_count]
    incr total [dict get $counts $unit]
}
puts $report [format "%-48s %8d" total $total]
close $report
