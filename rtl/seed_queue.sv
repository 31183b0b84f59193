// ----------------------------------------------------------------------------
// seed_queue.sv    Shared spill FIFO in the 512x32 macro
// ----------------------------------------------------------------------------

module seed_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        restart,
  input  logic        hold,

  input  logic        push_valid,
  input  logic [18:0] push_data,
  output logic        push_dropped,
  output logic        half_full,

  output logic        not_empty,
  output logic        busy,
  input  logic        pop,
  output logic        pop_valid,
  output logic [18:0] pop_data
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  count;
  logic        full;

  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_word;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        read_sampled;
  logic        read_captured;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] port_a_rdata;
  logic [31:0] port_b_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign full         = count[9];
  assign half_full    = count[9] | count[8];
  assign push_dropped = push_valid & full;

  // Held entries stay out of the lanes' reach but keep the queue busy
  assign not_empty    = (count != 10'd0) & ~hold;
  assign busy         = (count != 10'd0) | read_enable | read_sampled | read_captured;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      count         <= 10'd0;
    end else if (restart) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      count         <= 10'd0;
    end else begin
      if (push_valid && !full) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 9'd1;
      end
      count <= count + {9'd0, push_valid & ~full} - {9'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Port requests
  // ---------------------------------------------------------------------------

  // A push is written in the cycle after it is accepted and a pop is read in
  // the cycle after it is taken, so a pop never meets the write of its entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= 9'd0;
      write_word    <= 32'd0;
      read_enable   <= 1'b0;
      read_address  <= 9'd0;
      read_sampled  <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      write_enable  <= push_valid & ~full & ~restart;
      write_address <= write_pointer;
      write_word    <= {13'd0, push_data};
      read_enable   <= pop & ~restart;
      read_address  <= read_pointer;
      read_sampled  <= read_enable;
      read_captured <= read_sampled;
    end
  end

  sram_2p_512x32 u_seed_queue (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (write_enable),
    .a_we      (1'b1),
    .a_addr    (write_address),
    .a_wdata   (write_word),
    .a_bmask   (32'hffffffff),
    .a_rdata   (port_a_rdata),
    .b_en      (read_enable),
    .b_we      (1'b0),
    .b_addr    (read_address),
    .b_wdata   (32'd0),
    .b_bmask   (32'd0),
    .b_rdata   (port_b_rdata)
  );

  assign pop_valid = read_captured;
  assign pop_data  = port_b_rdata[18:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (write_enable && read_enable) begin
        assert (write_address != read_address)
          else $error("seed_queue: read and write of entry %0d in one cycle", read_address);
      end
      if (pop) begin
        assert (not_empty)
          else $error("seed_queue: pop from an empty queue");
      end
    end
  end

endmodule
