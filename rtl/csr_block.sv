// ----------------------------------------------------------------------------
// csr_block.sv    Control, status, page commit and counter registers
// ----------------------------------------------------------------------------

module csr_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,

  // Bridge
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_rdata,

  // Descriptor table host port
  output logic        host_req,
  output logic        host_write,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_gnt,
  input  logic        host_rvalid,
  input  logic [31:0] host_rdata,

  // Configuration
  output logic        ctrl_enable,
  output logic [11:0] resid_t1,
  output logic [11:0] resid_t2,

  // Pages
  output logic [1:0]  page_pending,
  output logic [4:0]  page0_count,
  output logic [4:0]  page1_count,
  input  logic        page_take,
  input  logic        page_take_index,
  input  logic        page_release,
  input  logic        page_release_index,

  // Status and events
  input  logic        tile_busy,
  input  logic        init_done,
  input  logic [1:0]  buffer_full,
  input  logic        error_tuser,
  input  logic        error_tlast,

  // Counters
  input  logic [23:0] tiles,
  input  logic [23:0] tile_cycles,
  input  logic [23:0] grow_cycles,
  input  logic [12:0] pixels,
  input  logic [15:0] spills
);

  localparam logic [31:0] ID_VALUE = 32'h4841_4F49;

  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CTRL        = 4'd1;
  localparam logic [3:0] REG_COMMIT      = 4'd2;
  localparam logic [3:0] REG_STATUS      = 4'd3;
  localparam logic [3:0] REG_RESID_T1    = 4'd4;
  localparam logic [3:0] REG_RESID_T2    = 4'd5;
  localparam logic [3:0] REG_ERRORS      = 4'd6;
  localparam logic [3:0] REG_TILES       = 4'd7;
  localparam logic [3:0] REG_TILE_CYCLES = 4'd8;
  localparam logic [3:0] REG_GROW_CYCLES = 4'd9;
  localparam logic [3:0] REG_PIXELS      = 4'd10;
  localparam logic [3:0] REG_SPILLS      = 4'd11;

  logic        core_alive;
  logic        op_valid;
  logic        op_ready;
  logic        op_write;
  logic [9:0]  op_addr;
  logic [31:0] op_wdata;
  logic        op_descriptor;
  logic [3:0]  op_register;
  logic        desc_wait;
  logic        desc_read_pending;
  logic        write_pending;
  logic        write_completed;
  logic        write_posted;
  logic [1:0]  page_active;
  logic [1:0]  page_busy;
  logic [2:0]  errors;
  logic        commit_page;
  logic [4:0]  commit_count;
  logic        commit_count_bad;
  logic        reject;
  logic        register_write;
  logic        commit_accept;
  logic [31:0] read_value;
  logic [31:0] status_value;

  // Captured operation. It waits while a descriptor write that has already
  // completed toward the bridge is still waiting for the table's port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_addr  <= '0;
      op_wdata <= '0;
    end else begin
      op_valid <= bus_valid | (op_valid & write_pending);
      if (bus_valid) begin
        op_write <= bus_write;
        op_addr  <= bus_addr;
        op_wdata <= bus_wdata;
      end
    end
  end

  assign write_pending = host_req & host_write;
  assign op_ready      = op_valid & ~write_pending;
  assign op_descriptor = op_addr[8];
  assign op_register   = op_addr[3:0];
  assign page_busy     = page_pending | page_active;

  assign commit_page      = op_wdata[0];
  assign commit_count     = op_wdata[12:8];
  assign commit_count_bad = (commit_count == 5'd0) | (commit_count > 5'd16);

  // Rejected writes: a busy descriptor page, or a bad commit
  always_comb begin
    reject = 1'b0;
    if (op_ready & op_write) begin
      if (op_descriptor) begin
        reject = page_busy[op_addr[7]];
      end else if (op_register == REG_COMMIT) begin
        reject = page_busy[commit_page] | commit_count_bad;
      end
    end
  end

  assign register_write = op_ready & op_write & ~op_descriptor & ~reject;
  assign commit_accept  = register_write & (op_register == REG_COMMIT);

  // Descriptor reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_wait         <= 1'b0;
      desc_read_pending <= 1'b0;
    end else begin
      if (op_ready & op_descriptor & ~op_write) begin
        desc_wait <= 1'b1;
      end else if (desc_wait & host_req & host_gnt) begin
        desc_read_pending <= 1'b1;
      end else if (desc_read_pending & host_rvalid) begin
        desc_read_pending <= 1'b0;
        desc_wait         <= 1'b0;
      end
    end
  end

  // Descriptor port. A write is answered as done when it is captured, and
  // the port takes it later. The request is cleared by rst_n only at the
  // clk edge after the rest of the block, when the pipeline's requests are
  // already cleared, so a write that bus_done has reported is made in that
  // cycle at the latest, also when rst_n falls first.
  assign write_completed = bus_done & write_posted;

  always_ff @(posedge clk) begin
    if (host_req & host_gnt) begin
      host_req <= 1'b0;
    end else if (!rst_n) begin
      host_req <= 1'b0;
    end else if (write_completed | (op_ready & op_descriptor & ~op_write)) begin
      host_req <= 1'b1;
    end
    if (op_ready & op_descriptor & ~reject) begin
      host_write <= op_write;
      host_addr  <= op_addr[7:0];
      host_wdata <= op_wdata;
    end
  end

  // Status word
  always_comb begin
    status_value       = '0;
    status_value[1:0]  = page_pending;
    status_value[3:2]  = page_active;
    status_value[4]    = tile_busy;
    status_value[5]    = init_done;
    status_value[7:6]  = buffer_full;
  end

  // Read mux
  always_comb begin
    case (op_register)
      REG_ID:          read_value = ID_VALUE;
      REG_CTRL:        read_value = {31'd0, ctrl_enable};
      REG_STATUS:      read_value = status_value;
      REG_RESID_T1:    read_value = {20'd0, resid_t1};
      REG_RESID_T2:    read_value = {20'd0, resid_t2};
      REG_ERRORS:      read_value = {28'd0, errors[2], 1'b0, errors[1:0]};
      REG_TILES:       read_value = {8'd0, tiles};
      REG_TILE_CYCLES: read_value = {8'd0, tile_cycles};
      REG_GROW_CYCLES: read_value = {8'd0, grow_cycles};
      REG_PIXELS:      read_value = {19'd0, pixels};
      REG_SPILLS:      read_value = {16'd0, spills};
      default:         read_value = '0;
    endcase
  end

  // Completion stops as soon as rst_async_n falls. bus_done is the only
  // flop that samples core_alive, and both the bridge's acknowledge and the
  // descriptor write follow bus_done, so the two always agree.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // Response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done     <= 1'b0;
      bus_error    <= 1'b0;
      bus_rdata    <= '0;
      write_posted <= 1'b0;
    end else begin
      bus_done     <= 1'b0;
      bus_error    <= 1'b0;
      write_posted <= 1'b0;
      if (op_ready & (reject | ~op_descriptor | op_write)) begin
        bus_done     <= core_alive;
        bus_error    <= reject;
        bus_rdata    <= op_write ? 32'd0 : read_value;
        write_posted <= op_descriptor & ~reject;
      end else if (desc_read_pending & host_rvalid) begin
        bus_done  <= core_alive;
        bus_rdata <= host_rdata;
      end
    end
  end

  // Writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      resid_t1    <= 12'd8;
      resid_t2    <= 12'd32;
    end else if (register_write) begin
      case (op_register)
        REG_CTRL:     ctrl_enable <= op_wdata[0];
        REG_RESID_T1: resid_t1    <= op_wdata[11:0];
        REG_RESID_T2: resid_t2    <= op_wdata[11:0];
        default:      ;
      endcase
    end
  end

  // Pages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_pending <= '0;
      page_active  <= '0;
      page0_count  <= '0;
      page1_count  <= '0;
    end else begin
      if (commit_accept & ~commit_page) begin
        page_pending[0] <= 1'b1;
        page0_count     <= commit_count;
      end
      if (commit_accept & commit_page) begin
        page_pending[1] <= 1'b1;
        page1_count     <= commit_count;
      end
      if (page_take) begin
        page_pending[page_take_index] <= 1'b0;
        page_active[page_take_index]  <= 1'b1;
      end
      if (page_release) begin
        page_active[page_release_index] <= 1'b0;
      end
    end
  end

  // One bridge request at a time. rst_n reaches this block two edges after
  // rst_async_n, so the check waits for both.
  always @(posedge clk) begin
    if (rst_n & rst_async_n & bus_valid) begin
      assert (!(op_valid | desc_wait));
    end
  end

  // No request while the bridge is out of reset and this block is not yet
  always @(posedge clk) begin
    if (rst_async_n & !rst_n) begin
      assert (!bus_valid);
    end
  end

  // Errors, write one to clear; a new event wins over the clear. Bit 2 is
  // reserved and reads 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      if (register_write & (op_register == REG_ERRORS)) begin
        errors <= (errors & ~{op_wdata[3], op_wdata[1:0]}) | {reject, error_tlast, error_tuser};
      end else begin
        errors <= errors | {reject, error_tlast, error_tuser};
      end
    end
  end

endmodule
