// ----------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer, asynchronous or sampled assertion
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  // With SYNC_ASSERT both edges of the input are sampled by two flops, so the
  // output changes only after a clock edge, also when the input falls again
  // soon after a release. The release comes two edges after the input's.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      meta   <= rst_n_in;
      stable <= meta;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        meta   <= 1'b0;
        stable <= 1'b0;
      end else begin
        meta   <= 1'b1;
        stable <= meta;
      end
    end
  end

  // The reset pin drives the domain directly in test mode, so scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
