# ----------------------------------------------------------------------------
# haiphong_aoi.toml    Sign-off configuration of the haiphong_aoi block
# ----------------------------------------------------------------------------

include = "signoff/haiphong_aoi.limits.toml"
design  = "design.json"

# At about 165,000 placed cells the layout and gate-level checks outlast the
# tools' default time-outs, which this multiplies.
patience = 4

# The final database by default; -D database=3_place judges the logic checks
# on an earlier stage while the layout is not finished. -D variant=postroute
# judges the layout after the post-route repair (mk/post_route.mk), the
# frozen final database, which keeps its databases in a flow variant of its
# own beside the base flow's.
[vars]
database = "6_final"
variant  = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/haiphong_aoi/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/haiphong_aoi/$variant/$database.odb"
gds   = "build/flow/results/ihp-sg13g2/haiphong_aoi/$variant/6_final.gds"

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
