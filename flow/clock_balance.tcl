# ----------------------------------------------------------------------------
# clock_balance.tcl    Clock tree balance on the global routes
# ----------------------------------------------------------------------------

# The tree is built and balanced on placement estimates, which draw each
# clock wire as a straight Steiner tree. The SRAMs block Metal1 to Metal4,
# and Metal5 runs only east to west, so a clock net whose loads lie north
# and south of an SRAM runs around it: on R54's base layout
# clknet_8_255__leaf_clock_trunk_3 spans 875 um and was routed with
# 1,912 um, and its far leaf buffer arrived 0.243 ns after its driver on
# sign-off's extraction against 0.039 ns on the estimate. The global
# routes know those detours.
#
# After global route, each branch of the clk tree is judged on the global
# routes' parasitics: a clock gate, a leaf buffer (one that drives no other
# clock buffer, with the gates that it drives) or a register hung straight
# on a branch net. A branch
# whose sinks arrive on average more than branch_band from its target
# moves to a tree net nearby whose driver makes up the difference. The
# target is the median of all clk sinks, and macro_lead ahead of it for
# the SRAM clock buffers (clock_repair.tcl). A new net is at most
# branch_reach from the branch and its box crosses no SRAM, so the wire
# that the move adds has no detour. The moved nets are routed again
# incrementally, and the balance is judged again, up to balance_rounds
# times.
#
# The extraction reads the whole tree later than the global routes, and the
# gates' tree more so than the register tree, whose root is a chain of
# short delay buffers: on R54's base layout the sinks of the register tree
# arrived 0.166 ns later on sign-off's extraction than on the global
# routes, and those of the gates' tree 0.251 ns later. Arrivals below that
# chain are therefore judged by register_tree_offset against what the global
# routes read them, so that the two trees meet on the extraction.

source [file join [file dirname [info script]] corner_rc.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set branch_band    0.08
set branch_reach   300.0
set macro_lead     0.25
set wire_delay     0.0002
set distance_cost  0.0003
set fanout_limit   8
set balance_rounds 3
set ::register_tree_offset -0.085

proc balance_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_is_register {master} {
    return [regexp {^sg13g2_s?df} $master]
}

proc balance_is_clock_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# SRAM outlines, for the crossing test. The flow sources its hooks inside a
# procedure, so what the procedures here share is global.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc balance_crosses_macro {x0 y0 x1 y1} {
    set low_x  [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y  [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$high_x > $bx0 && $low_x < $bx1 && $high_y > $by0 && $low_y < $by1} {
            return 1
        }
    }
    return 0
}

# Nets of the ungated clk tree, from the trunk's last stage down through
# the buffers
proc balance_tree_nets {block} {
    set last_stage 0
    while {[$block findInst "clock_trunk_buf_[expr {$last_stage + 1}]"] ne "NULL"} {
        incr last_stage
    }
    set nets [list [$block findNet "clock_trunk_$last_stage"]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![balance_is_clock_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $nets
}

# Clock arrival of every clk sink, keyed by the database name of the
# instance, and for the SRAMs by instance/pin
proc balance_sink_arrivals {block} {
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                set arrival [get_property [get_pins $name] arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    dict set arrivals $name [expr {$arrival + [balance_offset [$iterm getNet]]}]
                }
            }
        } elseif {[balance_is_register [$master getName]]} {
            set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
            if {$pin eq ""} continue
            set in_clk 0
            foreach clock [get_property $pin clocks] {
                if {[get_name $clock] eq "clk"} {
                    set in_clk 1
                }
            }
            if {!$in_clk} continue
            dict set arrivals [$inst getName] \
                [expr {[get_property $pin arrival_max_rise] + [balance_offset [[$inst findITerm CLK] getNet]]}]
        }
    }
    return $arrivals
}

proc balance_pin_arrival {inst pin} {
    return [get_property [get_pins "[string map {\\ {}} [$inst getName]]/$pin"] arrival_max_rise]
}

