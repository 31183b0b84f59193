# ----------------------------------------------------------------------------
# clock_repair.tcl    Tree corrections, SRAM clocks and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Constraints with the built tree ----------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# constraints can only find once the tree exists. ORFS drops SDC_FILE before
# this step, so the path comes in as CONSTRAINTS_SDC.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Each corner's wire capacitance carries sign-off's factor (corner_rc.tcl),
# as at placement. That file gives clock nets the platform's clock estimate
# again, so they get Metal4 and Metal5 back here, with each corner's own
# layer values.
source [file join [file dirname [info script]] corner_rc.tcl]
foreach corner [dict keys $corner_cap_factor] {
    set_wire_rc -clock -layers {Metal4 Metal5} -corner $corner
}
estimate_parasitics -placement

# ---- Clocked sinks ----------------------------------------------------------

# Every flop and clock gate must still have its clock pin connected after
# the build, apart from the SRAM clock pins, which are hung below.
set open_pins 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(s?df|slgcp)} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        utl::warn FLW 934 "[$inst getName]/CLK lost its clock in the tree build"
        incr open_pins
    }
}
if {$open_pins > 0} {
    utl::error FLW 935 "$open_pins clock pins are not connected after the tree build"
}

# ---- Late delay buffers -----------------------------------------------------

# The tree builder delays every branch to the latest register of the tree
# and may overshoot by a buffer at each level, so its delay buffers also sit
# on the latest paths (five of them, 0.63 ns, on one tree of the earlier
# placement). Delay buffers come out, latest branch first, while the
# latest register below them arrives more than late_band after the median
# and the earliest stays within early_band before it. Each one taken out
# counts as delay_step earlier, and none leaves its driver above the kit's
# fanout limit of 8.
set late_band    0.15
set early_band   0.20
set delay_step   0.10
set fanout_limit 8

proc registers_below {net} {
    set registers {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_s?df} $master]} {
                lappend registers [string map {\\ {}} [$inst getName]]
                continue
            } elseif {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
            } elseif {$master eq "sg13g2_slgcp_1"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $registers
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set arrival_of [dict create]
set late_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    dict set arrival_of [get_full_name [get_cells -of_objects $pin]] $arrival
    lappend late_arrivals $arrival
}
set late_arrivals [lsort -real $late_arrivals]
set late_median   [lindex $late_arrivals [expr {[llength $late_arrivals] / 2}]]

set delay_buffers {}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set registers {}
    foreach register [registers_below [[$inst findITerm X] getNet]] {
        if {[dict exists $arrival_of $register]} {
            lappend registers $register
        }
    }
    if {[llength $registers] == 0} continue
    set latest 0.0
    foreach register $registers {
        set latest [expr {max($latest, [dict get $arrival_of $register])}]
    }
    lappend delay_buffers [list $inst $registers $latest]
}

set removed_buffers 0
foreach entry [lsort -real -decreasing -index 2 $delay_buffers] {
    lassign $entry inst registers
    set arrivals {}
    foreach register $registers {
        lappend arrivals [dict get $arrival_of $register]
    }
    if {[tcl::mathfunc::max {*}$arrivals] - $late_median <= $late_band} continue
    if {$late_median - ([tcl::mathfunc::min {*}$arrivals] - $delay_step) > $early_band} continue

    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[input_loads $input] - 1 + [input_loads $output] > $fanout_limit} continue
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach register $registers {
        dict set arrival_of $register [expr {[dict get $arrival_of $register] - $delay_step}]
    }
    incr removed_buffers
}
utl::info FLW 939 [format "%d late delay buffers removed, register median %.3f ns" $removed_buffers $late_median]

estimate_parasitics -placement

# ---- Register tree nets -----------------------------------------------------

# Every net of the ungated tree, from the trunk's last stage down through
# the buffers. Gated branches are left out, since their gate may be off.
set last_stage 0
while {[$block findInst "clock_trunk_buf_[expr {$last_stage + 1}]"] ne "NULL"} {
    incr last_stage
}
set tree_nets [list [$block findNet "clock_trunk_$last_stage"]]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach iterm [[lindex $tree_nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend tree_nets $output
        }
    }
}

proc tree_candidates {tree_nets} {
    set candidates {}
    foreach net $tree_nets {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                set driver $iterm
            }
        }
        set driver_box [[$driver getInst] getBBox]
        set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        set arrival [get_property [get_pins "[[$driver getInst] getName]/X"] arrival_max_rise]
        lappend candidates [list $net $loads $arrival $driver_x $driver_y]
    }
    return $candidates
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set candidates [tree_candidates $tree_nets]

# ---- Far buffers ------------------------------------------------------------

