// ----------------------------------------------------------------------------
// sram_1p_256x32.sv    Descriptor macro with output capture
// ----------------------------------------------------------------------------

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [31:0] macro_dout;
  logic        read_pending;

  // Enables held off in test mode
  assign macro_enable = en & ~test_mode;
  assign macro_write  = en & we & ~test_mode;
  assign macro_read   = en & ~we & ~test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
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
