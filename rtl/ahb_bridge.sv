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
  logic        core_known;
  logic        core_active_hclk;
  logic [2:0]  core_history;
  logic        core_steady;
  logic        core_settled;
  logic        acknowledge_sync;
  logic        acknowledged;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        expected_toggle;
  logic        queued;
  logic        waiting;
  logic        refused;
  logic        returned_error;
  logic        core_active;
  logic        host_active_clk;
  logic        request_sync;
  logic        request_seen;
  logic        request_taken;
  logic        take;
  logic        busy;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_rdata;

  // --------------------------------------------------------------------------
  // hclk half
  // --------------------------------------------------------------------------

  // The hclk half acts on the core's state from the third edge after its
  // release. A transfer that comes earlier is queued, because its address
  // phase may have come while the core was still in reset.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_active <= 1'b0;
      core_known  <= 1'b0;
    end else begin
      host_active <= 1'b1;
      core_known  <= host_active;
    end
  end

  // The core's level is sampled without reset, so the samples also cover
  // this half's own reset. A queued transfer may have had its address phase
  // at any of the four edges that the latest four samples were taken at, and
  // it is sent only if all four show the core out of reset.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_active_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_active_hclk)
  );

  always_ff @(posedge hclk) begin
    core_history <= {core_history[1:0], core_active_hclk};
  end

  assign core_steady = core_active_hclk & (&core_history);

  // A core reset leaves the acknowledge as it is, and the clk half can still
  // send one up to a clk period after the core's level falls. Such an
  // acknowledge leaves u_acknowledge_sync by the level's second low sample,
  // or one edge later if its first flop settles late, so a waiting transfer
  // is refused only at the third.
  assign core_settled = !core_active_hclk & !core_history[0] & !core_history[1];

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign acknowledged = waiting & (acknowledge_sync == expected_toggle);

  // Request fields carry no reset and change only when a transfer arrives,
  // so a host reset cannot alter them while the clk half samples them.
  always_ff @(posedge hclk) begin
    if (cmd_valid) begin
      request_write <= cmd_write;
      request_addr  <= cmd_addr;
      request_wdata <= cmd_wdata;
    end
  end

  // Request and refusal. In a core reset the request toggle is cleared at
  // once, which the reset's minimum length relies on, so the value that the
  // waiting transfer's acknowledge must match is kept in expected_toggle.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_toggle  <= 1'b0;
      expected_toggle <= 1'b0;
      queued          <= 1'b0;
      waiting         <= 1'b0;
      refused         <= 1'b0;
    end else if (core_known & !core_active_hclk) begin
      request_toggle <= 1'b0;
      queued         <= 1'b0;
      refused        <= cmd_valid | queued | (core_settled & waiting & !acknowledged);
      if (acknowledged | core_settled) begin
        waiting <= 1'b0;
      end
    end else begin
      refused <= 1'b0;
      if ((cmd_valid | queued) & !core_known) begin
        queued <= 1'b1;
      end else if (queued & !core_steady) begin
        queued  <= 1'b0;
        refused <= 1'b1;
      end else if (cmd_valid | queued) begin
        request_toggle  <= ~request_toggle;
        expected_toggle <= ~request_toggle;
        queued          <= 1'b0;
        waiting         <= 1'b1;
      end else if (acknowledged) begin
        waiting <= 1'b0;
      end
    end
  end

  // Response fields are sampled while the acknowledge is on its way. The
  // last sample is taken at the edge at which the acknowledge leaves
  // u_acknowledge_sync, at least one hclk period after the fields changed,
  // so the response can be given in the cycle in which it arrives.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      returned_error <= 1'b0;
      rsp_rdata      <= '0;
    end else if (waiting & !acknowledged) begin
      returned_error <= response_error;
      rsp_rdata      <= response_rdata;
    end
  end

  assign rsp_valid = acknowledged | refused;
  assign rsp_error = refused | returned_error;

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

  // Third stage, against a host reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign take = !busy & (request_seen != request_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      bus_valid     <= 1'b0;
      bus_write     <= 1'b0;
      bus_addr      <= '0;
      bus_wdata     <= '0;
    end else if (!host_active_clk) begin
      request_taken <= 1'b0;
      bus_valid     <= 1'b0;
      bus_write     <= 1'b0;
      bus_addr      <= '0;
      bus_wdata     <= '0;
    end else begin
      bus_valid <= 1'b0;
      if (take) begin
        request_taken <= request_seen;
        bus_valid     <= 1'b1;
        bus_write     <= request_write;
        bus_addr      <= request_addr;
        bus_wdata     <= request_wdata;
      end
    end
  end

  // Busy and the acknowledge carry no core reset, so that a completion
  // that bus_done reports is acknowledged even if rst_n falls before the
  // next edge. After a core reset the acknowledge returns to request_taken,
  // the value that the hclk half has cleared its request toggle to. That
  // change reaches the hclk half after it has refused or answered its
  // waiting transfer.
  always_ff @(posedge clk) begin
    if (!host_active_clk) begin
      busy               <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (busy & bus_done) begin
      busy               <= 1'b0;
      acknowledge_toggle <= ~acknowledge_toggle;
    end else if (!core_active) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (!busy) begin
      acknowledge_toggle <= request_taken;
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
