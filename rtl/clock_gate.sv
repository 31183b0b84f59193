// ----------------------------------------------------------------------------
// clock_gate.sv    Latch-based clock gate on the kit cell
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
