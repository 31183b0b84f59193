# ----------------------------------------------------------------------------
# pins.tcl    Pin regions by interface, from the macro places
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set halo   $::env(MACRO_HALO)

proc macro_box {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    utl::error FLW 920 "no macro matches $pattern"
}

proc region {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# ---- Height stream ----------------------------------------------------------

# North, in the gap between the even tile banks.
set north_gap_x0 [expr {[lindex [macro_box *u_tile0_even*] 2] + $halo}]
set north_gap_x1 [expr {[lindex [macro_box *u_tile1_even*] 0] - $halo}]
set_io_pin_constraint -region [region top $north_gap_x0 $north_gap_x1] \
    -pin_names [get_ports {s_axis_*}]

# ---- Verdict stream ---------------------------------------------------------

# East, in the bay under the east column, beside the solver and pad test.
# The channels between the column's macros are closed to placement.
set verdict_y0 [expr {[lindex [macro_box *u_tile1_odd*] 3] + $halo}]
set verdict_y1 [expr {[lindex [macro_box *u_descriptors*] 1] - $halo}]
set_io_pin_constraint -region [region right $verdict_y0 $verdict_y1] \
    -pin_names [get_ports {m_axis_*}]

# ---- AHB-Lite ---------------------------------------------------------------

# South, in the east half of the gap between the odd banks, below the
# descriptor table. hclk and hresetn enter with the bus they time.
set south_gap_x0 [expr {[lindex [macro_box *u_tile0_odd*] 2] + $halo}]
set south_gap_x1 [expr {[lindex [macro_box *u_tile1_odd*] 0] - $halo}]
set host_x0      [expr {($south_gap_x0 + $south_gap_x1) / 2}]
set_io_pin_constraint -region [region bottom $host_x0 $south_gap_x1] \
    -pin_names [get_ports {ahb_* hclk hresetn}]

# ---- Core clock -------------------------------------------------------------

# The clock enters at the southwest corner, on the west edge just above the
# south row, where the channel over the odd bank opens toward the lanes.
set clock_y [expr {[lindex [macro_box *u_tile0_odd*] 3] + $halo + 2.0}]
place_pin -pin_name clk -layer Metal3 -location [list 0 $clock_y] -pin_size {0.6 0.6} \
    -force_to_die_boundary

# ---- Reset, test and scan ---------------------------------------------------

# West, in the lowest west channel above the clock.
set test_y0 [expr {$clock_y + 10.0}]
set test_y1 [expr {[lindex [macro_box *u_visit_odd*] 1] - $halo}]
set_io_pin_constraint -region [region left $test_y0 $test_y1] \
    -pin_names [get_ports {rst_n test_mode scan_en scan_in* scan_out*}]
