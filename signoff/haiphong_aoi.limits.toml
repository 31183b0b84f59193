# ----------------------------------------------------------------------------
# haiphong_aoi.limits.toml    Specification limits of the haiphong_aoi block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 136000                     # planned cells, corrected to the trial synthesis at four lanes

# ---- Corners ----------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ---- Power and routing ------------------------------------------------------

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1, TopMetal2

# ---- Clocks -----------------------------------------------------------------
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.695             # 115 MHz core clock
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 16.666            # 60 MHz AHB clock, asynchronous to clk
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

# ---- Ports ------------------------------------------------------------------
# Each figure is the outside logic's share of its clock's period, in both
# directions of the interface.

[[timing.port]]
name      = "s_axis_*"             # height stream, north edge, clk
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "m_axis_*"             # verdict stream, east edge, clk
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "ahb_*"                # AHB-Lite slave, south edge, hclk
modes     = ["func"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ---- Outline ----------------------------------------------------------------
# Fixed at RTL freeze: 53% starting utilization of the frozen netlist at
# 1.3:1 gives 6,785,180 um2 of die. The bounds allow the rounding of the core
# to sites and rows and small netlist changes.

[[goal]]
figure = "die_area_um2"
min    = 6710000
max    = 6860000

# ---- Throughput -------------------------------------------------------------

[[goal]]
figure = "bench_tile_cycles"       # FIGURE tile_cycles from the workload run
max    = 3600
