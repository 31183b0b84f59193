{
  "top": "haiphong_aoi",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/ahb_slave.sv",
    "rtl/ahb_bridge.sv",
    "rtl/csr_block.sv",
    "rtl/descriptor_table.sv",
    "rtl/tile_writer.sv",
    "rtl/tile_sequencer.sv",
    "rtl/visited_bitmap.sv",
    "rtl/seed_queue.sv",
    "rtl/claim_arbiter.sv",
    "rtl/grow_lane.sv",
    "rtl/moment_unit.sv",
    "rtl/region_dispatch.sv",
    "rtl/region_rescan.sv",
    "rtl/grow_engine.sv",
    "rtl/record_store.sv",
    "rtl/plane_solver_multiplier.sv",
    "rtl/plane_solver.sv",
    "rtl/refine_scanner.sv",
    "rtl/pad_test.sv",
    "rtl/refine_engine.sv",
    "rtl/verdict_out.sv",
    "rtl/haiphong_aoi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "haiphong_aoi_tb",
    "files": [
      "tb/haiphong_aoi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=11",
      "+test=pages",
      "+test=reset_core +seed=12",
      "+test=reset_host +seed=13",
      "+test=reset_sweep",
      "+test=reset_both +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=contention",
      "+test=stale",
      "+test=empty +verilator+rand+reset+0",
      "+test=spill",
      "+test=edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/haiphong_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
