// ----------------------------------------------------------------------------
// ahb_bridge.sv    Toggle handshake between hclk and clk domains
// ----------------------------------------------------------------------------

module ahb_bridge (
  // hclk side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  logic        host_active;
  logic        core_active_hclk;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        waiting;
  logic        core_active;
  logic        host_active_clk;
  logic        request_sync;
  logic        request_seen;
  logic        request_taken;
  logic        busy;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_rdata;

  // --------------------------------------------------------------------------
  // hclk half
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_active <= 1'b0;
    end else begin
      host_active <= 1'b1;
    end
  end

  // Assumed active from reset: the clk half holds its own state while in
  // reset, so an early request there is never executed.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_active_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_active),
    .q     (core_active_hclk)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // A third stage on the toggle keeps it behind the in-reset level, so a
  // toggle cleared by a core reset is never taken as an acknowledge.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // Request and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_toggle <= 1'b0;
      request_write  <= 1'b0;
      request_addr   <= '0;
      request_wdata  <= '0;
      waiting        <= 1'b0;
      rsp_valid      <= 1'b0;
      rsp_error      <= 1'b0;
      rsp_rdata      <= '0;
    end else if (!core_active_hclk) begin
      request_toggle <= 1'b0;
      request_write  <= 1'b0;
      request_addr   <= '0;
      request_wdata  <= '0;
      waiting        <= 1'b0;
      rsp_valid      <= waiting | cmd_valid;
      rsp_error      <= 1'b1;
      rsp_rdata      <= '0;
    end else begin
      rsp_valid <= 1'b0;
      if (cmd_valid) begin
        request_toggle <= ~request_toggle;
        request_write  <= cmd_write;
        request_addr   <= cmd_addr;
        request_wdata  <= cmd_wdata;
        waiting        <= 1'b1;
      end else if (waiting & (acknowledge_seen == request_toggle)) begin
        waiting   <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_error <= response_error;
        rsp_rdata <= response_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // clk half
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_host_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_active),
    .q     (host_active_clk)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Third stage, as on the acknowledge side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken      <= 1'b0;
      busy               <= 1'b0;
      acknowledge_toggle <= 1'b0;
      bus_valid          <= 1'b0;
      bus_write          <= 1'b0;
      bus_addr           <= '0;
      bus_wdata          <= '0;
    end else if (!host_active_clk) begin
      request_taken      <= 1'b0;
      busy               <= 1'b0;
      acknowledge_toggle <= 1'b0;
      bus_valid          <= 1'b0;
      bus_write          <= 1'b0;
      bus_addr           <= '0;
      bus_wdata          <= '0;
    end else begin
      bus_valid <= 1'b0;
      if (!busy & (request_seen != request_taken)) begin
        request_taken <= request_seen;
        busy          <= 1'b1;
        bus_valid     <= 1'b1;
        bus_write     <= request_write;
        bus_addr      <= request_addr;
        bus_wdata     <= request_wdata;
      end else if (busy & bus_done) begin
        busy               <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // Response data carries no reset, so a core reset after the acknowledge
  // cannot change what the hclk half reads.
  always_ff @(posedge clk) begin
    if (busy & bus_done) begin
      response_error <= bus_error;
      response_rdata <= bus_rdata;
    end
  end

endmodule
