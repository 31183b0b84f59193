// ----------------------------------------------------------------------------
// grow_lane.sv    Region-grow lane with frontier and caches
// ----------------------------------------------------------------------------

module grow_lane (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 active,
  input  logic                 restart,

  input  logic                 start_valid,
  input  logic                 start_self,
  input  logic [11:0]          start_pixel,
  input  logic                 start_context,
  input  logic [5:0]           context_slot,
  input  logic [11:0]          context_seed,
  input  logic [23:0]          context_window,
  input  logic [23:0]          context_band,
  output logic                 idle,
  output logic                 context_valid,
  output logic [5:0]           current_slot,

  output logic [1:0]           tile_request_valid,
  output logic [1:0][8:0]      tile_request_addr,
  input  logic [1:0]           tile_request_grant,
  input  logic [1:0][63:0]     tile_fill_data,

  output logic [1:0]           bitmap_request_valid,
  output logic [1:0][6:0]      bitmap_request_addr,
  input  logic [1:0]           bitmap_request_grant,
  input  logic [1:0][15:0]     bitmap_fill_data,

  input  logic [1:0]           write_a_valid,
  input  logic [1:0][6:0]      write_a_addr,
  input  logic [1:0][15:0]     write_a_mask,
  input  logic [1:0]           write_b_valid,
  input  logic [1:0][6:0]      write_b_addr,
  input  logic [1:0][15:0]     write_b_mask,

  output logic                 present,
  output logic [3:0]           candidate_valid,
  output logic [3:0][11:0]     candidate_pixel,
  input  logic [3:0]           grant,
  input  logic [3:0]           remove,

  input  logic                 inject_valid,
  input  logic [11:0]          inject_pixel,
  output logic                 inject_ready,

  output logic                 spill_request,
  output logic [11:0]          spill_pixel,
  input  logic                 spill_grant,

  output logic [2:0]           accepted,

  input  logic                 drain,
  output logic                 flush_valid,
  output logic [5:0]           flush_slot,
  output logic [244:0]         flush_sums,
  output logic [12:0]          flush_count,
  input  logic                 flush_ack,
  output logic                 moment_empty
);

  localparam int TILE_ENTRIES   = 4;
  localparam int TILE_BITS      = 2;
  localparam int BITMAP_ENTRIES = 8;
  localparam int BITMAP_BITS    = 3;
  localparam int GROUPS         = 8;
  localparam int SPILL_LEVEL    = 8;
  localparam int INJECT_LEVEL   = 6;

  logic                        gated_clock;
  logic                        clock_enable;
  logic                        restart_seen;

  // Region context
  logic                        context_loaded;
  logic [5:0]                  region_slot;
  logic [5:0]                  seed_x;
  logic [5:0]                  seed_y;
  logic [5:0]                  window_x0;
  logic [5:0]                  window_y0;
  logic [5:0]                  window_x1;
  logic [5:0]                  window_y1;
  logic [11:0]                 band_low;
  logic [11:0]                 band_high;

  // Frontier of pixel groups: a base pixel and a mask of its four neighbours
  // (bits 3:0, left, right, up, down) or of the base itself (bit 4)
  logic [GROUPS-1:0][11:0]     group_base;
  logic [GROUPS-1:0][4:0]      group_mask;
  logic [2:0]                  group_head;
  logic [3:0]                  group_count;
  logic [2:0]                  top_index;
  logic [4:0]                  top_mask;
  logic [4:0]                  top_pick;
  logic [11:0]                 top_pixel;
  logic [4:0]                  bottom_pick;
  logic                        pop;
  logic                        pop_empties;
  logic                        spill_empties;
  logic                        push;
  logic                        group_write;
  logic [3:0]                  count_kept;
  logic [4:0]                  push_mask;
  logic [2:0]                  push_index;

  // Tile cache
  logic [TILE_ENTRIES-1:0]          tile_valid;
  logic [TILE_ENTRIES-1:0]          tile_wait;
  logic [TILE_ENTRIES-1:0]          tile_granted;
  logic [TILE_ENTRIES-1:0][1:0]     tile_timer;
  logic [TILE_ENTRIES-1:0]          tile_bank;
  logic [1:0][TILE_ENTRIES-1:0]     tile_half;
  logic [TILE_ENTRIES-1:0][8:0]     tile_addr;
  logic [TILE_ENTRIES-1:0][63:0]    tile_data;
  logic [TILE_ENTRIES-1:0]          tile_arriving;
  logic [TILE_ENTRIES-1:0]          tile_landing;

  // Bitmap cache
  logic [BITMAP_ENTRIES-1:0]          bitmap_valid;
  logic [BITMAP_ENTRIES-1:0]          bitmap_wait;
  logic [BITMAP_ENTRIES-1:0]          bitmap_granted;
  logic [BITMAP_ENTRIES-1:0][1:0]     bitmap_timer;
  logic [BITMAP_ENTRIES-1:0]          bitmap_bank;
  logic [1:0][BITMAP_ENTRIES-1:0]     bitmap_half;
  logic [BITMAP_ENTRIES-1:0][6:0]     bitmap_addr;
  logic [BITMAP_ENTRIES-1:0][15:0]    bitmap_data;
  logic [BITMAP_ENTRIES-1:0]          bitmap_arriving;
  logic [BITMAP_ENTRIES-1:0]          bitmap_landing;
  logic [BITMAP_ENTRIES-1:0][15:0]    bitmap_written;

  // Requests
  logic [1:0][TILE_BITS-1:0]   tile_request_entry;
  logic [1:0][BITMAP_BITS-1:0] bitmap_request_entry;

  // Stage p: look-ahead of the frontier head
  logic                        p_valid;
  logic [11:0]                 p_pixel;
  logic                        p_advance;
  logic [3:0][11:0]            p_test_pixel;
  logic [3:0]                  p_test_valid;
  logic [3:0]                  p_tile_known;
  logic [3:0]                  p_bitmap_known;
  logic [3:0]                  p_visited_known;
  logic [3:0]                  p_tile_need;
  logic [TILE_ENTRIES-1:0]     tile_ahead_use;
  logic [BITMAP_ENTRIES-1:0]   bitmap_ahead_use;

  // Stage a: lookup
  logic                        a_valid;
  logic [11:0]                 a_pixel;
  logic                        a_self;
  logic [3:0]                  a_age;
  logic                        a_contended;
  logic [3:0][11:0]            a_test_pixel;
  logic [3:0]                  a_test_valid;
  logic [3:0][TILE_ENTRIES-1:0] a_tile_match;
  logic [3:0][BITMAP_ENTRIES-1:0] a_bitmap_match;
  logic [3:0]                  a_tile_present;
  logic [3:0]                  a_bitmap_present;
  logic [3:0]                  a_tile_known;
  logic [3:0]                  a_bitmap_known;
  logic [3:0]                  a_visited_known;
  logic [3:0]                  a_tile_need;
  logic [3:0][TILE_BITS-1:0]   a_tile_index;
  logic [3:0][BITMAP_BITS-1:0] a_bitmap_index;
  logic                        a_ready;
  logic                        a_advance;
  logic [TILE_ENTRIES-1:0]          tile_in_use;
  logic [BITMAP_ENTRIES-1:0]          bitmap_in_use;
  logic [1:0]                  tile_miss_found;
  logic [1:0][8:0]             tile_miss_addr;
  logic [1:0]                  bitmap_miss_found;
  logic [1:0][6:0]             bitmap_miss_addr;
  logic [1:0]                  tile_request_load;
  logic [1:0]                  bitmap_request_load;
  logic [1:0][TILE_BITS-1:0]   tile_victim;
  logic [1:0][TILE_BITS-2:0]   tile_pointer;
  logic [1:0][BITMAP_BITS-2:0] bitmap_pointer;
  logic [1:0][BITMAP_BITS-1:0] bitmap_victim;
  logic [1:0]                  tile_victim_found;
  logic [1:0]                  bitmap_victim_found;
  logic                        a_waits;

  // Stage b: band test
  logic                        b_valid;
  logic [11:0]                 b_pixel;
  logic                        b_self;
  logic [3:0]                  b_age;
  logic                        b_contended;
  logic [3:0]                  b_test_valid;
  logic [3:0][TILE_BITS-1:0]   b_tile_index;
  logic [3:0][BITMAP_BITS-1:0] b_bitmap_index;
  logic [3:0][11:0]            b_test_pixel;
  logic [3:0][15:0]            b_test_data;
  logic [3:0]                  b_visited;
  logic [3:0][15:0]            b_written;
  logic [3:0][63:0]            b_tile_word;
  logic [3:0][15:0]            b_bitmap_word;
  logic [3:0]                  b_candidate;
  logic                        b_leaves;
  logic                        b_enter;

  // Stage d: claim, two entries
  logic                        d0_valid;
  logic [11:0]                 d0_pixel;
  logic                        d0_self;
  logic [3:0]                  d0_age;
  logic                        d0_contended;
  logic [3:0]                  d0_candidate;
  logic [3:0][11:0]            d0_test_pixel;
  logic [3:0][15:0]            d0_test_data;
  logic                        d1_valid;
  logic [11:0]                 d1_pixel;
  logic                        d1_self;
  logic [3:0]                  d1_age;
  logic [3:0]                  d1_candidate;
  logic [3:0][11:0]            d1_test_pixel;
  logic [3:0][15:0]            d1_test_data;
  logic [3:0]                  d1_written;
  logic [3:0][15:0]            d1_word_written;
  logic [3:0]                  d0_remaining;
  logic                        d0_done;
  logic [2:0]                  d0_total;
  logic                        moment_room;

  // Moment staging
  logic [3:0]                  stage_valid;
  logic [3:0][11:0]            stage_pixel;
  logic [3:0][15:0]            stage_data;
  logic [5:0]                  stage_slot;
  logic [2:0]                  stage_total;
  logic [2:0]                  grant_total;
  logic [3:0][6:0]             stage_dx;
  logic [3:0][6:0]             stage_dy;
  logic [2:0]                  moment_used;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The lane runs for the whole grow phase, so its cached bitmap words follow
  // every claim. It stops between grows.
  assign clock_enable = active | restart | ~idle;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gated_clock)
  );

  // The lower half of each cache holds even-bank words and the upper half
  // odd-bank words, so an entry's bank is fixed and needs no fill mux.
  always_comb begin
    for (int entry = 0; entry < TILE_ENTRIES; entry++) begin
      tile_bank[entry] = entry >= TILE_ENTRIES / 2;
    end
    for (int entry = 0; entry < BITMAP_ENTRIES; entry++) begin
      bitmap_bank[entry] = entry >= BITMAP_ENTRIES / 2;
    end
    tile_half[0]   = ~tile_bank;
    tile_half[1]   = tile_bank;
    bitmap_half[0] = ~bitmap_bank;
    bitmap_half[1] = bitmap_bank;
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] written_mask(input logic bank, input logic [6:0] addr,
                                               input logic [1:0] a_valid_in, input logic [1:0][6:0] a_addr_in,
                                               input logic [1:0][15:0] a_mask_in, input logic [1:0] b_valid_in,
                                               input logic [1:0][6:0] b_addr_in, input logic [1:0][15:0] b_mask_in);
    logic [15:0] mask;
    mask = 16'd0;
    if (a_valid_in[bank] && a_addr_in[bank] == addr) begin
      mask = mask | a_mask_in[bank];
    end
    if (b_valid_in[bank] && b_addr_in[bank] == addr) begin
      mask = mask | b_mask_in[bank];
    end
    return mask;
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [6:0] bitmap_word(input logic [11:0] pixel);
    return {pixel[11:7], pixel[5:4]};
  endfunction

  function automatic logic [8:0] tile_word(input logic [11:0] pixel);
    return {pixel[11:7], pixel[5:2]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------------------
  // Region context
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      context_loaded <= 1'b0;
      region_slot    <= 6'd0;
      seed_x         <= 6'd0;
      seed_y         <= 6'd0;
      window_x0      <= 6'd0;
      window_y0      <= 6'd0;
      window_x1      <= 6'd0;
      window_y1      <= 6'd0;
      band_low       <= 12'd0;
      band_high      <= 12'd0;
    end else if (restart) begin
      context_loaded <= 1'b0;
    end else if (start_valid && start_context) begin
      context_loaded <= 1'b1;
      region_slot    <= context_slot;
      seed_x         <= context_seed[5:0];
      seed_y         <= context_seed[11:6];
      window_x0      <= context_window[5:0];
      window_y0      <= context_window[11:6];
      window_x1      <= context_window[17:12];
      window_y1      <= context_window[23:18];
      band_low       <= context_band[11:0];
      band_high      <= context_band[23:12];
    end
  end

  assign context_valid = context_loaded;
  assign current_slot  = region_slot;

  // ---------------------------------------------------------------------------
  // Frontier
  // ---------------------------------------------------------------------------

  assign top_index = group_head + group_count[2:0] - 3'd1;
  assign top_mask  = group_mask[group_head];

  always_comb begin
    top_pick = 5'd0;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      if (top_mask[bit_index]) begin
        top_pick = 5'd1 << bit_index;
      end
    end
    bottom_pick = 5'd0;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      if (group_mask[top_index][bit_index]) begin
        bottom_pick = 5'd1 << bit_index;
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [11:0] group_pixel(input logic [11:0] base, input logic [4:0] pick);
    logic [11:0] pixel;
    pixel = base;
    if (pick[0]) begin
      pixel[5:0] = base[5:0] - 6'd1;
    end
    if (pick[1]) begin
      pixel[5:0] = base[5:0] + 6'd1;
    end
    if (pick[2]) begin
      pixel[11:6] = base[11:6] - 6'd1;
    end
    if (pick[3]) begin
      pixel[11:6] = base[11:6] + 6'd1;
    end
    return pixel;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign top_pixel   = group_pixel(group_base[group_head], top_pick);
  assign spill_pixel = group_pixel(group_base[top_index], bottom_pick);

  assign p_advance     = p_valid & (~a_valid | a_advance);
  assign pop           = (group_count != 4'd0) & (~p_valid | p_advance);
  assign pop_empties   = pop & ((top_mask & ~top_pick) == 5'd0);
  assign spill_request = group_count >= 4'(SPILL_LEVEL);
  assign spill_empties = spill_grant & ((group_mask[top_index] & ~bottom_pick) == 5'd0);
  // A queue pixel of the lane's own region is taken into the frontier in a
  // cycle without a claim, so spills drain while the region still grows.
  assign inject_ready  = context_loaded & ~present & (group_count < 4'(INJECT_LEVEL));
  assign push          = (present & (grant != 4'd0)) | (inject_valid & inject_ready);
  assign push_mask     = present ? (d0_self ? {grant[0], 4'd0} : {1'b0, grant}) : 5'b10000;
  assign push_index    = spill_empties ? top_index : group_head + group_count[2:0];
  assign count_kept    = group_count - {3'd0, spill_empties};

  // The entry at the push index is free or emptied by a spill in this cycle,
  // so it is written whenever the lane presents, with an empty mask if no
  // grant comes. The grant then reaches only the mask bits and the count.
  assign group_write   = present | (inject_valid & inject_ready);

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_base  <= '0;
      group_mask  <= '0;
      group_head  <= 3'd0;
      group_count <= 4'd0;
    end else begin
      if (pop) begin
        group_mask[group_head] <= top_mask & ~top_pick;
      end
      if (spill_grant) begin
        group_mask[top_index] <= group_mask[top_index] & ~bottom_pick;
      end
      if (group_write) begin
        group_base[push_index] <= present ? d0_pixel : inject_pixel;
        group_mask[push_index] <= push_mask;
      end
      if (pop_empties) begin
        group_head <= group_head + 3'd1;
      end
      // Pop and push select among counts formed ahead, as both arrive late
      if (push && !pop_empties) begin
        group_count <= count_kept + 4'd1;
      end else if (!push && pop_empties) begin
        group_count <= count_kept - 4'd1;
      end else begin
        group_count <= count_kept;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage a: neighbour lookup
  // ---------------------------------------------------------------------------

  always_comb begin
    a_test_pixel[0] = {a_pixel[11:6], a_pixel[5:0] - 6'd1};
    a_test_pixel[1] = {a_pixel[11:6], a_pixel[5:0] + 6'd1};
    a_test_pixel[2] = {a_pixel[11:6] - 6'd1, a_pixel[5:0]};
    a_test_pixel[3] = {a_pixel[11:6] + 6'd1, a_pixel[5:0]};
    a_test_valid[0] = a_pixel[5:0] > window_x0;
    a_test_valid[1] = a_pixel[5:0] < window_x1;
    a_test_valid[2] = a_pixel[11:6] > window_y0;
    a_test_valid[3] = a_pixel[11:6] < window_y1;
    if (a_self) begin
      a_test_pixel[0] = a_pixel;
      a_test_valid[0] = a_pixel[5:0] >= window_x0 && a_pixel[5:0] <= window_x1
                     && a_pixel[11:6] >= window_y0 && a_pixel[11:6] <= window_y1;
      a_test_valid[3:1] = 3'b000;
    end
    if (!a_valid) begin
      a_test_valid = 4'b0000;
    end
  end

  always_comb begin
    for (int entry = 0; entry < TILE_ENTRIES; entry++) begin
      tile_arriving[entry] = tile_wait[entry] & tile_granted[entry] & (tile_timer[entry] == 2'd0);
      tile_landing[entry]  = tile_wait[entry] & tile_granted[entry] & (tile_timer[entry] <= 2'd1);
    end
    for (int entry = 0; entry < BITMAP_ENTRIES; entry++) begin
      bitmap_arriving[entry] = bitmap_wait[entry] & bitmap_granted[entry] & (bitmap_timer[entry] == 2'd0);
      bitmap_landing[entry]  = bitmap_wait[entry] & bitmap_granted[entry] & (bitmap_timer[entry] <= 2'd1);
    end
    tile_in_use   = '0;
    bitmap_in_use = '0;
    for (int test = 0; test < 4; test++) begin
      a_tile_present[test]   = 1'b0;
      a_bitmap_present[test] = 1'b0;
      a_tile_known[test]     = 1'b0;
      a_bitmap_known[test]   = 1'b0;
      a_visited_known[test]  = 1'b0;
      a_tile_index[test]     = '0;
      a_bitmap_index[test]   = '0;
      for (int entry = 0; entry < TILE_ENTRIES; entry++) begin
        a_tile_match[test][entry] = (tile_valid[entry] | tile_wait[entry])
                                  & (tile_bank[entry] == a_test_pixel[test][6])
                                  & (tile_addr[entry] == tile_word(a_test_pixel[test]));
        if (a_tile_match[test][entry]) begin
          a_tile_known[test] = 1'b1;
          a_tile_index[test] = TILE_BITS'(entry);
          if (tile_valid[entry] || tile_landing[entry]) begin
            a_tile_present[test] = 1'b1;
          end
        end
      end
      for (int entry = 0; entry < BITMAP_ENTRIES; entry++) begin
        a_bitmap_match[test][entry] = (bitmap_valid[entry] | bitmap_wait[entry])
                                    & (bitmap_bank[entry] == a_test_pixel[test][6])
                                    & (bitmap_addr[entry] == bitmap_word(a_test_pixel[test]));
        if (a_bitmap_match[test][entry]) begin
          a_bitmap_known[test] = 1'b1;
          a_bitmap_index[test] = BITMAP_BITS'(entry);
          if (bitmap_valid[entry] || bitmap_landing[entry]) begin
            a_bitmap_present[test] = 1'b1;
          end
          if (bitmap_valid[entry] && bitmap_data[entry][a_test_pixel[test][3:0]]) begin
            a_visited_known[test] = 1'b1;
          end
        end
      end
      a_tile_need[test] = a_test_valid[test] & ~a_visited_known[test];
      if (a_test_valid[test]) begin
        bitmap_in_use = bitmap_in_use | a_bitmap_match[test];
      end
      if (a_tile_need[test]) begin
        tile_in_use = tile_in_use | a_tile_match[test];
      end
      if (b_valid && b_test_valid[test]) begin
        tile_in_use[b_tile_index[test]]     = 1'b1;
        bitmap_in_use[b_bitmap_index[test]] = 1'b1;
      end
    end
  end

  always_comb begin
    a_ready = a_valid;
    for (int test = 0; test < 4; test++) begin
      if (a_test_valid[test] && !a_bitmap_present[test]) begin
        a_ready = 1'b0;
      end
      if (a_tile_need[test] && !a_tile_present[test]) begin
        a_ready = 1'b0;
      end
    end
  end

  assign a_advance = a_ready & (~b_valid | b_leaves);

  // The frontier head is looked up one stage ahead, so its misses are
  // requested while stage a waits.
  always_comb begin
    p_test_pixel[0] = {p_pixel[11:6], p_pixel[5:0] - 6'd1};
    p_test_pixel[1] = {p_pixel[11:6], p_pixel[5:0] + 6'd1};
    p_test_pixel[2] = {p_pixel[11:6] - 6'd1, p_pixel[5:0]};
    p_test_pixel[3] = {p_pixel[11:6] + 6'd1, p_pixel[5:0]};
    p_test_valid[0] = p_valid & (p_pixel[5:0] > window_x0);
    p_test_valid[1] = p_valid & (p_pixel[5:0] < window_x1);
    p_test_valid[2] = p_valid & (p_pixel[11:6] > window_y0);
    p_test_valid[3] = p_valid & (p_pixel[11:6] < window_y1);
    tile_ahead_use   = '0;
    bitmap_ahead_use = '0;
    for (int test = 0; test < 4; test++) begin
      logic [TILE_ENTRIES-1:0]   tile_match;
      logic [BITMAP_ENTRIES-1:0] bitmap_match;
      p_visited_known[test] = 1'b0;
      for (int entry = 0; entry < TILE_ENTRIES; entry++) begin
        tile_match[entry] = (tile_valid[entry] | tile_wait[entry])
                          & (tile_bank[entry] == p_test_pixel[test][6])
                          & (tile_addr[entry] == tile_word(p_test_pixel[test]));
      end
      for (int entry = 0; entry < BITMAP_ENTRIES; entry++) begin
        bitmap_match[entry] = (bitmap_valid[entry] | bitmap_wait[entry])
                            & (bitmap_bank[entry] == p_test_pixel[test][6])
                            & (bitmap_addr[entry] == bitmap_word(p_test_pixel[test]));
        if (bitmap_match[entry] && bitmap_valid[entry] && bitmap_data[entry][p_test_pixel[test][3:0]]) begin
          p_visited_known[test] = 1'b1;
        end
      end
      p_tile_known[test]   = tile_match != '0;
      p_bitmap_known[test] = bitmap_match != '0;
      p_tile_need[test]    = p_test_valid[test] & ~p_visited_known[test];
      if (p_test_valid[test]) begin
        bitmap_ahead_use = bitmap_ahead_use | bitmap_match;
      end
      if (p_tile_need[test]) begin
        tile_ahead_use = tile_ahead_use | tile_match;
      end
    end
  end

  // First missing word of each bank, one new request a bank and kind a cycle.
  // Stage a comes before the look-ahead.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      tile_miss_found[bank]   = 1'b0;
      tile_miss_addr[bank]    = 9'd0;
      bitmap_miss_found[bank] = 1'b0;
      bitmap_miss_addr[bank]  = 7'd0;
      for (int test = 3; test >= 0; test--) begin
        if (p_tile_need[test] && !p_tile_known[test] && p_test_pixel[test][6] == bank[0]) begin
          tile_miss_found[bank] = 1'b1;
          tile_miss_addr[bank]  = tile_word(p_test_pixel[test]);
        end
        if (p_test_valid[test] && !p_bitmap_known[test] && p_test_pixel[test][6] == bank[0]) begin
          bitmap_miss_found[bank] = 1'b1;
          bitmap_miss_addr[bank]  = bitmap_word(p_test_pixel[test]);
        end
      end
      for (int test = 3; test >= 0; test--) begin
        if (a_tile_need[test] && !a_tile_known[test] && a_test_pixel[test][6] == bank[0]) begin
          tile_miss_found[bank] = 1'b1;
          tile_miss_addr[bank]  = tile_word(a_test_pixel[test]);
        end
        if (a_test_valid[test] && !a_bitmap_known[test] && a_test_pixel[test][6] == bank[0]) begin
          bitmap_miss_found[bank] = 1'b1;
          bitmap_miss_addr[bank]  = bitmap_word(a_test_pixel[test]);
        end
      end
    end
  end

  // Victims: entries of the request's own bank that are not waiting for
  // data, taken in turn from that bank's pointer. An entry that stage a or a
  // stalled stage b uses is never taken, one that the look-ahead uses only
  // when no other is free.
  always_comb begin
    logic [TILE_ENTRIES-1:0]   tile_free;
    logic [BITMAP_ENTRIES-1:0] bitmap_free;
    logic [TILE_ENTRIES-1:0]   tile_spare;
    logic [BITMAP_ENTRIES-1:0] bitmap_spare;
    logic [TILE_BITS-1:0]      tile_entry;
    logic [BITMAP_BITS-1:0]    bitmap_entry;
    tile_free    = ~tile_wait & ~tile_in_use;
    bitmap_free  = ~bitmap_wait & ~bitmap_in_use;
    tile_spare   = tile_free & ~tile_ahead_use;
    bitmap_spare = bitmap_free & ~bitmap_ahead_use;
    for (int bank = 0; bank < 2; bank++) begin
      tile_victim_found[bank]   = 1'b0;
      tile_victim[bank]         = '0;
      bitmap_victim_found[bank] = 1'b0;
      bitmap_victim[bank]       = '0;
      for (int step = TILE_ENTRIES / 2 - 1; step >= 0; step--) begin
        tile_entry = {bank[0], tile_pointer[bank] + (TILE_BITS - 1)'(step)};
        if (tile_free[tile_entry] && ((tile_spare & tile_half[bank]) == '0 || tile_spare[tile_entry])) begin
          tile_victim_found[bank] = 1'b1;
          tile_victim[bank]       = tile_entry;
        end
      end
      for (int step = BITMAP_ENTRIES / 2 - 1; step >= 0; step--) begin
        bitmap_entry = {bank[0], bitmap_pointer[bank] + (BITMAP_BITS - 1)'(step)};
        if (bitmap_free[bitmap_entry] && ((bitmap_spare & bitmap_half[bank]) == '0 || bitmap_spare[bitmap_entry])) begin
          bitmap_victim_found[bank] = 1'b1;
          bitmap_victim[bank]       = bitmap_entry;
        end
      end
      tile_request_load[bank]   = (~tile_request_valid[bank] | tile_request_grant[bank])
                                & tile_miss_found[bank] & tile_victim_found[bank];
      bitmap_request_load[bank] = (~bitmap_request_valid[bank] | bitmap_request_grant[bank])
                                & bitmap_miss_found[bank] & bitmap_victim_found[bank];
    end
  end

  // Contention: a request that waits for its port or a miss without a victim
  always_comb begin
    a_waits = a_valid & a_ready & b_valid & ~b_leaves;
    for (int bank = 0; bank < 2; bank++) begin
      if (tile_request_valid[bank] && !tile_request_grant[bank]) begin
        a_waits = 1'b1;
      end
      if (bitmap_request_valid[bank] && !bitmap_request_grant[bank]) begin
        a_waits = 1'b1;
      end
      if (tile_miss_found[bank] && !tile_request_load[bank]) begin
        a_waits = 1'b1;
      end
      if (bitmap_miss_found[bank] && !bitmap_request_load[bank]) begin
        a_waits = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      a_valid     <= 1'b0;
      a_pixel     <= 12'd0;
      a_self      <= 1'b0;
      a_age       <= 4'd0;
      a_contended <= 1'b0;
    end else if (start_valid) begin
      a_valid     <= 1'b1;
      a_pixel     <= start_pixel;
      a_self      <= start_self;
      a_age       <= 4'd1;
      a_contended <= 1'b0;
    end else if (p_advance) begin
      a_valid     <= 1'b1;
      a_pixel     <= p_pixel;
      a_self      <= 1'b0;
      a_age       <= 4'd1;
      a_contended <= 1'b0;
    end else if (a_advance) begin
      a_valid <= 1'b0;
    end else if (a_valid) begin
      if (a_age != 4'd15) begin
        a_age <= a_age + 4'd1;
      end
      a_contended <= a_contended | a_waits;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_pixel <= 12'd0;
    end else if (pop) begin
      p_valid <= 1'b1;
      p_pixel <= top_pixel;
    end else if (p_advance) begin
      p_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill requests and caches
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_pointer         <= '0;
      bitmap_pointer       <= '0;
      tile_request_valid   <= 2'b00;
      tile_request_addr    <= '0;
      tile_request_entry   <= '0;
      bitmap_request_valid <= 2'b00;
      bitmap_request_addr  <= '0;
      bitmap_request_entry <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (tile_request_load[bank]) begin
          tile_pointer[bank]       <= tile_victim[bank][TILE_BITS-2:0] + 1'b1;
          tile_request_valid[bank] <= 1'b1;
          tile_request_addr[bank]  <= tile_miss_addr[bank];
          tile_request_entry[bank] <= tile_victim[bank];
        end else if (tile_request_grant[bank]) begin
          tile_request_valid[bank] <= 1'b0;
        end
        if (bitmap_request_load[bank]) begin
          bitmap_pointer[bank]       <= bitmap_victim[bank][BITMAP_BITS-2:0] + 1'b1;
          bitmap_request_valid[bank] <= 1'b1;
          bitmap_request_addr[bank]  <= bitmap_miss_addr[bank];
          bitmap_request_entry[bank] <= bitmap_victim[bank];
        end else if (bitmap_request_grant[bank]) begin
          bitmap_request_valid[bank] <= 1'b0;
        end
      end
    end
  end

  // An entry is taken when its request is loaded, counts two cycles from the
  // grant and takes the bank's read data in the third.
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid   <= '0;
      tile_wait    <= '0;
      tile_granted <= '0;
      tile_timer   <= '0;
      tile_addr    <= '0;
      tile_data    <= '0;
    end else if (restart) begin
      tile_valid   <= '0;
      tile_wait    <= '0;
      tile_granted <= '0;
    end else begin
      for (int entry = 0; entry < TILE_ENTRIES; entry++) begin
        if (tile_arriving[entry]) begin
          tile_valid[entry]   <= 1'b1;
          tile_wait[entry]    <= 1'b0;
          tile_granted[entry] <= 1'b0;
          tile_data[entry]    <= tile_fill_data[tile_bank[entry]];
        end else if (tile_granted[entry]) begin
          tile_timer[entry] <= tile_timer[entry] - 2'd1;
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (tile_request_valid[bank] && tile_request_grant[bank]) begin
          tile_granted[tile_request_entry[bank]] <= 1'b1;
          tile_timer[tile_request_entry[bank]]   <= 2'd2;
        end
        if (tile_request_load[bank]) begin
          tile_valid[tile_victim[bank]] <= 1'b0;
          tile_wait[tile_victim[bank]]  <= 1'b1;
          tile_addr[tile_victim[bank]]  <= tile_miss_addr[bank];
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < BITMAP_ENTRIES; entry++) begin
      bitmap_written[entry] = written_mask(bitmap_bank[entry], bitmap_addr[entry],
                                           write_a_valid, write_a_addr, write_a_mask,
                                           write_b_valid, write_b_addr, write_b_mask);
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      bitmap_valid   <= '0;
      bitmap_wait    <= '0;
      bitmap_granted <= '0;
      bitmap_timer   <= '0;
      bitmap_addr    <= '0;
      bitmap_data    <= '0;
    end else if (restart) begin
      bitmap_valid   <= '0;
      bitmap_wait    <= '0;
      bitmap_granted <= '0;
    end else begin
      for (int entry = 0; entry < BITMAP_ENTRIES; entry++) begin
        if (bitmap_arriving[entry]) begin
          bitmap_valid[entry]   <= 1'b1;
          bitmap_wait[entry]    <= 1'b0;
          bitmap_granted[entry] <= 1'b0;
          bitmap_data[entry]    <= bitmap_fill_data[bitmap_bank[entry]] | bitmap_written[entry];
        end else begin
          if (bitmap_granted[entry]) begin
            bitmap_timer[entry] <= bitmap_timer[entry] - 2'd1;
          end
          bitmap_data[entry] <= bitmap_data[entry] | bitmap_written[entry];
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (bitmap_request_valid[bank] && bitmap_request_grant[bank]) begin
          bitmap_granted[bitmap_request_entry[bank]] <= 1'b1;
          bitmap_timer[bitmap_request_entry[bank]]   <= 2'd2;
        end
        if (bitmap_request_load[bank]) begin
          bitmap_valid[bitmap_victim[bank]] <= 1'b0;
          bitmap_wait[bitmap_victim[bank]]  <= 1'b1;
          bitmap_addr[bitmap_victim[bank]]  <= bitmap_miss_addr[bank];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage b: visited bits and band
  // ---------------------------------------------------------------------------

  // A word that lands in this cycle is taken from the fill port. Claims
  // written in this cycle are not yet in the cached words, so they are applied
  // here and to every candidate held in stage d.
  always_comb begin
    for (int test = 0; test < 4; test++) begin
      b_test_pixel[test] = {b_pixel[11:6], b_pixel[5:0] - 6'd1};
      if (test == 1) begin
        b_test_pixel[test] = {b_pixel[11:6], b_pixel[5:0] + 6'd1};
      end
      if (test == 2) begin
        b_test_pixel[test] = {b_pixel[11:6] - 6'd1, b_pixel[5:0]};
      end
      if (test == 3) begin
        b_test_pixel[test] = {b_pixel[11:6] + 6'd1, b_pixel[5:0]};
      end
      if (b_self) begin
        b_test_pixel[test] = b_pixel;
      end
      b_tile_word[test]   = tile_arriving[b_tile_index[test]] ? tile_fill_data[tile_bank[b_tile_index[test]]]
                                                              : tile_data[b_tile_index[test]];
      b_bitmap_word[test] = bitmap_arriving[b_bitmap_index[test]] ? bitmap_fill_data[bitmap_bank[b_bitmap_index[test]]]
                                                                  : bitmap_data[b_bitmap_index[test]];
      b_test_data[test]   = b_tile_word[test][16 * b_test_pixel[test][1:0] +: 16];
      b_written[test]   = written_mask(b_test_pixel[test][6], bitmap_word(b_test_pixel[test]),
                                       write_a_valid, write_a_addr, write_a_mask,
                                       write_b_valid, write_b_addr, write_b_mask);
      b_visited[test]   = b_bitmap_word[test][b_test_pixel[test][3:0]]
                        | b_written[test][b_test_pixel[test][3:0]];
      b_candidate[test] = b_valid & b_test_valid[test] & ~b_visited[test]
                        & (b_test_data[test][11:0] >= band_low) & (b_test_data[test][11:0] <= band_high);
    end
  end

  // Stage b leaves when stage d has a free second entry; a pixel without
  // candidates is finished here.
  assign b_leaves = b_valid & ~d1_valid;
  assign b_enter  = b_leaves & (b_candidate != 4'd0);

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      b_valid        <= 1'b0;
      b_pixel        <= 12'd0;
      b_self         <= 1'b0;
      b_age          <= 4'd0;
      b_contended    <= 1'b0;
      b_test_valid   <= 4'd0;
      b_tile_index   <= '0;
      b_bitmap_index <= '0;
    end else if (a_advance) begin
      b_valid        <= 1'b1;
      b_pixel        <= a_pixel;
      b_self         <= a_self;
      b_age          <= a_age + 4'd1;
      b_contended    <= a_contended | a_waits;
      b_test_valid   <= a_test_valid & ~a_visited_known;
      b_tile_index   <= a_tile_index;
      b_bitmap_index <= a_bitmap_index;
    end else if (b_leaves) begin
      b_valid <= 1'b0;
    end else if (b_valid) begin
      if (b_age != 4'd15) begin
        b_age <= b_age + 4'd1;
      end
      b_contended <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage d: claims
  // ---------------------------------------------------------------------------

  // An empty entry takes stage b's word whether or not it has candidates, and
  // only the valid bit waits for the candidate test. The wide loads are then
  // enabled without the band compare, which ends late after a tile fill.

  always_comb begin
    d0_total = 3'd0;
    for (int test = 0; test < 4; test++) begin
      d0_total = d0_total + {2'd0, d0_candidate[test]};
    end
    grant_total = 3'd0;
    for (int test = 0; test < 4; test++) begin
      grant_total = grant_total + {2'd0, present & grant[test]};
    end
    for (int test = 0; test < 4; test++) begin
      d1_word_written[test] = written_mask(d1_test_pixel[test][6], bitmap_word(d1_test_pixel[test]),
                                           write_a_valid, write_a_addr, write_a_mask,
                                           write_b_valid, write_b_addr, write_b_mask);
      d1_written[test]      = d1_word_written[test][d1_test_pixel[test][3:0]];
    end
  end

  // The staged pixels are counted a cycle ahead (stage_total), so the room
  // check that sets present does not add a population count to the loop.
  assign moment_room     = ({1'b0, moment_used} + {1'b0, stage_total} + {1'b0, d0_total}) <= 4'd4;
  assign present         = d0_valid & (group_count != 4'(GROUPS)) & moment_room;
  assign candidate_valid = d0_valid ? d0_candidate : 4'd0;
  assign candidate_pixel = d0_test_pixel;
  assign d0_remaining    = d0_candidate & ~(present ? grant : 4'd0) & ~remove;
  assign d0_done         = d0_valid & (d0_remaining == 4'd0);

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      d0_valid      <= 1'b0;
      d0_pixel      <= 12'd0;
      d0_self       <= 1'b0;
      d0_age        <= 4'd0;
      d0_contended  <= 1'b0;
      d0_candidate  <= 4'd0;
      d0_test_pixel <= '0;
      d0_test_data  <= '0;
      d1_valid      <= 1'b0;
      d1_pixel      <= 12'd0;
      d1_self       <= 1'b0;
      d1_age        <= 4'd0;
      d1_candidate  <= 4'd0;
      d1_test_pixel <= '0;
      d1_test_data  <= '0;
    end else begin
      if (!d0_valid || d0_done) begin
        if (d1_valid) begin
          d0_valid      <= 1'b1;
          d0_pixel      <= d1_pixel;
          d0_self       <= d1_self;
          d0_age        <= d1_age + 4'd1;
          d0_contended  <= 1'b1;
          d0_candidate  <= d1_candidate & ~d1_written;
          d0_test_pixel <= d1_test_pixel;
          d0_test_data  <= d1_test_data;
        end else begin
          d0_valid      <= b_enter;
          d0_pixel      <= b_pixel;
          d0_self       <= b_self;
          d0_age        <= b_age + 4'd1;
          d0_contended  <= b_contended;
          d0_candidate  <= b_candidate;
          d0_test_pixel <= b_test_pixel;
          d0_test_data  <= b_test_data;
        end
        d1_valid     <= 1'b0;
        d1_candidate <= 4'd0;
      end else begin
        d0_candidate <= d0_remaining;
        if (d0_age != 4'd15) begin
          d0_age <= d0_age + 4'd1;
        end
        d0_contended <= 1'b1;
        if (b_leaves) begin
          d1_valid      <= b_enter;
          d1_pixel      <= b_pixel;
          d1_self       <= b_self;
          d1_age        <= b_age + 4'd1;
          d1_candidate  <= b_candidate;
          d1_test_pixel <= b_test_pixel;
          d1_test_data  <= b_test_data;
        end else if (d1_valid) begin
          d1_candidate <= d1_candidate & ~d1_written;
          if (d1_age != 4'd15) begin
            d1_age <= d1_age + 4'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Moment staging
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_total <= 3'd0;
      stage_pixel <= '0;
      stage_data  <= '0;
      stage_slot  <= 6'd0;
    end else begin
      stage_valid <= present ? grant : 4'd0;
      stage_total <= grant_total;
      stage_pixel <= d0_test_pixel;
      stage_data  <= d0_test_data;
      stage_slot  <= region_slot;
    end
  end

  always_comb begin
    for (int test = 0; test < 4; test++) begin
      stage_dx[test] = {1'b0, stage_pixel[test][5:0]} - {1'b0, seed_x};
      stage_dy[test] = {1'b0, stage_pixel[test][11:6]} - {1'b0, seed_y};
    end
  end

  assign accepted = stage_total;

  moment_unit u_moment_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (stage_valid),
    .in_slot     (stage_slot),
    .in_dx       (stage_dx),
    .in_dy       (stage_dy),
    .in_pixel    (stage_data),
    .fifo_count  (moment_used),
    .drain       (drain),
    .flush_valid (flush_valid),
    .flush_slot  (flush_slot),
    .flush_sums  (flush_sums),
    .flush_count (flush_count),
    .flush_ack   (flush_ack),
    .empty       (moment_empty)
  );

  assign idle = ~p_valid & ~a_valid & ~b_valid & ~d0_valid & ~d1_valid & (group_count == 4'd0)
              & (stage_valid == 4'd0) & (tile_request_valid == 2'b00) & (bitmap_request_valid == 2'b00)
              & (tile_wait == '0) & (bitmap_wait == '0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A pixel that met no contention pushes its accepted neighbours at most seven
  // cycles after its pop (age counts from 1 in the cycle after the pop).
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push && !d0_contended) begin
        assert (d0_age <= 4'd7)
          else $error("grow_lane: pop to push took %0d cycles", d0_age);
      end
      assert (32'(stage_total) == $countones(stage_valid))
        else $error("grow_lane: staged count %0d disagrees with the staged pixels", stage_total);
      assert ((d0_valid || d0_candidate == 4'd0) && (d1_valid || d1_candidate == 4'd0))
        else $error("grow_lane: empty claim entry holds candidates");
      if (group_write) begin
        assert (spill_empties || group_mask[push_index] == 5'd0)
          else $error("grow_lane: frontier write over live entry %0d", push_index);
      end
      if (start_valid) begin
        assert (idle)
          else $error("grow_lane: start while busy");
      end
      if (restart_seen) begin
        assert (bitmap_valid == '0 && bitmap_wait == '0 && tile_valid == '0 && tile_wait == '0)
          else $error("grow_lane: cache entry kept across grow start");
      end
      if ((write_a_valid != 2'b00 || write_b_valid != 2'b00) && (bitmap_valid != '0 || bitmap_wait != '0)) begin
        assert (clock_enable || scan_en)
          else $error("grow_lane: cached bitmap words miss a claim while the lane is gated");
      end
    end
  end

  // Grow start seen by the checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= restart;
    end
  end

endmodule
