// ----------------------------------------------------------------------------
// haiphong_aoi.sv    Component height and tombstone classifier top
// ----------------------------------------------------------------------------

module haiphong_aoi #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Height stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // Verdict stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic         core_rst_n;
  logic         core_sync_rst_n;
  logic         host_rst_n;

  logic         cmd_valid;
  logic         cmd_write;
  logic [9:0]   cmd_addr;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;
  logic         bus_valid;
  logic         bus_write;
  logic [9:0]   bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_done;
  logic         bus_error;
  logic [31:0]  bus_rdata;

  logic         host_req;
  logic         host_write;
  logic [7:0]   host_addr;
  logic [31:0]  host_wdata;
  logic         host_gnt;
  logic         host_rvalid;
  logic [31:0]  host_rdata;

  logic         ctrl_enable;
  logic [11:0]  resid_t1;
  logic [11:0]  resid_t2;
  logic [1:0]   page_pending;
  logic [4:0]   page0_count;
  logic [4:0]   page1_count;
  logic [1:0]   buffer_full;
  logic         error_tuser;
  logic         error_tlast;

  logic         tile_start;
  logic         active_page;
  logic         active_buffer;
  logic [4:0]   comp_count;
  logic         half;
  logic         tile_busy;
  logic         refine_phase;
  logic         buffer_release;
  logic         page_release;
  logic         grow_start;
  logic         grow_done;
  logic         init_done;
  logic         clear_start;
  logic         clear_half;
  logic         clear_busy;
  logic         refine_start;
  logic         refine_done;
  logic         tile_free;
  logic         last_accepted;
  logic [12:0]  stat_pixels;
  logic [15:0]  stat_spills;
  logic [23:0]  tiles;
  logic [23:0]  tile_cycles;
  logic [23:0]  grow_cycles;
  logic [12:0]  pixels;
  logic [15:0]  spills;

  logic         grow_dt_req;
  logic [6:0]   grow_dt_addr;
  logic         grow_dt_gnt;
  logic         grow_dt_rvalid;
  logic [31:0]  grow_dt_rdata;
  logic         refine_dt_req;
  logic [6:0]   refine_dt_addr;
  logic         refine_dt_gnt;
  logic         refine_dt_rvalid;
  logic [31:0]  refine_dt_rdata;

  logic         tile_even_en;
  logic [8:0]   tile_even_addr;
  logic [63:0]  tile_even_rdata;
  logic         tile_odd_en;
  logic [8:0]   tile_odd_addr;
  logic [63:0]  tile_odd_rdata;
  logic         grow_tile_even_en;
  logic [8:0]   grow_tile_even_addr;
  logic         grow_tile_odd_en;
  logic [8:0]   grow_tile_odd_addr;
  logic         refine_tile_even_en;
  logic [8:0]   refine_tile_even_addr;
  logic         refine_tile_odd_en;
  logic [8:0]   refine_tile_odd_addr;

  logic         rf_bm_en;
  logic [4:0]   rf_bm_row2;
  logic [1:0]   rf_bm_col;
  logic [15:0]  rf_bm_even;
  logic [15:0]  rf_bm_odd;

  logic         fl_valid;
  logic [5:0]   fl_slot;
  logic [244:0] fl_sums;
  logic [12:0]  fl_count;
  logic         fl_ready;

  logic         v_valid;
  logic [31:0]  v_data;
  logic         v_last;
  logic         v_ready;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The flops that drive the descriptor macro's inputs take core_rst_n
  // sampled by two clk flops, so rst_n moves those inputs only after a clk
  // edge. They are the registers, the descriptor table, the tile sequencer
  // and the table requests of the grow and refine engines, and they enter
  // and leave reset two clk edges after the rest of the domain.
  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_sync_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  reset_sync u_host_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

  // --------------------------------------------------------------------------
  // Host interface
  // --------------------------------------------------------------------------

  ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (host_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .rsp_valid    (rsp_valid),
    .rsp_error    (rsp_error),
    .rsp_rdata    (rsp_rdata)
  );

  ahb_bridge u_ahb_bridge (
    .hclk      (hclk),
    .hresetn   (host_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (ahb_wdata),
    .rsp_valid (rsp_valid),
    .rsp_error (rsp_error),
    .rsp_rdata (rsp_rdata),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_done  (bus_done),
    .bus_error (bus_error),
    .bus_rdata (bus_rdata)
  );

  csr_block u_csr (
    .clk                (clk),
    .rst_n              (core_sync_rst_n),
    .rst_async_n        (core_rst_n),
    .bus_valid          (bus_valid),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_error          (bus_error),
    .bus_rdata          (bus_rdata),
    .host_req           (host_req),
    .host_write         (host_write),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_gnt           (host_gnt),
    .host_rvalid        (host_rvalid),
    .host_rdata         (host_rdata),
    .ctrl_enable        (ctrl_enable),
    .resid_t1           (resid_t1),
    .resid_t2           (resid_t2),
    .page_pending       (page_pending),
    .page0_count        (page0_count),
    .page1_count        (page1_count),
    .page_take          (tile_start),
    .page_take_index    (active_page),
    .page_release       (page_release),
    .page_release_index (active_page),
    .tile_busy          (tile_busy),
    .init_done          (init_done),
    .buffer_full        (buffer_full),
    .error_tuser        (error_tuser),
    .error_tlast        (error_tlast),
    .tiles              (tiles),
    .tile_cycles        (tile_cycles),
    .grow_cycles        (grow_cycles),
    .pixels             (pixels),
    .spills             (spills)
  );

  descriptor_table u_descriptor_table (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .rst_async_n   (core_rst_n),
    .test_mode     (test_mode),
    .active_page   (active_page),
    .grow_req      (grow_dt_req),
    .grow_addr     (grow_dt_addr),
    .grow_gnt      (grow_dt_gnt),
    .grow_rvalid   (grow_dt_rvalid),
    .grow_rdata    (grow_dt_rdata),
    .refine_req    (refine_dt_req),
    .refine_addr   (refine_dt_addr),
    .refine_gnt    (refine_dt_gnt),
    .refine_rvalid (refine_dt_rvalid),
    .refine_rdata  (refine_dt_rdata),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_gnt      (host_gnt),
    .host_rvalid   (host_rvalid),
    .host_rdata    (host_rdata)
  );

  // --------------------------------------------------------------------------
  // Tile input and sequencing
  // --------------------------------------------------------------------------

  tile_writer u_tile_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .buffer_full    (buffer_full),
    .active_buffer  (active_buffer),
    .buffer_release (buffer_release),
    .even_en        (tile_even_en),
    .even_addr      (tile_even_addr),
    .even_rdata     (tile_even_rdata),
    .odd_en         (tile_odd_en),
    .odd_addr       (tile_odd_addr),
    .odd_rdata      (tile_odd_rdata),
    .error_tuser    (error_tuser),
    .error_tlast    (error_tlast)
  );

  tile_sequencer u_tile_sequencer (
    .clk            (clk),
    .rst_n          (core_sync_rst_n),
    .enable         (ctrl_enable),
    .init_done      (init_done),
    .buffer_full    (buffer_full),
    .page_pending   (page_pending),
    .page0_count    (page0_count),
    .page1_count    (page1_count),
    .tile_start     (tile_start),
    .active_page    (active_page),
    .active_buffer  (active_buffer),
    .comp_count     (comp_count),
    .half           (half),
    .tile_busy      (tile_busy),
    .refine_phase   (refine_phase),
    .buffer_release (buffer_release),
    .page_release   (page_release),
    .grow_start     (grow_start),
    .grow_done      (grow_done),
    .clear_start    (clear_start),
    .clear_half     (clear_half),
    .clear_busy     (clear_busy),
    .stat_pixels    (stat_pixels),
    .stat_spills    (stat_spills),
    .refine_start   (refine_start),
    .refine_done    (refine_done),
    .tile_free      (tile_free),
    .last_accepted  (last_accepted),
    .tiles          (tiles),
    .tile_cycles    (tile_cycles),
    .grow_cycles    (grow_cycles),
    .pixels         (pixels),
    .spills         (spills)
  );

  // Tile read port by phase
  assign tile_even_en   = refine_phase ? refine_tile_even_en : grow_tile_even_en;
  assign tile_even_addr = refine_phase ? refine_tile_even_addr : grow_tile_even_addr;
  assign tile_odd_en    = refine_phase ? refine_tile_odd_en : grow_tile_odd_en;
  assign tile_odd_addr  = refine_phase ? refine_tile_odd_addr : grow_tile_odd_addr;

  // --------------------------------------------------------------------------
  // Grow, refine and verdicts
  // --------------------------------------------------------------------------

  grow_engine #(
    .LANES (LANES)
  ) u_grow_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_sync_n      (core_sync_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .start           (grow_start),
    .comp_count      (comp_count),
    .half            (half),
    .done            (grow_done),
    .init_done       (init_done),
    .clear_start     (clear_start),
    .clear_half      (clear_half),
    .clear_busy      (clear_busy),
    .dt_req          (grow_dt_req),
    .dt_addr         (grow_dt_addr),
    .dt_gnt          (grow_dt_gnt),
    .dt_rvalid       (grow_dt_rvalid),
    .dt_rdata        (grow_dt_rdata),
    .tile_even_en    (grow_tile_even_en),
    .tile_even_addr  (grow_tile_even_addr),
    .tile_even_rdata (tile_even_rdata),
    .tile_odd_en     (grow_tile_odd_en),
    .tile_odd_addr   (grow_tile_odd_addr),
    .tile_odd_rdata  (tile_odd_rdata),
    .rf_bm_en        (rf_bm_en),
    .rf_bm_row2      (rf_bm_row2),
    .rf_bm_col       (rf_bm_col),
    .rf_bm_even      (rf_bm_even),
    .rf_bm_odd       (rf_bm_odd),
    .fl_valid        (fl_valid),
    .fl_slot         (fl_slot),
    .fl_sums         (fl_sums),
    .fl_count        (fl_count),
    .fl_ready        (fl_ready),
    .stat_pixels     (stat_pixels),
    .stat_spills     (stat_spills)
  );

  refine_engine u_refine_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_sync_n      (core_sync_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tile_start      (tile_start),
    .start           (refine_start),
    .comp_count      (comp_count),
    .resid_t1        (resid_t1),
    .resid_t2        (resid_t2),
    .done            (refine_done),
    .tile_free       (tile_free),
    .rd_req          (refine_dt_req),
    .rd_addr         (refine_dt_addr),
    .rd_gnt          (refine_dt_gnt),
    .rd_rvalid       (refine_dt_rvalid),
    .rd_rdata        (refine_dt_rdata),
    .tile_even_en    (refine_tile_even_en),
    .tile_even_addr  (refine_tile_even_addr),
    .tile_even_rdata (tile_even_rdata),
    .tile_odd_en     (refine_tile_odd_en),
    .tile_odd_addr   (refine_tile_odd_addr),
    .tile_odd_rdata  (tile_odd_rdata),
    .rf_bm_en        (rf_bm_en),
    .rf_bm_row2      (rf_bm_row2),
    .rf_bm_col       (rf_bm_col),
    .rf_bm_even      (rf_bm_even),
    .rf_bm_odd       (rf_bm_odd),
    .fl_valid        (fl_valid),
    .fl_slot         (fl_slot),
    .fl_sums         (fl_sums),
    .fl_count        (fl_count),
    .fl_ready        (fl_ready),
    .v_valid         (v_valid),
    .v_data          (v_data),
    .v_last          (v_last),
    .v_ready         (v_ready)
  );

  verdict_out u_verdict_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .v_valid       (v_valid),
    .v_data        (v_data),
    .v_last        (v_last),
    .v_ready       (v_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .last_accepted (last_accepted)
  );

endmodule
