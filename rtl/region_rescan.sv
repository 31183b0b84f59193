// ----------------------------------------------------------------------------
// region_rescan.sv    Window rescan of regions that lost queue pixels
// ----------------------------------------------------------------------------

module region_rescan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic        drop_valid,
  input  logic [5:0]  drop_slot,
  input  logic        quiet,
  output logic        pending,
  output logic        hold,

  output logic        dt_req,
  output logic [6:0]  dt_addr,
  input  logic        dt_gnt,
  input  logic        dt_rvalid,
  input  logic [23:0] dt_window,

  output logic        bitmap_en,
  output logic [4:0]  bitmap_row2,
  output logic [1:0]  bitmap_col,
  input  logic [15:0] bitmap_even,
  input  logic [15:0] bitmap_odd,

  input  logic        queue_high,
  output logic        push_valid,
  output logic [18:0] push_data
);

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    WINDOW,
    READ,
    WAIT,
    CAPTURE,
    PUSH,
    GROW,
    FINISH
  } state_t;

  state_t           state;
  state_t           state_next;

  // Slots and window
  logic [63:0]      marked;
  logic [63:0]      marked_next;
  logic             marked_found;
  logic [5:0]       marked_first;
  logic [5:0]       slot;
  logic [5:0]       window_x0;
  logic [5:0]       window_y0;
  logic [5:0]       window_x1;
  logic [5:0]       window_y1;

  // Scan position, judged one pair behind the read
  logic [5:0]       pair;
  logic [5:0]       pair_last;
  logic [1:0]       word;
  logic [5:0]       judged_pair;
  logic             scan_end;
  logic             read_enable;

  // Rows kept from earlier reads
  logic [3:0][15:0] above_odd;
  logic [3:0][15:0] held_even;
  logic [3:0][15:0] held_odd;
  logic             edge_even;
  logic             edge_odd;

  // Masks of the judged word
  logic [15:0]      column_from;
  logic [15:0]      column_to;
  logic [15:0]      column_inside;
  logic [15:0]      left_inside;
  logic [15:0]      right_inside;
  logic [6:0]       row_even;
  logic [6:0]       row_odd;
  logic             even_inside;
  logic             even_up;
  logic             even_down;
  logic             odd_inside;
  logic             odd_up;
  logic             odd_down;
  logic [15:0]      upper;
  logic [15:0]      even;
  logic [15:0]      odd;
  logic [15:0]      lower;
  logic [1:0]       word_right;
  logic [15:0]      found_even;
  logic [15:0]      found_odd;
  logic [31:0]      found;

  // Pushes
  logic [31:0]      remaining;
  logic [4:0]       push_bit;
  logic [31:0]      remaining_next;

  // ---------------------------------------------------------------------------
  // Marked slots
  // ---------------------------------------------------------------------------

  always_comb begin
    marked_found = 1'b0;
    marked_first = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (marked[index]) begin
        marked_found = 1'b1;
        marked_first = 6'(index);
      end
    end
  end

  // A drop in the cycle that selects its slot marks it again
  always_comb begin
    marked_next = marked;
    if (state == IDLE && marked_found && quiet) begin
      marked_next[marked_first] = 1'b0;
    end
    if (drop_valid) begin
      marked_next[drop_slot] = 1'b1;
    end
  end

  assign pending = marked_found | (state != IDLE);

  // ---------------------------------------------------------------------------
  // Scan masks
  // ---------------------------------------------------------------------------

  assign judged_pair = pair - 6'd1;
  assign scan_end    = (pair == pair_last) & (word == window_x1[5:4]);

  // The word always lies between the window's first and last words
  always_comb begin
    column_from   = (word == window_x0[5:4]) ? (16'hffff << window_x0[3:0]) : 16'hffff;
    column_to     = (word == window_x1[5:4]) ? (16'hffff >> (4'd15 - window_x1[3:0])) : 16'hffff;
    column_inside = column_from & column_to;
    left_inside   = column_inside & ~((word == window_x0[5:4]) ? (16'd1 << window_x0[3:0]) : 16'd0);
    right_inside  = column_inside & ~((word == window_x1[5:4]) ? (16'h8000 >> (4'd15 - window_x1[3:0])) : 16'd0);
  end

  // Before the first pair the judged pair wraps to 63, whose rows lie past
  // any window
  always_comb begin
    row_even    = {judged_pair, 1'b0};
    row_odd     = {judged_pair, 1'b1};
    even_inside = (row_even >= {1'b0, window_y0}) & (row_even <= {1'b0, window_y1});
    even_up     = row_even > {1'b0, window_y0};
    even_down   = row_even < {1'b0, window_y1};
    odd_inside  = (row_odd >= {1'b0, window_y0}) & (row_odd <= {1'b0, window_y1});
    odd_up      = row_odd > {1'b0, window_y0};
    odd_down    = row_odd < {1'b0, window_y1};
  end

  // A visited pixel of the window is pushed when a neighbour inside the
  // window is still free
  always_comb begin
    upper      = above_odd[word];
    even       = held_even[word];
    odd        = held_odd[word];
    lower      = bitmap_even;
    word_right = word + 2'd1;
    found_even = even & column_inside & {16{even_inside}}
               & ((left_inside & ~{even[14:0], edge_even})
                | (right_inside & ~{held_even[word_right][0], even[15:1]})
                | ({16{even_up}} & ~upper)
                | ({16{even_down}} & ~odd));
    found_odd  = odd & column_inside & {16{odd_inside}}
               & ((left_inside & ~{odd[14:0], edge_odd})
                | (right_inside & ~{held_odd[word_right][0], odd[15:1]})
                | ({16{odd_up}} & ~even)
                | ({16{odd_down}} & ~lower));
    found      = {found_odd, found_even};
  end

  // ---------------------------------------------------------------------------
  // Pushes
  // ---------------------------------------------------------------------------

  always_comb begin
    push_bit = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (remaining[index]) begin
        push_bit = 5'(index);
      end
    end
    remaining_next = remaining & ~(32'd1 << push_bit);
  end

  assign push_valid = (state == PUSH) & ~queue_high;
  assign push_data  = {1'b0, slot, judged_pair[4:0], push_bit[4], word, push_bit[3:0]};

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (marked_found && quiet) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (dt_gnt) begin
          state_next = WINDOW;
        end
      end
      WINDOW: begin
        if (dt_rvalid) begin
          state_next = READ;
        end
      end
      READ: begin
        state_next = WAIT;
      end
      WAIT: begin
        state_next = CAPTURE;
      end
      CAPTURE: begin
        if (found != 32'd0) begin
          state_next = PUSH;
        end else if (scan_end) begin
          state_next = FINISH;
        end else begin
          state_next = READ;
        end
      end
      PUSH: begin
        if (queue_high) begin
          state_next = GROW;
        end else if (remaining_next != 32'd0) begin
          state_next = PUSH;
        end else if (scan_end) begin
          state_next = FINISH;
        end else begin
          state_next = READ;
        end
      end
      GROW: begin
        if (quiet) begin
          state_next = PUSH;
        end
      end
      default: begin
        if (quiet) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // State and slot drive the descriptor macro's inputs, so rst_n reaches
  // them only through the sampled reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      slot  <= 6'd0;
    end else begin
      state <= state_next;
      if (state == IDLE) begin
        slot <= marked_first;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked      <= 64'd0;
      read_enable <= 1'b0;
    end else begin
      marked      <= marked_next;
      read_enable <= state_next == READ;
    end
  end

  // The scan moves on when a word has nothing left to push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_x0 <= 6'd0;
      window_y0 <= 6'd0;
      window_x1 <= 6'd0;
      window_y1 <= 6'd0;
      pair      <= 6'd0;
      pair_last <= 6'd0;
      word      <= 2'd0;
      remaining <= 32'd0;
    end else begin
      if (state == WINDOW && dt_rvalid) begin
        window_x0 <= dt_window[5:0];
        window_y0 <= dt_window[11:6];
        window_x1 <= dt_window[17:12];
        window_y1 <= dt_window[23:18];
        pair      <= {1'b0, dt_window[11:7]};
        pair_last <= {1'b0, dt_window[23:19]} + 6'd1;
        word      <= dt_window[5:4];
      end
      if (state == CAPTURE) begin
        remaining <= found;
      end
      if (state == PUSH && !queue_high) begin
        remaining <= remaining_next;
      end
      if (state_next == READ && (state == CAPTURE || state == PUSH)) begin
        if (word == window_x1[5:4]) begin
          pair <= pair + 6'd1;
          word <= window_x0[5:4];
        end else begin
          word <= word + 2'd1;
        end
      end
    end
  end

  // Row store, without reset
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      above_odd[word] <= held_odd[word];
      held_even[word] <= bitmap_even;
      held_odd[word]  <= bitmap_odd;
      edge_even       <= held_even[word][15];
      edge_odd        <= held_odd[word][15];
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  assign hold        = (state == READ) | (state == WAIT) | (state == CAPTURE) | (state == PUSH);
  assign dt_req      = state == FETCH;
  assign dt_addr     = {slot[5:2], 3'd1 + {1'b0, slot[1:0]}};
  assign bitmap_en   = read_enable;
  assign bitmap_row2 = pair[4:0];
  assign bitmap_col  = word;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n & rst_sync_n) begin
      if (state == IDLE && marked_found && quiet) begin
        assert (marked_first[1:0] != 2'd3)
          else $error("region_rescan: slot %0d of kind 3 marked", marked_first);
      end
    end
  end

endmodule
