# ----------------------------------------------------------------------------
# place_opt.tcl    Setup repair on the placed netlist
# ----------------------------------------------------------------------------

# Sourced after the placement stage's repair_design, before legalization.
# The flow otherwise repairs setup first after the tree, so the placed
# netlist was synthesis's own sizing, with sg13g2_nand4_1 and sg13g2_inv_1
# gates driving long nets on the worst paths (R10, R11). The repair works
# on every failing endpoint with the placement's wire estimates, in the
# functional mode, with the test pins held low as sign-off holds them there.
# Each corner's wire capacitance carries sign-off's factor (corner_rc.tcl).

#
# The repair strings runs of up to 36 of its rebuffer* cells in series on
# the plane solver's side paths (R26), each run a few microns long, and
# after routing they were the worst paths. Their excess members are removed
# (flow/buffer_chains.tcl), and a second repair without buffering sizes
# the paths they leave.

source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] buffer_chains.tcl]
estimate_parasitics -placement
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations 1000
report_worst_slack -max -digits 3
if {[remove_chain_buffers placement]} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    repair_timing -setup -skip_last_gasp -skip_buffering -repair_tns 100 -max_iterations 1000
    remove_chain_buffers placement_sized
}
unset_case_analysis $test_pins
report_worst_slack -max -digits 3
report_tns -digits 3