# Where the sinks leave holes around the SRAMs, the builder joins some
# buffers to a branch point up to a millimetre away, and those wires
# set the tree's latest arrival. Each buffer further than buffer_reach from
# its driver moves to a tree net that is at most half as far and whose
# driver switches at most arrival_window earlier than its own, and never
# later, which also keeps the buffer out of its own subtree.
set buffer_reach   600.0
set arrival_window 0.1
set moved_buffers 0
foreach net $tree_nets {
    set driver_arrival ""
    foreach candidate $candidates {
        if {[lindex $candidate 0] eq $net} {
            lassign $candidate - - driver_arrival driver_x driver_y
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lassign [center [$inst getBBox]] x y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance <= $buffer_reach} continue

        set best ""
        set best_cost 1e9
        for {set index 0} {$index < [llength $candidates]} {incr index} {
            lassign [lindex $candidates $index] other loads arrival other_x other_y
            if {$other eq $net || $loads >= $fanout_limit} continue
            if {$arrival > $driver_arrival || $arrival < $driver_arrival - $arrival_window} continue
            set other_distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
            if {$other_distance > $distance / 2} continue
            set cost [expr {abs($driver_arrival - $arrival) + 0.002 * $other_distance}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        if {$best eq ""} continue

        lassign [lindex $candidates $best] other loads arrival other_x other_y
        $iterm disconnect
        $iterm connect $other
        lset candidates $best 1 [expr {$loads + 1}]
        incr moved_buffers
        utl::info FLW 936 [format "%s moved from %s (%.0f um) to %s (%.0f um)" [$inst getName] \
            [$net getName] $distance [$other getName] \
            [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]]
    }
}
utl::info FLW 937 "$moved_buffers far clock buffers moved"

estimate_parasitics -placement
set candidates [tree_candidates $tree_nets]

# ---- Early and late branches ------------------------------------------------

# The builder balances gated and free branches only coarsely. Each leaf
# buffer and each clock gate on the tree whose registers arrive on average
# more than branch_band from the median of all registers moves to another
# tree net nearby whose arrival makes up the difference. Only buffers that
# drive no other buffer move, so no branch can land in its own subtree.
set branch_band 0.12

proc register_arrivals {net} {
    set arrivals {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_s?df} $master]} {
                lappend arrivals [dict get $::register_arrival [string map {\\ {}} [$inst getName]]]
                continue
            } elseif {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
            } elseif {$master eq "sg13g2_slgcp_1"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $arrivals
}

set all_arrivals {}
set ::register_arrival [dict create]
foreach clock {clk hclk} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        dict set ::register_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
        if {$clock eq "clk"} {
            lappend all_arrivals $arrival
        }
    }
}
set all_arrivals [lsort -real $all_arrivals]
set median [lindex $all_arrivals [expr {[llength $all_arrivals] / 2}]]

set index_of [dict create]
for {set index 0} {$index < [llength $candidates]} {incr index} {
    dict set index_of [[lindex $candidates $index 0] getName] $index
}

