// ----------------------------------------------------------------------------
// descriptor_table.sv    Descriptor store with pipeline and host arbitration
// ----------------------------------------------------------------------------

module descriptor_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        test_mode,
  input  logic        active_page,

  // Grow client
  input  logic        grow_req,
  input  logic [6:0]  grow_addr,
  output logic        grow_gnt,
  output logic        grow_rvalid,
  output logic [31:0] grow_rdata,

  // Refine client
  input  logic        refine_req,
  input  logic [6:0]  refine_addr,
  output logic        refine_gnt,
  output logic        refine_rvalid,
  output logic [31:0] refine_rdata,

  // Host
  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_gnt,
  output logic        host_rvalid,
  output logic [31:0] host_rdata
);

  localparam int HOST_WAIT_LIMIT = 8;

  logic        host_first;
  logic [3:0]  host_wait;
  logic        refine_last;
  logic        pipeline_req;
  logic        memory_en;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [31:0] memory_rdata;
  logic [1:0]  grow_read;
  logic [1:0]  refine_read;
  logic [1:0]  host_read;

  // Arbitration: pipeline first, grow and refine alternate, and the host
  // takes the port after eight pipeline grants in a row while it waits
  assign pipeline_req = grow_req | refine_req;
  assign host_first   = host_wait == 4'(HOST_WAIT_LIMIT);

  always_comb begin
    grow_gnt   = 1'b0;
    refine_gnt = 1'b0;
    host_gnt   = 1'b0;
    if (host_req & (host_first | ~pipeline_req)) begin
      host_gnt = 1'b1;
    end else if (grow_req & (~refine_req | refine_last)) begin
      grow_gnt = 1'b1;
    end else if (refine_req) begin
      refine_gnt = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait   <= '0;
      refine_last <= 1'b0;
    end else begin
      if (~host_req | host_gnt) begin
        host_wait <= '0;
      end else begin
        host_wait <= host_wait + 4'd1;
      end
      if (grow_gnt) begin
        refine_last <= 1'b0;
      end else if (refine_gnt) begin
        refine_last <= 1'b1;
      end
    end
  end

  // Memory port
  always_comb begin
    memory_en   = grow_gnt | refine_gnt | host_gnt;
    memory_we   = host_gnt & host_write;
    memory_addr = host_addr;
    if (grow_gnt) begin
      memory_addr = {active_page, grow_addr};
    end else if (refine_gnt) begin
      memory_addr = {active_page, refine_addr};
    end
  end

  sram_1p_256x32 u_descriptors (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (memory_en),
    .we        (memory_we),
    .addr      (memory_addr),
    .wdata     (host_wdata),
    .rdata     (memory_rdata)
  );

  // Read returns, two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grow_read   <= '0;
      refine_read <= '0;
      host_read   <= '0;
    end else begin
      grow_read   <= {grow_read[0], grow_gnt};
      refine_read <= {refine_read[0], refine_gnt};
      host_read   <= {host_read[0], host_gnt & ~host_write};
    end
  end

  assign grow_rvalid   = grow_read[1];
  assign refine_rvalid = refine_read[1];
  assign host_rvalid   = host_read[1];
  assign grow_rdata    = memory_rdata;
  assign refine_rdata  = memory_rdata;
  assign host_rdata    = memory_rdata;

  // Host never waits more than the limit. rst_n reaches this block two
  // edges after rst_async_n, so the check waits for both.
  always @(posedge clk) begin
    if (rst_n & rst_async_n) begin
      assert (host_wait <= 4'(HOST_WAIT_LIMIT));
    end
  end

endmodule
