# ----------------------------------------------------------------------------
# synth.tcl    Yosys synthesis with inferred clock gates
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
source [file dirname $::env(SYNTH_SCRIPT)]/synth_names.tcl

# ---- Generic synthesis ------------------------------------------------------

# State machines keep their written encoding. Recoded to one-hot, the probe
# and pad-test machines lost their unused codes and their state bits took the
# RTL's names with other meanings, and sign-off's rtl check could not partner
# them or the registers that read them (R12).
synth -flatten -nofsm -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ---- Clock gates ------------------------------------------------------------

# Every register bank with a shared enable gets an sg13g2_slgcp_1. Yosys can
# only tie the test enable, so it is tied low here and moved to scan_en below.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

set inferred_gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]
foreach gate [split [string trim $inferred_gates] "\n"] {
    if {$gate eq ""} continue
    set cell [lindex [split $gate /] end]
    connect -port $cell SCE \\scan_en
}
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# ---- Mapping ----------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
source [file dirname $::env(SYNTH_SCRIPT)]/abc_map.tcl
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(PORT_BUFFER_CELL)

# ---- Reports and netlist ----------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
