# ----------------------------------------------------------------------------
# timing_view.tcl    Liberty model or written SDC at one corner
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "timing_view: FAIL $message"
    exit 1
}

foreach name {HANDOFF_DATABASE HANDOFF_SPEF HANDOFF_SDC} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "$name $::env($name) is missing or empty"
    }
}

# ---- Load -------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)

# Sign-off's extraction writes its own hierarchy divider.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(HANDOFF_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# ---- Annotation -------------------------------------------------------------

# Drivers without loads (dummy clock loads, unused SRAM outputs) have no
# parasitics. Any other unannotated driver means that the SPEF belongs to
# another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set block  [ord::get_db_block]
set missed {}
foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend missed $name
    }
}
regexp {Found (\d+) unannotated drivers} $report -> unannotated
puts "timing_view: $unannotated drivers without parasitics, [llength $missed] of them with loads"
if {[llength $missed]} {
    fail "no parasitics for [llength $missed] loaded drivers in $::env(HANDOFF_SPEF), [lrange $missed 0 4]"
}

# ---- Write ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

if {[info exists ::env(HANDOFF_WRITTEN_SDC)]} {
    write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WRITTEN_SDC)
    puts "timing_view: wrote $::env(HANDOFF_WRITTEN_SDC)"
} else {
    write_timing_model -library_name haiphong_aoi_$::env(HANDOFF_CORNER) \
        -cell_name haiphong_aoi $::env(HANDOFF_LIBERTY)
    puts "timing_view: wrote $::env(HANDOFF_LIBERTY)"
}