# Nets below the register tree's delay chain (the tree builder's
# delaybuf_N_clk), through buffers and clock gates
proc balance_chain_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[regexp {^delaybuf_[0-9]+_clk$} [$inst getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    set chain [dict create]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL" || [dict exists $chain [$net getName]]} continue
        dict set chain [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[balance_is_clock_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $chain
}

# Offset of an arrival on a net
proc balance_offset {net} {
    if {[dict exists $::balance_chain [$net getName]]} {
        return $::register_tree_offset
    }
    return 0.0
}

proc balance_median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc balance_spread_line {label arrivals} {
    set values [lsort -real [dict values $arrivals]]
    set count  [llength $values]
    return [format "%s: %d clk sinks as judged, min %.3f, 1%% %.3f, median %.3f, 99%% %.3f, max %.3f ns" $label $count \
        [lindex $values 0] [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count / 2}]] \
        [lindex $values [expr {$count - 1 - $count / 100}]] [lindex $values end]]
}

estimate_parasitics -global_routing
set ::balance_chain [balance_chain_nets $block]
set arrivals [balance_sink_arrivals $block]
utl::info FLW 950 [balance_spread_line "clock balance, start" $arrivals]

for {set round 1} {$round <= $balance_rounds} {incr round} {
    set median [balance_median [dict values $arrivals]]
    set tree_nets [balance_tree_nets $block]

    # Candidate nets: driver, its output arrival, loads and location
    set candidates {}
    foreach net $tree_nets {
        set driver [lindex [$net getITerms] 0]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                set driver $iterm
            }
        }
        if {[string match clock_sram_* [$net getName]]} continue
        set inst [$driver getInst]
        lassign [balance_center [$inst getBBox]] x y
        lappend candidates [list $net $loads [expr {[balance_pin_arrival $inst X] + [balance_offset $net]}] \
            $x $y [$inst getName]]
    }

    # Branches: the load pin that would move, its sinks' mean arrival, its
    # input pin's arrival, its target and its location
    set branches {}
    foreach net $tree_nets {
        set drives_buffer 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [balance_is_clock_buffer [$iterm getInst]]} {
                set drives_buffer 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set sinks  {}
            set target $median
            if {[balance_is_register $master]} {
                # A register moves alone only off a net that also drives
                # buffers; on a leaf net its buffer moves.
                if {!$drives_buffer || ![dict exists $arrivals [$inst getName]]} continue
                lappend sinks [dict get $arrivals [$inst getName]]
                set input_pin CLK
            } elseif {$master eq "sg13g2_slgcp_1" || [balance_is_clock_buffer $inst]} {
                set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
                set output [$output getNet]
                if {$output eq "NULL"} continue
                set leaf 1
                foreach load [$output getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[[$load_inst getMaster] isBlock]} {
                        set name "[$load_inst getName]/[[$load getMTerm] getName]"
                        set target [expr {$median - $macro_lead}]
                    } elseif {[balance_is_register [[$load_inst getMaster] getName]]} {
                        set name [$load_inst getName]
                    } elseif {[[$load_inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                        # A buffer that drives gates moves with them.
                        set gated [[$load_inst findITerm GCLK] getNet]
                        if {$gated eq "NULL"} continue
                        foreach gated_load [$gated getITerms] {
                            set gated_inst [$gated_load getInst]
                            if {[$gated_load isInputSignal] && [dict exists $arrivals [$gated_inst getName]]} {
                                lappend sinks [dict get $arrivals [$gated_inst getName]]
                            }
                        }
                        continue
                    } else {
                        set leaf 0
                        break
                    }
                    if {[dict exists $arrivals $name]} {
                        lappend sinks [dict get $arrivals $name]
                    }
                }
                if {!$leaf || [llength $sinks] == 0} continue
                set input_pin [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
            } else {
                continue
            }
            set mean  [expr {[tcl::mathop::+ {*}$sinks] / double([llength $sinks])}]
            set shift [expr {$target - $mean}]
            if {abs($shift) <= $branch_band} continue
            lassign [balance_center [$inst getBBox]] x y
            set input_arrival [expr {[balance_pin_arrival $inst $input_pin] + [balance_offset $net]}]
            set driver_name ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver_name [[$pin getInst] getName]
                }
            }
            lappend branches [list $iterm $net $shift [expr {$input_arrival + $shift}] $x $y $driver_name]
        }
    }

    # Largest shifts first. A driver that has gained or lost a branch no
    # longer moves, and a branch that has moved takes no branch, so that no
    # loop can close. A branch whose driver has moved waits for the next
    # round, which sees the move.
    set fixed_drivers [dict create]
    set moved_insts   [dict create]
    set moved 0
    set unmatched 0
    global_route -start_incremental
    foreach branch [lsort -real -decreasing -index 2 [lmap entry $branches {lreplace $entry 2 2 [expr {abs([lindex $entry 2])}]}]] {
        lassign $branch iterm net shift wanted x y old_driver
        set inst [$iterm getInst]
        if {[dict exists $fixed_drivers [$inst getName]] || [dict exists $moved_insts $old_driver]} continue
        set best ""
        set best_cost [expr {$shift - 0.03}]
        for {set index 0} {$index < [llength $candidates]} {incr index} {
            lassign [lindex $candidates $index] other loads arrival other_x other_y driver_name
            if {$other eq $net || $loads >= $fanout_limit} continue
            if {$driver_name eq [$inst getName] || [dict exists $moved_insts $driver_name]} continue
            set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
            if {$distance > $branch_reach} continue
            if {[balance_crosses_macro $other_x $other_y $x $y]} continue
            set cost [expr {abs($arrival + $wire_delay * $distance - $wanted) + $distance_cost * $distance}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            incr unmatched
            continue
        }
        lassign [lindex $candidates $best] other loads arrival other_x other_y driver_name
        $iterm disconnect
        $iterm connect $other
        lset candidates $best 1 [expr {$loads + 1}]
        dict set fixed_drivers $driver_name 1
        dict set fixed_drivers $old_driver 1
        dict set moved_insts [$inst getName] 1
        incr moved
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set ::balance_chain [balance_chain_nets $block]
    set arrivals [balance_sink_arrivals $block]
    utl::info FLW 951 [format "clock balance, round %d: %d branches outside %.2f ns of their target, %d moved, %d without a net in reach" \
        $round [llength $branches] $branch_band $moved $unmatched]
    utl::info FLW 950 [balance_spread_line "clock balance, round $round" $arrivals]
    if {$moved == 0} break
}
