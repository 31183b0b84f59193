# ----------------------------------------------------------------------------
# func.sdc    Functional mode constraints of haiphong_aoi
# ----------------------------------------------------------------------------

# ---- Clocks -----------------------------------------------------------------

set clk_period  8.695
set hclk_period 16.666

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -setup 0.500 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- Variation --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---- Port electrical --------------------------------------------------------

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# ---- Port budgets -----------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival hclk]

# Height stream (north)
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$core_clock -max 3.7 $stream_in
set_input_delay  {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 3.7 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Verdict stream (east)
set verdict_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 3.3 $verdict_out
set_output_delay {*}$core_clock -min 0.0 $verdict_out
set_input_delay  {*}$core_clock -max 3.3 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# AHB-Lite slave (south)
set host_in  [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set host_out [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay  {*}$host_clock -max 8.3 $host_in
set_input_delay  {*}$host_clock -min 0.0 $host_in
set_output_delay {*}$host_clock -max 8.3 $host_out
set_output_delay {*}$host_clock -min 0.0 $host_out

# Scan chains: 0 to 30 on clk, 31 on hclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max [expr {0.25 * $clk_period}]  $core_scan_in
set_input_delay  {*}$core_clock -min 0.0                          $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.25 * $clk_period}]  $core_scan_out
set_output_delay {*}$core_clock -min 0.0                          $core_scan_out
set_input_delay  {*}$host_clock -max [expr {0.25 * $hclk_period}] [get_ports {scan_in[31]}]
set_input_delay  {*}$host_clock -min 0.0                          [get_ports {scan_in[31]}]
set_output_delay {*}$host_clock -max [expr {0.25 * $hclk_period}] [get_ports {scan_out[31]}]
set_output_delay {*}$host_clock -min 0.0                          [get_ports {scan_out[31]}]

# ---- Test pins --------------------------------------------------------------

# Sign-off holds scan enable and test mode low in this mode. The flow leaves
# them free and times them against both clocks, so that the shift paths into
# the scan flops get hold repair too.
set test_pins [get_ports {scan_en test_mode}]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 $test_pins
} else {
    set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}]  $test_pins
    set_input_delay {*}$core_clock -min 0.0                          $test_pins
    set_input_delay {*}$host_clock -max [expr {0.25 * $hclk_period}] $test_pins -add_delay
    set_input_delay {*}$host_clock -min 0.0                          $test_pins -add_delay
    # Each of the two delays holds only for the registers of its own clock.
    set_false_path -from [get_clocks clk]  -through $test_pins -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through $test_pins -to [get_clocks clk]
}

# ---- Asynchronous resets ----------------------------------------------------

# Each reset asserts asynchronously and is released through its own domain's
# reset_sync, so the port keeps only a bound of one period of its clock.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
# The release is retimed by reset_sync, so the port has no hold relation.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ---- Crossings between clk and hclk -----------------------------------------

# The bridge toggles and the in-reset levels are the only signals that cross,
# each into the first stage of a sync_2ff. Each path is bounded to one core
# clock period, so a change reaches the second stage within two cycles. The
# bounds name the crossing nets, which survive scan replacement.
set toward_core [get_nets {u_ahb_bridge.request_toggle u_ahb_bridge.host_active}]
set toward_host [get_nets {u_ahb_bridge.acknowledge_toggle u_ahb_bridge.core_active}]
set_max_delay $clk_period -ignore_clock_latency -through $toward_core -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -through $toward_host -to [get_clocks hclk]
# The two clocks are asynchronous, so a first stage has no hold relation.
set_false_path -hold -through $toward_core -to [get_clocks clk]
set_false_path -hold -through $toward_host -to [get_clocks hclk]

# Request fields are held from the request toggle until its acknowledge, and
# response fields from the acknowledge until the next request. Each is taken
# only after its toggle has passed a sync_2ff, so it gets the same bound.
set request_fields  [get_nets {u_ahb_bridge.request_write u_ahb_bridge.request_addr[*] u_ahb_bridge.request_wdata[*]}]
set response_fields [get_nets {u_ahb_bridge.response_error u_ahb_bridge.response_rdata[*]}]
set_max_delay $clk_period -ignore_clock_latency -through $request_fields  -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -through $response_fields -to [get_clocks hclk]
# Held fields are stable whenever they are sampled, so they have no hold relation.
set_false_path -hold -through $request_fields  -to [get_clocks clk]
set_false_path -hold -through $response_fields -to [get_clocks hclk]
