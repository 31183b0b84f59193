// ----------------------------------------------------------------------------
// internal_tb.sv    Clock gate, enable and probe checks inside haiphong_aoi
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The top-level testbench drives the block as in its own runs, and this
// wrapper watches internal nets that no port shows. Failures go through the
// testbench's own fail(), so a run still ends in BENCH PASS or BENCH FAIL.
module internal_tb;

  localparam int LANES = 4;

  localparam logic [1:0] SEQ_IDLE = 2'd0;
  localparam logic [1:0] SEQ_GROW = 2'd1;

  haiphong_aoi_tb tb ();

  // ==========================================================================
  // Phase and tile in progress
  // ==========================================================================

  // A process woken by a clock edge reads the values of the cycle that the
  // edge ends, because the block's flops update later in the same time step.
  bit     in_grow;
  longint lane_edges  = 0;
  longint tile_reads  = 0;
  int     tiles_begun = 0;
  int     tile_now    = -1;

  assign in_grow = tb.dut.u_tile_sequencer.state == SEQ_GROW;

  always @(posedge tb.clk) begin
    if (tb.rst_n && tb.dut.u_tile_sequencer.tile_start) begin
      tile_now = tiles_begun;
      tiles_begun++;
      load_rectangles(tile_now);
    end
  end

  // ==========================================================================
  // Lane and moment unit clocks
  // ==========================================================================

  // Stopped in every cycle outside the grow phase
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    always @(posedge tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.gated_clock) begin
      if (tb.rst_n && !in_grow)
        tb.fail($sformatf("lane %0d clocked outside the grow phase", lane));
      lane_edges++;
    end

    always @(posedge tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.u_moment_unit.gated_clock) begin
      if (tb.rst_n && !in_grow)
        tb.fail($sformatf("moment unit %0d clocked outside the grow phase", lane));
    end
  end

  // ==========================================================================
  // Tile bank enables
  // ==========================================================================

  // A tile bank is read only while a tile is in progress. The input stream
  // writes the banks at any time.
  logic [3:0] tile_bank_read;

  assign tile_bank_read = {tb.dut.u_tile_writer.u_tile1_odd.macro_read,
                           tb.dut.u_tile_writer.u_tile1_even.macro_read,
                           tb.dut.u_tile_writer.u_tile0_odd.macro_read,
                           tb.dut.u_tile_writer.u_tile0_even.macro_read};

  always @(posedge tb.clk) begin
    if (tb.rst_n && tile_bank_read != 4'd0) begin
      tile_reads++;
      if (tb.dut.u_tile_sequencer.state == SEQ_IDLE)
        tb.fail($sformatf("tile banks 0b%04b read while no tile is in progress", tile_bank_read));
    end
  end

  // ==========================================================================
  // Handshakes inside the block
  // ==========================================================================

  // Grow and refine never ask the descriptor table in the same cycle, because
  // their phases do not overlap.
  always @(posedge tb.clk) begin
    if (tb.rst_n && tb.dut.u_descriptor_table.grow_req && tb.dut.u_descriptor_table.refine_req)
      tb.fail("grow and refine descriptor requests in one cycle");
  end

  // The seed queue holds entries only in the grow phase
  always @(posedge tb.clk) begin
    if (tb.rst_n && tb.dut.u_grow_engine.queue_not_empty && !tb.dut.u_grow_engine.grow_active)
      tb.fail("seed queue not empty outside the grow phase");
  end

  // A flush keeps its slot on the port until the record store has taken it
  always @(posedge tb.clk) begin
    if (tb.rst_n && tb.dut.u_refine_engine.u_record_store.busy)
      if (!tb.dut.u_refine_engine.u_record_store.fl_valid
          || tb.dut.u_refine_engine.u_record_store.fl_slot != tb.dut.u_refine_engine.u_record_store.slot)
        tb.fail($sformatf("flush of slot %0d changed its port to valid %0b slot %0d while busy",
                          tb.dut.u_refine_engine.u_record_store.slot,
                          tb.dut.u_refine_engine.u_record_store.fl_valid,
                          tb.dut.u_refine_engine.u_record_store.fl_slot));
  end

  // ==========================================================================
  // Moment unit flush
  // ==========================================================================

  // A flush waits either with stage 3 empty (drain) or with a pixel of the
  // next region held in stage 3. The sums take stage 3 only when neither
  // holds, so they would not change if their update ignored the pending
  // flush. Both kinds are counted, and a tile end with either count still at
  // zero fails.
  longint flush_drain_edges  = 0;
  longint flush_region_edges = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_moment_flush
    always @(posedge tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.u_moment_unit.gated_clock) begin
      if (tb.rst_n && tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.u_moment_unit.flush_pending) begin
        if (!tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.u_moment_unit.stage3_valid)
          flush_drain_edges++;
        else if (tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.u_moment_unit.region_change)
          flush_region_edges++;
        else
          tb.fail($sformatf("moment unit %0d: stage 3 slot %0d with sums valid %0b slot %0d while a flush waits",
                            lane, tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.u_moment_unit.stage3_slot,
                            tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.u_moment_unit.sums_valid,
                            tb.dut.u_grow_engine.g_lane[lane].u_grow_lane.u_moment_unit.sums_slot));
      end
    end
  end

  // ==========================================================================
  // Scanned rectangles
  // ==========================================================================

  // The probe writes each region's rectangle to record word 4, and rect.hex
  // of the case holds the smallest one that the model's pixels allow. Tiles
  // are counted from the run's start, so the check is made only in runs that
  // take their tiles in case order without a core reset.
  logic [31:0] rectangles [0:63];
  int          rectangles_seen = 0;
  bit          rectangle_check = 1'b0;

  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    rectangle_check = name == "workload" || name == "edges";
  end

  function automatic void load_rectangles(input int tile);
    string       path;
    int          handle;
    logic [31:0] words [0:64*32-1];
    if (!rectangle_check)
      return;
    path   = {tb.case_root, "/", tb.tile_case[tile], "/rect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      tb.fail({"missing case file ", path});
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 64 * 32; i++)
      words[i] = 'x;
    $readmemh(path, words);
    for (int slot = 0; slot < 64; slot++)
      rectangles[slot] = words[tb.tile_number[tile] * 64 + slot];
    rectangles_seen = 0;
  endfunction

  always @(posedge tb.clk) begin
    logic [5:0]  slot;
    logic [31:0] expected;
    logic [20:0] written;
    string       written_empty;
    string       expected_empty;
    if (tb.rst_n && rectangle_check && tb.dut.u_refine_engine.u_record_store.hi_write
        && tb.dut.u_refine_engine.u_record_store.hi_write_addr[2:0] == 3'd4) begin
      slot     = tb.dut.u_refine_engine.u_record_store.hi_write_addr[8:3];
      expected = rectangles[slot];
      written  = tb.dut.u_refine_engine.u_record_store.hi_write_data[20:0];
      rectangles_seen++;
      written_empty  = written[20] ? " empty" : "";
      expected_empty = expected[30] ? " empty" : "";
      if (tile_now < 0 || $isunknown(expected) || !expected[31])
        tb.fail($sformatf("rectangle of slot %0d written with no region to expect", slot));
      else if (expected[30] ? !written[20] : written !== expected[20:0])
        tb.fail($sformatf("tile %0d (%s) slot %0d rectangle rows %0d to %0d words %0d to %0d%s, expected rows %0d to %0d words %0d to %0d%s",
                          tile_now, tb.tile_label(tile_now), slot, written[19:14], written[13:8], written[7:4],
                          written[3:0], written_empty, expected[19:14], expected[13:8], expected[7:4],
                          expected[3:0], expected_empty));
    end
  end

  // ==========================================================================
  // Rescan windows
  // ==========================================================================

  // A rescanned window has x0 <= x1, since only a region that grew can drop
  // a spill. The rescan's mask for the right neighbor of pixel 63 rests on
  // it: that pixel's word wraps to word 0 only when the window ends there.
  localparam logic [3:0] RESCAN_READ = 4'd3;

  int rescan_reads = 0;

  always @(posedge tb.clk) begin
    if (tb.rst_n && tb.dut.u_grow_engine.u_region_rescan.state == RESCAN_READ) begin
      rescan_reads++;
      if (tb.dut.u_grow_engine.u_region_rescan.window_x0 > tb.dut.u_grow_engine.u_region_rescan.window_x1
          || tb.dut.u_grow_engine.u_region_rescan.window_y0 > tb.dut.u_grow_engine.u_region_rescan.window_y1)
        tb.fail($sformatf("rescan of slot %0d reads a window from (%0d, %0d) to (%0d, %0d)",
                          tb.dut.u_grow_engine.u_region_rescan.slot,
                          tb.dut.u_grow_engine.u_region_rescan.window_x0, tb.dut.u_grow_engine.u_region_rescan.window_y0,
                          tb.dut.u_grow_engine.u_region_rescan.window_x1, tb.dut.u_grow_engine.u_region_rescan.window_y1));
    end
  end

  final
    $display("rescan word reads %0d", rescan_reads);

  // ==========================================================================
  // Checks that saw nothing
  // ==========================================================================

  // Every finished tile must have clocked the lanes and read its tile banks,
  // else the nets watched here are not the block's.
  always @(posedge tb.clk) begin
    if (tb.rst_n && tb.dut.u_tile_sequencer.page_release) begin
      if (lane_edges == 0 || tile_reads == 0)
        tb.fail($sformatf("tile finished with %0d lane clock edges and %0d tile bank reads", lane_edges, tile_reads));
      if (flush_drain_edges == 0 || flush_region_edges == 0)
        tb.fail($sformatf("tile finished with %0d drain and %0d region-change flush edges since the run began",
                          flush_drain_edges, flush_region_edges));
      if (rectangle_check && rectangles_seen != 3 * tb.tile_components(tile_now))
        tb.fail($sformatf("tile %0d finished with %0d rectangles written for %0d regions", tile_now, rectangles_seen,
                          3 * tb.tile_components(tile_now)));
      lane_edges = 0;
      tile_reads = 0;
    end
  end

endmodule
