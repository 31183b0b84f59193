# ----------------------------------------------------------------------------
# clock_tree_report.tcl    Clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/clock_tree_report.tcl, with the inputs in
# the environment:
#   CLOCK_DATABASE  placed or routed database
#   CLOCK_CORNER    slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#   CLOCK_SDC       functional constraints
#   CLOCK_SPEF      parasitics of that corner (optional before routing, when
#                   the global routes or else the placement give estimates)
# Exits 1 on a miss and on anything it cannot read.

set insertion_limit 3.0
set skew_limit      0.6
set clocks          {clk hclk}
set static_ports    {clk hclk rst_n hresetn scan_en test_mode}

proc fail {message} {
    puts "clock_tree_report: FAIL $message"
    exit 1
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high]
}

# ---- Inputs -----------------------------------------------------------------

foreach name {CLOCK_DATABASE CLOCK_CORNER CLOCK_SDC PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set macro_views {
    slow_1p08V_125C  slow_1p08V_125C
    typ_1p20V_25C    typ_1p20V_25C
    fast_1p32V_m40C  fast_1p32V_m55C
}
if {![dict exists $macro_views $corner]} {
    fail "unknown corner $corner"
}
set cell_view  $corner
set macro_view [dict get $macro_views $corner]
foreach name {CLOCK_DATABASE CLOCK_SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}

# ---- Design, views and constraints ------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[catch {
    read_db $::env(CLOCK_DATABASE)
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
    set macro_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macro_masters [[$inst getMaster] getName] 1
        }
    }
    foreach master [dict keys $macro_masters] {
        read_liberty $kit/sg13g2_sram/lib/${master}_$macro_view.lib
    }
    set ::clock_tree_built 1
    source $::env(CLOCK_SDC)
} message]} {
    fail "reading the design: $message"
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} {
        fail "cannot read $::env(CLOCK_SPEF)"
    }
    if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
        fail "reading $::env(CLOCK_SPEF): $message"
    }
    set parasitics $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    # Clock nets are routed on Metal4 and Metal5 only (flow/route_setup.tcl).
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clock_tree_report: $::env(CLOCK_DATABASE), corner $corner, parasitics $parasitics"

# ---- Registers on port paths ------------------------------------------------

# Traced through the netlist, forward from the inputs and back from the
# outputs, up to the first register. Latches, clock gates and macros end a
# trace without counting. Registers are kept by their timing name, which
# drops the escapes of the database name.
set block [ord::get_db_block]
set port_registers [dict create]

proc register_master {master} {
    return [regexp {^sg13g2_s?df} [$master getName]]
}
proc ends_trace {master} {
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|s?dl|s?lgcp)} [$master getName]]}]
}

set forward  {}
set backward {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $static_ports [$bterm getName]] >= 0 || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend forward [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend backward [$bterm getNet]
    }
}

set seen [dict create]
for {set index 0} {$index < [llength $forward]} {incr index} {
    foreach iterm [[lindex $forward $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[register_master [$inst getMaster]]} {
            dict set port_registers [string map {\\ {}} [$inst getName]] 1
        }
        if {[ends_trace [$inst getMaster]] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend forward [$output getNet]
            }
        }
    }
}

set seen [dict create]
for {set index 0} {$index < [llength $backward]} {incr index} {
    foreach iterm [[lindex $backward $index] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[register_master [$inst getMaster]]} {
            dict set port_registers [string map {\\ {}} [$inst getName]] 1
        }
        if {[ends_trace [$inst getMaster]] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
}

# ---- Unclocked registers ----------------------------------------------------

# A clock pin that lost its net in the tree build drops out of every clock's
# list, so each register and macro clock pin must belong to one of the
# clocks.
set clocked [dict create]
foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        dict set clocked [get_full_name $pin] 1
    }
}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        fail "no clock reaches [get_full_name $pin]"
    }
}

# ---- Each clock -------------------------------------------------------------

set failed 0
foreach clock $clocks {
    set port_net [[$block findBTerm $clock] getNet]
    if {$port_net eq "NULL"} {
        fail "clock port $clock is not connected"
    }

    # A tree drives its sinks through buffers, never from the port's net.
    foreach iterm [$port_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            fail "$clock has no clock tree: the port drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }

    set flops {}
    set ports {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        lappend flops $arrival
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend ports $arrival
        }
    }

    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
            if {[$iterm getNet] eq "NULL"} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set pin_clocks {}
            foreach pin_clock [get_property $pin clocks] {
                lappend pin_clocks [get_name $pin_clock]
            }
            if {[lsearch -exact $pin_clocks $clock] < 0} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6} {
                fail "no clock arrival at [get_full_name $pin]"
            }
            lappend macros $arrival
        }
    }

    if {[llength $flops] == 0} {
        fail "$clock clocks no register"
    }

    puts [format "clock %s, corner %s" $clock $corner]
    foreach {label values} [list flops $flops "macro clock pins" $macros "port registers" $ports] {
        if {[llength $values] == 0} {
            puts [format "  %-18s %6d" $label 0]
            continue
        }
        lassign [spread $values] low mean high
        puts [format "  %-18s %6d   min %6.3f   mean %6.3f   max %6.3f ns" $label [llength $values] $low $mean $high]
    }

    lassign [spread [concat $flops $macros $ports]] low mean high
    set skew [expr {$high - $low}]
    foreach {label value limit} [list "insertion delay" $high $insertion_limit skew $skew $skew_limit] {
        set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
        if {$verdict ne "pass"} {
            set failed 1
        }
        puts [format "  %-18s %6.3f ns   limit %5.3f   %s" $label $value $limit $verdict]
    }
}

if {$failed} {
    puts "clock_tree_report: FAIL at corner $corner"
    exit 1
}
puts "clock_tree_report: pass at corner $corner"
