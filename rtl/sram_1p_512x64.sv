// ----------------------------------------------------------------------------
// sram_1p_512x64.sv    Tile bank macro with output capture
// ----------------------------------------------------------------------------

module sram_1p_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] bmask,
  output logic [63:0] rdata
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [63:0] macro_dout;
  logic        read_pending;

  // Enables held off in test mode
  assign macro_enable = en & ~test_mode;
  assign macro_write  = en & we & ~test_mode;
  assign macro_read   = en & ~we & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Output capture
  always_ff @(posedge clk) begin
    read_pending <= macro_read;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
