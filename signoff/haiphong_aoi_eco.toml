# ----------------------------------------------------------------------------
# haiphong_aoi_eco.toml    Sign-off configuration of the late-release ECO
# ----------------------------------------------------------------------------

include = "signoff/haiphong_aoi.limits.toml"
design  = "design.json"
patience = 4

# The ECO database by default. -D variant=mend points the layout at the
# frozen final database, and -D variant=eco_N at the ECO's round N, which
# make eco uses to extract them under the late release (--only parasitics)
# before a round repairs on them.
[vars]
variant = "eco"

# The ECO changes no function, so the frozen flow's synthesized netlist
# stays the reference of the logic checks.
[files]
synth = "build/flow/results/ihp-sg13g2/haiphong_aoi/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/haiphong_aoi/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/haiphong_aoi/$variant/6_final.gds"

# ---- Late release -------------------------------------------------------------
# Every corner extracts with the release's rules, which make eco-rules
# derives from the kit's (Metal1 to Metal5 capacitance x 1.12, TopMetal1 and
# TopMetal2 x 1.06). The file keeps the kit's name, because sign-off scales
# the kit's nominal rules by name to its slow and fast RC.

[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/late_release/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/late_release/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/late_release/IHP_rcx_patterns.rules"

# ---- Frozen database ----------------------------------------------------------
# The ECO starts from the frozen final database and may resize, add and
# remove buffers, clone gates and swap like pins, so placement, clock tree
# and wires are not held. Outline, pins, pin order and ports stay, and the
# logic is the frozen netlist's. Macros are held by make eco-check.

[frozen]
start  = "build/flow/results/ihp-sg13g2/haiphong_aoi/mend/6_final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "logic"]
reason = "late kit release: banned cells replaced, then slew, load, setup and hold repaired under the raised wire capacitance"

# ---- ECO goals ----------------------------------------------------------------
# At most 8% of the frozen database's standard cells change. Sign-off counts
# a cell that is both resized and moved twice, so this share is at least the
# one of make eco-check, which counts each changed cell once.

[[goal]]
figure = "eco_changed_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 8

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Ports ------------------------------------------------------------------
# Budgets of the ports that the specification leaves to the implementation:
# a quarter of the clock period outside the block for the scan ports in
# functional mode and for every port in shift mode.

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name       = "*"
modes      = ["func"]
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_2"
load_ff    = 20

# ---- Decks ------------------------------------------------------------------
# The kit's extra DRC rules are left out, as a release run leaves them out
# for a block of over 10,000 cells; sign-off prints this on every run. On
# R12 the extra decks extra1, extra2, extra4 and extra5 ended with no
# violation, and extra0 and extra3 had not ended after 2 h 15 min and 50 min
# at one thread each when that session's results were written.

[decks]
extra_rules = false

# ---- Macros -----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace every flop in the floorplan step and are stitched by location into 32 chains after global placement"

# ---- Crossings --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request_toggle", "u_ahb_bridge.acknowledge_toggle"]
reason = "bridge request and acknowledge toggles, each into a sync_2ff of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.core_active", "u_ahb_bridge.host_active"]
reason = "in-reset level of each domain, into a sync_2ff of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.request_write", "u_ahb_bridge.request_addr", "u_ahb_bridge.request_wdata",
          "u_ahb_bridge.response_error", "u_ahb_bridge.response_rdata"]
reason = "request and response fields held stable while their toggle passes a sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asserted asynchronously, released through reset_sync of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test mode takes each reset port past reset_sync to its domain, and the tester holds it inactive while shifting"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held low in functional mode and high in shift mode"

# ---- Coverage ---------------------------------------------------------------

[[coverage.exclude]]
module = "pad_test"
text   = ["if (comp_count == 5'd0) begin"]
reason = "COMMIT rejects a count of 0 with ERROR, so a tile always starts with 1 to 16 components"

[[coverage.exclude]]
module = "pad_test"
text   = ["default: begin"]
reason = "the state case: state_t has seven codes and no input leads the state register to the eighth (the two other items of this text, the field selects of the descriptor and record reads, are reached)"

[[coverage.exclude]]
module = "reset_sync"
text   = ["assign rst_n_out = test_mode ? rst_n_in : stable;"]
reason = "test_mode is 1 only in shift mode, where scan drives the reset pin; the functional testbench holds it at 0"

# ---- Structure --------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "bits 14 and 15 of the verdict word are specified as 0 (interface specification, verdict word): a region always grows whole, so bit 14 no longer marks one that did not"

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and needs only ahb_trans[1] to tell a transfer from IDLE and BUSY"
