// ----------------------------------------------------------------------------
// sram_2p_512x32.sv    Queue and record macro with output capture
// ----------------------------------------------------------------------------

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_bmask,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_bmask,
  output logic [31:0] b_rdata
);

  logic        a_macro_enable;
  logic        a_macro_write;
  logic        a_macro_read;
  logic [31:0] a_macro_dout;
  logic        a_read_pending;
  logic        b_macro_enable;
  logic        b_macro_write;
  logic        b_macro_read;
  logic [31:0] b_macro_dout;
  logic        b_read_pending;

  // Enables held off in test mode
  assign a_macro_enable = a_en & ~test_mode;
  assign a_macro_write  = a_en & a_we & ~test_mode;
  assign a_macro_read   = a_en & ~a_we & ~test_mode;
  assign b_macro_enable = b_en & ~test_mode;
  assign b_macro_write  = b_en & b_we & ~test_mode;
  assign b_macro_read   = b_en & ~b_we & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_macro_enable),
    .A_WEN       (a_macro_write),
    .A_REN       (a_macro_read),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        (a_bmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_macro_enable),
    .B_WEN       (b_macro_write),
    .B_REN       (b_macro_read),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        (b_bmask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Output capture
  always_ff @(posedge clk) begin
    a_read_pending <= a_macro_read;
    b_read_pending <= b_macro_read;
  end

  always_ff @(posedge clk) begin
    if (a_read_pending) begin
      a_rdata <= a_macro_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_pending) begin
      b_rdata <= b_macro_dout;
    end
  end

endmodule
