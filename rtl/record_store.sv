// ----------------------------------------------------------------------------
// record_store.sv    Region records with flush accumulation
// ----------------------------------------------------------------------------

module record_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         tile_start,

  input  logic         fl_valid,
  input  logic [5:0]   fl_slot,
  input  logic [244:0] fl_sums,
  input  logic [12:0]  fl_count,
  output logic         fl_ready,
  output logic         flush_busy,

  input  logic         lo_read,
  input  logic [8:0]   lo_addr,
  output logic [31:0]  lo_data,
  output logic [31:0]  lo_data_upper,

  input  logic         hi_read,
  input  logic [8:0]   hi_addr,
  output logic [31:0]  hi_data,

  input  logic         hi_write,
  input  logic [8:0]   hi_write_addr,
  input  logic [31:0]  hi_write_data
);

  localparam logic [3:0] LAST_STEP = 4'd10;

  // Top bit of every packed field, by record word. The word add keeps
  // carries from crossing these positions.
  localparam logic [255:0] FIELD_TOPS = (256'd1 << 15) | (256'd1 << 38) | (256'd1 << 61)
                                      | (256'd1 << 89) | (256'd1 << 117) | (256'd1 << 145)
                                      | (256'd1 << 174) | (256'd1 << 209) | (256'd1 << 244);

  logic [63:0]  written;
  logic         busy;
  logic [3:0]   step;
  logic [5:0]   slot;
  logic         first;
  logic [31:0]  new_word;
  logic [31:0]  old_word;
  logic [31:0]  tops;
  logic [32:0]  masked_sum;
  logic         carry;
  logic [31:0]  sum_word;
  logic [31:0]  sum_hi;
  logic [2:0]   write_word;
  logic         write_lo;
  logic         write_hi;
  logic         start;
  logic [255:0] sums_padded;
  logic [2:0]   select_word;
  logic [2:0]   add_word;

  logic         lo_a_en;
  logic         lo_a_we;
  logic [8:0]   lo_a_addr;
  logic [31:0]  lo_a_rdata;
  logic         lo_b_en;
  logic [8:0]   lo_b_addr;
  logic [31:0]  lo_b_rdata;
  logic         hi_a_en;
  logic         hi_a_we;
  logic [8:0]   hi_a_addr;
  logic [31:0]  hi_a_wdata;
  logic [31:0]  hi_a_rdata;
  logic         hi_b_en;
  logic [8:0]   hi_b_addr;
  logic [31:0]  hi_b_rdata;

  logic [1:0]   lo_keep;
  logic [1:0]   hi_keep;

  // ==========================================================================
  // Flush sequencer
  // ==========================================================================

  assign start      = fl_valid & ~busy & ~fl_ready & ~tile_start;
  assign flush_busy = busy | start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      step     <= '0;
      slot     <= '0;
      first    <= 1'b0;
      fl_ready <= 1'b0;
    end else begin
      fl_ready <= busy & (step == LAST_STEP - 1);
      if (start) begin
        busy  <= 1'b1;
        step  <= '0;
        slot  <= fl_slot;
        first <= ~written[fl_slot];
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == LAST_STEP) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Written flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (tile_start) begin
      written <= '0;
    end else if (start) begin
      written[fl_slot] <= 1'b1;
    end
  end

  // ==========================================================================
  // Word-serial add
  // ==========================================================================

  // Word k is read in step k, its new half is selected in step k+1, the sum
  // is formed in step k+2 and written in step k+3.
  assign sums_padded = {11'd0, fl_sums};
  assign select_word = step[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (busy & (step >= 4'd1) & (step <= 4'd8)) begin
      new_word <= sums_padded[32 * select_word +: 32];
    end
  end

  assign old_word   = first ? 32'd0 : lo_b_rdata;
  assign add_word   = step[2:0] - 3'd2;
  assign tops       = FIELD_TOPS[32 * add_word +: 32];
  assign masked_sum = {1'b0, old_word & ~tops} + {1'b0, new_word & ~tops} + {32'd0, carry & (step != 4'd2)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry      <= 1'b0;
      sum_word   <= '0;
      sum_hi     <= '0;
      write_lo   <= 1'b0;
      write_hi   <= 1'b0;
      write_word <= '0;
    end else begin
      write_lo <= busy & (step >= 4'd2) & (step <= 4'd9);
      write_hi <= busy & (step == 4'd2);
      if (busy & (step >= 4'd2) & (step <= 4'd9)) begin
        sum_word   <= masked_sum[31:0] ^ ((old_word ^ new_word) & tops);
        carry      <= masked_sum[32];
        write_word <= add_word;
      end
      if (busy & (step == 4'd2)) begin
        sum_hi[12:0] <= (first ? 13'd0 : hi_b_rdata[12:0]) + fl_count;
      end
    end
  end

  // ==========================================================================
  // Port use: flush reads and writes while busy, refine otherwise
  // ==========================================================================

  // Port A also reads the upper four words of a record while no flush runs
  assign lo_a_en   = write_lo | (~busy & lo_read);
  assign lo_a_we   = write_lo;
  assign lo_a_addr = write_lo ? {slot, write_word} : {lo_addr[8:3], 1'b1, lo_addr[1:0]};

  assign lo_b_en   = busy ? (~first & (step <= 4'd7)) : lo_read;
  assign lo_b_addr = busy ? {slot, step[2:0]} : {lo_addr[8:3], 1'b0, lo_addr[1:0]};

  assign hi_a_en    = write_hi | hi_write;
  assign hi_a_we    = 1'b1;
  assign hi_a_addr  = write_hi ? {slot, 3'd0} : hi_write_addr;
  assign hi_a_wdata = write_hi ? sum_hi : hi_write_data;

  assign hi_b_en   = busy ? (~first & (step == 4'd0)) : hi_read;
  assign hi_b_addr = busy ? {slot, 3'd0} : hi_addr;

  // ==========================================================================
  // Reads of a slot not written in this tile return zeros
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_keep <= '0;
      hi_keep <= '0;
    end else begin
      lo_keep <= {lo_keep[0], written[lo_addr[8:3]]};
      hi_keep <= {hi_keep[0], written[hi_addr[8:3]] | (hi_addr[2:0] != 3'd0)};
    end
  end

  assign lo_data       = lo_b_rdata & {32{lo_keep[1]}};
  assign lo_data_upper = lo_a_rdata & {32{lo_keep[1]}};
  assign hi_data = hi_b_rdata & {32{hi_keep[1]}};

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_2p_512x32 u_record_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (lo_a_en),
    .a_we      (lo_a_we),
    .a_addr    (lo_a_addr),
    .a_wdata   (sum_word),
    .a_bmask   ({32{1'b1}}),
    .a_rdata   (lo_a_rdata),
    .b_en      (lo_b_en),
    .b_we      (1'b0),
    .b_addr    (lo_b_addr),
    .b_wdata   ('0),
    .b_bmask   ({32{1'b1}}),
    .b_rdata   (lo_b_rdata)
  );

  sram_2p_512x32 u_record_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .a_en      (hi_a_en),
    .a_we      (hi_a_we),
    .a_addr    (hi_a_addr),
    .a_wdata   (hi_a_wdata),
    .a_bmask   ({32{1'b1}}),
    .a_rdata   (hi_a_rdata),
    .b_en      (hi_b_en),
    .b_we      (1'b0),
    .b_addr    (hi_b_addr),
    .b_wdata   ('0),
    .b_bmask   ({32{1'b1}}),
    .b_rdata   (hi_b_rdata)
  );

  // Same-word access on the two ports while one writes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lo_a_en && lo_b_en && lo_a_addr == lo_b_addr));
      assert (!(hi_a_en && hi_b_en && hi_a_addr == hi_b_addr));
      assert (!(write_hi && hi_write));
    end
  end

  // ==========================================================================
  // Flush checks
  // ==========================================================================

  // These follow the macro pins, not the sequencer, so a change that lets two
  // flushes overlap or splits a read from its write is caught.
  logic         check_open;
  logic [5:0]   check_slot;
  logic [3:0]   check_writes;
  logic [7:0]   check_read;
  logic         check_hi_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_open    <= 1'b0;
      check_slot    <= '0;
      check_writes  <= '0;
      check_read    <= '0;
      check_hi_read <= 1'b0;
    end else begin
      if (start) begin
        check_open    <= 1'b1;
        check_slot    <= fl_slot;
        check_writes  <= '0;
        check_read    <= '0;
        check_hi_read <= 1'b0;
      end else if (check_open) begin
        if (lo_b_en) begin
          check_read[lo_b_addr[2:0]] <= 1'b1;
        end
        if (hi_b_en && busy) begin
          check_hi_read <= 1'b1;
        end
        check_writes <= check_writes + {3'd0, lo_a_en & lo_a_we} + {3'd0, write_hi};
        if (check_writes + {3'd0, lo_a_en & lo_a_we} + {3'd0, write_hi} == 4'd9) begin
          check_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (start) begin
        assert (!check_open)
          else $error("record_store: flush of slot %0d starts before slot %0d is written back",
                      fl_slot, check_slot);
      end
      if (check_open && lo_a_en && lo_a_we) begin
        assert (lo_a_addr[8:3] == check_slot)
          else $error("record_store: flush of slot %0d writes slot %0d", check_slot, lo_a_addr[8:3]);
        assert (first || check_read[lo_a_addr[2:0]])
          else $error("record_store: slot %0d word %0d written before it was read", check_slot, lo_a_addr[2:0]);
      end
      if (check_open && write_hi) begin
        assert (hi_a_addr[8:3] == check_slot && (first || check_hi_read))
          else $error("record_store: count word of slot %0d written without its read", check_slot);
      end
      if (check_open) begin
        assert (!hi_write && !(lo_b_en && lo_b_addr[8:3] != check_slot))
          else $error("record_store: record access of another user inside the flush of slot %0d", check_slot);
      end
    end
  end

endmodule
