# ----------------------------------------------------------------------------
# bench.mk    Testbench runs outside the sign-off set
# ----------------------------------------------------------------------------

# Runs of the testbench that fail on the current RTL. Each stays listed here
# until its fix lands, and then moves to the bench plusargs of design.json,
# or into the run there that holds its kind of test (the thin case into the
# workload run). A run is its plusargs without the plus signs, joined by
# commas.
BENCH_MISSES ?= test=thin test=path test=budget

BENCH_WORK   = $(abspath build/bench)
BENCH_RTL    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: bench-cells bench-build bench-misses bench-internal

# The clock gate cell is modelled as its latch and AND gate; the kit's model
# takes its inputs through timing-check delays.
bench-cells:
	mkdir -p $(BENCH_WORK)
	printf '%s\n' \
	    'module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);' \
	    '  logic enable_latch;' \
	    '  always_latch if (!CLK) enable_latch = GATE | SCE;' \
	    '  assign GCLK = CLK & enable_latch;' \
	    'endmodule' > $(BENCH_WORK)/cells.sv

bench-build: bench-cells
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $(NUM_CORES) \
	    --Mdir $(BENCH_WORK)/obj --top-module haiphong_aoi_tb -o bench \
	    $(BENCH_WORK)/cells.sv $(SRAM_MODELS) $(BENCH_RTL) tb/haiphong_aoi_tb.sv > $(BENCH_WORK)/build.log 2>&1

# Every listed run is made, and the target fails if any of them fails.
bench-misses: bench-build
	@failed=0; \
	for run in $(BENCH_MISSES); do \
	    log=$(BENCH_WORK)/$$run.log; \
	    $(BENCH_WORK)/obj/bench $$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g') +period_ns=8.695 > $$log 2>&1; \
	    if tail -n 20 $$log | grep -q '^BENCH PASS'; then echo "PASS  $$run"; \
	    else echo "FAIL  $$run  ($$log)"; grep -m 5 '^ERROR' $$log; grep -E 'interval [0-9]+ clk cycles$$' $$log; \
	         failed=1; fi; \
	done; \
	exit $$failed

# ---- Internal checks ----------------------------------------------------------
# tests/internal_tb.sv wraps the testbench and watches the lane clock gates,
# the tile bank enables, internal handshakes and the probe's rectangles. It
# reaches inside the block, so it stays out of the sign-off bench.
INTERNAL_RUNS ?= test=workload test=edges test=reset_core,seed=12 test=spill

bench-internal: bench-cells
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $(NUM_CORES) \
	    --Mdir $(BENCH_WORK)/internal_obj --top-module internal_tb -o internal \
	    $(BENCH_WORK)/cells.sv $(SRAM_MODELS) $(BENCH_RTL) tb/haiphong_aoi_tb.sv tests/internal_tb.sv \
	    > $(BENCH_WORK)/internal_build.log 2>&1
	@failed=0; \
	for run in $(INTERNAL_RUNS); do \
	    log=$(BENCH_WORK)/internal.$$run.log; \
	    $(BENCH_WORK)/internal_obj/internal $$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g') +period_ns=8.695 > $$log 2>&1; \
	    if tail -n 20 $$log | grep -q '^BENCH PASS'; then echo "PASS  $$run"; \
	    else echo "FAIL  $$run  ($$log)"; grep -m 5 '^ERROR' $$log; failed=1; fi; \
	done; \
	exit $$failed
