# ----------------------------------------------------------------------------
# macro_diodes.tcl    Antenna diodes beside the SRAM macros' pins
# ----------------------------------------------------------------------------

# OpenROAD's antenna check and repair see neither the wire inside a macro
# nor a gate that a macro's pin reaches, so a net into or out of an SRAM can
# break the kit's antenna rule in the GDS while check_antennas passes. The
# kit's cumulative ratio is taken layer by layer over the metal joined to a
# gate at that layer, and a driver or a diode protects only the part of the
# net that the same layer joins; an SRAM input's own wire already takes up
# to 41% of the ratio of 200 on Metal2. Every signal input of a macro
# therefore gets a diode of its own beside it, and so does every gate input
# that a macro's output drives.
#
# Each diode names the pin that it serves in the property macro_diode_pin,
# so place_macro_diodes is idempotent: a pin whose own diode is on its net
# keeps it, and a pin without one gets one. A buffer that a repair puts
# behind an SRAM output, or between a diode and its SRAM input, so gets a
# diode of its own. The new diodes are placed at their pins and left PLACED
# for the caller's legalization, which also routes them: the flow's hook
# before global routing (flow/pre_route.tcl), and the repair rounds of
# flow/post_route.tcl and eco/eco.tcl.

set ::macro_diode_master_name sg13g2_antennanp
# A diode counts as beside its pin within these distances (Manhattan, from
# the pin's spot outside the macro, or from the gate's centre); the report
# after legalization counts the diodes that ended further off. The macro's
# halo is 10 um, and the rows along a crowded pin row fill up.
set ::macro_diode_reach_um 50.0
set ::gate_diode_reach_um  25.0

proc macro_diode_master {} {
    set master [[ord::get_db] findMaster $::macro_diode_master_name]
    if {$master eq "NULL"} {
        puts "FAIL: no master $::macro_diode_master_name for the macro diodes"
        exit 1
    }
    return $master
}

proc macro_diode_signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Each pin that needs a diode: {kind iterm net x y}, in database units. kind
# is macro_input or macro_load (a standard cell input driven by a macro).
proc macro_diode_targets {} {
    set block  [ord::get_db_block]
    set diode  [macro_diode_master]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![macro_diode_signal_net $net]} continue
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lassign [macro_diode_spot $macro_box [$box xCenter] [$box yCenter]] x y
                lappend targets [list macro_input $iterm $net $x $y]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || $master eq $diode} continue
                    lassign [macro_diode_centre [[$load getInst] getBBox]] x y
                    lappend targets [list macro_load $load $net $x $y]
                }
            }
        }
    }
    return $targets
}

proc macro_diode_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point just outside the macro's edge nearest to its pin.
proc macro_diode_spot {box x y} {
    set step [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
    set west  [expr {$x - [$box xMin]}]
    set east  [expr {[$box xMax] - $x}]
    set south [expr {$y - [$box yMin]}]
    set north [expr {[$box yMax] - $y}]
    set nearest [lindex [lsort -real [list $west $east $south $north]] 0]
    if {$nearest == $south} { return [list $x [expr {[$box yMin] - $step}]] }
    if {$nearest == $north} { return [list $x [expr {[$box yMax] + $step}]] }
    if {$nearest == $west}  { return [list [expr {[$box xMin] - $step}] $y] }
    return [list [expr {[$box xMax] + $step}] $y]
}

proc macro_diode_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The diode on net that serves the pin key, or NULL.
proc macro_diode_of {net key diode} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $diode} continue
        set property [odb::dbStringProperty_find $inst macro_diode_pin]
        if {$property ne "NULL" && [$property getValue] eq $key} {
            return $inst
        }
    }
    return NULL
}

# Adds the missing diodes and returns {pins covered added}; with count_only
# it adds none and returns the same figures for a check. The pins without a
# diode are left in ::macro_diode_missing.
proc place_macro_diodes {label {count_only 0}} {
    set block [ord::get_db_block]
    set diode [macro_diode_master]
    set targets [macro_diode_targets]
    set covered 0
    set missing {}
    foreach target $targets {
        lassign $target kind iterm net x y
        if {[macro_diode_of $net [macro_diode_key $iterm] $diode] ne "NULL"} {
            incr covered
        } else {
            lappend missing $target
        }
    }
    set ::macro_diode_missing $missing
    if {!$count_only} {
        set serial 0
        set width [$diode getWidth]
        foreach target $missing {
            lassign $target kind iterm net x y
            while {[$block findInst "macro_diode_$serial"] ne "NULL"} { incr serial }
            set inst [odb::dbInst_create $block $diode "macro_diode_$serial"]
            [$inst findITerm A] connect $net
            odb::dbStringProperty_create $inst macro_diode_pin [macro_diode_key $iterm]
            $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
        }
    }
    set inputs 0
    foreach target $targets {
        if {[lindex $target 0] eq "macro_input"} { incr inputs }
    }
    puts [format "MACRO DIODES %s: %d macro inputs and %d gates driven by macros, %d with their diode, %d %s" \
              $label $inputs [expr {[llength $targets] - $inputs}] $covered [llength $missing] \
              [expr {$count_only ? "without one" : "diodes added"}]]
    return [list [llength $targets] $covered [llength $missing]]
}

# After legalization: the pins without a diode (returned), and how far each
# diode ended from its pin.
proc report_macro_diodes {label} {
    lassign [place_macro_diodes $label 1] targets covered missing
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set diode [macro_diode_master]
    foreach target $::macro_diode_missing {
        lassign $target kind iterm net x y
        puts [format "MACRO DIODES %s: no diode for %s %s (net %s)" $label $kind [macro_diode_key $iterm] [$net getName]]
    }
    set reach(macro_input) $::macro_diode_reach_um
    set reach(macro_load)  $::gate_diode_reach_um
    foreach kind {macro_input macro_load} {
        set far($kind) 0
        set worst($kind) 0.0
        set worst_pin($kind) ""
    }
    foreach target [macro_diode_targets] {
        lassign $target kind iterm net x y
        set inst [macro_diode_of $net [macro_diode_key $iterm] $diode]
        if {$inst eq "NULL"} continue
        lassign [macro_diode_centre [$inst getBBox]] cx cy
        set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
        if {$distance > $reach($kind)} { incr far($kind) }
        if {$distance > $worst($kind)} {
            set worst($kind) $distance
            set worst_pin($kind) [macro_diode_key $iterm]
        }
    }
    foreach kind {macro_input macro_load} {
        puts [format "MACRO DIODES %s: %s diodes %d over %.0f um from their pin, the furthest %.1f um (%s)" \
                  $label $kind $far($kind) $reach($kind) $worst($kind) $worst_pin($kind)]
    }
    return $missing
}
