// ----------------------------------------------------------------------------
// sync_2ff.sv    Two-stage synchronizer for one level
// ----------------------------------------------------------------------------

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
