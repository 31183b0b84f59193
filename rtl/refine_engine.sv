// ----------------------------------------------------------------------------
// refine_engine.sv    Records, plane passes and pad test of a tile
// ----------------------------------------------------------------------------

module refine_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         tile_start,
  input  logic         start,
  input  logic [4:0]   comp_count,
  input  logic [11:0]  resid_t1,
  input  logic [11:0]  resid_t2,
  output logic         done,
  output logic         tile_free,

  output logic         rd_req,
  output logic [6:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_rvalid,
  input  logic [31:0]  rd_rdata,

  output logic         tile_even_en,
  output logic [8:0]   tile_even_addr,
  input  logic [63:0]  tile_even_rdata,
  output logic         tile_odd_en,
  output logic [8:0]   tile_odd_addr,
  input  logic [63:0]  tile_odd_rdata,

  output logic         rf_bm_en,
  output logic [4:0]   rf_bm_row2,
  output logic [1:0]   rf_bm_col,
  input  logic [15:0]  rf_bm_even,
  input  logic [15:0]  rf_bm_odd,

  input  logic         fl_valid,
  input  logic [5:0]   fl_slot,
  input  logic [244:0] fl_sums,
  input  logic [12:0]  fl_count,
  output logic         fl_ready,

  output logic         v_valid,
  output logic [31:0]  v_data,
  output logic         v_last,
  input  logic         v_ready
);

  logic         flush_busy;
  logic         start_pending;
  logic         phase_start;
  logic [4:0]   count;

  logic         lo_read;
  logic [8:0]   lo_addr;
  logic [31:0]  lo_data;
  logic [31:0]  lo_data_upper;
  logic         hi_read;
  logic [8:0]   hi_addr;
  logic [31:0]  hi_data;
  logic         hi_write;
  logic [8:0]   hi_write_addr;
  logic [31:0]  hi_write_data;

  logic         scan_desc_req;
  logic [6:0]   scan_desc_addr;
  logic         scan_desc_gnt;
  logic         scan_desc_rvalid;
  logic         pad_desc_req;
  logic [6:0]   pad_desc_addr;
  logic         pad_desc_gnt;
  logic         pad_desc_rvalid;
  logic [1:0]   desc_owner_scan;

  logic         scan_hi_req;
  logic [8:0]   scan_hi_addr;
  logic         scan_hi_gnt;
  logic         pad_hi_req;
  logic [8:0]   pad_hi_addr;
  logic         pad_hi_gnt;

  logic         solve_valid;
  logic         solve_ready;
  logic [5:0]   solve_slot;
  logic [1:0]   solve_pass;
  logic [244:0] solve_sums;
  logic [15:0]  solve_prev_a;
  logic [23:0]  solve_prev_b;
  logic [23:0]  solve_prev_c;
  logic [2:0]   solve_prev_flags;
  logic         result_valid;
  logic         result_ready;
  logic [5:0]   result_slot;
  logic [15:0]  result_a;
  logic [23:0]  result_b;
  logic [23:0]  result_c;
  logic [2:0]   result_flags;

  logic [5:0]   planes_done;

  // ==========================================================================
  // Phase start: the last grow flush must be written first
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      phase_start   <= 1'b0;
      count         <= '0;
    end else begin
      phase_start <= start_pending & ~flush_busy;
      if (start) begin
        start_pending <= 1'b1;
        count         <= comp_count;
      end else if (start_pending & ~flush_busy) begin
        start_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Shared read ports, scanner first
  // ==========================================================================

  assign rd_req        = scan_desc_req | pad_desc_req;
  assign rd_addr       = scan_desc_req ? scan_desc_addr : pad_desc_addr;
  assign scan_desc_gnt = rd_gnt & scan_desc_req;
  assign pad_desc_gnt  = rd_gnt & ~scan_desc_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_owner_scan <= '0;
    end else begin
      desc_owner_scan <= {desc_owner_scan[0], scan_desc_gnt};
    end
  end

  assign scan_desc_rvalid = rd_rvalid & desc_owner_scan[1];
  assign pad_desc_rvalid  = rd_rvalid & ~desc_owner_scan[1];

  assign hi_read     = scan_hi_req | pad_hi_req;
  assign hi_addr     = scan_hi_req ? scan_hi_addr : pad_hi_addr;
  assign scan_hi_gnt = scan_hi_req;
  assign pad_hi_gnt  = pad_hi_req & ~scan_hi_req;

  // ==========================================================================
  // Units
  // ==========================================================================

  record_store u_record_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .tile_start    (tile_start),
    .fl_valid      (fl_valid),
    .fl_slot       (fl_slot),
    .fl_sums       (fl_sums),
    .fl_count      (fl_count),
    .fl_ready      (fl_ready),
    .flush_busy    (flush_busy),
    .lo_read       (lo_read),
    .lo_addr       (lo_addr),
    .lo_data       (lo_data),
    .lo_data_upper (lo_data_upper),
    .hi_read       (hi_read),
    .hi_addr       (hi_addr),
    .hi_data       (hi_data),
    .hi_write      (hi_write),
    .hi_write_addr (hi_write_addr),
    .hi_write_data (hi_write_data)
  );

  refine_scanner u_refine_scanner (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_sync_n       (rst_sync_n),
    .start            (phase_start),
    .comp_count       (count),
    .resid_t1         (resid_t1),
    .resid_t2         (resid_t2),
    .planes_done      (planes_done),
    .scans_done       (tile_free),
    .lo_read          (lo_read),
    .lo_addr          (lo_addr),
    .lo_data          (lo_data),
    .lo_data_upper    (lo_data_upper),
    .hi_req           (scan_hi_req),
    .hi_addr          (scan_hi_addr),
    .hi_gnt           (scan_hi_gnt),
    .hi_data          (hi_data),
    .hi_write         (hi_write),
    .hi_write_addr    (hi_write_addr),
    .hi_write_data    (hi_write_data),
    .desc_req         (scan_desc_req),
    .desc_addr        (scan_desc_addr),
    .desc_gnt         (scan_desc_gnt),
    .desc_rvalid      (scan_desc_rvalid),
    .desc_rdata       (rd_rdata),
    .tile_even_en     (tile_even_en),
    .tile_even_addr   (tile_even_addr),
    .tile_even_rdata  (tile_even_rdata),
    .tile_odd_en      (tile_odd_en),
    .tile_odd_addr    (tile_odd_addr),
    .tile_odd_rdata   (tile_odd_rdata),
    .rf_bm_en         (rf_bm_en),
    .rf_bm_row2       (rf_bm_row2),
    .rf_bm_col        (rf_bm_col),
    .rf_bm_even       (rf_bm_even),
    .rf_bm_odd        (rf_bm_odd),
    .solve_valid      (solve_valid),
    .solve_ready      (solve_ready),
    .solve_slot       (solve_slot),
    .solve_pass       (solve_pass),
    .solve_sums       (solve_sums),
    .solve_prev_a     (solve_prev_a),
    .solve_prev_b     (solve_prev_b),
    .solve_prev_c     (solve_prev_c),
    .solve_prev_flags (solve_prev_flags),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_slot      (result_slot),
    .result_a         (result_a),
    .result_b         (result_b),
    .result_c         (result_c),
    .result_flags     (result_flags)
  );

  plane_solver u_plane_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (solve_valid),
    .in_ready      (solve_ready),
    .in_slot       (solve_slot),
    .in_pass       (solve_pass),
    .in_sums       (solve_sums),
    .in_prev_a     (solve_prev_a),
    .in_prev_b     (solve_prev_b),
    .in_prev_c     (solve_prev_c),
    .in_prev_flags (solve_prev_flags),
    .out_valid     (result_valid),
    .out_ready     (result_ready),
    .out_slot      (result_slot),
    .out_a         (result_a),
    .out_b         (result_b),
    .out_c         (result_c),
    .out_flags     (result_flags)
  );

  pad_test u_pad_test (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_sync_n  (rst_sync_n),
    .start       (phase_start),
    .comp_count  (count),
    .planes_done (planes_done),
    .desc_req    (pad_desc_req),
    .desc_addr   (pad_desc_addr),
    .desc_gnt    (pad_desc_gnt),
    .desc_rvalid (pad_desc_rvalid),
    .desc_rdata  (rd_rdata),
    .hi_req      (pad_hi_req),
    .hi_addr     (pad_hi_addr),
    .hi_gnt      (pad_hi_gnt),
    .hi_data     (hi_data),
    .v_valid     (v_valid),
    .v_data      (v_data),
    .v_last      (v_last),
    .v_ready     (v_ready),
    .done        (done)
  );

endmodule
