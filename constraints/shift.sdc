# ----------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints of haiphong_aoi
# ----------------------------------------------------------------------------

# ---- Clocks -----------------------------------------------------------------

# The tester drives one 25 MHz shift clock into both clock ports.
set shift_period 40.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 1.200 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- Variation --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---- Test pins --------------------------------------------------------------

# Shift holds test mode and scan enable high, so every scan flop takes its
# scan input and every macro enable is held off by its wrapper.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---- Port electrical --------------------------------------------------------

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# ---- Port budgets -----------------------------------------------------------

# Every port gets a quarter of the shift period outside the block, against
# the clock of the chain or interface it belongs to.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival hclk]
set outside    [expr {0.25 * $shift_period}]

set host_in  [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready scan_in[31]}]
set host_out [get_ports {ahb_readyout ahb_resp ahb_rdata[*] scan_out[31]}]
set core_in  {}
foreach port [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[31\]"} { lappend core_in $port }
}
set core_out {}
foreach port [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}] {
    if {[get_full_name $port] ne "scan_out\[31\]"} { lappend core_out $port }
}

set_input_delay  {*}$core_clock -max $outside $core_in
set_input_delay  {*}$core_clock -min 0.0      $core_in
set_output_delay {*}$core_clock -max $outside $core_out
set_output_delay {*}$core_clock -min 0.0      $core_out
set_input_delay  {*}$host_clock -max $outside $host_in
set_input_delay  {*}$host_clock -min 0.0      $host_in
set_output_delay {*}$host_clock -max $outside $host_out
set_output_delay {*}$host_clock -min 0.0      $host_out

# ---- Resets -----------------------------------------------------------------

# In test mode each reset port drives its domain's flops directly. The tester
# holds it inactive through the shift, so it is bounded to one shift period
# and has no hold relation.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ---- Crossings between clk and hclk -----------------------------------------

# The bridge toggles, the in-reset levels and the held request and response
# fields are the only signals that cross (func.sdc gives their functional
# bounds). In shift, scan enable is held high, so every register that takes
# one of them as data takes its scan input instead, and the crossing is not
# sampled. The two trees differ in insertion delay by more than the hold
# window, so the functional crossing would otherwise read as a hold miss that
# no shift cycle can make. The paths keep their setup check.
set toward_core [get_nets {u_ahb_bridge.request_toggle u_ahb_bridge.host_active
                           u_ahb_bridge.request_write u_ahb_bridge.request_addr[*]
                           u_ahb_bridge.request_wdata[*]}]
set toward_host [get_nets {u_ahb_bridge.acknowledge_toggle u_ahb_bridge.core_active
                           u_ahb_bridge.response_error u_ahb_bridge.response_rdata[*]}]
set_false_path -hold -through $toward_core -to [get_clocks clk]
set_false_path -hold -through $toward_host -to [get_clocks hclk]
