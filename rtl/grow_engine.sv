// ----------------------------------------------------------------------------
// grow_engine.sv    Region grow lanes, claim check and port scheduling
// ----------------------------------------------------------------------------

module grow_engine #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         start,
  input  logic [4:0]   comp_count,
  input  logic         half,
  output logic         done,
  output logic         init_done,
  input  logic         clear_start,
  input  logic         clear_half,
  output logic         clear_busy,

  output logic         dt_req,
  output logic [6:0]   dt_addr,
  input  logic         dt_gnt,
  input  logic         dt_rvalid,
  input  logic [31:0]  dt_rdata,

  output logic         tile_even_en,
  output logic [8:0]   tile_even_addr,
  input  logic [63:0]  tile_even_rdata,
  output logic         tile_odd_en,
  output logic [8:0]   tile_odd_addr,
  input  logic [63:0]  tile_odd_rdata,

  input  logic         rf_bm_en,
  input  logic [4:0]   rf_bm_row2,
  input  logic [1:0]   rf_bm_col,
  output logic [15:0]  rf_bm_even,
  output logic [15:0]  rf_bm_odd,

  output logic         fl_valid,
  output logic [5:0]   fl_slot,
  output logic [244:0] fl_sums,
  output logic [12:0]  fl_count,
  input  logic         fl_ready,

  output logic [12:0]  stat_pixels,
  output logic [15:0]  stat_spills
);

  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;

  // Phase
  logic                         grow_active;
  logic                         grow_half;
  logic                         all_quiet;
  logic                         drain;

  // Dispatch
  logic                         offer_valid;
  logic [5:0]                   offer_slot;
  logic [11:0]                  offer_seed;
  logic [23:0]                  offer_window;
  logic [23:0]                  offer_band;
  logic                         offer_take;
  logic                         context_request;
  logic [5:0]                   context_request_slot;
  logic                         context_request_accept;
  logic                         context_valid;
  logic [11:0]                  context_seed;
  logic [23:0]                  context_window;
  logic [23:0]                  context_band;
  logic                         context_take;
  logic                         dispatch_finished;

  // Lane interfaces
  logic [LANES-1:0]             lane_start;
  logic [LANES-1:0]             lane_start_self;
  logic [LANES-1:0][11:0]       lane_start_pixel;
  logic [LANES-1:0]             lane_start_context;
  logic [LANES-1:0][5:0]        lane_context_slot;
  logic [LANES-1:0][11:0]       lane_context_seed;
  logic [LANES-1:0][23:0]       lane_context_window;
  logic [LANES-1:0][23:0]       lane_context_band;
  logic [LANES-1:0]             lane_idle;
  logic [LANES-1:0]             lane_context_loaded;
  logic [LANES-1:0][5:0]        lane_slot;
  logic [LANES-1:0][1:0]        lane_tile_request;
  logic [LANES-1:0][1:0][8:0]   lane_tile_addr;
  logic [LANES-1:0][1:0]        lane_tile_grant;
  logic [LANES-1:0][1:0]        lane_bitmap_request;
  logic [LANES-1:0][1:0][6:0]   lane_bitmap_addr;
  logic [LANES-1:0][1:0]        lane_bitmap_grant;
  logic [LANES-1:0]             lane_present;
  logic [LANES-1:0][3:0]        lane_candidate_valid;
  logic [LANES-1:0][3:0][11:0]  lane_candidate_pixel;
  logic [LANES-1:0][3:0]        lane_grant;
  logic [LANES-1:0][3:0]        lane_remove;
  logic [LANES-1:0]             lane_spill_request;
  logic [LANES-1:0][11:0]       lane_spill_pixel;
  logic [LANES-1:0]             lane_spill_grant;
  logic [LANES-1:0][2:0]        lane_accepted;
  logic [LANES-1:0]             lane_flush_valid;
  logic [LANES-1:0][5:0]        lane_flush_slot;
  logic [LANES-1:0][244:0]      lane_flush_sums;
  logic [LANES-1:0][12:0]       lane_flush_count;
  logic [LANES-1:0]             lane_flush_ack;
  logic [LANES-1:0]             lane_moment_empty;

  // Memory ports
  logic [1:0][63:0]             tile_fill;
  logic [1:0]                   write_a_valid;
  logic [1:0][6:0]              write_a_addr;
  logic [1:0][15:0]             write_a_mask;
  logic [1:0]                   write_b_valid;
  logic [1:0][6:0]              write_b_addr;
  logic [1:0][15:0]             write_b_mask;
  logic [1:0]                   read_busy;
  logic [1:0]                   bitmap_read_valid;
  logic [1:0][6:0]              bitmap_read_addr;
  logic [1:0][15:0]             bitmap_read_data;
  logic [LANE_BITS-1:0]         rotation;

  // Seed queue and refills
  logic                         queue_push;
  logic [18:0]                  queue_push_data;
  logic                         queue_dropped;
  logic                         queue_not_empty;
  logic                         queue_busy;
  logic                         queue_pop;
  logic                         queue_pop_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [18:0]                  queue_pop_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]                   pop_flight;
  logic                         head_valid;
  logic [11:0]                  head_pixel;
  logic [5:0]                   head_slot;
  logic [3:0][11:0]             head_pixels;
  logic [3:0][5:0]              head_slots;
  logic [1:0]                   head_read;
  logic [1:0]                   head_write;
  logic [2:0]                   head_count;
  logic [2:0]                   head_reserved;
  logic                         head_take;
  logic                         inject_found;
  logic [LANE_BITS-1:0]         inject_lane;
  logic [LANES-1:0]             lane_inject_ready;
  logic [LANES-1:0]             lane_inject;
  logic [LANES-1:0]             refill_pending;
  logic [LANES-1:0]             refill_have;
  logic [LANES-1:0]             refill_context;
  logic [LANES-1:0][11:0]       refill_pixel;
  logic [LANES-1:0][5:0]        refill_slot;
  logic                         context_owner_valid;
  logic [LANE_BITS-1:0]         context_owner;
  logic [LANES-1:0]             lane_free;
  logic                         pop_found;
  logic [LANE_BITS-1:0]         pop_lane;
  logic                         offer_found;
  logic [LANE_BITS-1:0]         offer_lane;
  logic                         wait_found;
  logic [LANE_BITS-1:0]         wait_lane;
  logic                         spill_found;
  logic [LANE_BITS-1:0]         spill_lane;

  // Rescan after a queue overflow
  logic                         dispatch_dt_req;
  logic [6:0]                   dispatch_dt_addr;
  logic                         rescan_pending;
  logic                         rescan_hold;
  logic                         rescan_dt_req;
  logic [6:0]                   rescan_dt_addr;
  logic                         rescan_bitmap_en;
  logic [4:0]                   rescan_bitmap_row2;
  logic [1:0]                   rescan_bitmap_col;
  logic                         rescan_push;
  logic [18:0]                  rescan_push_data;
  logic                         queue_half_full;
  logic                         bitmap_rf_en;
  logic [4:0]                   bitmap_rf_row2;
  logic [1:0]                   bitmap_rf_col;

  // Flush and statistics
  logic                         flush_selected;
  logic [LANE_BITS-1:0]         flush_lane;
  logic                         flush_found;
  logic [LANE_BITS-1:0]         flush_next;
  logic [5:0]                   accepted_total;

  function automatic logic [LANE_BITS-1:0] rotate(input logic [LANE_BITS-1:0] base, input int step);
    int lane;
    lane = int'(base) + step;
    if (lane >= LANES) begin
      lane = lane - LANES;
    end
    return LANE_BITS'(lane);
  endfunction

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------

  assign all_quiet = dispatch_finished & ~queue_busy & (pop_flight == 3'd0) & ~head_valid
                   & (&lane_idle) & (refill_pending == '0);
  assign drain     = grow_active & all_quiet & ~rescan_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grow_active <= 1'b0;
      grow_half   <= 1'b0;
      done        <= 1'b0;
      rotation    <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        grow_active <= 1'b1;
        grow_half   <= half;
      end else if (grow_active && drain && (&lane_moment_empty) && !fl_valid && !flush_selected) begin
        grow_active <= 1'b0;
        done        <= 1'b1;
      end
      if (int'(rotation) == LANES - 1) begin
        rotation <= '0;
      end else begin
        rotation <= rotation + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Region dispatch
  // ---------------------------------------------------------------------------

  region_dispatch u_region_dispatch (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .rst_sync_n             (rst_sync_n),
    .start                  (start),
    .comp_count             (comp_count),
    .dt_req                 (dispatch_dt_req),
    .dt_addr                (dispatch_dt_addr),
    .dt_gnt                 (dt_gnt),
    .dt_rvalid              (dt_rvalid),
    .dt_rdata               (dt_rdata),
    .offer_valid            (offer_valid),
    .offer_slot             (offer_slot),
    .offer_seed             (offer_seed),
    .offer_window           (offer_window),
    .offer_band             (offer_band),
    .offer_take             (offer_take),
    .context_request        (context_request),
    .context_request_slot   (context_request_slot),
    .context_request_accept (context_request_accept),
    .context_valid          (context_valid),
    .context_seed           (context_seed),
    .context_window         (context_window),
    .context_band           (context_band),
    .context_take           (context_take),
    .finished               (dispatch_finished)
  );

  // ---------------------------------------------------------------------------
  // Work for idle lanes
  // ---------------------------------------------------------------------------

  // The seed-queue head goes to a busy lane of its region with room in its
  // frontier, else to an idle lane, which then takes no new region. A queue
  // pixel of another region waits for its descriptor words to be fetched.
  always_comb begin
    lane_free   = lane_idle & ~refill_pending & {LANES{grow_active}};
    inject_found = 1'b0;
    inject_lane  = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!lane_idle[lane] && lane_inject_ready[lane] && lane_slot[lane] == head_slot) begin
        inject_found = 1'b1;
        inject_lane  = LANE_BITS'(lane);
      end
    end
    inject_found = inject_found & head_valid;
    pop_found = 1'b0;
    pop_lane  = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        pop_found = 1'b1;
        pop_lane  = LANE_BITS'(lane);
      end
    end
    pop_found = pop_found & head_valid & ~inject_found;
    offer_found = 1'b0;
    offer_lane  = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane] && !(pop_found && pop_lane == LANE_BITS'(lane))) begin
        offer_found = 1'b1;
        offer_lane  = LANE_BITS'(lane);
      end
    end
    offer_found = offer_found & offer_valid;
    wait_found = 1'b0;
    wait_lane  = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (refill_context[lane]) begin
        wait_found = 1'b1;
        wait_lane  = LANE_BITS'(lane);
      end
    end
  end

  // Queue reads run ahead into a four-entry head buffer, so a spill can be
  // taken back every cycle.
  assign head_reserved        = head_count + {2'd0, pop_flight[0]} + {2'd0, pop_flight[1]} + {2'd0, pop_flight[2]};
  assign queue_pop            = queue_not_empty & (head_reserved < 3'd4) & grow_active;
  assign head_valid           = head_count != 3'd0;
  assign head_pixel           = head_pixels[head_read];
  assign head_slot            = head_slots[head_read];
  assign head_take            = inject_found | pop_found;
  assign offer_take           = offer_found;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_inject[lane] = inject_found & (inject_lane == LANE_BITS'(lane));
    end
  end
  assign context_request      = wait_found & ~context_owner_valid;
  assign context_request_slot = refill_slot[wait_lane];
  assign context_take         = context_valid & context_owner_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[lane]          = 1'b0;
      lane_start_self[lane]     = 1'b0;
      lane_start_pixel[lane]    = refill_pixel[lane];
      lane_start_context[lane]  = 1'b0;
      lane_context_slot[lane]   = offer_slot;
      lane_context_seed[lane]   = offer_seed;
      lane_context_window[lane] = offer_window;
      lane_context_band[lane]   = offer_band;
      if (offer_found && offer_lane == LANE_BITS'(lane)) begin
        lane_start[lane]         = 1'b1;
        lane_start_self[lane]    = 1'b1;
        lane_start_pixel[lane]   = offer_seed;
        lane_start_context[lane] = 1'b1;
      end
      if (refill_have[lane] && lane_context_loaded[lane] && lane_slot[lane] == refill_slot[lane]) begin
        lane_start[lane] = 1'b1;
      end
      if (context_take && context_owner == LANE_BITS'(lane)) begin
        lane_start[lane]          = 1'b1;
        lane_start_context[lane]  = 1'b1;
        lane_context_slot[lane]   = refill_slot[lane];
        lane_context_seed[lane]   = context_seed;
        lane_context_window[lane] = context_window;
        lane_context_band[lane]   = context_band;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_flight          <= 3'd0;
      head_pixels         <= '0;
      head_slots          <= '0;
      head_read           <= 2'd0;
      head_write          <= 2'd0;
      head_count          <= 3'd0;
      refill_pending      <= '0;
      refill_have         <= '0;
      refill_context      <= '0;
      refill_pixel        <= '0;
      refill_slot         <= '0;
      context_owner_valid <= 1'b0;
      context_owner       <= '0;
    end else begin
      pop_flight <= {pop_flight[1:0], queue_pop};
      if (queue_pop_valid) begin
        head_pixels[head_write] <= queue_pop_data[11:0];
        head_slots[head_write]  <= queue_pop_data[17:12];
        head_write              <= head_write + 2'd1;
      end
      if (head_take) begin
        head_read <= head_read + 2'd1;
      end
      head_count <= head_count + {2'd0, queue_pop_valid} - {2'd0, head_take};
      if (pop_found) begin
        refill_pending[pop_lane] <= 1'b1;
        refill_have[pop_lane]    <= 1'b1;
        refill_pixel[pop_lane]   <= head_pixel;
        refill_slot[pop_lane]    <= head_slot;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (refill_have[lane]) begin
          refill_have[lane] <= 1'b0;
          if (lane_start[lane]) begin
            refill_pending[lane] <= 1'b0;
          end else begin
            refill_context[lane] <= 1'b1;
          end
        end
      end
      if (context_request_accept) begin
        context_owner_valid <= 1'b1;
        context_owner       <= wait_lane;
      end
      if (context_take) begin
        context_owner_valid             <= 1'b0;
        refill_context[context_owner]   <= 1'b0;
        refill_pending[context_owner]   <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  assign tile_fill[0] = tile_even_rdata;
  assign tile_fill[1] = tile_odd_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    grow_lane u_grow_lane (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .active               (grow_active),
      .restart              (start),
      .start_valid          (lane_start[lane]),
      .start_self           (lane_start_self[lane]),
      .start_pixel          (lane_start_pixel[lane]),
      .start_context        (lane_start_context[lane]),
      .context_slot         (lane_context_slot[lane]),
      .context_seed         (lane_context_seed[lane]),
      .context_window       (lane_context_window[lane]),
      .context_band         (lane_context_band[lane]),
      .idle                 (lane_idle[lane]),
      .context_valid        (lane_context_loaded[lane]),
      .current_slot         (lane_slot[lane]),
      .tile_request_valid   (lane_tile_request[lane]),
      .tile_request_addr    (lane_tile_addr[lane]),
      .tile_request_grant   (lane_tile_grant[lane]),
      .tile_fill_data       (tile_fill),
      .bitmap_request_valid (lane_bitmap_request[lane]),
      .bitmap_request_addr  (lane_bitmap_addr[lane]),
      .bitmap_request_grant (lane_bitmap_grant[lane]),
      .bitmap_fill_data     (bitmap_read_data),
      .write_a_valid        (write_a_valid),
      .write_a_addr         (write_a_addr),
      .write_a_mask         (write_a_mask),
      .write_b_valid        (write_b_valid),
      .write_b_addr         (write_b_addr),
      .write_b_mask         (write_b_mask),
      .present              (lane_present[lane]),
      .candidate_valid      (lane_candidate_valid[lane]),
      .candidate_pixel      (lane_candidate_pixel[lane]),
      .grant                (lane_grant[lane]),
      .remove               (lane_remove[lane]),
      .inject_valid         (lane_inject[lane]),
      .inject_pixel         (head_pixel),
      .inject_ready         (lane_inject_ready[lane]),
      .spill_request        (lane_spill_request[lane]),
      .spill_pixel          (lane_spill_pixel[lane]),
      .spill_grant          (lane_spill_grant[lane]),
      .accepted             (lane_accepted[lane]),
      .drain                (drain),
      .flush_valid          (lane_flush_valid[lane]),
      .flush_slot           (lane_flush_slot[lane]),
      .flush_sums           (lane_flush_sums[lane]),
      .flush_count          (lane_flush_count[lane]),
      .flush_ack            (lane_flush_ack[lane]),
      .moment_empty         (lane_moment_empty[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Cross-lane claim check
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_busy[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_busy[bank] = read_busy[bank] | lane_bitmap_request[lane][bank];
      end
    end
  end

  claim_arbiter #(
    .LANES (LANES)
  ) u_claim_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .present         (lane_present),
    .candidate_valid (lane_candidate_valid),
    .candidate_pixel (lane_candidate_pixel),
    .read_busy       (read_busy),
    .grant           (lane_grant),
    .remove          (lane_remove),
    .write_a_valid   (write_a_valid),
    .write_a_addr    (write_a_addr),
    .write_a_mask    (write_a_mask),
    .write_b_valid   (write_b_valid),
    .write_b_addr    (write_b_addr),
    .write_b_mask    (write_b_mask)
  );

  // ---------------------------------------------------------------------------
  // Tile and bitmap read scheduling
  // ---------------------------------------------------------------------------

  // A bitmap read is held back while any stage-d candidate lies in its word:
  // that candidate may be written in the cycle the read is presented.
  always_comb begin
    logic [LANES-1:0][1:0] bitmap_eligible;
    logic                  collide;
    logic [LANE_BITS-1:0]  lane_index;
    logic                  tile_found;
    logic [LANE_BITS-1:0]  tile_lane;
    logic                  bitmap_found;
    logic [LANE_BITS-1:0]  bitmap_lane;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        collide = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (lane_candidate_valid[other][slot]
                && lane_candidate_pixel[other][slot][6] == bank[0]
                && {lane_candidate_pixel[other][slot][11:7], lane_candidate_pixel[other][slot][5:4]}
                   == lane_bitmap_addr[lane][bank]) begin
              collide = 1'b1;
            end
          end
        end
        bitmap_eligible[lane][bank] = lane_bitmap_request[lane][bank] & ~collide;
      end
    end
    lane_tile_grant   = '0;
    lane_bitmap_grant = '0;
    for (int bank = 0; bank < 2; bank++) begin
      tile_found   = 1'b0;
      tile_lane    = '0;
      bitmap_found = 1'b0;
      bitmap_lane  = '0;
      for (int step = LANES - 1; step >= 0; step--) begin
        lane_index = rotate(rotation, step);
        if (lane_tile_request[lane_index][bank]) begin
          tile_found = 1'b1;
          tile_lane  = lane_index;
        end
        if (bitmap_eligible[lane_index][bank]) begin
          bitmap_found = 1'b1;
          bitmap_lane  = lane_index;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_tile_grant[lane][bank]   = tile_found & (tile_lane == LANE_BITS'(lane));
        lane_bitmap_grant[lane][bank] = bitmap_found & (bitmap_lane == LANE_BITS'(lane));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_even_en      <= 1'b0;
      tile_even_addr    <= 9'd0;
      tile_odd_en       <= 1'b0;
      tile_odd_addr     <= 9'd0;
      bitmap_read_valid <= 2'b00;
      bitmap_read_addr  <= '0;
    end else begin
      tile_even_en      <= 1'b0;
      tile_odd_en       <= 1'b0;
      bitmap_read_valid <= 2'b00;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_tile_grant[lane][0]) begin
          tile_even_en   <= 1'b1;
          tile_even_addr <= lane_tile_addr[lane][0];
        end
        if (lane_tile_grant[lane][1]) begin
          tile_odd_en   <= 1'b1;
          tile_odd_addr <= lane_tile_addr[lane][1];
        end
        for (int bank = 0; bank < 2; bank++) begin
          if (lane_bitmap_grant[lane][bank]) begin
            bitmap_read_valid[bank] <= 1'b1;
            bitmap_read_addr[bank]  <= lane_bitmap_addr[lane][bank];
          end
        end
      end
    end
  end

  // A grow read is presented to port b of its bank, so no claim may use that
  // port, and none may write the read's word on port a.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bitmap_read_valid[bank]) begin
          assert (!write_b_valid[bank])
            else $error("grow_engine: bank %0d claim write on the port of a read", bank);
          assert (!(write_a_valid[bank] && write_a_addr[bank] == bitmap_read_addr[bank]))
            else $error("grow_engine: bank %0d read of word %0h while it is written", bank, bitmap_read_addr[bank]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Visited bitmap
  // ---------------------------------------------------------------------------

  visited_bitmap u_visited_bitmap (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .half          (grow_half),
    .init_done     (init_done),
    .clear_start   (clear_start),
    .clear_half    (clear_half),
    .clear_busy    (clear_busy),
    .write_a_valid (write_a_valid),
    .write_a_addr  (write_a_addr),
    .write_a_mask  (write_a_mask),
    .write_b_valid (write_b_valid),
    .write_b_addr  (write_b_addr),
    .write_b_mask  (write_b_mask),
    .read_valid    (bitmap_read_valid),
    .read_addr     (bitmap_read_addr),
    .read_data     (bitmap_read_data),
    .rf_en         (bitmap_rf_en),
    .rf_row2       (bitmap_rf_row2),
    .rf_col        (bitmap_rf_col),
    .rf_even       (rf_bm_even),
    .rf_odd        (rf_bm_odd)
  );

  // ---------------------------------------------------------------------------
  // Seed queue
  // ---------------------------------------------------------------------------

  always_comb begin
    spill_found = 1'b0;
    spill_lane  = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (lane_spill_request[rotate(rotation, step)]) begin
        spill_found = 1'b1;
        spill_lane  = rotate(rotation, step);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_spill_grant[lane] = spill_found & (spill_lane == LANE_BITS'(lane));
    end
  end

  assign queue_push      = spill_found | rescan_push;
  assign queue_push_data = spill_found ? {1'b0, lane_slot[spill_lane], lane_spill_pixel[spill_lane]}
                                       : rescan_push_data;

  seed_queue u_seed_queue_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .restart      (start),
    .hold         (rescan_hold),
    .push_valid   (queue_push),
    .push_data    (queue_push_data),
    .push_dropped (queue_dropped),
    .half_full    (queue_half_full),
    .not_empty    (queue_not_empty),
    .busy         (queue_busy),
    .pop          (queue_pop),
    .pop_valid    (queue_pop_valid),
    .pop_data     (queue_pop_data)
  );

  // ---------------------------------------------------------------------------
  // Flush port
  // ---------------------------------------------------------------------------

  always_comb begin
    flush_found = 1'b0;
    flush_next  = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (lane_flush_valid[rotate(rotation, step)]) begin
        flush_found = 1'b1;
        flush_next  = rotate(rotation, step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_selected <= 1'b0;
      flush_lane     <= '0;
    end else if (flush_selected) begin
      if (fl_ready) begin
        flush_selected <= 1'b0;
      end
    end else if (flush_found) begin
      flush_selected <= 1'b1;
      flush_lane     <= flush_next;
    end
  end

  assign fl_valid      = flush_selected;
  assign fl_slot       = lane_flush_slot[flush_lane];
  assign fl_sums       = lane_flush_sums[flush_lane];
  assign fl_count      = lane_flush_count[flush_lane];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flush_ack[lane] = flush_selected & fl_ready & (flush_lane == LANE_BITS'(lane));
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------

  always_comb begin
    accepted_total = 6'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_total = accepted_total + {3'd0, lane_accepted[lane]};
    end
  end

  // Lane spills that the queue takes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_pixels <= 13'd0;
      stat_spills <= 16'd0;
    end else if (start) begin
      stat_pixels <= 13'd0;
      stat_spills <= 16'd0;
    end else begin
      stat_pixels <= stat_pixels + {7'd0, accepted_total};
      if (spill_found && !queue_dropped) begin
        stat_spills <= stat_spills + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rescan after a queue overflow
  // ---------------------------------------------------------------------------

  // A spill into a full queue is lost, but its pixel is already claimed. Once
  // the grow phase is otherwise quiet, the rescan pushes the claimed pixels
  // of that region's window that still have a free neighbour inside it, and
  // the lanes grow them through the queue.
  region_rescan u_region_rescan (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_sync_n  (rst_sync_n),
    .drop_valid  (queue_dropped),
    .drop_slot   (lane_slot[spill_lane]),
    .quiet       (grow_active & all_quiet),
    .pending     (rescan_pending),
    .hold        (rescan_hold),
    .dt_req      (rescan_dt_req),
    .dt_addr     (rescan_dt_addr),
    .dt_gnt      (dt_gnt),
    .dt_rvalid   (dt_rvalid),
    .dt_window   (dt_rdata[23:0]),
    .bitmap_en   (rescan_bitmap_en),
    .bitmap_row2 (rescan_bitmap_row2),
    .bitmap_col  (rescan_bitmap_col),
    .bitmap_even (rf_bm_even),
    .bitmap_odd  (rf_bm_odd),
    .queue_high  (queue_half_full),
    .push_valid  (rescan_push),
    .push_data   (rescan_push_data)
  );

  // The rescan reads only while the lanes are idle and the dispatch is done,
  // so it borrows the refine port of the bitmap and the dispatch's table port.
  assign dt_req         = dispatch_dt_req | rescan_dt_req;
  assign dt_addr        = rescan_dt_req ? rescan_dt_addr : dispatch_dt_addr;
  assign bitmap_rf_en   = rf_bm_en | rescan_bitmap_en;
  assign bitmap_rf_row2 = rescan_bitmap_en ? rescan_bitmap_row2 : rf_bm_row2;
  assign bitmap_rf_col  = rescan_bitmap_en ? rescan_bitmap_col : rf_bm_col;

  // The rescan asks only while every lane is idle. The table requests follow
  // rst_n two clk edges late, so the check waits for both resets.
  always_ff @(posedge clk) begin
    if (rst_n & rst_sync_n) begin
      if (rescan_bitmap_en || rescan_dt_req || rescan_push) begin
        assert ((&lane_idle) && !spill_found && !dispatch_dt_req && !rf_bm_en && bitmap_read_valid == 2'b00
                && write_a_valid == 2'b00 && write_b_valid == 2'b00)
          else $error("grow_engine: rescan request beside lane, dispatch or refine traffic");
      end
    end
  end

endmodule
