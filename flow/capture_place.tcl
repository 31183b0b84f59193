# ----------------------------------------------------------------------------
# capture_place.tcl    SRAM capture registers fixed at the macro pins
# ----------------------------------------------------------------------------

# Every flop that an SRAM output drives is its capture register and must sit
# at that pin. Left to the global placer, they were pulled toward their
# readers (R15: 67 to 192 um from the pin on average, up to 355 um), and 13
# A_DOUT pins carried more than the macro's 64 fF at the fast corner. Each is
# therefore placed in the nearest free site of the rows in front of its pin
# and set FIRM, which global and detailed placement both hold.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set halo   [expr {round($::env(MACRO_HALO) * $dbu)}]
# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
set ::capture_reach [expr {round(150.0 * $dbu)}]
set depth [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# ---- Occupied spans of each row ---------------------------------------------

# Macros with their halo, fixed cells (taps) and hard blockages are kept out.
array set ::capture_taken {}
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend spans [list $x0 $x1]
        }
    }
    set ::capture_taken($row) $spans
}

proc span_free {row x0 x1} {
    foreach span $::capture_taken($row) {
        lassign $span s0 s1
        if {$x0 < $s1 && $x1 > $s0} { return 0 }
    }
    return 1
}

# The nearest free site to target_x in one row, searched outward a site at
# a time, or "" within the reach.
proc free_site {row target_x width} {
    set box  [$row getBBox]
    set step [[$row getSite] getWidth]
    set base [expr {[$box xMin] + $step * round(double($target_x - [$box xMin]) / $step)}]
    for {set offset 0} {$offset <= $::capture_reach} {incr offset $step} {
        foreach x [list [expr {$base + $offset}] [expr {$base - $offset}]] {
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            if {[span_free $row $x [expr {$x + $width}]]} { return $x }
        }
    }
    return ""
}

# Room is kept for the strongest drive of the register's family, so that a
# later upsize (sg13g2_sdfrbpq_1 to _2) stays legal in place.
proc reserved_width {master} {
    set width [$master getWidth]
    if {[regexp {^(.*)_[0-9]+$} [$master getName] -> family]} {
        foreach other [[$master getLib] getMasters] {
            if {[regexp "^${family}_\[0-9\]+\$" [$other getName]]} {
                set width [expr {max($width, [$other getWidth])}]
            }
        }
    }
    return $width
}

# ---- Capture registers ------------------------------------------------------

set placed 0
set total_distance 0.0
set worst_distance 0.0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    set macro_center [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]

    set captures {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$load eq $iterm || ![$load isInputSignal] || [$inst isFixed]} continue
            if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
            lappend captures [list $pin_x $pin_y $inst]
        }
    }
    if {[llength $captures] == 0} continue

    # Rows within eight rows of the pin edge, on the side of the pins.
    set front {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$macro_box xMin] - $::capture_reach || [$box xMin] >= [$macro_box xMax] + $::capture_reach} continue
        if {[lindex [lindex $captures 0] 1] < $macro_center} {
            set gap [expr {[$macro_box yMin] - [$box yMax]}]
        } else {
            set gap [expr {[$box yMin] - [$macro_box yMax]}]
        }
        if {$gap >= 0 && $gap <= $depth} { lappend front [list $gap $row] }
    }

    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x pin_y inst
        set master [$inst getMaster]
        set width  [reserved_width $master]
        set best ""
        foreach candidate $front {
            lassign $candidate gap row
            set x [free_site $row [expr {$pin_x - [$master getWidth] / 2}] $width]
            if {$x eq ""} continue
            set row_box [$row getBBox]
            set cost [expr {abs($x + [$master getWidth] / 2 - $pin_x)
                            + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            utl::warn FLW 920 "no free site near [$macro getName] for [$inst getName]"
            continue
        }
        lassign $best cost row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend ::capture_taken($row) [list $x [expr {$x + $width}]]
        incr placed
        set distance [expr {double($cost) / $dbu}]
        set total_distance [expr {$total_distance + $distance}]
        set worst_distance [expr {max($worst_distance, $distance)}]
    }
}
utl::info FLW 921 [format "%d capture registers fixed at their SRAM pins, %.1f um from the pin on average, %.1f um at most" \
    $placed [expr {$placed ? $total_distance / $placed : 0}] $worst_distance]
