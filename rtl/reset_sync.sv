// ----------------------------------------------------------------------------
// reset_sync.sv    Asynchronous assert, synchronous release reset
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // The reset pin drives the domain directly in test mode, so scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
