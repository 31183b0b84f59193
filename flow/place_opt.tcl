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

source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations 1000
unset_case_analysis $test_pins
report_worst_slack -max -digits 3
report_tns -digits 3
