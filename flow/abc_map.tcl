# ----------------------------------------------------------------------------
# abc_map.tcl    Delay-targeted ABC script for the Liberty mapping
# ----------------------------------------------------------------------------

# The Liberty round maps for delay against a target, then recovers area off
# the critical paths. The platform's area script ("map -B 0.9") ignores the
# period that the flow passes (-D only fills {D} in Yosys's own scripts), so
# its adders relaxed into ripple chains: a moment unit's 28-bit accumulator
# took 44 cells in series, -1.294 ns at global route (R25). The target is
# ABC_MAP_DELAY_PS (flow/config.mk), in ABC's own delay model. Sourced after
# synth_preamble.tcl, it replaces the script in abc_args.

set map_delay $::env(ABC_MAP_DELAY_PS)
set script_index [lsearch -exact $abc_args -script]
if {$script_index < 0} {
    error "abc_map.tcl: abc_args has no -script to replace"
}
lset abc_args [expr {$script_index + 1}] \
    [join [list "+strash;dch;map,-D,$map_delay;topo;stime,-c;buffer,-c" \
               "upsize,-c,-D,$map_delay;dnsize,-c,-D,$map_delay;stime,-c"] ";"]