# Arrivals are all read before the first move, since every read after a
# change retimes the design.
set branches {}
foreach net $tree_nets {
    lassign [lindex $candidates [dict get $index_of [$net getName]]] - - driver_arrival driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            set drives_buffer 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                    set drives_buffer 1
                }
            }
            if {$drives_buffer} continue
        } else {
            continue
        }
        if {$output eq "NULL"} continue
        set arrivals [register_arrivals $output]
        if {[llength $arrivals] == 0} continue
        set shift [expr {$median - [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        if {abs($shift) <= $branch_band} continue
        lassign [center [$inst getBBox]] x y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        lappend branches [list $iterm $net $output $shift [expr {$driver_arrival + $shift}] $x $y $distance]
    }
}

# Tree nets in bins of branch_reach, so that each branch looks only at the
# nets around it
set branch_reach 300.0
set bin_size [expr {round($branch_reach * $dbu)}]
set bins [dict create]
for {set index 0} {$index < [llength $candidates]} {incr index} {
    lassign [lindex $candidates $index] - - - other_x other_y
    dict lappend bins "[expr {$other_x / $bin_size}],[expr {$other_y / $bin_size}]" $index
}

# A buffer that has gained a branch no longer moves, and the output of a
# buffer that has moved takes no branch. Two leaf buffers could otherwise
# each land on the other's output and close a loop (24 loops on one tree
# of the earlier placement, clkbuf_leaf_16_clock_trunk_3 and
# delaybuf_2517_clk among them).
set fixed_drivers [dict create]
set closed_nets   [dict create]

set moved_branches 0
foreach branch $branches {
    lassign $branch iterm net output shift wanted x y distance
    if {[dict exists $fixed_drivers [[$iterm getInst] getName]]} continue
    set nearby {}
    foreach step_x {-1 0 1} {
        foreach step_y {-1 0 1} {
            set key "[expr {$x / $bin_size + $step_x}],[expr {$y / $bin_size + $step_y}]"
            if {[dict exists $bins $key]} {
                lappend nearby {*}[dict get $bins $key]
            }
        }
    }
    set best ""
    set best_cost [expr {abs($shift) - 0.05}]
    foreach index $nearby {
        lassign [lindex $candidates $index] other loads arrival other_x other_y
        if {$other eq $net || $other eq $output || $loads >= $fanout_limit} continue
        if {[dict exists $closed_nets [$other getName]]} continue
        set other_distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
        if {$other_distance > $branch_reach} continue
        set cost [expr {abs($arrival - $wanted) + 0.001 * $other_distance}]
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    if {$best eq ""} continue

    lassign [lindex $candidates $best] other loads
    $iterm disconnect
    $iterm connect $other
    dict set fixed_drivers [[[$other getFirstOutput] getInst] getName] 1
    dict set closed_nets [$output getName] 1
    lset candidates $best 1 [expr {$loads + 1}]
    set source_index [dict get $index_of [$net getName]]
    lset candidates $source_index 1 [expr {[lindex $candidates $source_index 1] - 1}]
    incr moved_branches
}
utl::info FLW 938 [format "%d early or late branches moved, register median %.3f ns" $moved_branches $median]

estimate_parasitics -placement
set candidates [tree_candidates $tree_nets]

# ---- SRAM clock pins --------------------------------------------------------

# Each macro's clock pins get a buffer of their own beside them, and the
# buffer joins the tree net whose arrival, plus wire_delay for each um to
# the pins and the buffer's own buffer_delay, lies closest to macro_lead
# ahead of the flops' mean, on a net that stays within the kit's fanout
# limit of 8. A small distance_cost breaks ties towards the nearer net. The
# early clock gives the macro inputs part of the hold they need (up to
# 0.98 ns at the slow corner), and hold repair adds the rest. Hung on the
# tree net itself, the pins ended a leaf wire of up to 620 um (R12:
# u_tile0_even on delaynet_701_clk with 220 fF and a slew of 0.32 ns at
# sign-off, where its data inputs missed hold by 0.153 ns). Only nets whose
# driver lies within sram_reach of the pins count, since the wire delay
# grows faster than its length: with sg13g2_buf_16 in the tree, a net 1,213 um
# away matched the aim on the estimate, and the global routes then read
# u_tile1_even's clock 0.54 ns ahead of the median.
set macro_lead     0.25
set sram_reach     400.0
set wire_delay     0.0003
set distance_cost  0.0002
set buffer_delay   0.12
set sram_clearance 12.0
set sram_master    [[ord::get_db] findMaster sg13g2_buf_4]

set flop_sum   0.0
set flop_count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
    incr flop_count
}
set flop_mean [expr {$flop_sum / $flop_count}]
set target    [expr {$flop_mean - $macro_lead - $buffer_delay}]

set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} continue
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
        lassign [center [$iterm getBBox]] x y
        incr pin_x $x
        incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $pins]}]
    set pin_y [expr {$pin_y / [llength $pins]}]

    set best ""
    set best_cost 1e9
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        lassign [lindex $candidates $index] net loads arrival driver_x driver_y
        if {$loads + 1 > $fanout_limit} continue
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        if {$distance > $sram_reach} continue
        set cost [expr {abs($arrival + $wire_delay * $distance - $target) + $distance_cost * $distance}]
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 931 "no clock tree net has room for the clock buffer of [$inst getName]"
    }

    # The buffer goes just outside the macro's halo on its pin edge.
    set macro_box [$inst getBBox]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set buffer_y [expr {[$macro_box yMin] - round($sram_clearance * $dbu)}]
    } else {
        set buffer_y [expr {[$macro_box yMax] + round($sram_clearance * $dbu)}]
    }

    set name   "clock_sram_buf_$sram_buffers"
    set buffer [odb::dbInst_create $block $sram_master $name]
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clock_sram_$sram_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }
    incr sram_buffers

    lassign [lindex $candidates $best] net loads arrival driver_x driver_y
    [$buffer findITerm A] connect $net
    lset candidates $best 1 [expr {$loads + 1}]
    utl::info FLW 932 [format "%s on %s through %s, driver arrival %.3f ns, flop mean %.3f ns, %.0f um away" \
        [$inst getName] [$net getName] $name $arrival $flop_mean \
        [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]]
}

# ---- Timing repair ----------------------------------------------------------

# The worst setup misses lie on the clock gates' enables and the cross-lane
# loop, which sizing and buffering cannot mend, and an open-ended setup
# repair spent 15 minutes there for 40 ps. Setup repair therefore gets a
# bounded number of moves, and hold repair runs to the end. Its last-gasp
# pass aborted OpenROAD in the journal commit on the tree of e0dff8f
# (commitEco, signal 6), so it is skipped. Setup is repaired in the
# functional mode, with the test pins held low as sign-off holds them
# there, because with scan_en free its paths into the gates' SCE pins took
# the first moves (-4.70 ns at clock_gate_region_369/SCE). Hold repair
# keeps them free, so that the shift paths are repaired too.
# Runs of rebuffer* cells in series are removed after the setup repair and
# the paths they leave are sized without buffering (flow/buffer_chains.tcl).
source [file join [file dirname [info script]] buffer_chains.tcl]
estimate_parasitics -placement
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
repair_timing_helper -setup -max_iterations 300 -skip_last_gasp
if {[remove_chain_buffers clock_tree]} {
    estimate_parasitics -placement
    repair_timing_helper -setup -max_iterations 300 -skip_last_gasp -skip_buffering
    remove_chain_buffers clock_tree_sized
}
unset_case_analysis $test_pins
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
