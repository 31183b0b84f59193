// ----------------------------------------------------------------------------
// tile_writer.sv    Height stream input and double tile buffer
// ----------------------------------------------------------------------------

module tile_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Height stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // Buffer state
  output logic [1:0]  buffer_full,
  input  logic        active_buffer,
  input  logic        buffer_release,

  // Read port of the active tile
  input  logic        even_en,
  input  logic [8:0]  even_addr,
  output logic [63:0] even_rdata,
  input  logic        odd_en,
  input  logic [8:0]  odd_addr,
  output logic [63:0] odd_rdata,

  // Framing events
  output logic        error_tuser,
  output logic        error_tlast
);

  logic        beat_accept;
  logic [9:0]  beat_count;
  logic        beat_count_last;
  logic [9:0]  beat_index;
  logic [9:0]  beat_count_next;
  logic        tile_complete;
  logic        fill_buffer;
  logic        fill_buffer_next;
  logic [1:0]  full_next;

  logic        write_valid;
  logic        write_buffer;
  logic        write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  logic        tile0_even_en;
  logic        tile0_even_we;
  logic [8:0]  tile0_even_addr;
  logic [63:0] tile0_even_rdata;
  logic        tile0_odd_en;
  logic        tile0_odd_we;
  logic [8:0]  tile0_odd_addr;
  logic [63:0] tile0_odd_rdata;
  logic        tile1_even_en;
  logic        tile1_even_we;
  logic [8:0]  tile1_even_addr;
  logic [63:0] tile1_even_rdata;
  logic        tile1_odd_en;
  logic        tile1_odd_we;
  logic [8:0]  tile1_odd_addr;
  logic [63:0] tile1_odd_rdata;

  // --------------------------------------------------------------------------
  // Framing by count
  // --------------------------------------------------------------------------

  // tuser restarts the tile at the beat that carries it
  assign beat_accept     = s_axis_tvalid & s_axis_tready;
  assign beat_index      = s_axis_tuser ? 10'd0 : beat_count;
  assign beat_count_next = beat_index + 10'd1;
  assign tile_complete   = beat_accept & ~s_axis_tuser & beat_count_last;

  always_comb begin
    full_next        = buffer_full;
    fill_buffer_next = fill_buffer;
    if (buffer_release) begin
      full_next[active_buffer] = 1'b0;
    end
    if (tile_complete) begin
      full_next[fill_buffer] = 1'b1;
      fill_buffer_next       = ~fill_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count      <= '0;
      beat_count_last <= 1'b0;
      fill_buffer     <= 1'b0;
      buffer_full     <= '0;
      s_axis_tready   <= 1'b0;
      error_tuser     <= 1'b0;
      error_tlast     <= 1'b0;
    end else begin
      if (beat_accept) begin
        beat_count      <= beat_count_next;
        beat_count_last <= beat_count_next == 10'd1023;
      end
      fill_buffer   <= fill_buffer_next;
      buffer_full   <= full_next;
      s_axis_tready <= ~full_next[fill_buffer_next];
      error_tuser   <= beat_accept & s_axis_tuser & (beat_count != 10'd0);
      error_tlast   <= beat_accept & s_axis_tlast & ~(~s_axis_tuser & beat_count_last);
    end
  end

  // Write request, one cycle after the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_buffer <= 1'b0;
      write_bank   <= 1'b0;
      write_addr   <= '0;
    end else begin
      write_valid <= beat_accept;
      if (beat_accept) begin
        write_buffer <= fill_buffer;
        write_bank   <= beat_index[4];
        write_addr   <= {beat_index[9:5], beat_index[3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      write_data <= s_axis_tdata;
    end
  end

  // --------------------------------------------------------------------------
  // Tile memories
  // --------------------------------------------------------------------------

  // The filling buffer is never the active one, so a bank sees either the
  // write or the read port
  assign tile0_even_we   = write_valid & ~write_buffer & ~write_bank;
  assign tile0_odd_we    = write_valid & ~write_buffer & write_bank;
  assign tile1_even_we   = write_valid & write_buffer & ~write_bank;
  assign tile1_odd_we    = write_valid & write_buffer & write_bank;
  assign tile0_even_en   = tile0_even_we | (even_en & ~active_buffer);
  assign tile0_odd_en    = tile0_odd_we | (odd_en & ~active_buffer);
  assign tile1_even_en   = tile1_even_we | (even_en & active_buffer);
  assign tile1_odd_en    = tile1_odd_we | (odd_en & active_buffer);
  assign tile0_even_addr = tile0_even_we ? write_addr : even_addr;
  assign tile0_odd_addr  = tile0_odd_we ? write_addr : odd_addr;
  assign tile1_even_addr = tile1_even_we ? write_addr : even_addr;
  assign tile1_odd_addr  = tile1_odd_we ? write_addr : odd_addr;

  sram_1p_512x64 u_tile0_even (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (tile0_even_en),
    .we        (tile0_even_we),
    .addr      (tile0_even_addr),
    .wdata     (write_data),
    .bmask     ({64{1'b1}}),
    .rdata     (tile0_even_rdata)
  );

  sram_1p_512x64 u_tile0_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (tile0_odd_en),
    .we        (tile0_odd_we),
    .addr      (tile0_odd_addr),
    .wdata     (write_data),
    .bmask     ({64{1'b1}}),
    .rdata     (tile0_odd_rdata)
  );

  sram_1p_512x64 u_tile1_even (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (tile1_even_en),
    .we        (tile1_even_we),
    .addr      (tile1_even_addr),
    .wdata     (write_data),
    .bmask     ({64{1'b1}}),
    .rdata     (tile1_even_rdata)
  );

  sram_1p_512x64 u_tile1_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (tile1_odd_en),
    .we        (tile1_odd_we),
    .addr      (tile1_odd_addr),
    .wdata     (write_data),
    .bmask     ({64{1'b1}}),
    .rdata     (tile1_odd_rdata)
  );

  assign even_rdata = active_buffer ? tile1_even_rdata : tile0_even_rdata;
  assign odd_rdata  = active_buffer ? tile1_odd_rdata : tile0_odd_rdata;

  // Writes only reach a buffer that is not being read
  always @(posedge clk) begin
    if (rst_n & write_valid) begin
      assert (!((write_buffer == active_buffer) & (even_en | odd_en)));
    end
  end

endmodule
