// ----------------------------------------------------------------------------
// visited_bitmap.sv    Visited bitmap banks, clear and read merge
// ----------------------------------------------------------------------------

module visited_bitmap (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  half,

  output logic                  init_done,
  input  logic                  clear_start,
  input  logic                  clear_half,
  output logic                  clear_busy,

  input  logic [1:0]            write_a_valid,
  input  logic [1:0][6:0]       write_a_addr,
  input  logic [1:0][15:0]      write_a_mask,
  input  logic [1:0]            write_b_valid,
  input  logic [1:0][6:0]       write_b_addr,
  input  logic [1:0][15:0]      write_b_mask,

  input  logic [1:0]            read_valid,
  input  logic [1:0][6:0]       read_addr,
  output logic [1:0][15:0]      read_data,

  input  logic                  rf_en,
  input  logic [4:0]            rf_row2,
  input  logic [1:0]            rf_col,
  output logic [15:0]           rf_even,
  output logic [15:0]           rf_odd
);

  logic             clearing;
  logic             clear_all;
  logic             clear_target;
  logic [7:0]       clear_count;
  logic             init_pending;

  logic [1:0]       port_a_en;
  logic [1:0]       port_a_we;
  logic [1:0][7:0]  port_a_addr;
  logic [1:0][15:0] port_a_wdata;
  logic [1:0][15:0] port_a_bmask;
  logic [1:0]       port_b_en;
  logic [1:0]       port_b_we;
  logic [1:0][7:0]  port_b_addr;
  logic [1:0][15:0] port_b_wdata;
  logic [1:0][15:0] port_b_bmask;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][15:0] port_a_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][15:0] port_b_rdata;

  logic [1:0]       read_flight;
  logic [1:0][6:0]  read_flight_addr;
  logic [1:0][15:0] merge_mask;
  logic [1:0][15:0] merge_a;
  logic [1:0][15:0] merge_b;

  // ---------------------------------------------------------------------------
  // Clear sequencer
  // ---------------------------------------------------------------------------

  // Both halves are cleared after reset, one half on request. The clear owns
  // port a of both banks, so it may overlap refine reads of the other half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing     <= 1'b1;
      clear_all    <= 1'b1;
      clear_target <= 1'b0;
      clear_count  <= 8'd0;
      init_pending <= 1'b1;
    end else if (clearing) begin
      if (clear_all && clear_count == 8'd255) begin
        clearing     <= 1'b0;
        clear_all    <= 1'b0;
        init_pending <= 1'b0;
      end else if (!clear_all && clear_count == 8'd127) begin
        clearing <= 1'b0;
      end
      clear_count <= clear_count + 8'd1;
    end else if (clear_start) begin
      clearing     <= 1'b1;
      clear_all    <= 1'b0;
      clear_target <= clear_half;
      clear_count  <= 8'd0;
    end
  end

  assign init_done  = ~init_pending;
  assign clear_busy = clearing;

  // ---------------------------------------------------------------------------
  // Port multiplexers
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (clearing) begin
        port_a_en[bank]    = 1'b1;
        port_a_we[bank]    = 1'b1;
        port_a_addr[bank]  = clear_all ? clear_count : {clear_target, clear_count[6:0]};
        port_a_wdata[bank] = 16'h0000;
        port_a_bmask[bank] = 16'hffff;
      end else begin
        port_a_en[bank]    = write_a_valid[bank];
        port_a_we[bank]    = 1'b1;
        port_a_addr[bank]  = {half, write_a_addr[bank]};
        port_a_wdata[bank] = 16'hffff;
        port_a_bmask[bank] = write_a_mask[bank];
      end

      if (rf_en) begin
        port_b_en[bank]    = 1'b1;
        port_b_we[bank]    = 1'b0;
        port_b_addr[bank]  = {half, rf_row2, rf_col};
        port_b_wdata[bank] = 16'hffff;
        port_b_bmask[bank] = 16'h0000;
      end else if (read_valid[bank]) begin
        port_b_en[bank]    = 1'b1;
        port_b_we[bank]    = 1'b0;
        port_b_addr[bank]  = {half, read_addr[bank]};
        port_b_wdata[bank] = 16'hffff;
        port_b_bmask[bank] = 16'h0000;
      end else begin
        port_b_en[bank]    = write_b_valid[bank];
        port_b_we[bank]    = 1'b1;
        port_b_addr[bank]  = {half, write_b_addr[bank]};
        port_b_wdata[bank] = 16'hffff;
        port_b_bmask[bank] = write_b_mask[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  sram_2p_256x16 u_visit_even (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (port_a_en[0]),
    .a_we      (port_a_we[0]),
    .a_addr    (port_a_addr[0]),
    .a_wdata   (port_a_wdata[0]),
    .a_bmask   (port_a_bmask[0]),
    .a_rdata   (port_a_rdata[0]),
    .b_en      (port_b_en[0]),
    .b_we      (port_b_we[0]),
    .b_addr    (port_b_addr[0]),
    .b_wdata   (port_b_wdata[0]),
    .b_bmask   (port_b_bmask[0]),
    .b_rdata   (port_b_rdata[0])
  );

  sram_2p_256x16 u_visit_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (port_a_en[1]),
    .a_we      (port_a_we[1]),
    .a_addr    (port_a_addr[1]),
    .a_wdata   (port_a_wdata[1]),
    .a_bmask   (port_a_bmask[1]),
    .a_rdata   (port_a_rdata[1]),
    .b_en      (port_b_en[1]),
    .b_we      (port_b_we[1]),
    .b_addr    (port_b_addr[1]),
    .b_wdata   (port_b_wdata[1]),
    .b_bmask   (port_b_bmask[1]),
    .b_rdata   (port_b_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Read merge
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      merge_a[bank] = 16'h0000;
      merge_b[bank] = 16'h0000;
      if (read_flight[bank] && write_a_valid[bank] && write_a_addr[bank] == read_flight_addr[bank]) begin
        merge_a[bank] = write_a_mask[bank];
      end
      if (read_flight[bank] && write_b_valid[bank] && write_b_addr[bank] == read_flight_addr[bank]) begin
        merge_b[bank] = write_b_mask[bank];
      end
    end
  end

  // A grow read misses the claims written in the cycle after it was presented,
  // so those bits are added to the data as it leaves. Writes in the read's own
  // cycle never hit its word, because the port scheduler holds such reads back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight      <= 2'b00;
      read_flight_addr <= '0;
      merge_mask       <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        read_flight[bank]      <= read_valid[bank] & ~rf_en;
        read_flight_addr[bank] <= read_addr[bank];
        merge_mask[bank]       <= merge_a[bank] | merge_b[bank];
      end
    end
  end

  assign read_data[0] = port_b_rdata[0] | merge_mask[0];
  assign read_data[1] = port_b_rdata[1] | merge_mask[1];
  assign rf_even      = port_b_rdata[0];
  assign rf_odd       = port_b_rdata[1];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (port_a_en[bank] && port_b_en[bank] && (port_a_we[bank] || port_b_we[bank])) begin
          assert (port_a_addr[bank] != port_b_addr[bank])
            else $error("visited_bitmap: bank %0d ports collide on word %0h", bank, port_a_addr[bank]);
        end
      end
    end
  end

endmodule
