// ----------------------------------------------------------------------------
// haiphong_aoi_tb.sv    Self-checking top-level testbench of haiphong_aoi
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module haiphong_aoi_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_TILES  = 40;
  localparam int BEATS      = 1024;
  localparam int RESULTS    = 4096;

  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_COMMIT      = 12'h008;
  localparam logic [11:0] A_STATUS      = 12'h00C;
  localparam logic [11:0] A_RESID_T1    = 12'h010;
  localparam logic [11:0] A_RESID_T2    = 12'h014;
  localparam logic [11:0] A_ERRORS      = 12'h018;
  localparam logic [11:0] A_TILES       = 12'h01C;
  localparam logic [11:0] A_TILE_CYCLES = 12'h020;
  localparam logic [11:0] A_GROW_CYCLES = 12'h024;
  localparam logic [11:0] A_PIXELS      = 12'h028;
  localparam logic [11:0] A_SPILLS      = 12'h02C;
  localparam logic [11:0] A_DESC        = 12'h400;

  localparam logic [31:0] ID_VALUE      = 32'h4841_4F49;

  // A transfer already acknowledged by the core may still end OKAY at this
  // many hclk edges after rst_n is asserted, never later.
  localparam int RESET_OKAY_EDGES = 4;

  localparam int ST_PENDING = 0;
  localparam int ST_OKAY    = 1;
  localparam int ST_ERROR   = 2;
  localparam int ST_ABORT   = 3;

  localparam logic [1:0] T_IDLE   = 2'b00;
  localparam logic [1:0] T_BUSY   = 2'b01;
  localparam logic [1:0] T_NONSEQ = 2'b10;
  localparam logic [1:0] T_SEQ    = 2'b11;

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STOP   = 2;
  localparam int SINK_LAST   = 3;

  // ==========================================================================
  // Run options and failure count
  // ==========================================================================

  string   test_name = "workload";
  string   case_name = "workload";
  string   case_root = "tests/cases";
  int      seed      = 1;
  real     clk_period  = 8.695;
  real     hclk_period = 16.666;

  // Each reset is held for the specified minimum of 66.7 ns, slightly over
  // four periods of the bench's hclk.
  localparam realtime RESET_WIDTH = 66.7;
  int      failures  = 0;
  int      max_messages = 40;
  longint  cycle     = 0;
  longint  hcycle    = 0;
  bit      quiet_done = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= max_messages)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // xorshift32 so that a run repeats exactly whatever the simulator seeds
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  realtime clk_high;
  realtime clk_low;
  realtime hclk_offset;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low  = clk_period - clk_high;
    forever begin
      #(clk_high) clk = 1'b1;
      #(clk_low)  clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    hclk_offset = 1.0 + (seed % 13) * 0.731;
    #(hclk_offset);
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge clk)  cycle  <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tlast;

  logic        ahb_sel   = 1'b0;
  logic [11:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = T_IDLE;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size  = 3'b010;
  logic [31:0] ahb_wdata = '0;
  wire         ahb_ready;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire  [31:0] ahb_rdata;
  wire  [31:0] scan_out;

  haiphong_aoi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'h0000_0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_config [0:MAX_TILES+2];
  logic [63:0] case_tiles  [0:MAX_TILES*BEATS-1];
  logic [31:0] case_desc   [0:MAX_TILES*128-1];
  logic [31:0] case_expect [0:MAX_TILES*16-1];
  logic [31:0] case_pixels [0:MAX_TILES-1];
  int          case_count  = 0;
  logic [11:0] case_t1     = 12'd8;
  logic [11:0] case_t2     = 12'd32;
  string       tile_case   [0:MAX_TILES-1];
  int          tile_number [0:MAX_TILES-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // With append set, the tiles of the case go after those already loaded,
  // so that one run streams both cases. Their thresholds must match.
  task automatic load_case(input string name, input bit append = 1'b0);
    string       folder;
    string       files [5];
    logic [31:0] header [0:MAX_TILES+2];
    int          base;
    int          count;
    folder   = {case_root, "/", name, "/"};
    files[0] = "config.hex";
    files[1] = "tiles.hex";
    files[2] = "desc.hex";
    files[3] = "expect.hex";
    files[4] = "pixels.hex";
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        fail({"missing case file ", folder, files[i]});
        finish_run();
      end
    base = append ? case_count : 0;
    for (int i = 0; i <= MAX_TILES + 2; i++)
      header[i] = '0;
    $readmemh({folder, "config.hex"}, header);
    count = int'(header[0]);
    if (count < 1 || base + count > MAX_TILES) begin
      fail($sformatf("case %s has %0d tiles, %0d loaded before", name, count, base));
      finish_run();
    end
    if (append && (header[1][11:0] !== case_t1 || header[2][11:0] !== case_t2)) begin
      fail($sformatf("case %s thresholds %0d and %0d differ from case %s", name, header[1][11:0], header[2][11:0],
                     case_name));
      finish_run();
    end

    // tile data
    $readmemh({folder, "tiles.hex"}, case_tiles, base * BEATS);
    $readmemh({folder, "desc.hex"}, case_desc, base * 128);
    $readmemh({folder, "expect.hex"}, case_expect, base * 16);
    $readmemh({folder, "pixels.hex"}, case_pixels, base);

    // tile count, thresholds and component counts
    if (!append)
      for (int i = 0; i <= MAX_TILES + 2; i++)
        case_config[i] = '0;
    case_config[0] = 32'(base + count);
    case_config[1] = header[1];
    case_config[2] = header[2];
    for (int t = 0; t < count; t++) begin
      case_config[3 + base + t] = header[3 + t];
      tile_case[base + t]       = name;
      tile_number[base + t]     = t;
    end
    case_count = base + count;
    case_t1    = case_config[1][11:0];
    case_t2    = case_config[2][11:0];
    for (int t = base; t < case_count; t++)
      if (tile_components(t) < 1 || tile_components(t) > 16) begin
        fail($sformatf("case %s tile %0d has %0d components", name, t - base, tile_components(t)));
        finish_run();
      end
    case_name  = append ? {case_name, "+", name} : name;
    $display("case %s: %0d tiles, RESID_T1 %0d, RESID_T2 %0d", name, count, case_t1, case_t2);
  endtask

  function automatic string tile_label(input int tile);
    return $sformatf("%s %0d", tile_case[tile], tile_number[tile]);
  endfunction

  function automatic int tile_components(input int tile);
    return int'(case_config[3 + tile]);
  endfunction

  // ==========================================================================
  // AHB-Lite master and fabric
  // ==========================================================================
  // Commands go through a queue; each gets an id whose status and read data
  // land in the result arrays. A phantom command addresses another slave
  // (ahb_sel low) whose wait states pull the fabric's HREADY low.

  typedef struct packed {
    logic [15:0] id;
    logic        write;
    logic        phantom;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0]  waits;
    logic        chain;
  } ahb_cmd_t;

  ahb_cmd_t    ahb_queue [$];
  int          ahb_status   [0:RESULTS-1];
  logic [31:0] ahb_result   [0:RESULTS-1];
  longint      ahb_accepted [0:RESULTS-1];
  realtime     ahb_accepted_at [0:RESULTS-1];
  longint      ahb_finished [0:RESULTS-1];
  logic [11:0] issued_addr  [0:RESULTS-1];
  int          ahb_next_id  = 0;
  int          ahb_pending  = 0;

  bit          aph_valid    = 1'b0;
  ahb_cmd_t    aph          = '0;
  bit          dph_valid    = 1'b0;
  ahb_cmd_t    dph          = '0;
  int          dph_cycles   = 0;
  int          phantom_wait = 0;
  bit          err_first    = 1'b0;

  // transfer timing against rst_n
  bit          dph_must_error      = 1'b0;
  longint      core_reset_hcycle   = -1;
  bit          core_reset_readyout = 1'b1;
  int          host_holdoff        = 0;
  longint      dph_hcycle          = 0;
  int          reset_okay_count    = 0;

  initial
    for (int i = 0; i < RESULTS; i++) begin
      ahb_status[i]      = ST_OKAY;
      ahb_result[i]      = '0;
      ahb_accepted[i]    = 0;
      ahb_accepted_at[i] = 0.0;
      ahb_finished[i]    = 0;
      issued_addr[i]     = '0;
    end

  assign ahb_ready = !dph_valid ? 1'b1 : (dph.phantom ? (phantom_wait == 0) : ahb_readyout);

  // data phase waiting (readyout low) when rst_n falls
  always @(negedge rst_n) begin
    core_reset_hcycle   = hcycle;
    core_reset_readyout = ahb_readyout;
  end

  task automatic drive_address(input ahb_cmd_t command);
    ahb_sel   <= !command.phantom;
    ahb_addr  <= command.addr;
    ahb_trans <= command.trans;
    ahb_write <= command.write;
    ahb_size  <= command.size;
  endtask

  task automatic drive_idle();
    ahb_sel   <= 1'b0;
    ahb_trans <= T_IDLE;
    ahb_write <= 1'b0;
  endtask

  always @(posedge hclk or negedge hresetn) begin
    bit       next_aph_valid;
    bit       next_dph_valid;
    ahb_cmd_t next_dph;
    int       slot;
    if (!hresetn) begin
      if (dph_valid) begin
        ahb_status[dph.id % RESULTS] = ST_ABORT;
        ahb_pending--;
      end
      if (aph_valid) begin
        ahb_status[aph.id % RESULTS] = ST_ABORT;
        ahb_pending--;
      end
      aph_valid    <= 1'b0;
      dph_valid    <= 1'b0;
      err_first    <= 1'b0;
      phantom_wait <= 0;
      host_holdoff <= 0;
      drive_idle();
    end else begin
      next_aph_valid = aph_valid;
      next_dph_valid = dph_valid;
      next_dph       = dph;

      // data phase
      if (dph_valid) begin
        slot = dph.id % RESULTS;
        if (ahb_ready) begin
          ahb_result[slot]   = ahb_rdata;
          ahb_finished[slot] = hcycle;
          if (!dph.phantom && ahb_resp) begin
            ahb_status[slot] = ST_ERROR;
            if (!err_first)
              fail($sformatf("ERROR response to 0x%03h without its first cycle", dph.addr));
          end else begin
            ahb_status[slot] = ST_OKAY;
            if (!dph.phantom && dph_must_error)
              fail($sformatf("OKAY to 0x%03h whose address phase came while rst_n was low", dph.addr));
            if (!dph.phantom && dph_hcycle <= core_reset_hcycle && !core_reset_readyout) begin
              if (hcycle + 1 - core_reset_hcycle > RESET_OKAY_EDGES)
                fail($sformatf("OKAY to 0x%03h that was waiting when rst_n was asserted, %0d hclk edges after it (data phase from hclk edge %0d, rst_n after edge %0d, OKAY at edge %0d)",
                               dph.addr, hcycle + 1 - core_reset_hcycle, dph_hcycle, core_reset_hcycle, hcycle + 1));
              else
                reset_okay_count++;
            end
          end
          ahb_pending--;
          next_dph_valid = 1'b0;
          err_first     <= 1'b0;
        end else begin
          if (!dph.phantom)
            err_first <= ahb_resp;
          dph_cycles <= dph_cycles + 1;
          if (dph_cycles == 400)
            fail($sformatf("AHB data phase at 0x%03h not finished after 400 hclk cycles", dph.addr));
        end
      end
      if (dph.phantom && phantom_wait > 0)
        phantom_wait <= phantom_wait - 1;

      // address phase
      if (aph_valid && ahb_ready) begin
        slot = aph.id % RESULTS;
        ahb_accepted[slot]    = hcycle;
        ahb_accepted_at[slot] = $realtime;
        next_aph_valid = 1'b0;
        if (aph.trans[1]) begin
          next_dph       = aph;
          next_dph_valid = 1'b1;
          ahb_wdata     <= aph.wdata;
          phantom_wait  <= aph.phantom ? int'(aph.waits) : 0;
          dph_cycles    <= 0;
          dph_must_error <= !rst_n;
          dph_hcycle     <= hcycle + 1;
        end else begin
          ahb_status[slot] = ST_OKAY;
          ahb_pending--;
        end
      end

      // next address, from the first edge after hresetn
      if (host_holdoff > 0)
        host_holdoff <= host_holdoff - 1;
      if (!next_aph_valid && ahb_queue.size() > 0 && (!next_dph_valid || ahb_queue[0].chain) && host_holdoff <= 1) begin
        aph <= ahb_queue[0];
        next_aph_valid = 1'b1;
        drive_address(ahb_queue.pop_front());
      end else if (!next_aph_valid) begin
        drive_idle();
      end
      aph_valid <= next_aph_valid;
      dph_valid <= next_dph_valid;
      dph       <= next_dph;
    end
  end

  function automatic int ahb_issue(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   input logic [2:0] size = 3'b010, input logic [1:0] trans = T_NONSEQ,
                                   input bit chain = 1'b0, input bit phantom = 1'b0, input int waits = 0);
    ahb_cmd_t command;
    int       id;
    id              = ahb_next_id;
    ahb_next_id     = (ahb_next_id + 1) % 65536;
    command.id      = 16'(id);
    command.write   = write;
    command.phantom = phantom;
    command.trans   = trans;
    command.size    = size;
    command.addr    = addr;
    command.wdata   = wdata;
    command.waits   = 4'(waits);
    command.chain   = chain;
    ahb_status[id % RESULTS]  = ST_PENDING;
    issued_addr[id % RESULTS] = addr;
    ahb_pending++;
    ahb_queue.push_back(command);
    return id;
  endfunction

  // Puts a command on the bus at once, between clock edges, so that the next
  // hclk edge samples it; used for the first access after a reset release.
  // Immediate accesses must change the bus between hclk edges, as a host does
  realtime hclk_rise = 0.0;
  always @(posedge hclk) hclk_rise = $realtime;

  function automatic int ahb_present_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int id;
    if ($realtime == hclk_rise || $realtime >= hclk_rise + hclk_period - 0.001)
      fail("immediate access on an hclk edge");
    if (aph_valid || dph_valid || ahb_queue.size() != 0)
      fail("bus not idle for an immediate access");
    id        = ahb_issue(write, addr, wdata);
    aph       = ahb_queue.pop_front();
    aph_valid = 1'b1;
    ahb_sel   = 1'b1;
    ahb_addr  = addr;
    ahb_trans = T_NONSEQ;
    ahb_write = write;
    ahb_size  = 3'b010;
    return id;
  endfunction

  // Waits and register checks run in one server process, so that each call
  // site stays small; Verilator inlines every task into its caller.
  localparam int OP_WAIT   = 0;
  localparam int OP_WAIT_ALL = 1;
  localparam int OP_WRITE  = 2;
  localparam int OP_READ   = 3;
  localparam int OP_EXPECT = 4;
  localparam int OP_ERROR  = 5;
  localparam int OP_ACCESS = 6;

  bit          op_go       = 1'b0;
  int          op_kind     = 0;
  int          op_id       = 0;
  bit          op_write    = 1'b0;
  logic [11:0] op_addr     = '0;
  logic [31:0] op_wdata    = '0;
  logic [2:0]  op_size     = 3'b010;
  logic [31:0] op_expected = '0;
  logic [31:0] op_mask     = '0;
  string       op_what     = "";
  int          op_status   = 0;
  logic [31:0] op_rdata    = '0;
  bit          finish_now  = 1'b0;

  task automatic ahb_op(input int kind, input int id, input bit write, input logic [11:0] addr,
                        input logic [31:0] wdata, input logic [2:0] size, input logic [31:0] expected,
                        input logic [31:0] mask, input string what);
    op_kind     = kind;
    op_id       = id;
    op_write    = write;
    op_addr     = addr;
    op_wdata    = wdata;
    op_size     = size;
    op_expected = expected;
    op_mask     = mask;
    op_what     = what;
    op_go       = 1'b1;
    wait (!op_go);
  endtask

  initial forever begin : ahb_server
    int guard;
    int limit;
    wait (op_go);
    if (op_kind >= OP_WRITE)
      op_id = ahb_issue(op_write, op_addr, op_wdata, op_size);
    guard = 0;
    limit = (op_kind == OP_WAIT_ALL) ? 20000 : 2000;
    while ((op_kind == OP_WAIT_ALL) ? (ahb_pending > 0) : (ahb_status[op_id % RESULTS] == ST_PENDING)) begin
      @(posedge hclk);
      guard++;
      if (guard == limit) begin
        fail($sformatf("AHB command at 0x%03h not finished after %0d hclk cycles", op_addr, limit));
        finish_now = 1'b1;
      end
    end
    op_status = ahb_status[op_id % RESULTS];
    op_rdata  = ahb_result[op_id % RESULTS];
    case (op_kind)
      OP_WRITE:
        if (op_status != ST_OKAY)
          fail($sformatf("write 0x%08h to 0x%03h got %s", op_wdata, op_addr, status_name(op_status)));
      OP_READ:
        if (op_status != ST_OKAY)
          fail($sformatf("read of 0x%03h got %s", op_addr, status_name(op_status)));
      OP_EXPECT:
        if (op_status != ST_OKAY)
          fail($sformatf("read of 0x%03h %s got %s", op_addr, op_what, status_name(op_status)));
        else if ((op_rdata & op_mask) !== (op_expected & op_mask))
          fail($sformatf("0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", op_addr, op_what, op_rdata,
                         op_expected, op_mask));
      OP_ERROR:
        if (op_status != ST_ERROR)
          fail($sformatf("%s %s 0x%03h size %0d got %s, expected ERROR", op_what, op_write ? "write" : "read",
                         op_addr, op_size, status_name(op_status)));
      default: ;
    endcase
    op_go = 1'b0;
  end

  task automatic ahb_wait(input int id);
    ahb_op(OP_WAIT, id, 1'b0, '0, '0, 3'b010, '0, '0, "");
  endtask

  task automatic ahb_wait_all();
    ahb_op(OP_WAIT_ALL, 0, 1'b0, '0, '0, 3'b010, '0, '0, "");
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output int status, output logic [31:0] rdata, input logic [2:0] size = 3'b010);
    ahb_op(OP_ACCESS, 0, write, addr, wdata, size, '0, '0, "");
    status = op_status;
    rdata  = op_rdata;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    ahb_op(OP_WRITE, 0, 1'b1, addr, value, 3'b010, '0, '0, "");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    ahb_op(OP_READ, 0, 1'b0, addr, '0, 3'b010, '0, '0, "");
    value = op_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    ahb_op(OP_EXPECT, 0, 1'b0, addr, '0, 3'b010, expected, mask, what);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size = 3'b010, input string what = "");
    ahb_op(OP_ERROR, 0, write, addr, wdata, size, '0, '0, what);
  endtask

  function automatic string status_name(input int status);
    case (status)
      ST_PENDING: return "no response";
      ST_OKAY:    return "OKAY";
      ST_ERROR:   return "ERROR";
      default:    return "abort";
    endcase
  endfunction

  // ==========================================================================
  // Descriptor shadow
  // ==========================================================================
  // Words known to be in the table; a write is skipped when the word already
  // holds the value, so a page reload costs only the words that change.

  logic [31:0] shadow       [0:255];
  bit          shadow_known [0:255];

  initial
    for (int i = 0; i < 256; i++) begin
      shadow[i]       = '0;
      shadow_known[i] = 1'b0;
    end

  function automatic logic [11:0] desc_addr(input int page, input int comp, input int word);
    return A_DESC + 12'(((page * 16 + comp) * 8 + word) * 4);
  endfunction

  bit load_tolerant = 1'b0;

  task automatic load_page_body(input int page, input int tile);
    int ids [$];
    int index;
    int count;
    count = tile_components(tile);
    for (int c = 0; c < count; c++)
      for (int w = 0; w < 8; w++) begin
        index = page * 128 + c * 8 + w;
        if (!shadow_known[index] || shadow[index] !== case_desc[tile * 128 + c * 8 + w]) begin
          ids.push_back(ahb_issue(1'b1, desc_addr(page, c, w), case_desc[tile * 128 + c * 8 + w], 3'b010,
                                  T_NONSEQ, 1'b1));
          shadow[index]       = case_desc[tile * 128 + c * 8 + w];
          shadow_known[index] = 1'b0;
        end
      end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      index = (ahb_queue_addr(ids[i]) - A_DESC) / 4;
      if (ahb_status[ids[i] % RESULTS] == ST_OKAY)
        shadow_known[index] = 1'b1;
      else if (!load_tolerant)
        fail($sformatf("descriptor write to page %0d word %0d got %s", page, index % 128,
                       status_name(ahb_status[ids[i] % RESULTS])));
    end
  endtask

  function automatic logic [11:0] ahb_queue_addr(input int id);
    return issued_addr[id % RESULTS];
  endfunction

  // ==========================================================================
  // Height stream source
  // ==========================================================================

  typedef struct packed {
    int tile;
    int serial;
    int stray_tlast;
    int stop_beat;
    bit drop_tlast;
    bit drop_tuser;
  } source_item_t;

  source_item_t source_queue [$];
  source_item_t source_item  = '0;
  bit           source_busy  = 1'b0;
  int           source_beat  = 0;
  int           source_gap   = 0;
  bit           source_flush = 1'b0;
  longint       source_beats = 0;
  longint       source_last_accept = 0;
  longint       last_beat_cycle [0:255];

  initial
    for (int i = 0; i < 256; i++)
      last_beat_cycle[i] = 0;

  always @(posedge clk) begin
    bit accepted;
    bit present;
    accepted = s_axis_tvalid && s_axis_tready;
    if (source_flush) begin
      source_flush  <= 1'b0;
      source_busy    = 1'b0;
      s_axis_tvalid <= 1'b0;
      s_axis_tuser  <= 1'b0;
      s_axis_tlast  <= 1'b0;
    end else begin
      if (accepted) begin
        source_beats       <= source_beats + 1;
        source_last_accept <= cycle;
        if (source_beat == BEATS - 1)
          last_beat_cycle[source_item.serial % 256] = cycle;
        if (source_beat == BEATS - 1 || source_beat + 1 == source_item.stop_beat)
          source_busy = 1'b0;
        else
          source_beat = source_beat + 1;
      end
      if (!s_axis_tvalid || accepted) begin
        if (!source_busy && source_queue.size() > 0) begin
          source_item = source_queue.pop_front();
          source_beat = 0;
          source_busy = 1'b1;
        end
        present = source_busy && !(source_gap > 0 && rand_range(1, 100) <= source_gap);
        s_axis_tvalid <= present;
        s_axis_tdata  <= present ? case_tiles[source_item.tile * BEATS + source_beat] : 64'h0;
        s_axis_tuser  <= present && source_beat == 0 && !source_item.drop_tuser;
        s_axis_tlast  <= present && ((source_beat == BEATS - 1 && !source_item.drop_tlast) ||
                                     source_beat == source_item.stray_tlast);
      end
    end
  end

  task automatic send_tile(input int tile, input int serial, input int stray_tlast = -1,
                           input int stop_beat = -1, input bit drop_tlast = 1'b0, input bit drop_tuser = 1'b0);
    source_item_t item;
    item.tile        = tile;
    item.serial    = serial;
    item.stray_tlast = stray_tlast;
    item.stop_beat   = stop_beat;
    item.drop_tlast  = drop_tlast;
    item.drop_tuser  = drop_tuser;
    source_queue.push_back(item);
  endtask

  // ==========================================================================
  // Verdict sink and checker
  // ==========================================================================

  typedef struct packed {
    int tile;
    int comp;
    int count;
    int serial;
  } verdict_item_t;

  verdict_item_t expect_queue [$];
  int            sink_mode    = SINK_READY;
  int            sink_percent = 100;
  int            sink_stall   = 0;
  int            sink_hold_sequence = -1;
  bit            sink_holding = 1'b0;
  int            tiles_done   = 0;
  longint        verdicts     = 0;
  longint        done_cycle [0:255];
  bit            done_flag  [0:255];
  int            tile_cycles_seen [0:255];
  int            grow_cycles_seen [0:255];

  initial
    for (int i = 0; i < 256; i++) begin
      done_cycle[i] = 0;
      done_flag[i]  = 1'b0;
      tile_cycles_seen[i] = 0;
      grow_cycles_seen[i] = 0;
    end

  always @(posedge clk) begin
    verdict_item_t item;
    logic [31:0]   expected;
    bit            ready;
    if (m_axis_tvalid && m_axis_tready && rst_n) begin
      verdicts <= verdicts + 1;
      if (expect_queue.size() == 0) begin
        fail($sformatf("verdict 0x%08h with none expected", m_axis_tdata));
      end else begin
        item     = expect_queue.pop_front();
        expected = case_expect[item.tile * 16 + item.comp];
        if (m_axis_tdata !== expected) begin
          fail($sformatf("tile %0d (%s) component %0d verdict 0x%08h, expected 0x%08h", item.serial,
                         tile_label(item.tile), item.comp, m_axis_tdata, expected));
        end
        if (m_axis_tlast !== (item.comp == item.count - 1))
          fail($sformatf("tile %0d component %0d m_axis_tlast %0b, expected %0b", item.serial, item.comp,
                         m_axis_tlast, item.comp == item.count - 1));
        if (item.comp == item.count - 1) begin
          done_cycle[item.serial % 256] = cycle;
          done_flag[item.serial % 256]  = 1'b1;
          tiles_done <= tiles_done + 1;
        end
      end
    end

    // ready for the next edge
    case (sink_mode)
      SINK_READY:  ready = 1'b1;
      SINK_STOP:   ready = 1'b0;
      SINK_LAST: begin
        ready = 1'b1;
        if (expect_queue.size() > 0 && expect_queue[0].serial == sink_hold_sequence &&
            expect_queue[0].comp == expect_queue[0].count - 1)
          ready = 1'b0;
      end
      default: begin
        if (sink_stall > 0) begin
          ready = 1'b0;
          sink_stall <= sink_stall - 1;
        end else if (rand_range(1, 400) == 1) begin
          ready = 1'b0;
          sink_stall <= rand_range(20, 120);
        end else begin
          ready = rand_range(1, 100) <= sink_percent;
        end
      end
    endcase
    m_axis_tready <= ready;
    sink_holding  <= (sink_mode == SINK_LAST) && m_axis_tvalid && !m_axis_tready && expect_queue.size() > 0 &&
                     expect_queue[0].serial == sink_hold_sequence &&
                     expect_queue[0].comp == expect_queue[0].count - 1;
  end

  task automatic expect_tile(input int tile, input int serial);
    verdict_item_t item;
    for (int c = 0; c < tile_components(tile); c++) begin
      item.tile     = tile;
      item.comp     = c;
      item.count    = tile_components(tile);
      item.serial = serial;
      expect_queue.push_back(item);
    end
  endtask

  task automatic wait_tiles_done_body(input int count, input int limit_cycles = 30000);
    longint      start;
    logic [31:0] status;
    start = cycle;
    while (tiles_done < count) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("tile %0d not finished after %0d clk cycles (%0d verdicts outstanding)", count - 1,
                       limit_cycles, expect_queue.size()));
        reg_read(A_STATUS, status);
        $display("STATUS 0x%02h, %0d beats accepted, m_axis_tvalid %0b", status[7:0], source_beats, m_axis_tvalid);
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Protocol assertions
  // ==========================================================================

  bit clk_reset_seen  = 1'b0;
  bit hclk_reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      clk_reset_seen <= 1'b1;

  always @(posedge hclk)
    if (!hresetn)
      hclk_reset_seen <= 1'b1;

  // verdict stream: held until accepted, stable while stalled
  property verdict_held;
    @(posedge clk) disable iff (!rst_n || !clk_reset_seen)
      (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast));
  endproperty
  assert property (verdict_held)
    else fail("m_axis_tvalid dropped or data changed while stalled");

  // height stream as driven here
  property height_held;
    @(posedge clk) disable iff (!rst_n || source_flush)
      (s_axis_tvalid && !s_axis_tready) |=> (s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tuser) && $stable(s_axis_tlast));
  endproperty
  assert property (height_held)
    else fail("height stream source changed a stalled beat");

  // stream outputs in core reset
  always @(posedge clk)
    if (!rst_n && clk_reset_seen && (m_axis_tvalid || s_axis_tready))
      fail($sformatf("in rst_n: m_axis_tvalid %0b s_axis_tready %0b", m_axis_tvalid, s_axis_tready));

  always @(negedge rst_n) begin
    #0.2;
    if (clk_reset_seen && (m_axis_tvalid || s_axis_tready))
      fail("rst_n assertion did not clear m_axis_tvalid and s_axis_tready at once");
  end

  // The clk domain leaves reset through two flops, so the registered stream
  // outputs stay 0 at the first two clk edges after rst_n rises.
  int clk_edges_released = 2;

  always @(posedge rst_n)
    clk_edges_released = 0;

  always @(posedge clk)
    if (rst_n && clk_edges_released < 2) begin
      if (clk_reset_seen && (m_axis_tvalid || s_axis_tready))
        fail($sformatf("clk edge %0d after rst_n rose: m_axis_tvalid %0b s_axis_tready %0b", clk_edges_released + 1,
                       m_axis_tvalid, s_axis_tready));
      clk_edges_released++;
    end

  // AHB: idle slave, reset level and the two-cycle ERROR response
  property ahb_idle_okay;
    @(posedge hclk) disable iff (!hclk_reset_seen)
      (!dph_valid || dph.phantom || !hresetn) |-> (ahb_readyout && !ahb_resp);
  endproperty
  assert property (ahb_idle_okay)
    else fail($sformatf("AHB idle or in reset but readyout %0b resp %0b", ahb_readyout, ahb_resp));

  property ahb_error_second;
    @(posedge hclk) disable iff (!hresetn || !hclk_reset_seen)
      (dph_valid && !dph.phantom && !ahb_readyout && ahb_resp) |=> (ahb_readyout && ahb_resp);
  endproperty
  assert property (ahb_error_second)
    else fail("AHB ERROR response without its second cycle");

  property ahb_master_held;
    @(posedge hclk) disable iff (!hresetn)
      (aph_valid && !ahb_ready) |=> ($stable(ahb_addr) && $stable(ahb_trans) && $stable(ahb_write) && $stable(ahb_sel));
  endproperty
  assert property (ahb_master_held)
    else fail("AHB master changed a waiting address phase");

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  task automatic pulse_reset(input bit core, input bit host, input realtime length = 0);
    realtime width;
    width = (length > 0) ? length : RESET_WIDTH;
    if (core) begin
      rst_n = 1'b0;
      on_core_reset();
    end
    if (host)
      hresetn = 1'b0;
    #(width);
    if (core)
      rst_n = 1'b1;
    if (host)
      hresetn = 1'b1;
  endtask

  // tile bookkeeping kept by the core's reset
  int serial_base = 0;
  int serial_next = 0;

  function automatic void on_core_reset();
    expect_queue.delete();
    source_queue.delete();
    source_flush = 1'b1;
    sink_holding = 1'b0;
  endfunction

  task automatic wait_init_done();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS bitmap init done never set");
        finish_run();
      end
    end while (!status[5]);
  endtask

  task automatic configure(input bit enable = 1'b1);
    reg_write(A_RESID_T1, {20'h0, case_t1});
    reg_write(A_RESID_T2, {20'h0, case_t2});
    reg_write(A_CTRL, {31'h0, enable});
  endtask

  // ==========================================================================
  // Tile engine
  // ==========================================================================
  // Tile k after an rst_n uses page k mod 2. Pages for the next two tiles are
  // committed ahead, and each page is reloaded as soon as its tile's last
  // verdict has been accepted.

  int     run_tiles_list [$];
  longint commit_cycle [0:255];

  function automatic int page_of(input int serial);
    return (serial - serial_base) % 2;
  endfunction

  task automatic commit_page(input int page, input int count);
    int          status;
    logic [31:0] unused;
    ahb_access(1'b1, A_COMMIT, (count << 8) | page, status, unused);
    if (status != ST_OKAY && !(load_tolerant && status == ST_ABORT))
      fail($sformatf("commit of page %0d got %s", page, status_name(status)));
  endtask

  task automatic stage_tile_body(input int tile, input int serial);
    int  page;
    bit  known;
    page = page_of(serial);
    for (int attempt = 0; attempt < 3; attempt++) begin
      load_page_body(page, tile);
      known = 1'b1;
      for (int i = 0; i < tile_components(tile) * 8; i++)
        known &= shadow_known[page * 128 + i];
      if (known)
        break;
    end
    if (decoy_enable)
      load_decoys(page, tile);
    commit_page(page, tile_components(tile));
    commit_cycle[serial % 256] = cycle;
  endtask

  // ---- decoy components past the committed count ----
  // The two components after the count get a one-pixel body with a full
  // band on a pixel that no window of the tile covers. Components past the
  // count are never read, so a decoy that grows shows up in PIXELS.
  bit decoy_enable = 1'b0;

  function automatic bit pixel_free(input int tile, input int x, input int y);
    logic [31:0] word;
    for (int c = 0; c < tile_components(tile); c++)
      for (int w = 1; w <= 3; w++) begin
        word = case_desc[tile * 128 + c * 8 + w];
        if (x >= int'(word[5:0]) && x <= int'(word[17:12]) && y >= int'(word[11:6]) && y <= int'(word[23:18]))
          return 1'b0;
      end
    return 1'b1;
  endfunction

  task automatic load_decoys(input int page, input int tile);
    logic [31:0] words [8];
    logic [5:0]  x;
    logic [5:0]  y;
    int          found;
    int          index;
    int          ids [$];
    int          slots [$];
    found = 0;
    for (int p = 0; p < 4096 && found < 2 && tile_components(tile) + found < 16; p++) begin
      x = 6'((p * 37) % 64);
      y = 6'(p / 64);
      if (!pixel_free(tile, int'(x), int'(y)))
        continue;
      words[0] = {12'd0, y, x, 8'(8'hD0 + found)};
      words[1] = {8'd0, y, x, y, x};
      words[2] = words[1];
      words[3] = words[1];
      words[4] = {8'd0, y, x, y, x};
      words[5] = {4'd0, 12'hFFF, 4'd0, 12'h000};
      words[6] = {4'd0, 12'h000, 4'd0, 12'hFFF};
      words[7] = 32'h0;
      for (int w = 0; w < 8; w++) begin
        index = page * 128 + (tile_components(tile) + found) * 8 + w;
        if (!shadow_known[index] || shadow[index] !== words[w]) begin
          ids.push_back(ahb_issue(1'b1, desc_addr(page, tile_components(tile) + found, w), words[w], 3'b010,
                                  T_NONSEQ, 1'b1));
          slots.push_back(index);
          shadow[index]       = words[w];
          shadow_known[index] = 1'b0;
        end
      end
      found++;
    end
    if (found < 2 && tile_components(tile) + found < 16)
      fail($sformatf("no free pixel for a decoy past component %0d of %s", tile_components(tile) + found - 1,
                     tile_label(tile)));
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_status[ids[i] % RESULTS] == ST_OKAY)
        shadow_known[slots[i]] = 1'b1;
      else if (!load_tolerant)
        fail($sformatf("decoy write to page %0d word %0d got %s", page, slots[i] % 128,
                       status_name(ahb_status[ids[i] % RESULTS])));
    end
  endtask

  task automatic check_tile_registers_body(input int tile, input int serial);
    logic [31:0] pixels;
    logic [31:0] tiles;
    logic [31:0] tile_cycles;
    logic [31:0] grow_cycles;
    longint      bound;
    reg_read(A_PIXELS, pixels);
    reg_read(A_TILES, tiles);
    reg_read(A_TILE_CYCLES, tile_cycles);
    reg_read(A_GROW_CYCLES, grow_cycles);
    if (pixels !== case_pixels[tile])
      fail($sformatf("tile %0d (%s) PIXELS %0d, expected %0d", serial, tile_label(tile), pixels, case_pixels[tile]));
    if (tiles !== 32'(serial - serial_base + 1))
      fail($sformatf("TILES %0d after tile %0d, expected %0d", tiles, serial, serial - serial_base + 1));
    bound = done_cycle[serial % 256] - last_beat_cycle[serial % 256];
    if (tile_cycles == 0 || longint'(tile_cycles) > bound + 2 || tile_cycles < tile_components(tile))
      fail($sformatf("tile %0d TILE_CYCLES %0d outside 1..%0d", serial, tile_cycles, bound + 2));
    $display("tile %0d (%s): TILE_CYCLES %0d, GROW_CYCLES %0d, PIXELS %0d", serial, tile_label(tile), tile_cycles,
             grow_cycles, pixels);
    tile_cycles_seen[serial % 256] = int'(tile_cycles);
    grow_cycles_seen[serial % 256] = int'(grow_cycles);
    if (grow_cycles > tile_cycles)
      fail($sformatf("tile %0d GROW_CYCLES %0d above TILE_CYCLES %0d", serial, grow_cycles, tile_cycles));
  endtask

  task automatic run_tiles_body(input int tiles [$], input bit check_registers = 1'b1);
    int first;
    int total;
    int done_base;
    done_base = tiles_done;
    first = serial_next;
    total = tiles.size();
    for (int i = 0; i < total && i < 2; i++)
      stage_tile(tiles[i], first + i);
    for (int i = 0; i < total; i++) begin
      send_tile(tiles[i], first + i);
      expect_tile(tiles[i], first + i);
    end
    serial_next = first + total;
    for (int i = 0; i < total; i++) begin
      wait_tiles_done(done_base + i + 1);
      if (check_registers)
        check_tile_registers(tiles[i], first + i);
      if (i + 2 < total)
        stage_tile(tiles[i + 2], first + i + 2);
    end
  endtask

  function automatic void all_tiles(ref int tiles [$]);
    tiles.delete();
    for (int t = 0; t < case_count; t++)
      tiles.push_back(t);
  endfunction

  task automatic check_case_errors();
    logic [31:0] errors;
    logic        overflow;
    overflow = 1'b0;
    for (int t = 0; t < case_count; t++)
      for (int c = 0; c < tile_components(t); c++)
        overflow |= case_expect[t * 16 + c][14];
    reg_read(A_ERRORS, errors);
    if (errors[3:0] !== {1'b0, overflow, 2'b00})
      fail($sformatf("ERRORS 0x%01h after case %s, expected 0x%01h", errors[3:0], case_name, {1'b0, overflow, 2'b00}));
    if (errors[3:0] != 0)
      reg_write(A_ERRORS, 32'hF);
  endtask

  task automatic check_idle_status();
    logic [31:0] status;
    reg_read(A_STATUS, status);
    if (status[7:0] !== 8'h20)
      fail($sformatf("idle STATUS 0x%02h, expected 0x20", status[7:0]));
  endtask


  // ==========================================================================
  // Tile helpers as server processes
  // ==========================================================================
  // Each helper body is expanded once here; the wrappers that tests call only
  // pass arguments, which keeps the generated model small.

  bit     tile_go     = 1'b0;
  int     tile_kind   = 0;
  int     tile_list [$];
  bit     tile_flag   = 1'b0;
  int     tile_first  = 0;
  bit     step_go     = 1'b0;
  int     step_kind   = 0;
  int     step_a      = 0;
  int     step_b      = 0;

  task automatic run_tiles(input int tiles [$], input bit check_registers = 1'b1);
    tile_kind = 0;
    tile_list = tiles;
    tile_flag = check_registers;
    tile_go   = 1'b1;
    wait (!tile_go);
  endtask

  task automatic start_tiles(input int tiles [$], output int first);
    tile_kind = 1;
    tile_list = tiles;
    tile_go   = 1'b1;
    wait (!tile_go);
    first = tile_first;
  endtask

  initial forever begin : tile_server
    wait (tile_go);
    if (tile_kind == 0)
      run_tiles_body(tile_list, tile_flag);
    else
      start_tiles_body(tile_list, tile_first);
    tile_go = 1'b0;
  end

  task automatic step_call(input int kind, input int a, input int b);
    step_kind = kind;
    step_a    = a;
    step_b    = b;
    step_go   = 1'b1;
    wait (!step_go);
  endtask

  task automatic stage_tile(input int tile, input int serial);
    step_call(0, tile, serial);
  endtask

  task automatic check_tile_registers(input int tile, input int serial);
    step_call(1, tile, serial);
  endtask

  task automatic wait_tiles_done(input int count, input int limit_cycles = 30000);
    step_call(2, count, limit_cycles);
  endtask

  task automatic load_page(input int page, input int tile);
    step_call(3, page, tile);
  endtask

  initial forever begin : step_server
    wait (step_go);
    case (step_kind)
      0:       stage_tile_body(step_a, step_b);
      1:       check_tile_registers_body(step_a, step_b);
      2:       wait_tiles_done_body(step_a, step_b);
      default: load_page_body(step_a, step_b);
    endcase
    step_go = 1'b0;
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---- workload ----
  // Tiles are sustained from the third on, and the interval between the
  // last verdicts of consecutive tiles is held to the tile budget. The
  // workload run streams the budget and linepad cases after its own tiles.
  // Every budget tile holds 16 components of a 10x10 body and two 2x7 pads,
  // and every linepad tile 16 of a 10x10 body between two 1x14 line pads.
  // The thin case (16 components with line pads of 32 to 56 pixels) and the
  // path case (a serpentine body of 2,043 pixels) run alone.
  localparam int TILE_BUDGET = 3600;

  task automatic measure_intervals(input int tiles [$], input int first, inout longint worst);
    longint interval;
    int     tile;
    for (int s = first + 2; s < first + tiles.size(); s++) begin
      tile     = tiles[s - first];
      interval = done_cycle[s % 256] - done_cycle[(s - 1) % 256];
      if (commit_cycle[s % 256] > done_cycle[(s - 1) % 256] || last_beat_cycle[s % 256] > done_cycle[(s - 1) % 256])
        fail($sformatf("tile %0d was not staged before tile %0d finished, so its interval is not sustained", s, s - 1));
      $display("tile %0d (%s) interval %0d clk cycles", s, tile_label(tile), interval);
      if (interval > TILE_BUDGET)
        fail($sformatf("tile %0d (%s) interval %0d clk cycles, above %0d", s, tile_label(tile), interval,
                       TILE_BUDGET));
      if (interval > worst)
        worst = interval;
    end
  endtask

  // Phase ceilings by case
  // The largest grow phase, refine and verdict phase and tile interval of the
  // workload, budget and line-pad tiles in the specification's section 2.2
  // table. A tile above them has lost cycles that the schedule had, even when
  // it still fits the budget, so the bench fails until the design or the
  // table is put right. The first two tiles of a run are not sustained and
  // are left out, as in the intervals.
  function automatic bit phase_ceiling(input string name, output int grow, output int refine, output int interval);
    case (name)
      "workload": begin
        grow     = 1658;
        refine   = 1302;
        interval = 2952;
      end
      "budget": begin
        grow     = 1876;
        refine   = 1347;
        interval = 3225;
      end
      "linepad": begin
        grow     = 2109;
        refine   = 1379;
        interval = 3490;
      end
      default: begin
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  task automatic check_phase_ceilings(input int tiles [$], input int first);
    int     tile;
    int     serial;
    int     grow_limit;
    int     refine_limit;
    int     interval_limit;
    int     refine;
    longint interval;
    for (int i = 2; i < tiles.size(); i++) begin
      tile   = tiles[i];
      serial = first + i;
      if (!phase_ceiling(tile_case[tile], grow_limit, refine_limit, interval_limit))
        continue;
      if (tile_cycles_seen[serial % 256] == 0)
        fail($sformatf("tile %0d (%s) has no TILE_CYCLES to hold to its ceiling", serial, tile_label(tile)));
      refine = tile_cycles_seen[serial % 256] - grow_cycles_seen[serial % 256];
      if (grow_cycles_seen[serial % 256] > grow_limit)
        fail($sformatf("tile %0d (%s) grow phase %0d cycles, above %0d", serial, tile_label(tile),
                       grow_cycles_seen[serial % 256], grow_limit));
      if (refine > refine_limit)
        fail($sformatf("tile %0d (%s) refine and verdict phase %0d cycles, above %0d", serial, tile_label(tile),
                       refine, refine_limit));
      interval = done_cycle[serial % 256] - done_cycle[(serial - 1) % 256];
      if (interval > interval_limit)
        fail($sformatf("tile %0d (%s) interval %0d cycles, above %0d", serial, tile_label(tile), interval,
                       interval_limit));
    end
  endtask

  task automatic test_workload(input string name);
    int     tiles [$];
    int     first;
    longint worst;
    worst = 0;
    load_case(name);
    if (case_count < 5)
      fail($sformatf("case %s has %0d tiles, at least 5 needed", case_name, case_count));
    if (name == "workload") begin
      load_case("budget", 1'b1);
      load_case("linepad", 1'b1);
    end
    configure();
    all_tiles(tiles);
    first = serial_next;
    run_tiles(tiles);
    measure_intervals(tiles, first, worst);
    check_phase_ceilings(tiles, first);
    check_case_errors();
    check_idle_status();
    $display("FIGURE tile_cycles %0d", worst);
  endtask

  // ---- a case as given ----
  task automatic test_case(input string name, input int gap = 0);
    int          tiles [$];
    int          first;
    logic [31:0] spills;
    load_case(name);
    configure();
    source_gap   = gap;
    decoy_enable = 1'b1;
    all_tiles(tiles);
    run_tiles(tiles);
    if (name == "spill") begin
      reg_read(A_SPILLS, spills);
      if (spills == 0)
        fail("spill case finished with SPILLS 0");
    end
    check_case_errors();

    // stale bitmap and records: rst_n in the grow phase, then new tiles
    if (name == "stale") begin
      start_tiles(tiles, first);
      while (last_beat_cycle[first % 256] < core_release_cycle)
        @(posedge clk);
      wait_cycles_after(last_beat_cycle[first % 256], rand_range(20, 300));
      core_reset_on_waiting_read();
      #(2.0 * hclk_period);
      release_core_reset();
      tiles.reverse();
      run_tiles(tiles);
      check_case_errors();
    end

    // more cases in the same run
    if (name == "stale")
      run_more_case("lanes");
    if (name == "spill") begin
      run_more_case("large");
      run_more_case("overflow");
      run_more_case("largebody");
    end
    check_idle_status();
  endtask

  task automatic run_more_case(input string name);
    int          tiles [$];
    int          first;
    int          ceiling;
    logic [31:0] spills;
    load_case(name);
    configure();
    all_tiles(tiles);
    first = serial_next;
    run_tiles(tiles);
    if (name == "large") begin
      reg_read(A_SPILLS, spills);
      if (spills == 0)
        fail("large case finished with SPILLS 0");
    end
    for (int i = 0; i < tiles.size(); i++)
      if (rescan_ceiling(tile_label(tiles[i]), ceiling) && grow_cycles_seen[(first + i) % 256] > ceiling)
        fail($sformatf("tile %0d (%s) grow phase %0d cycles with its rescan, above %0d", first + i,
                       tile_label(tiles[i]), grow_cycles_seen[(first + i) % 256], ceiling));
    check_case_errors();
  endtask

  // Grow ceilings of the tiles whose rescan runs, from the specification's
  // section 1.4. A rescan that pushes pixels it need not push gives the
  // same records in more cycles.
  function automatic bit rescan_ceiling(input string label, output int ceiling);
    case (label)
      "overflow 0":  ceiling = 4251;
      "largebody 1": ceiling = 4253;
      "largebody 2": ceiling = 4659;
      "largebody 3": ceiling = 4742;
      default:       return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // ---- verdict back-pressure ----
  task automatic test_backpressure();
    int          tiles [$];
    int          pair [$];
    int          first;
    int          done_base;
    int          hold;
    int          page;
    int          index;
    logic [31:0] status;
    logic [31:0] value;
    load_case("basic");
    configure();
    sink_mode    = SINK_RANDOM;
    sink_percent = 45;
    source_gap   = 20;
    all_tiles(tiles);
    run_tiles(tiles);
    sink_percent = 75;
    run_tiles(tiles);

    // page stays busy while its last verdict waits
    hold               = serial_next;
    page               = page_of(hold);
    sink_hold_sequence = hold;
    sink_mode          = SINK_LAST;
    stage_tile(0, hold);
    send_tile(0, hold);
    expect_tile(0, hold);
    serial_next++;
    wait_holding(20000);
    repeat (40) @(posedge clk);
    reg_read(A_STATUS, status);
    if (status[2 + page] !== 1'b1 || status[4] !== 1'b1)
      fail($sformatf("STATUS 0x%02h while the last verdict waits, page %0d should be active and the tile busy",
                     status[7:0], page));
    index = page * 128 + 3;
    expect_error(1'b1, desc_addr(page, 0, 3), ~shadow[index], 3'b010, "busy page");
    expect_error(1'b1, A_COMMIT, (32'd1 << 8) | page, 3'b010, "busy page commit");
    reg_expect(desc_addr(page, 0, 3), shadow[index], 32'hFFFF_FFFF, "busy page word");
    reg_expect(A_ERRORS, 32'h8, 32'hF, "after rejected write");
    reg_write(A_ERRORS, 32'h8);
    if (tiles_done != hold - serial_base)
      fail("tile finished while its last verdict was held");
    sink_mode = SINK_READY;
    wait_tiles_done(hold - serial_base + 1);
    check_tile_registers(0, hold);
    repeat (4) @(posedge hclk);
    reg_write(desc_addr(page, 0, 3), shadow[index]);

    done_base = tiles_done;

    // a stopped stream fills the verdict FIFO and stalls the pad test
    sink_mode = SINK_STOP;
    pair.delete();
    pair.push_back(0);
    start_tiles(pair, first);
    while (!m_axis_tvalid)
      @(posedge clk);
    repeat (2000) @(posedge clk);
    if (tiles_done != done_base)
      fail("tile finished while the verdict stream was stopped");
    sink_mode = SINK_RANDOM;
    wait_tiles_done(done_base + 1);
    check_tile_registers(0, first);
    check_case_errors();
    check_idle_status();
  endtask

  task automatic wait_holding(input int limit_cycles);
    longint start;
    start = cycle;
    while (!sink_holding) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail("last verdict of the held tile never presented");
        finish_run();
      end
    end
  endtask

  // ---- register map and descriptor pages ----
  task automatic test_pages();
    logic [31:0] value;
    logic [31:0] status;
    int          ids [$];
    int          serial;
    longint      beats_before;
    logic [11:0] read_only [7] = '{A_ID, A_STATUS, A_TILES, A_TILE_CYCLES, A_GROW_CYCLES, A_PIXELS, A_SPILLS};
    logic [11:0] unmapped  [8] = '{12'h030, 12'h034, 12'h03C, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
    logic [11:0] unaligned [6] = '{12'h005, 12'h006, 12'h007, 12'h011, 12'h402, 12'h7FF};
    logic [2:0]  bad_sizes [4] = '{3'b000, 3'b001, 3'b011, 3'b100};
    load_case("basic");

    // reset values
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    reg_expect(A_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT");
    reg_expect(A_STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS");
    reg_expect(A_RESID_T1, 32'd8, 32'hFFFF_FFFF, "RESID_T1");
    reg_expect(A_RESID_T2, 32'd32, 32'hFFFF_FFFF, "RESID_T2");
    reg_expect(A_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS");
    reg_expect(A_TILES, 32'h0, 32'hFFFF_FFFF, "TILES");
    reg_expect(A_TILE_CYCLES, 32'h0, 32'hFFFF_FFFF, "TILE_CYCLES");
    reg_expect(A_GROW_CYCLES, 32'h0, 32'hFFFF_FFFF, "GROW_CYCLES");
    reg_expect(A_PIXELS, 32'h0, 32'hFFFF_FFFF, "PIXELS");
    reg_expect(A_SPILLS, 32'h0, 32'hFFFF_FFFF, "SPILLS");

    // read-write fields, reserved bits read 0
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    reg_write(A_CTRL, 32'hFFFF_FFFE);
    reg_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    reg_write(A_RESID_T1, 32'hFFFF_FABC);
    reg_write(A_RESID_T2, 32'h0000_0543);
    reg_expect(A_RESID_T1, 32'hABC, 32'hFFFF_FFFF, "RESID_T1");
    reg_expect(A_RESID_T2, 32'h543, 32'hFFFF_FFFF, "RESID_T2");
    reg_write(A_RESID_T1, 32'h5A5);
    reg_write(A_RESID_T2, 32'hFFFF_FA5A);
    reg_expect(A_RESID_T1, 32'h5A5, 32'hFFFF_FFFF, "RESID_T1");
    reg_expect(A_RESID_T2, 32'hA5A, 32'hFFFF_FFFF, "RESID_T2");
    reg_write(A_ERRORS, 32'hFFFF_FFFF);
    reg_expect(A_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS");

    // read-only registers take a write with OKAY and keep their values
    foreach (read_only[i])
      ids.push_back(ahb_issue(1'b1, read_only[i], 32'hFFFF_FFFF));
    ahb_wait_all();
    foreach (ids[i])
      if (ahb_status[ids[i] % RESULTS] != ST_OKAY)
        fail($sformatf("write to read-only 0x%03h got %s", read_only[i], status_name(ahb_status[ids[i] % RESULTS])));
    ids.delete();
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    reg_expect(A_STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS after write");
    reg_expect(A_TILES, 32'h0, 32'hFFFF_FFFF, "TILES after write");
    reg_expect(A_PIXELS, 32'h0, 32'hFFFF_FFFF, "PIXELS after write");
    reg_expect(A_SPILLS, 32'h0, 32'hFFFF_FFFF, "SPILLS after write");
    reg_expect(A_TILE_CYCLES, 32'h0, 32'hFFFF_FFFF, "TILE_CYCLES after write");
    reg_expect(A_GROW_CYCLES, 32'h0, 32'hFFFF_FFFF, "GROW_CYCLES after write");
    reg_expect(A_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT after writes");

    // unmapped, unaligned and bad sizes
    reg_write(desc_addr(0, 0, 0), 32'h1357_9BDF);
    shadow[0]       = 32'h1357_9BDF;
    shadow_known[0] = 1'b1;
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], '0, 3'b010, "unmapped");
      expect_error(1'b1, unmapped[i], 32'h1, 3'b010, "unmapped");
    end
    foreach (bad_sizes[i]) begin
      expect_error(1'b1, A_CTRL, 32'h1, bad_sizes[i], "bad size");
      expect_error(1'b0, A_ID, 32'h0, bad_sizes[i], "bad size");
      expect_error(1'b1, A_DESC, 32'h1, bad_sizes[i], "bad size");
    end
    foreach (unaligned[i]) begin
      expect_error(1'b1, unaligned[i], 32'h1, 3'b010, "unaligned");
      expect_error(1'b0, unaligned[i], 32'h0, 3'b010, "unaligned");
    end
    reg_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rejected writes");
    reg_expect(A_RESID_T1, 32'h5A5, 32'hFFFF_FFFF, "RESID_T1 after rejected writes");
    reg_expect(A_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS after rejected decode");
    reg_expect(desc_addr(0, 0, 0), shadow[0], 32'hFFFF_FFFF, "descriptor word 0 after rejected writes");

    // IDLE, BUSY and other slaves are not transfers
    ids.push_back(ahb_issue(1'b1, A_CTRL, 32'h1, 3'b010, T_IDLE));
    ids.push_back(ahb_issue(1'b1, A_CTRL, 32'h1, 3'b010, T_BUSY));
    ids.push_back(ahb_issue(1'b1, A_CTRL, 32'h1, 3'b010, T_NONSEQ, 1'b0, 1'b1, 3));
    ids.push_back(ahb_issue(1'b1, A_RESID_T1, 32'h0F0, 3'b010, T_NONSEQ, 1'b1, 1'b1, 5));
    ids.push_back(ahb_issue(1'b0, A_RESID_T1, 32'h0, 3'b010, T_SEQ, 1'b1));
    ids.push_back(ahb_issue(1'b1, A_RESID_T2, 32'h0F0, 3'b010, T_NONSEQ, 1'b1, 1'b1, 2));
    ids.push_back(ahb_issue(1'b1, A_RESID_T2, 32'h321, 3'b010, T_SEQ, 1'b1));
    ids.push_back(ahb_issue(1'b0, A_RESID_T2, 32'h0, 3'b010, T_SEQ, 1'b1));
    ahb_wait_all();
    if (ahb_result[ids[4] % RESULTS][11:0] !== 12'h5A5 || ahb_status[ids[4] % RESULTS] != ST_OKAY)
      fail("read behind a waiting phantom transfer returned the wrong RESID_T1");
    if (ahb_result[ids[7] % RESULTS][11:0] !== 12'h321 || ahb_status[ids[7] % RESULTS] != ST_OKAY)
      fail("pipelined read after write returned the wrong RESID_T2");
    ids.delete();
    reg_expect(A_CTRL, 32'h0, 32'h1, "CTRL after IDLE, BUSY and phantom writes");

    // every descriptor word holds its own value
    for (int i = 0; i < 256; i++)
      ids.push_back(ahb_issue(1'b1, A_DESC + 12'(4 * i), {8'(i), 8'(~i), 8'(i * 7), 8'(i ^ 8'h5A)}, 3'b010,
                              (i % 4 == 0) ? T_NONSEQ : T_SEQ, 1'b1));
    for (int i = 0; i < 256; i++)
      ids.push_back(ahb_issue(1'b0, A_DESC + 12'(4 * i), '0, 3'b010, T_NONSEQ, 1'b1));
    ahb_wait_all();
    for (int i = 0; i < 256; i++) begin
      if (ahb_status[ids[i] % RESULTS] != ST_OKAY || ahb_status[ids[256 + i] % RESULTS] != ST_OKAY)
        fail($sformatf("descriptor word %0d access not OKAY", i));
      if (ahb_result[ids[256 + i] % RESULTS] !== {8'(i), 8'(~i), 8'(i * 7), 8'(i ^ 8'h5A)})
        fail($sformatf("descriptor word %0d reads 0x%08h", i, ahb_result[ids[256 + i] % RESULTS]));
      shadow[i]       = {8'(i), 8'(~i), 8'(i * 7), 8'(i ^ 8'h5A)};
      shadow_known[i] = 1'b1;
    end
    ids.delete();

    // bad commits
    expect_error(1'b1, A_COMMIT, 32'h0000_0000, 3'b010, "commit count 0");
    reg_expect(A_ERRORS, 32'h8, 32'hF, "after commit count 0");
    reg_write(A_ERRORS, 32'h7);
    reg_expect(A_ERRORS, 32'h8, 32'hF, "after writing zeros to bit 3");
    reg_write(A_ERRORS, 32'h8);
    reg_expect(A_ERRORS, 32'h0, 32'hF, "after clearing bit 3");
    expect_error(1'b1, A_COMMIT, 32'h0000_1101, 3'b010, "commit count 17");
    expect_error(1'b1, A_COMMIT, 32'h0000_1F00, 3'b010, "commit count 31");
    reg_expect(A_STATUS, 32'h20, 32'hFF, "STATUS after bad commits");
    reg_write(A_ERRORS, 32'h8);

    // a committed page is busy; reads of it are allowed
    configure(1'b0);
    serial = serial_next;
    load_page(0, 0);
    commit_page(0, tile_components(0));
    reg_expect(A_STATUS, 32'h21, 32'hFF, "STATUS after commit of page 0");
    expect_error(1'b1, A_COMMIT, (tile_components(0) << 8) | 0, 3'b010, "second commit of page 0");
    expect_error(1'b1, desc_addr(0, 1, 2), ~shadow[10], 3'b010, "pending page");
    reg_expect(desc_addr(0, 1, 2), shadow[10], 32'hFFFF_FFFF, "pending page word");
    reg_expect(A_ERRORS, 32'h8, 32'hF, "after rejected page write");
    reg_write(A_ERRORS, 32'h8);

    // tile 0 waits for CTRL.enable
    send_tile(0, serial);
    expect_tile(0, serial);
    serial_next++;
    repeat (2500) @(posedge clk);
    reg_read(A_STATUS, status);
    if (status[4] || status[2] || !status[0] || status[7:6] == 2'b00)
      fail($sformatf("STATUS 0x%02h with a full buffer, page 0 pending and CTRL.enable low", status[7:0]));
    if (tiles_done != 0 || verdicts != 0)
      fail("tile ran with CTRL.enable low");
    reg_write(A_CTRL, 32'h1);
    poll_status(4, 1'b1, 3000, "tile 0 busy");
    reg_read(A_STATUS, status);
    if (!status[2] || status[0])
      fail($sformatf("STATUS 0x%02h while tile 0 runs, page 0 should be active", status[7:0]));
    expect_error(1'b1, desc_addr(0, 0, 5), 32'h0, 3'b010, "active page");
    reg_expect(desc_addr(0, 0, 5), shadow[5], 32'hFFFF_FFFF, "active page word");
    reg_write(A_ERRORS, 32'h8);
    load_page(1, 1);
    commit_page(1, tile_components(1));
    expect_error(1'b1, desc_addr(1, 0, 0), 32'h0, 3'b010, "pending page 1");
    wait_tiles_done(1);
    check_tile_registers(0, serial);

    // tile 1 runs on page 1 while page 0 is reloaded
    send_tile(1, serial + 1);
    expect_tile(1, serial + 1);
    serial_next++;
    poll_status(3, 1'b1, 3000, "page 1 active");
    load_page(0, 2);
    expect_error(1'b1, desc_addr(1, 1, 1), 32'h0, 3'b010, "active page 1");
    reg_write(A_ERRORS, 32'h8);
    wait_tiles_done(2);
    check_tile_registers(1, serial + 1);

    // tiles 2 and 0 wait for the commit of page 0 and stall the stream
    send_tile(2, serial + 2);
    send_tile(0, serial + 3);
    send_tile(1, serial + 4);
    expect_tile(2, serial + 2);
    expect_tile(0, serial + 3);
    expect_tile(1, serial + 4);
    serial_next += 3;
    beats_before = source_beats;
    repeat (3000) @(posedge clk);
    reg_read(A_STATUS, status);
    if (status[7:0] !== 8'hE0)
      fail($sformatf("STATUS 0x%02h with two full buffers and no page pending, expected 0xE0", status[7:0]));
    if (source_beats - beats_before != 2 * BEATS)
      fail($sformatf("%0d beats accepted while no page was committed, expected %0d", source_beats - beats_before, 2 * BEATS));
    if (tiles_done != 2)
      fail("a tile ran without a committed page");

    // page 1 committed first: tile 2 still waits for page 0
    load_page(1, 0);
    commit_page(1, tile_components(0));
    repeat (1500) @(posedge clk);
    if (tiles_done != 2 || expect_queue.size() != tile_components(2) + tile_components(0) + tile_components(1))
      fail("a tile started on page 1 while page 0 was expected");
    reg_expect(A_STATUS, 32'hE2, 32'hFF, "STATUS with page 1 pending and page 0 expected");
    commit_page(0, tile_components(2));
    wait_tiles_done(3);
    check_tile_registers(2, serial + 2);
    wait_tiles_done(4);
    check_tile_registers(0, serial + 3);
    load_page(0, 1);
    commit_page(0, tile_components(1));
    wait_tiles_done(5);
    check_tile_registers(1, serial + 4);

    // framing: a stray tlast, a missing tlast and a restart by tuser
    reg_expect(A_ERRORS, 32'h0, 32'hF, "before framing errors");
    serial = serial_next;
    stage_tile(2, serial);
    send_tile(2, serial, 517);
    expect_tile(2, serial);
    serial_next++;
    wait_tiles_done(6);
    check_tile_registers(2, serial);
    reg_expect(A_ERRORS, 32'h2, 32'hF, "after a stray tlast");
    reg_write(A_ERRORS, 32'h2);
    reg_expect(A_ERRORS, 32'h0, 32'hF, "after clearing bit 1");
    stage_tile(0, serial + 1);
    send_tile(1, serial + 1, -1, 300);
    send_tile(0, serial + 1);
    expect_tile(0, serial + 1);
    serial_next++;
    wait_tiles_done(7);
    check_tile_registers(0, serial + 1);
    reg_expect(A_ERRORS, 32'h1, 32'hF, "after tuser mid-tile");
    reg_write(A_ERRORS, 32'h1);
    stage_tile(1, serial + 2);
    send_tile(1, serial + 2, -1, -1, 1'b1);
    expect_tile(1, serial + 2);
    serial_next++;
    wait_tiles_done(8);
    check_tile_registers(1, serial + 2);
    reg_expect(A_ERRORS, 32'h0, 32'hFFFF_FFFF, "after a tile without tlast");

    // beat 0 without tuser is not an error
    stage_tile(2, serial + 3);
    send_tile(2, serial + 3, -1, -1, 1'b0, 1'b1);
    expect_tile(2, serial + 3);
    serial_next++;
    wait_tiles_done(9);
    check_tile_registers(2, serial + 3);
    reg_expect(A_ERRORS, 32'h0, 32'hFFFF_FFFF, "after a tile without tuser");

    // clearing CTRL.enable lets the running tile finish and holds the next
    stage_tile(0, serial + 4);
    send_tile(0, serial + 4);
    send_tile(1, serial + 5);
    expect_tile(0, serial + 4);
    expect_tile(1, serial + 5);
    serial_next += 2;
    poll_status(4, 1'b1, 3000, "tile busy before CTRL clear");
    reg_write(A_CTRL, 32'h0);
    stage_tile(1, serial + 5);
    wait_tiles_done(10);
    check_tile_registers(0, serial + 4);
    repeat (2000) @(posedge clk);
    if (tiles_done != 10)
      fail("a tile started while CTRL.enable was 0");
    reg_read(A_STATUS, status);
    if (status[4] || !status[1 - page_of(serial + 4)] || status[7:6] == 2'b00)
      fail($sformatf("STATUS 0x%02h with a tile held by CTRL.enable", status[7:0]));
    reg_write(A_CTRL, 32'h1);
    wait_tiles_done(11);
    check_tile_registers(1, serial + 5);
    reg_expect(A_ERRORS, 32'h0, 32'hFFFF_FFFF, "at the end");
    check_idle_status();
  endtask

  task automatic poll_status(input int bit_index, input bit level, input int limit_cycles, input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    do begin
      reg_read(A_STATUS, status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS bit %0d never %0b (%s)", bit_index, level, what));
        return;
      end
    end while (status[bit_index] !== level);
  endtask


  // ==========================================================================
  // Reset tests
  // ==========================================================================

  // Waits for n rising hclk edges and steps off the last one, so that a
  // command put on the bus now is sampled by the following edge.
  task automatic hclk_edges(input int count);
    repeat (count) @(posedge hclk);
    #0.5;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    on_core_reset();
  endtask

  // rst_n registers after the release, then the pages restart at 0
  task automatic check_core_reset_values(input logic [31:0] resid_t1);
    logic [31:0] status;
    reg_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n");
    reg_expect(A_RESID_T1, resid_t1, 32'hFFFF_FFFF, "RESID_T1 after rst_n");
    reg_expect(A_RESID_T2, 32'd32, 32'hFFFF_FFFF, "RESID_T2 after rst_n");
    reg_expect(A_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS after rst_n");
    reg_expect(A_TILES, 32'h0, 32'hFFFF_FFFF, "TILES after rst_n");
    reg_expect(A_TILE_CYCLES, 32'h0, 32'hFFFF_FFFF, "TILE_CYCLES after rst_n");
    reg_expect(A_GROW_CYCLES, 32'h0, 32'hFFFF_FFFF, "GROW_CYCLES after rst_n");
    reg_expect(A_PIXELS, 32'h0, 32'hFFFF_FFFF, "PIXELS after rst_n");
    reg_expect(A_SPILLS, 32'h0, 32'hFFFF_FFFF, "SPILLS after rst_n");
    reg_read(A_STATUS, status);
    if (status[4:0] !== 5'h0 || status[31:8] !== 24'h0)
      fail($sformatf("STATUS 0x%08h after rst_n, no page may be pending or active", status));
  endtask

  // Releases rst_n; the access at the first hclk edge gets ERROR and the one
  // at the sixth edge is served. Registers are checked and the tiles restart.
  task automatic release_core_reset(input bit host_too = 1'b0);
    int          id;
    logic [31:0] value;
    logic [31:0] resid;
    resid = 32'h100 | (rand32() & 32'h0FF);
    rst_n = 1'b1;
    if (host_too)
      hresetn = 1'b1;
    if (!host_too) begin
      id = ahb_present_now(1'b1, A_RESID_T1, 32'h0ABC);
      ahb_wait(id);
      if (ahb_status[id % RESULTS] != ST_ERROR)
        fail($sformatf("write at the first hclk edge after rst_n got %s", status_name(ahb_status[id % RESULTS])));
      ahb_wait_all();
      hclk_edges(int'(hcycle - ahb_accepted[id % RESULTS] < 5 ? 5 - (hcycle - ahb_accepted[id % RESULTS]) : 0));
      if (hcycle - ahb_accepted[id % RESULTS] < 5)
        hclk_edges(1);
      id = ahb_present_now(1'b1, A_RESID_T1, resid);
      ahb_wait(id);
      if (ahb_status[id % RESULTS] != ST_OKAY)
        fail($sformatf("write %0d hclk edges after rst_n got %s", ahb_accepted[id % RESULTS] - core_release_hcycle,
                       status_name(ahb_status[id % RESULTS])));
    end else begin
      // first hclk edge after both releases; either outcome until the clk side is back
      id = ahb_present_now(1'b1, A_RESID_T1, resid);
      ahb_wait(id);
      if (ahb_status[id % RESULTS] != ST_OKAY) begin
        hclk_edges(3);
        id = ahb_present_now(1'b1, A_RESID_T1, resid);
        ahb_wait(id);
        if (ahb_status[id % RESULTS] != ST_OKAY)
          fail("write six hclk edges after both resets not served");
      end
    end
    check_core_reset_values(resid);
    serial_base = serial_next;
    wait_init_done();
    configure();
  endtask

  longint core_release_hcycle = 0;

  always @(posedge rst_n)
    core_release_hcycle = hcycle;

  // tiles of a batch whose verdicts never completed
  function automatic void unfinished(input int first, input int tiles [$], ref int left [$]);
    left.delete();
    foreach (tiles[i])
      if (!done_flag[(first + i) % 256])
        left.push_back(tiles[i]);
  endfunction

  // Starts a batch of tiles and returns at once; the caller waits.
  task automatic start_tiles_body(input int tiles [$], output int first);
    first = serial_next;
    for (int i = 0; i < tiles.size() && i < 2; i++)
      stage_tile(tiles[i], first + i);
    for (int i = 0; i < tiles.size(); i++) begin
      send_tile(tiles[i], first + i);
      expect_tile(tiles[i], first + i);
    end
    serial_next = first + tiles.size();
  endtask

  // A read of the active page waits in its data phase when rst_n falls.
  task automatic core_reset_on_waiting_read();
    int     id;
    longint start;
    id    = ahb_issue(1'b0, desc_addr(0, 0, 0), '0);
    start = hcycle;
    while (!(dph_valid && dph.id == 16'(id) && !ahb_readyout)) begin
      @(posedge hclk);
      if (hcycle - start > 50) begin
        fail("read before rst_n never reached its data phase");
        break;
      end
    end
    #(0.3 + (rand32() % 40) * 0.1);
    assert_core_reset();
    ahb_wait(id);

    // an OKAY returns the word stored before the reset
    if (ahb_status[id % RESULTS] == ST_OKAY && (!shadow_known[0] || ahb_result[id % RESULTS] !== shadow[0]))
      fail($sformatf("read waiting at rst_n ended OKAY with 0x%08h, word holds 0x%08h%s", ahb_result[id % RESULTS],
                     shadow[0], shadow_known[0] ? "" : " (not known)"));
    if (ahb_status[id % RESULTS] != ST_OKAY && ahb_status[id % RESULTS] != ST_ERROR)
      fail($sformatf("read waiting at rst_n got %s", status_name(ahb_status[id % RESULTS])));
    // an access inside the reset
    hclk_edges(1);
    id = ahb_issue(1'b0, A_ID, '0);
    ahb_wait(id);
    if (ahb_status[id % RESULTS] != ST_ERROR)
      fail($sformatf("read during rst_n got %s", status_name(ahb_status[id % RESULTS])));
    #0.5;
  endtask

  task automatic wait_cycles_after(input longint mark, input int count);
    while (cycle < mark + count)
      @(posedge clk);
  endtask

  // ---- rst_n alone in mid-traffic ----
  task automatic test_reset_core();
    int          tiles [$];
    int          left [$];
    int          first;
    longint      mark;
    load_case("basic");
    configure();
    all_tiles(tiles);
    run_tiles(tiles);

    // while a tile streams in
    start_tiles(tiles, first);
    mark = source_beats;
    while (source_beats < mark + 300 + rand_range(0, 400))
      @(posedge clk);
    core_reset_on_waiting_read();
    #(RESET_WIDTH - 2.0 * hclk_period);
    release_core_reset();
    run_tiles(tiles);

    // in the grow phase, then a new tile
    start_tiles(tiles, first);
    while (last_beat_cycle[first % 256] == 0 || last_beat_cycle[first % 256] < core_release_cycle)
      @(posedge clk);
    wait_cycles_after(last_beat_cycle[first % 256], rand_range(20, 200));
    core_reset_on_waiting_read();
    #(2.0 * hclk_period);
    release_core_reset();
    unfinished(first, tiles, left);
    if (left.size() == tiles.size())
      left.push_back(tiles[0]);
    run_tiles(left);

    // in the refine phase
    start_tiles(tiles, first);
    while (last_beat_cycle[first % 256] < core_release_cycle)
      @(posedge clk);
    wait_cycles_after(last_beat_cycle[first % 256], rand_range(700, 1200));
    core_reset_on_waiting_read();
    #(2.0 * hclk_period);
    release_core_reset();
    unfinished(first, tiles, left);
    run_tiles(left);

    // while a verdict waits on a stalled stream
    sink_mode = SINK_STOP;
    start_tiles(tiles, first);
    while (!m_axis_tvalid)
      @(posedge clk);
    repeat (30) @(posedge clk);
    core_reset_on_waiting_read();
    #(2.0 * hclk_period);
    sink_mode = SINK_READY;
    release_core_reset();
    run_tiles(tiles);
    check_case_errors();
    check_idle_status();
  endtask

  longint core_release_cycle = 0;

  always @(posedge rst_n)
    core_release_cycle = cycle;

  // ---- hresetn alone in mid-traffic ----
  task automatic test_reset_host();
    int          tiles [$];
    int          first;
    int          id;
    int          ids [$];
    logic [31:0] value;
    longint      mark;
    load_case("basic");
    configure();
    all_tiles(tiles);
    reg_write(A_RESID_T1, {20'h0, case_t1});
    tiles.push_back(0);
    tiles.push_back(1);

    // during a page reload while tiles run
    first = serial_next;
    stage_tile(tiles[0], first);
    stage_tile(tiles[1], first + 1);
    foreach (tiles[i]) begin
      send_tile(tiles[i], first + i);
      expect_tile(tiles[i], first + i);
    end
    serial_next = first + tiles.size();
    load_tolerant = 1'b1;
    for (int i = 0; i < tiles.size(); i++) begin
      wait_tiles_done(i + 1);
      if (i + 2 < tiles.size()) begin
        if (i == 0) begin
          fork
            stage_tile(tiles[2], first + 2);
            begin
              hclk_edges(rand_range(20, 120));
              #(rand32() % 16);
              hresetn = 1'b0;
              #(RESET_WIDTH);
              hresetn = 1'b1;
            end
          join
          // words lost by the reset are loaded again
          load_page(page_of(first + 2), tiles[2]);
          reg_read(A_STATUS, value);
          if (!value[page_of(first + 2)]) begin
            id = ahb_issue(1'b1, A_COMMIT, (tile_components(tiles[2]) << 8) | page_of(first + 2));
            ahb_wait(id);
          end
          commit_cycle[(first + 2) % 256] = cycle;
          reg_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after hresetn");
          reg_expect(A_RESID_T2, {20'h0, case_t2}, 32'hFFFF_FFFF, "RESID_T2 after hresetn");
        end else begin
          stage_tile(tiles[i + 2], first + i + 2);
        end
      end
      check_tile_registers(tiles[i], first + i);
      if (i == 2) begin
        // while a tile runs and nothing is on the bus; the first access after
        // the release is served normally and sees the held registers
        hresetn = 1'b0;
        ids.push_back(ahb_issue(1'b0, A_CTRL, '0));
        ids.push_back(ahb_issue(1'b1, A_RESID_T2, 32'h0155));
        ids.push_back(ahb_issue(1'b0, A_RESID_T2, '0));
        #(RESET_WIDTH);
        hresetn = 1'b1;
        ahb_wait_all();
        if (ahb_status[ids[0] % RESULTS] != ST_OKAY || ahb_result[ids[0] % RESULTS] !== 32'h1)
          fail($sformatf("first read after hresetn got %s 0x%08h", status_name(ahb_status[ids[0] % RESULTS]),
                         ahb_result[ids[0] % RESULTS]));
        if (ahb_status[ids[2] % RESULTS] != ST_OKAY || ahb_result[ids[2] % RESULTS] !== 32'h155)
          fail("write after hresetn not served");
        // an access at the first hclk edge after hresetn, released 0.5 ns to
        // 16.1 ns after an edge in 16 steps. The release and the address are
        // kept off the edge itself, because a zero-delay input that changes
        // with an edge is taken by a flop but missed by a clock gate's latch.
        for (int n = 0; n < 16; n++) begin
          hclk_edges(3);
          hresetn = 1'b0;
          #(RESET_WIDTH + n * 1.04);
          hresetn = 1'b1;
          id = ahb_present_now(n % 2, A_RESID_T2, 32'h0200 + n);
          ahb_wait(id);
          if (ahb_status[id % RESULTS] != ST_OKAY)
            fail($sformatf("access %0d at the first hclk edge after hresetn got %s", n, status_name(ahb_status[id % RESULTS])));
          if (n % 2 == 0 && ahb_result[id % RESULTS] !== ((n == 0) ? 32'h155 : 32'h0200 + n - 1))
            fail($sformatf("read %0d at the first hclk edge after hresetn returned 0x%08h", n, ahb_result[id % RESULTS]));
          $display("first-edge access %0d after hresetn: accepted at hclk %0d, finished %0d, %s", n,
                   ahb_accepted[id % RESULTS], ahb_finished[id % RESULTS], status_name(ahb_status[id % RESULTS]));
        end
        reg_write(A_RESID_T2, {20'h0, case_t2});
      end
    end
    load_tolerant = 1'b0;
    check_case_errors();
    check_idle_status();
  endtask

  // ---- each reset in each cycle of a bridge transfer ----
  // Operations: 0 descriptor write, 1 descriptor read, 2 RESID_T2 write,
  // 3 RESID_T1 read, 4 descriptor write after one more transfer, so that
  // operations 0 and 4 meet the reset with the bridge toggles at opposite
  // levels. Kinds: 0 rst_n, 1 hresetn, 2 both.
  task automatic test_reset_sweep();
    int          tally [3][5][4];
    int          first_id;
    bit          descriptor;
    bit          write;
    int          id;
    int          calibrate;
    int          steps;
    int          kind;
    int          operation;
    int          index;
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] read_word;
    logic [31:0] value;
    logic [31:0] third;
    logic [31:0] resid_t1;
    logic [31:0] resid_t2;
    realtime     offset;
    int          outcome;
    load_case("basic");
    configure(1'b0);
    id = ahb_issue(1'b1, desc_addr(1, 15, 7), 32'h0);
    ahb_wait(id);
    calibrate = int'(ahb_finished[id % RESULTS] - ahb_accepted[id % RESULTS]);
    steps     = int'((calibrate + 2) * hclk_period / (clk_period / 2.0)) + 1;
    $display("bridge write takes %0d hclk cycles, %0d reset points per kind and operation", calibrate, steps);

    for (kind = 0; kind < 3; kind++)
      for (operation = 0; operation < 5; operation++)
        for (int k = 0; k < steps; k++) begin
          descriptor = operation < 2 || operation == 4;
          write      = operation == 0 || operation == 2 || operation == 4;
          index      = 128 + (k % 16) * 8 + operation;
          case (operation)
            0, 1, 4: address = desc_addr(1, k % 16, operation);
            2:       address = A_RESID_T2;
            default: address = A_RESID_T1;
          endcase
          resid_t1 = 32'h200 + k;
          resid_t2 = 32'h300 + k;
          reg_write(A_RESID_T1, resid_t1);
          reg_write(A_RESID_T2, resid_t2);
          reg_write(A_CTRL, 32'h1);
          old_word = rand32();
          if (descriptor) begin
            reg_write(address, old_word);
            shadow[index]       = old_word;
            shadow_known[index] = 1'b1;
          end else begin
            old_word = (operation == 2) ? resid_t2 : resid_t1;
          end
          if (operation == 4)
            reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before the swept write");
          value = {20'h0, 12'(rand32())} | ((operation == 2) ? 32'h0 : (rand32() & 32'hFFFF_F000));
          id = ahb_issue(write, address, value);
          while (!(dph_valid && dph.id == 16'(id)))
            @(posedge hclk);
          offset = 0.2 + k * clk_period / 2.0 + (rand32() % 100) * 0.01;
          #(offset);
          if (kind != 1)
            assert_core_reset();
          if (kind != 0)
            hresetn = 1'b0;
          #(RESET_WIDTH);
          ahb_wait(id);
          #(0.5 + (rand32() % 100) * 0.1);
          if (kind != 1) begin
            rst_n = 1'b1;
          end
          if (kind != 0)
            hresetn = 1'b1;
          outcome = ahb_status[id % RESULTS];
          tally[kind][operation][outcome]++;
          first_access_after_release(kind, operation, k, resid_t1);
          hclk_edges(8);
          ahb_wait_all();

          // effect of the swept transfer; an OKAY read returns the value
          // before the reset, and an OKAY descriptor write stays done
          if (!write) begin
            if (outcome == ST_OKAY && ahb_result[id % RESULTS] !== old_word)
              fail($sformatf("reset kind %0d point %0d: read of 0x%03h served 0x%08h, value before the reset 0x%08h",
                             kind, k, address, ahb_result[id % RESULTS], old_word));
          end
          if (descriptor) begin
            reg_read(address, read_word);
            if (outcome == ST_OKAY && write && read_word !== value)
              fail($sformatf("reset kind %0d operation %0d point %0d: OKAY write left 0x%08h, wrote 0x%08h", kind,
                             operation, k, read_word, value));
            if (write && read_word !== value && read_word !== old_word)
              fail($sformatf("reset kind %0d point %0d: word 0x%08h neither old 0x%08h nor new 0x%08h", kind, k,
                             read_word, old_word, value));
            if (operation == 1 && read_word !== old_word)
              fail($sformatf("reset kind %0d point %0d: read changed the word to 0x%08h", kind, k, read_word));
          end

          // registers: reset values after rst_n, held after hresetn alone
          if (kind != 1) begin
            reg_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after swept rst_n");
            reg_expect(A_RESID_T1, 32'd8, 32'hFFFF_FFFF, "RESID_T1 after swept rst_n");
            reg_expect(A_RESID_T2, 32'd32, 32'hFFFF_FFFF, "RESID_T2 after swept rst_n");
          end else begin
            reg_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after swept hresetn");
            reg_expect(A_RESID_T1, resid_t1, 32'hFFFF_FFFF, "RESID_T1 after swept hresetn");
            reg_read(A_RESID_T2, read_word);
            if (operation == 2 && outcome == ST_OKAY && read_word !== value)
              fail($sformatf("hresetn point %0d: OKAY write of RESID_T2 left 0x%08h", k, read_word));
            if (operation == 2 && read_word !== value && read_word !== resid_t2)
              fail($sformatf("hresetn point %0d: RESID_T2 0x%08h neither old nor new", k, read_word));
            if (operation != 2 && read_word !== resid_t2)
              fail($sformatf("hresetn point %0d: RESID_T2 changed to 0x%08h", k, read_word));
          end

          // nothing replayed later; a replayed read would leave no trace
          third = rand32();
          if (descriptor) begin
            reg_write(address, third);
            hclk_edges(12);
            reg_expect(address, third, 32'hFFFF_FFFF, "after a later write");
            shadow[index] = third;
          end else if (operation == 2) begin
            reg_write(A_RESID_T2, {20'h0, third[11:0]});
            hclk_edges(12);
            reg_expect(A_RESID_T2, {20'h0, third[11:0]}, 32'hFFFF_FFFF, "after a later write");
          end
        end
    reg_expect(A_ERRORS, 32'h0, 32'hFFFF_FFFF, "after the sweep");

    // A lone reset while the bus is idle replays nothing. The last transfer
    // is a commit, which done again would set ERRORS[3] or leave a page
    // pending. One more read in the second round flips the toggle levels.
    for (int extra = 0; extra < 2; extra++) begin
      if (extra)
        reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before an idle reset");
      reg_write(A_COMMIT, 32'h0000_0101);
      hclk_edges(6);
      hresetn = 1'b0;
      #(RESET_WIDTH);
      hresetn = 1'b1;
      hclk_edges(12);
      reg_expect(A_STATUS, 32'h22, 32'h0F, "after hresetn with the bus idle");
      reg_expect(A_ERRORS, 32'h0, 32'hF, "after hresetn with the bus idle");
      if (extra)
        reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before an idle reset");
      reg_write(A_COMMIT, 32'h0000_0100);
      hclk_edges(6);
      assert_core_reset();
      #(RESET_WIDTH);
      rst_n = 1'b1;
      hclk_edges(12);
      reg_expect(A_STATUS, 32'h0, 32'h0F, "after rst_n with the bus idle");
      reg_expect(A_ERRORS, 32'h0, 32'hF, "after rst_n with the bus idle");
    end

    // outcomes
    for (kind = 0; kind < 3; kind++)
      for (operation = 0; operation < 5; operation++)
        $display("reset kind %0d operation %0d: %0d OKAY, %0d ERROR, %0d lost", kind, operation,
                 tally[kind][operation][ST_OKAY], tally[kind][operation][ST_ERROR], tally[kind][operation][ST_ABORT]);
    $display("%0d transfers waiting at rst_n ended OKAY within %0d hclk edges", reset_okay_count, RESET_OKAY_EDGES);
    test_reset_write();
  endtask

  // ---- rst_n after a descriptor write has reached the core ----
  // rst_n falls from three to seven hclk periods after the address phase
  // of a write to the free page, in steps of a quarter clk period, so it
  // meets the macro write and the acknowledge on its way back. The write
  // must end ERROR and leave the old word, or end OKAY within four hclk
  // edges of the assertion with the new word.
  localparam int          RESET_WRITE_POINTS = 31;
  localparam logic [11:0] RESET_WRITE_ADDR   = 12'h75C;

  task automatic test_reset_write();
    int          id;
    int          outcome;
    int          edges;
    int          errors;
    int          okays;
    logic [31:0] old_word;
    logic [31:0] value;
    logic [31:0] read_word;
    realtime     offset;
    bit          waiting;
    errors = 0;
    okays  = 0;
    for (int k = 0; k < RESET_WRITE_POINTS; k++) begin
      wait_init_done();
      old_word = rand32();
      value    = ~old_word;
      reg_write(RESET_WRITE_ADDR, old_word);
      reg_expect(RESET_WRITE_ADDR, old_word, 32'hFFFF_FFFF, "before the write under rst_n");

      // write, then rst_n at the point
      id = ahb_issue(1'b1, RESET_WRITE_ADDR, value);
      while (!(dph_valid && dph.id == 16'(id)))
        @(posedge hclk);
      offset = 3.0 * hclk_period + k * clk_period / 4.0;
      #(ahb_accepted_at[id % RESULTS] + offset - $realtime);
      waiting = ahb_status[id % RESULTS] == ST_PENDING;
      assert_core_reset();
      #(RESET_WIDTH);
      ahb_wait(id);
      rst_n = 1'b1;
      outcome = ahb_status[id % RESULTS];
      edges   = int'(ahb_finished[id % RESULTS] + 1 - core_reset_hcycle);

      // word after the release
      hclk_edges(8);
      wait_init_done();
      reg_read(RESET_WRITE_ADDR, read_word);
      shadow[(RESET_WRITE_ADDR - A_DESC) / 4]       = read_word;
      shadow_known[(RESET_WRITE_ADDR - A_DESC) / 4] = 1'b1;
      $display("reset_write point %0d: rst_n %0.1f ns after the address phase, %s%s, word 0x%08h (old 0x%08h, new 0x%08h)",
               k, offset, status_name(outcome), waiting ? $sformatf(" at hclk edge %0d", edges) : " before rst_n",
               read_word, old_word, value);
      if (outcome == ST_ERROR) begin
        errors++;
        if (read_word !== old_word)
          fail($sformatf("reset_write point %0d: write ended ERROR but the word reads 0x%08h, old 0x%08h", k,
                         read_word, old_word));
      end else if (outcome == ST_OKAY) begin
        okays++;
        if (read_word !== value)
          fail($sformatf("reset_write point %0d: write ended OKAY but the word reads 0x%08h, new 0x%08h", k,
                         read_word, value));
        if (waiting && edges > RESET_OKAY_EDGES)
          fail($sformatf("reset_write point %0d: OKAY %0d hclk edges after rst_n", k, edges));
      end else begin
        fail($sformatf("reset_write point %0d: write got %s", k, status_name(outcome)));
      end
    end
    $display("reset_write: %0d points, %0d OKAY, %0d ERROR", RESET_WRITE_POINTS, okays, errors);
  endtask

  // The access at the first hclk edge after rst_n rises gets ERROR and has
  // no effect, and the next, at the sixth edge or just after, is served. After hresetn alone the
  // first access the fabric may start is served normally; after both
  // either outcome is correct. The fabric may start at the first edge after
  // hresetn, so that access is sampled at the second.
  task automatic first_access_after_release(input int kind, input int operation, input int point,
                                            input logic [31:0] resid_t1);
    int id;
    if (kind == 0) begin
      id = ahb_present_now(1'b1, A_RESID_T1, 32'h0ABC);
      ahb_wait(id);
      if (ahb_status[id % RESULTS] != ST_ERROR)
        fail($sformatf("operation %0d point %0d: write at the first hclk edge after rst_n got %s", operation, point,
                       status_name(ahb_status[id % RESULTS])));
      #0.5;
      while (hcycle < core_release_hcycle + 5)
        hclk_edges(1);
      id = ahb_present_now(1'b0, A_ID, '0);
      ahb_wait(id);
      if (ahb_status[id % RESULTS] != ST_OKAY || ahb_result[id % RESULTS] !== ID_VALUE ||
          ahb_accepted[id % RESULTS] < core_release_hcycle + 5)
        fail($sformatf("operation %0d point %0d: read of ID at hclk edge %0d after rst_n got %s 0x%08h", operation,
                       point, ahb_accepted[id % RESULTS] - core_release_hcycle + 1, status_name(ahb_status[id % RESULTS]),
                       ahb_result[id % RESULTS]));
    end else begin
      id = ahb_issue(1'b0, A_RESID_T1, '0);
      ahb_wait(id);
      if (ahb_accepted[id % RESULTS] != host_release_hcycle + 1)
        fail($sformatf("kind %0d operation %0d point %0d: first access after hresetn sampled at hclk edge %0d, expected 2",
                       kind, operation, point, ahb_accepted[id % RESULTS] - host_release_hcycle + 1));
      if (kind == 1 && (ahb_status[id % RESULTS] != ST_OKAY || ahb_result[id % RESULTS] !== resid_t1))
        fail($sformatf("operation %0d point %0d: first access after hresetn got %s 0x%08h, RESID_T1 holds 0x%08h",
                       operation, point, status_name(ahb_status[id % RESULTS]), ahb_result[id % RESULTS], resid_t1));
      if (kind == 2 && ahb_status[id % RESULTS] == ST_OKAY && ahb_result[id % RESULTS] !== 32'd8)
        fail($sformatf("operation %0d point %0d: first access after both resets read RESID_T1 0x%08h", operation,
                       point, ahb_result[id % RESULTS]));
    end
  endtask

  longint host_release_hcycle = 0;

  always @(posedge hresetn)
    host_release_hcycle = hcycle;

  // ---- both resets together from a random start ----
  task automatic test_reset_both();
    int tiles [$];
    int left [$];
    int first;
    load_case("basic");
    configure();
    all_tiles(tiles);
    run_tiles(tiles);
    start_tiles(tiles, first);
    while (last_beat_cycle[first % 256] < core_release_cycle)
      @(posedge clk);
    wait_cycles_after(last_beat_cycle[first % 256], rand_range(50, 1500));
    void'(ahb_issue(1'b0, A_STATUS, '0));
    hclk_edges(1);
    #(rand32() % 15);
    assert_core_reset();
    hresetn = 1'b0;
    #(RESET_WIDTH);
    release_core_reset(1'b1);
    unfinished(first, tiles, left);
    if (left.size() == 0)
      left.push_back(1);
    run_tiles(left);
    run_tiles(tiles);
    // hresetn released before rst_n with a write at the first hclk edge after
    // it. ERROR leaves RESID_T1 at its reset value, OKAY has written it, and
    // the next transfers stay paired with their answers.
    for (int n = 0; n < 48; n++) begin
      int          id;
      logic [31:0] value;
      hclk_edges(1);
      #(rand32() % 16);
      assert_core_reset();
      hresetn = 1'b0;
      #(RESET_WIDTH);
      hresetn = 1'b1;
      id = ahb_present_now(1'b1, A_RESID_T1, 32'h300 + n);
      #(n * 1.3);
      rst_n = 1'b1;
      ahb_wait(id);
      hclk_edges(20);
      reg_read(A_RESID_T1, value);
      if (ahb_status[id % RESULTS] == ST_ERROR && value !== 32'd8)
        fail($sformatf("staggered release %0d: write got ERROR but RESID_T1 is 0x%08h", n, value));
      if (ahb_status[id % RESULTS] == ST_OKAY && value !== 32'h300 + n)
        fail($sformatf("staggered release %0d: write got OKAY but RESID_T1 is 0x%08h", n, value));
      reg_write(A_RESID_T2, 32'h040 + n);
      reg_expect(A_RESID_T2, 32'h040 + n, 32'hFFFF_FFFF, "after a staggered release");
      reg_expect(A_RESID_T1, value, 32'hFFFF_FFFF, "after a staggered release");
      $display("staggered release %0d (rst_n %0.1f ns after hresetn): %s", n, n * 1.3,
               status_name(ahb_status[id % RESULTS]));
      serial_base = serial_next;
      wait_init_done();
    end
    configure();
    run_tiles(tiles);
    check_case_errors();
    check_idle_status();
  endtask

  // ==========================================================================
  // Finish
  // ==========================================================================

  task automatic finish_run();
    finish_now = 1'b1;
    wait (1'b0);
  endtask

  initial begin : finisher
    wait (finish_now);
    if (expect_queue.size() != 0 && failures == 0)
      fail($sformatf("%0d verdicts never arrived", expect_queue.size()));
    if (failures == 0) begin
      $display("test %s: %0d tiles, %0d verdicts, %0d clk cycles", test_name, tiles_done, verdicts, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d failures, %0d clk cycles", test_name, failures, cycle);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog, set over the longest run (reset_sweep, about 2.1 ms)
  initial begin
    realtime limit;
    limit = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit));
    finish_run();
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("messages=%d", max_messages));
    rng_state = 32'h9E37_79B9 ^ seed;
    if (rng_state == 0)
      rng_state = 1;
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period, hclk_period);

    // power-on reset at the minimum length, released apart; the falling
    // edge comes before any clock edge so that every reset flop starts known
    #0.1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(RESET_WIDTH);
    hresetn = 1'b1;
    #(3.1);
    rst_n = 1'b1;
    hclk_edges(8);
    wait_init_done();

    case (test_name)
      "workload",
      "budget",
      "linepad",
      "thin",
      "path":         test_workload(test_name);
      "backpressure": test_backpressure();
      "pages":        test_pages();
      "reset_core":   test_reset_core();
      "reset_host":   test_reset_host();
      "reset_sweep":  test_reset_sweep();
      "reset_write":  test_reset_write();
      "reset_both":   test_reset_both();
      "contention",
      "stale",
      "empty",
      "spill",
      "largebody",
      "edges",
      "basic":        test_case(test_name, 10);
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
