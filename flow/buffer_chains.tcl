# ----------------------------------------------------------------------------
# buffer_chains.tcl    Runs of setup-repair buffers in series
# ----------------------------------------------------------------------------

# The resizer's setup repair can string dozens of its rebuffer* cells in
# series on one net, each driving only the next. On R26's first post-route
# round a run of 38 of them (rebuffer76107 to rebuffer76144, 0.11 to
# 0.14 ns each) lay on the worst path into the plane solver's
# s4_remainder_c[2], which read -1.030 ns once extracted. A run of that kind
# is no repeater chain: its members sit within a few microns of each other.
#
# buffer_chain_runs returns each run of at least min_run single-fanout
# buffers whose names start with prefix, as a list of instance names from
# the driver side. excess_chain_buffers returns the members of those runs
# that stand within max_um (Manhattan) of the member kept before them, so
# that a true repeater, far from the previous one, stays.

proc bc_is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[string match sg13g2_buf_* [$master getName]]}]
}

proc bc_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc bc_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The single sink of a net, if it is a buffer with the prefix and the net
# has no port; NULL otherwise.
proc bc_single_buffer_sink {net prefix} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {[llength $sinks] != 1} {
        return NULL
    }
    set sink [lindex $sinks 0]
    if {[bc_is_buffer $sink] && [string match ${prefix}* [$sink getName]]} {
        return $sink
    }
    return NULL
}

proc buffer_chain_runs {block prefix min_run} {
    # Successor of each buffer in a run, and which buffers have a
    # predecessor.
    array set next {}
    array set has_previous {}
    foreach inst [$block getInsts] {
        if {![bc_is_buffer $inst] || ![string match ${prefix}* [$inst getName]]} continue
        set sink [bc_single_buffer_sink [bc_output_net $inst] $prefix]
        if {$sink ne "NULL"} {
            set next([$inst getName]) $sink
            set has_previous([$sink getName]) 1
        }
    }
    set runs {}
    foreach name [array names next] {
        if {[info exists has_previous($name)]} continue
        set run [list $name]
        set current $name
        while {[info exists next($current)] && [llength $run] < 10000} {
            set current [$next($current) getName]
            lappend run $current
        }
        if {[llength $run] >= $min_run} {
            lappend runs $run
        }
    }
    return $runs
}

proc excess_chain_buffers {block runs max_um} {
    set dbu [$block getDbUnitsPerMicron]
    set excess {}
    foreach run $runs {
        set kept [$block findInst [lindex $run 0]]
        foreach name [lrange $run 1 end] {
            set inst [$block findInst $name]
            lassign [$kept getLocation] kx ky
            lassign [$inst getLocation] x y
            if {(abs($x - $kx) + abs($y - $ky)) <= $max_um * $dbu} {
                lappend excess $name
            } else {
                set kept $inst
            }
        }
    }
    return $excess
}

# Removes the excess members of every run of at least four rebuffer* cells
# and returns their count. remove_buffers strips every buffer of the design
# when a name matches nothing, so each name is looked up first.
proc remove_chain_buffers {label} {
    set block  [ord::get_db_block]
    set runs   [buffer_chain_runs $block rebuffer 4]
    set excess [excess_chain_buffers $block $runs 50]
    set longest 0
    foreach run $runs {
        set longest [expr {max($longest, [llength $run])}]
    }
    puts [format "CHAINS %s: %d runs of 4 or more rebuffer cells, longest %d, %d members removed" \
              $label [llength $runs] $longest [llength $excess]]
    if {[llength $excess] == 0} {
        return 0
    }
    foreach name $excess {
        if {[$block findInst $name] eq "NULL"} {
            puts "FAIL: chain member $name not found"
            exit 1
        }
    }
    remove_buffers {*}$excess
    foreach name $excess {
        if {[$block findInst $name] ne "NULL"} {
            puts "FAIL: chain member $name was not removed"
            exit 1
        }
    }
    return [llength $excess]
}
