// ----------------------------------------------------------------------------
// refine_scanner.sv    Plane passes: sums, window scans and solves
// ----------------------------------------------------------------------------

module refine_scanner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,

  input  logic         start,
  input  logic [4:0]   comp_count,
  input  logic [11:0]  resid_t1,
  input  logic [11:0]  resid_t2,
  output logic [5:0]   planes_done,
  output logic         scans_done,

  output logic         lo_read,
  output logic [8:0]   lo_addr,
  input  logic [31:0]  lo_data,
  input  logic [31:0]  lo_data_upper,

  output logic         hi_req,
  output logic [8:0]   hi_addr,
  input  logic         hi_gnt,
  input  logic [31:0]  hi_data,

  output logic         hi_write,
  output logic [8:0]   hi_write_addr,
  output logic [31:0]  hi_write_data,

  output logic         desc_req,
  output logic [6:0]   desc_addr,
  input  logic         desc_gnt,
  input  logic         desc_rvalid,
  input  logic [31:0]  desc_rdata,

  output logic         tile_even_en,
  output logic [8:0]   tile_even_addr,
  input  logic [63:0]  tile_even_rdata,
  output logic         tile_odd_en,
  output logic [8:0]   tile_odd_addr,
  input  logic [63:0]  tile_odd_rdata,

  output logic         rf_bm_en,
  output logic [4:0]   rf_bm_row2,
  output logic [1:0]   rf_bm_col,
  input  logic [15:0]  rf_bm_even,
  input  logic [15:0]  rf_bm_odd,

  output logic         solve_valid,
  input  logic         solve_ready,
  output logic [5:0]   solve_slot,
  output logic [1:0]   solve_pass,
  output logic [244:0] solve_sums,
  output logic [15:0]  solve_prev_a,
  output logic [23:0]  solve_prev_b,
  output logic [23:0]  solve_prev_c,
  output logic [2:0]   solve_prev_flags,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [5:0]   result_slot,
  input  logic [15:0]  result_a,
  input  logic [23:0]  result_b,
  input  logic [23:0]  result_c,
  input  logic [2:0]   result_flags
);

  // The last word of a region issues at least REGION_SPACING + 1 cycles
  // after the last word of the region two before it, and only while at most
  // two scanned regions wait for the solver. The hold register takes a
  // region every 11 cycles and a last word reaches the wait register 10
  // cycles after its issue, so a region's sums never reach the wait
  // register while the region before it is still there.
  localparam logic [3:0] REGION_SPACING = 4'd11;
  localparam logic [4:0] MAX_IN_FLIGHT  = 5'd16;
  localparam logic [5:0] PASS_LEAD      = 6'd8;

  // ==========================================================================
  // Tile-level counters
  // ==========================================================================

  logic [5:0]   region_total;
  logic [5:0]   done_pass1;
  logic [5:0]   done_pass2;
  logic [5:0]   done_pass3;

  assign planes_done = done_pass3;

  // ==========================================================================
  // Solver bookkeeping
  // ==========================================================================

  logic [1:0]   pass_tag [16];
  logic [3:0]   tag_write;
  logic [3:0]   tag_read;
  logic [4:0]   in_flight;
  logic         solve_accept;
  logic         result_accept;
  logic         room;
  logic         pick_scan;
  logic         pick_first;

  // Pass-1 feed
  logic         first_active;
  logic         first_reading;
  logic         first_full;
  logic [3:0]   first_comp;
  logic [1:0]   first_kind;
  logic [5:0]   first_index;
  logic [1:0]   first_word;
  logic [1:0]   first_pending;
  logic [1:0]   first_pending_word [2];
  logic [255:0] first_sums;

  // Scan results waiting for the solver
  logic         staging_valid;
  logic         staging_next;
  logic [4:0]   staging_select;
  logic [244:0] staging_sums;
  logic [5:0]   staging_slot;
  logic         staging_pass3;
  logic [15:0]  staging_a;
  logic [23:0]  staging_b;
  logic [23:0]  staging_c;
  logic [2:0]   staging_flags;

  // Result writer
  logic         writing;
  logic [1:0]   writer_step;

  // Bitmap probe
  localparam logic [2:0] PROBE_IDLE  = 3'd0;
  localparam logic [2:0] PROBE_ASK   = 3'd1;
  localparam logic [2:0] PROBE_WAIT  = 3'd2;
  localparam logic [2:0] PROBE_READ  = 3'd3;
  localparam logic [2:0] PROBE_DRAIN = 3'd4;
  localparam logic [2:0] PROBE_WRITE = 3'd5;

  logic [2:0]   probe_state;
  logic [5:0]   probe_index;
  logic [3:0]   probe_comp;
  logic [1:0]   probe_kind;
  logic         probe_desc_req;
  logic [1:0]   probe_desc_owner;
  logic         probe_write;
  logic [20:0]  probe_result;

  assign room          = in_flight < MAX_IN_FLIGHT;
  assign pick_scan     = staging_valid & room;
  assign pick_first    = ~staging_valid & first_full & room;
  assign solve_valid   = pick_scan | pick_first;
  assign solve_accept  = solve_valid & solve_ready;
  assign writing       = result_valid & (in_flight != 5'd0);
  assign result_ready  = (in_flight == 5'd0) | (writer_step == 2'd2);
  assign result_accept = writing & (writer_step == 2'd2);

  // The staging copies each select one group of solver inputs
  assign solve_slot       = staging_select[0] ? staging_slot : {first_comp, first_kind};
  assign solve_pass       = staging_select[0] ? (staging_pass3 ? 2'd3 : 2'd2) : 2'd1;
  assign solve_prev_a     = staging_select[0] ? staging_a : '0;
  assign solve_prev_b     = staging_select[1] ? staging_b : '0;
  assign solve_prev_c     = staging_select[1] ? staging_c : '0;
  assign solve_prev_flags = staging_select[1] ? staging_flags : '0;
  assign solve_sums[89:0]    = staging_select[2] ? staging_sums[89:0]    : first_sums[89:0];
  assign solve_sums[174:90]  = staging_select[3] ? staging_sums[174:90]  : first_sums[174:90];
  assign solve_sums[244:175] = staging_select[4] ? staging_sums[244:175] : first_sums[244:175];

  // Pass of every solve in flight; results leave in order of entry.
  // A result with no solve in flight is taken and dropped. The solver's stage
  // valids are clocked only by its gated beat clock, so when the synchronized
  // reset starts low without a falling edge, a simulation keeps their start
  // values until the first beat after reset and the solver emits them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read  <= '0;
      in_flight <= '0;
    end else begin
      if (solve_accept) begin
        tag_write <= tag_write + 4'd1;
      end
      if (result_accept) begin
        tag_read <= tag_read + 4'd1;
      end
      in_flight <= in_flight + {4'd0, solve_accept} - {4'd0, result_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (solve_accept) begin
      pass_tag[tag_write] <= solve_pass;
    end
  end

  // ==========================================================================
  // Pass-1 feed from the grown sums
  // ==========================================================================

  assign lo_read = first_reading;
  assign lo_addr = {first_comp, first_kind, 1'b0, first_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_total          <= '0;
      first_active          <= 1'b0;
      first_reading         <= 1'b0;
      first_full            <= 1'b0;
      first_comp            <= '0;
      first_kind            <= '0;
      first_index           <= '0;
      first_word            <= '0;
      first_pending         <= '0;
      first_pending_word[0] <= '0;
      first_pending_word[1] <= '0;
    end else begin
      first_pending         <= {first_pending[0], first_reading};
      first_pending_word[0] <= first_word;
      first_pending_word[1] <= first_pending_word[0];
      if (start) begin
        region_total  <= ({1'b0, comp_count} << 1) + {1'b0, comp_count};
        first_active  <= comp_count != 5'd0;
        first_reading <= comp_count != 5'd0;
        first_full    <= 1'b0;
        first_comp    <= '0;
        first_kind    <= '0;
        first_index   <= '0;
        first_word    <= '0;
      end else begin
        if (first_reading) begin
          first_word <= first_word + 2'd1;
          if (first_word == 2'd3) begin
            first_reading <= 1'b0;
          end
        end
        if (first_pending[1] & (first_pending_word[1] == 2'd3)) begin
          first_full <= 1'b1;
        end
        if (pick_first & solve_ready) begin
          first_full <= 1'b0;
          if (first_kind == 2'd2) begin
            first_kind <= 2'd0;
            first_comp <= first_comp + 4'd1;
          end else begin
            first_kind <= first_kind + 2'd1;
          end
          first_index <= first_index + 6'd1;
          if (first_index + 6'd1 == region_total) begin
            first_active <= 1'b0;
          end else begin
            first_reading <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    // Word selects are written out, because the synthesis front end kept
    // only word 0 of the two variable part-selects into one register.
    if (first_pending[1]) begin
      case (first_pending_word[1])
        2'd0: begin
          first_sums[31:0]    <= lo_data;
          first_sums[159:128] <= lo_data_upper;
        end
        2'd1: begin
          first_sums[63:32]   <= lo_data;
          first_sums[191:160] <= lo_data_upper;
        end
        2'd2: begin
          first_sums[95:64]   <= lo_data;
          first_sums[223:192] <= lo_data_upper;
        end
        default: begin
          first_sums[127:96]  <= lo_data;
          first_sums[255:224] <= lo_data_upper;
        end
      endcase
    end
  end

  // ==========================================================================
  // Result writer: plane into record words 1 to 3
  // ==========================================================================

  // The solver holds its result until it is taken, so the words are written
  // straight from it. A result with no solve in flight is taken at once and
  // dropped.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_step <= '0;
      done_pass1  <= '0;
      done_pass2  <= '0;
      done_pass3  <= '0;
    end else begin
      if (start) begin
        done_pass1 <= '0;
        done_pass2 <= '0;
        done_pass3 <= '0;
      end
      if (writing) begin
        writer_step <= (writer_step == 2'd2) ? 2'd0 : writer_step + 2'd1;
      end
      if (result_accept) begin
        case (pass_tag[tag_read])
          2'd1:    done_pass1 <= done_pass1 + 6'd1;
          2'd2:    done_pass2 <= done_pass2 + 6'd1;
          default: done_pass3 <= done_pass3 + 6'd1;
        endcase
      end
    end
  end

  // The probe writes record word 4 in cycles the plane leaves free
  assign probe_write   = (probe_state == PROBE_WRITE) & ~writing;
  assign hi_write      = writing | probe_write;
  assign hi_write_addr = writing ? {result_slot, 1'b0, writer_step + 2'd1} : {probe_comp, probe_kind, 3'd4};

  always_comb begin
    if (~writing) begin
      hi_write_data = {11'd0, probe_result};
    end else begin
      case (writer_step)
        2'd0:    hi_write_data = {13'd0, result_flags, result_a};
        2'd1:    hi_write_data = {{8{result_b[23]}}, result_b};
        default: hi_write_data = {{8{result_c[23]}}, result_c};
      endcase
    end
  end

  // ==========================================================================
  // Region set-up for passes 2 and 3: fetch, then the start of the plane
  // ==========================================================================

  logic         fetch_busy;
  logic         fetch_full;
  logic         fetch_more;
  logic         fetch_pass3;
  logic [3:0]   fetch_comp;
  logic [1:0]   fetch_kind;
  logic [5:0]   fetch_index;
  logic [3:0]   second_comp;
  logic [1:0]   second_kind;
  logic [5:0]   second_index;
  logic [3:0]   third_comp;
  logic [1:0]   third_kind;
  logic [5:0]   third_index;
  logic [3:0]   advance_comp;
  logic [1:0]   advance_kind;
  logic [5:0]   advance_index;
  logic [5:0]   next_second;
  logic [5:0]   next_third;
  logic [1:0]   fetch_desc_issued;
  logic [1:0]   fetch_desc_received;
  logic         fetch_plane_ready;
  logic [5:0]   seed_x;
  logic [5:0]   seed_y;
  logic [5:0]   window_x0;
  logic [5:0]   window_y0;
  logic [5:0]   window_x1;
  logic [5:0]   window_y1;
  logic [15:0]  plane_a;
  logic [23:0]  plane_b;
  logic [23:0]  plane_c;
  logic [2:0]   plane_flags;

  logic         issue_bitmap;
  logic         lead_read;
  logic         fetch_desc_req;
  logic         fetch_desc_valid;
  logic [2:0]   fetch_hi_issued;
  logic [2:0]   fetch_hi_received;
  logic [1:0]   fetch_hi_pending;
  logic [2:0]   fetch_hi_word [2];
  logic [3:0]   tight_col_lo;
  logic [3:0]   tight_col_hi;
  logic [5:0]   tight_top;
  logic [5:0]   tight_bottom;
  logic         tight_none;
  logic         tight_odd;

  logic         setup_busy;
  logic         setup_move;
  logic         setup_write;
  logic [2:0]   setup_step;
  logic [1:0]   setup_entry;
  logic [5:0]   setup_slot;
  logic         setup_pass3;
  logic         setup_final;
  logic [5:0]   setup_seed_x;
  logic [5:0]   setup_seed_y;
  logic [5:0]   setup_x0;
  logic [5:0]   setup_y0;
  logic [5:0]   setup_x1;
  logic [5:0]   setup_y1;
  logic [15:0]  setup_a;
  logic [23:0]  setup_b;
  logic [23:0]  setup_c;
  logic [2:0]   setup_flags;
  logic [3:0]   setup_col_lo;
  logic [3:0]   setup_col_hi;
  logic [4:0]   setup_row_lo;
  logic [4:0]   setup_row_hi;
  logic         setup_odd;
  logic         setup_none;
  logic [5:0]   setup_end_row;
  logic [6:0]   start_dx;
  logic [6:0]   start_dy;
  logic [25:0]  triple_b;
  logic [25:0]  triple_c;
  logic [33:0]  base_sum;
  logic [16:0]  base_low;
  logic [16:0]  base_high;
  logic [1:0]   base_carry;
  logic [33:0]  base_term_b;
  logic [33:0]  base_term_c;
  logic [33:0]  step_b;
  logic [33:0]  step_c;
  logic [1:0]   digit_x;
  logic [1:0]   digit_y;
  logic [33:0]  wide_b;
  logic [33:0]  wide_c;
  logic [33:0]  wide_triple_b;
  logic [33:0]  wide_triple_c;

  // Region contexts, three deep. A context is freed when its region enters
  // the hold register, so the next region but one can be set up while a
  // short region is scanned.
  logic         entry_ready [3];
  logic         entry_busy  [3];
  logic [5:0]   entry_x0    [3];
  logic [5:0]   entry_y0    [3];
  logic [5:0]   entry_x1    [3];
  logic [5:0]   entry_y1    [3];
  logic [5:0]   entry_slot  [3];
  logic         entry_pass3 [3];
  logic         entry_final [3];
  logic         entry_empty [3];
  logic [15:0]  entry_a     [3];
  logic [23:0]  entry_b     [3];
  logic [23:0]  entry_c     [3];
  logic [2:0]   entry_flags [3];
  logic [3:0]   entry_col_lo [3];
  logic [3:0]   entry_col_hi [3];
  logic [4:0]   entry_row_lo [3];
  logic [4:0]   entry_row_hi [3];
  logic         entry_odd    [3];
  logic [33:0]  entry_base_even [3];
  logic [6:0]   entry_end_dx    [3];
  logic [6:0]   entry_end_dy    [3];

  logic         tail_release;
  logic [1:0]   following_entry;
  logic [1:0]   tail_entry;
  logic         issue_take;
  logic [1:0]   issue_entry;
  logic [1:0]   take_entry;

  // Fetch: seed and window words, previous plane. Pass-3 regions follow
  // their pass-2 scans at a distance of PASS_LEAD regions, so the solver
  // sees both passes interleaved to the end of the tile.
  assign fetch_comp  = fetch_pass3 ? third_comp : second_comp;
  assign fetch_kind  = fetch_pass3 ? third_kind : second_kind;
  assign fetch_index = fetch_pass3 ? third_index : second_index;

  assign advance_index = fetch_index + 6'd1;
  assign advance_kind  = (fetch_kind == 2'd2) ? 2'd0 : fetch_kind + 2'd1;
  assign advance_comp  = (fetch_kind == 2'd2) ? fetch_comp + 4'd1 : fetch_comp;
  assign next_second   = fetch_pass3 ? second_index : advance_index;
  assign next_third    = fetch_pass3 ? advance_index : third_index;

  assign fetch_plane_ready = fetch_pass3 ? (done_pass2 > fetch_index)
                                         : (done_pass1 > fetch_index) & (probe_index > fetch_index);

  assign fetch_desc_req   = fetch_busy & (fetch_desc_issued != 2'd2);
  assign fetch_desc_valid = desc_rvalid & ~probe_desc_owner[1];
  assign desc_req         = fetch_desc_req | probe_desc_req;
  assign desc_addr        = ~fetch_desc_req             ? {probe_comp, 1'b0, probe_kind + 2'd1}
                          : (fetch_desc_issued == 2'd0) ? {fetch_comp, (fetch_kind == 2'd0) ? 3'd0 : 3'd4}
                          :                               {fetch_comp, 1'b0, fetch_kind + 2'd1};
  assign hi_req           = fetch_busy & (fetch_hi_issued != 3'd4);
  assign hi_addr          = {fetch_comp, fetch_kind, fetch_hi_issued + 3'd1};

  // The request, its region and its word count drive the descriptor macro's
  // inputs, so rst_n reaches them only through the sampled reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fetch_busy        <= 1'b0;
      fetch_pass3       <= 1'b0;
      second_comp       <= '0;
      second_kind       <= '0;
      third_comp        <= '0;
      third_kind        <= '0;
      fetch_desc_issued <= '0;
    end else if (start) begin
      fetch_busy  <= 1'b0;
      fetch_pass3 <= 1'b0;
      second_comp <= '0;
      second_kind <= '0;
      third_comp  <= '0;
      third_kind  <= '0;
    end else begin
      if (fetch_more & ~fetch_busy & ~fetch_full & fetch_plane_ready) begin
        fetch_busy        <= 1'b1;
        fetch_desc_issued <= '0;
      end
      if (fetch_busy) begin
        if (fetch_desc_req & desc_gnt) begin
          fetch_desc_issued <= fetch_desc_issued + 2'd1;
        end
        if ((fetch_desc_received == 2'd2) & (fetch_hi_received == 3'd4)) begin
          fetch_busy <= 1'b0;
        end
      end
      if (setup_move) begin
        if (fetch_pass3) begin
          third_comp <= advance_comp;
          third_kind <= advance_kind;
        end else begin
          second_comp <= advance_comp;
          second_kind <= advance_kind;
        end
        fetch_pass3 <= (next_second == region_total) | (next_second - next_third >= PASS_LEAD);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_full          <= 1'b0;
      fetch_more          <= 1'b0;
      second_index        <= '0;
      third_index         <= '0;
      fetch_desc_received <= '0;
      fetch_hi_issued     <= '0;
      fetch_hi_received   <= '0;
      fetch_hi_pending    <= '0;
      fetch_hi_word[0]    <= '0;
      fetch_hi_word[1]    <= '0;
    end else begin
      fetch_hi_pending <= {fetch_hi_pending[0], hi_req & hi_gnt};
      fetch_hi_word[0] <= fetch_hi_issued;
      fetch_hi_word[1] <= fetch_hi_word[0];
      if (start) begin
        fetch_full   <= 1'b0;
        fetch_more   <= comp_count != 5'd0;
        second_index <= '0;
        third_index  <= '0;
      end else begin
        if (fetch_more & ~fetch_busy & ~fetch_full & fetch_plane_ready) begin
          fetch_desc_received <= '0;
          fetch_hi_issued     <= '0;
          fetch_hi_received   <= '0;
        end
        if (fetch_busy) begin
          if (fetch_desc_valid) begin
            fetch_desc_received <= fetch_desc_received + 2'd1;
          end
          if (hi_req & hi_gnt) begin
            fetch_hi_issued <= fetch_hi_issued + 3'd1;
          end
          if (fetch_hi_pending[1]) begin
            fetch_hi_received <= fetch_hi_received + 3'd1;
          end
          if ((fetch_desc_received == 2'd2) & (fetch_hi_received == 3'd4)) begin
            fetch_full <= 1'b1;
          end
        end
        if (setup_move) begin
          fetch_full <= 1'b0;
          if (fetch_pass3) begin
            third_index <= advance_index;
          end else begin
            second_index <= advance_index;
          end
          fetch_more <= next_third != region_total;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_busy & fetch_desc_valid) begin
      if (fetch_desc_received == 2'd0) begin
        case (fetch_kind)
          2'd0: begin
            seed_x <= desc_rdata[13:8];
            seed_y <= desc_rdata[19:14];
          end
          2'd1: begin
            seed_x <= desc_rdata[5:0];
            seed_y <= desc_rdata[11:6];
          end
          default: begin
            seed_x <= desc_rdata[17:12];
            seed_y <= desc_rdata[23:18];
          end
        endcase
      end else begin
        window_x0 <= desc_rdata[5:0];
        window_y0 <= desc_rdata[11:6];
        window_x1 <= desc_rdata[17:12];
        window_y1 <= desc_rdata[23:18];
      end
    end
    if (fetch_busy & fetch_hi_pending[1]) begin
      case (fetch_hi_word[1])
        3'd0: begin
          plane_a     <= hi_data[15:0];
          plane_flags <= hi_data[18:16];
        end
        3'd1: begin
          plane_b <= hi_data[23:0];
        end
        3'd2: begin
          plane_c <= hi_data[23:0];
        end
        default: begin
          {tight_none, tight_top, tight_bottom, tight_col_lo, tight_col_hi} <= hi_data[20:0];
        end
      endcase
    end
  end

  // ==========================================================================
  // Bitmap probe: rows and words of a window that hold visited pixels
  // ==========================================================================

  // The probe walks the regions ahead of the pass-2 fetch and leaves the
  // rectangle to scan in record word 4, where both scans of the region read
  // it. Its bitmap reads take the cycles that the word issue leaves free. A
  // window one word wide is not read, because its probe would cost as many
  // reads as its scan.
  logic         probe_grant;
  logic         probe_step_last;
  logic         probe_single;
  logic         probe_hit;
  logic [5:0]   probe_x0;
  logic [5:0]   probe_y0;
  logic [5:0]   probe_x1;
  logic [5:0]   probe_y1;
  logic [4:0]   probe_row2;
  logic [1:0]   probe_group;
  logic [5:0]   probe_top;
  logic [5:0]   probe_bottom;
  logic [15:0]  probe_occupied;
  logic         probe_tag_valid [3];
  logic         probe_tag_last  [3];
  logic [4:0]   probe_tag_row2  [3];
  logic [1:0]   probe_tag_group [3];
  logic [15:0]  probe_columns;
  logic         probe_even_in;
  logic         probe_odd_in;
  logic [15:0]  probe_even;
  logic [15:0]  probe_odd;
  logic [3:0]   probe_words;
  logic         probe_even_hit;
  logic         probe_odd_hit;
  logic [3:0]   word_low;
  logic [3:0]   word_high;

  assign probe_desc_req  = (probe_state == PROBE_ASK) & ~fetch_desc_req;
  assign probe_grant     = (probe_state == PROBE_READ) & ~issue_bitmap & ~lead_read;
  assign probe_step_last = (probe_group == probe_x1[5:4]) & (probe_row2 == probe_y1[5:1]);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      probe_columns[i] = ({probe_tag_group[2], 4'(i)} >= probe_x0) & ({probe_tag_group[2], 4'(i)} <= probe_x1);
    end
    probe_even_in  = ({probe_tag_row2[2], 1'b0} >= probe_y0) & ({probe_tag_row2[2], 1'b0} <= probe_y1);
    probe_odd_in   = ({probe_tag_row2[2], 1'b1} >= probe_y0) & ({probe_tag_row2[2], 1'b1} <= probe_y1);
    probe_even     = rf_bm_even & probe_columns & {16{probe_even_in}};
    probe_odd      = rf_bm_odd & probe_columns & {16{probe_odd_in}};
    probe_even_hit = |probe_even;
    probe_odd_hit  = |probe_odd;
    for (int j = 0; j < 4; j++) begin
      probe_words[j] = |(probe_even[4 * j +: 4] | probe_odd[4 * j +: 4]);
    end

    word_low  = '0;
    word_high = '0;
    for (int i = 15; i >= 0; i--) begin
      if (probe_occupied[i]) begin
        word_low = 4'(i);
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (probe_occupied[i]) begin
        word_high = 4'(i);
      end
    end

    if (probe_single) begin
      probe_result = {1'b0, probe_y0, probe_y1, probe_x0[5:2], probe_x0[5:2]};
    end else begin
      probe_result = {~probe_hit, probe_top, probe_bottom, word_low, word_high};
    end
  end

  // State and region of the probe drive the descriptor macro's inputs, so
  // rst_n reaches them only through the sampled reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      probe_state <= PROBE_IDLE;
      probe_comp  <= '0;
      probe_kind  <= '0;
    end else if (start) begin
      probe_state <= (comp_count != 5'd0) ? PROBE_ASK : PROBE_IDLE;
      probe_comp  <= '0;
      probe_kind  <= '0;
    end else begin
      case (probe_state)
        PROBE_ASK: begin
          if (probe_desc_req & desc_gnt) begin
            probe_state <= PROBE_WAIT;
          end
        end
        PROBE_WAIT: begin
          if (desc_rvalid & probe_desc_owner[1]) begin
            probe_state <= (desc_rdata[5:2] == desc_rdata[17:14]) ? PROBE_WRITE : PROBE_READ;
          end
        end
        PROBE_READ: begin
          if (probe_grant & probe_step_last) begin
            probe_state <= PROBE_DRAIN;
          end
        end
        PROBE_DRAIN: begin
          if (probe_tag_valid[2] & probe_tag_last[2]) begin
            probe_state <= PROBE_WRITE;
          end
        end
        PROBE_WRITE: begin
          if (probe_write) begin
            probe_kind  <= (probe_kind == 2'd2) ? 2'd0 : probe_kind + 2'd1;
            probe_comp  <= (probe_kind == 2'd2) ? probe_comp + 4'd1 : probe_comp;
            probe_state <= (probe_index + 6'd1 == region_total) ? PROBE_IDLE : PROBE_ASK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_index      <= '0;
      probe_desc_owner <= '0;
      for (int i = 0; i < 3; i++) begin
        probe_tag_valid[i] <= 1'b0;
        probe_tag_last[i]  <= 1'b0;
      end
    end else begin
      probe_desc_owner   <= {probe_desc_owner[0], probe_desc_req & desc_gnt};
      probe_tag_valid[0] <= probe_grant;
      probe_tag_last[0]  <= probe_grant & probe_step_last;
      for (int i = 1; i < 3; i++) begin
        probe_tag_valid[i] <= probe_tag_valid[i - 1];
        probe_tag_last[i]  <= probe_tag_last[i - 1];
      end

      if (start) begin
        probe_index <= '0;
      end else if (probe_write) begin
        probe_index <= probe_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_tag_row2[0]  <= probe_row2;
    probe_tag_group[0] <= probe_group;
    for (int i = 1; i < 3; i++) begin
      probe_tag_row2[i]  <= probe_tag_row2[i - 1];
      probe_tag_group[i] <= probe_tag_group[i - 1];
    end

    if ((probe_state == PROBE_WAIT) & desc_rvalid & probe_desc_owner[1]) begin
      probe_x0       <= desc_rdata[5:0];
      probe_y0       <= desc_rdata[11:6];
      probe_x1       <= desc_rdata[17:12];
      probe_y1       <= desc_rdata[23:18];
      probe_row2     <= desc_rdata[11:7];
      probe_group    <= desc_rdata[5:4];
      probe_single   <= desc_rdata[5:2] == desc_rdata[17:14];
      probe_hit      <= 1'b0;
      probe_occupied <= '0;
    end else if (probe_grant) begin
      if (probe_group == probe_x1[5:4]) begin
        probe_group <= probe_x0[5:4];
        probe_row2  <= probe_row2 + 5'd1;
      end else begin
        probe_group <= probe_group + 2'd1;
      end
    end

    // Rows arrive in order, so the first hit gives the top row and the last
    // the bottom row
    if (probe_tag_valid[2]) begin
      if (probe_even_hit | probe_odd_hit) begin
        probe_hit <= 1'b1;
        if (~probe_hit | (probe_even_hit & (probe_top == {probe_tag_row2[2], 1'b1}))) begin
          probe_top <= {probe_tag_row2[2], ~probe_even_hit};
        end
        if (probe_odd_hit | ~(probe_hit & (probe_bottom == {probe_tag_row2[2], 1'b1}))) begin
          probe_bottom <= {probe_tag_row2[2], probe_odd_hit};
        end
      end
      for (int g = 0; g < 4; g++) begin
        for (int j = 0; j < 4; j++) begin
          if ((probe_tag_group[2] == 2'(g)) & probe_words[j]) begin
            probe_occupied[4 * g + j] <= 1'b1;
          end
        end
      end
    end
  end

  // Row pairs start on an odd row when that saves a pair and the rectangle
  // lies in one bitmap word, so that the odd row of each bitmap read can be
  // carried to the next pair
  assign tight_odd = tight_top[0] & ~tight_bottom[0] & (tight_col_lo[3:2] == tight_col_hi[3:2]);

  // Start of the plane: (a << 8) + b*dx + c*dy at the first scanned word,
  // in four radix-4 steps. The next region moves in as the context is
  // written.
  assign setup_write     = setup_busy & (setup_step == 3'd5) & ~entry_busy[setup_entry];
  assign setup_move      = fetch_full & (~setup_busy | setup_write);
  assign following_entry = (setup_entry == 2'd2) ? 2'd0 : setup_entry + 2'd1;

  assign wide_b        = {{10{setup_b[23]}}, setup_b};
  assign wide_c        = {{10{setup_c[23]}}, setup_c};
  assign wide_triple_b = {{8{triple_b[25]}}, triple_b};
  assign wide_triple_c = {{8{triple_c[25]}}, triple_c};

  // The top digit is the sign bit alone
  always_comb begin
    case (setup_step)
      3'd1:    digit_x = start_dx[1:0];
      3'd2:    digit_x = start_dx[3:2];
      3'd3:    digit_x = start_dx[5:4];
      default: digit_x = {1'b0, start_dx[6]};
    endcase
    case (setup_step)
      3'd1:    digit_y = start_dy[1:0];
      3'd2:    digit_y = start_dy[3:2];
      3'd3:    digit_y = start_dy[5:4];
      default: digit_y = {1'b0, start_dy[6]};
    endcase
    case (digit_x)
      2'd0:    step_b = '0;
      2'd1:    step_b = wide_b;
      2'd2:    step_b = wide_b << 1;
      default: step_b = wide_triple_b;
    endcase
    case (digit_y)
      2'd0:    step_c = '0;
      2'd1:    step_c = wide_c;
      2'd2:    step_c = wide_c << 1;
      default: step_c = wide_triple_c;
    endcase
  end

  // The plane start is kept as two halves and a carry. The last step
  // subtracts, as the sum of the inverted terms plus two, and the carry
  // is resolved as the context is written.
  always_comb begin
    case (setup_step)
      3'd1:    begin base_term_b = step_b;       base_term_c = step_c;       end
      3'd2:    begin base_term_b = step_b << 2;  base_term_c = step_c << 2;  end
      3'd3:    begin base_term_b = step_b << 4;  base_term_c = step_c << 4;  end
      default: begin base_term_b = ~(step_b << 6); base_term_c = ~(step_c << 6); end
    endcase
  end

  assign base_sum = {base_high + 17'(base_carry), base_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy  <= 1'b0;
      setup_step  <= '0;
      setup_entry <= '0;
      for (int i = 0; i < 3; i++) begin
        entry_ready[i] <= 1'b0;
        entry_busy[i]  <= 1'b0;
      end
    end else begin
      if (issue_take) begin
        entry_ready[take_entry] <= 1'b0;
      end
      if (tail_release) begin
        entry_busy[tail_entry] <= 1'b0;
      end
      // The set-up runs ahead and waits at its last step until the region
      // in its context has reached the hold register
      if (setup_write) begin
        entry_ready[setup_entry] <= 1'b1;
        entry_busy[setup_entry]  <= 1'b1;
        setup_entry              <= following_entry;
      end
      if (start) begin
        setup_busy  <= 1'b0;
        setup_entry <= '0;
        for (int i = 0; i < 3; i++) begin
          entry_ready[i] <= 1'b0;
          entry_busy[i]  <= 1'b0;
        end
      end else if (setup_move) begin
        setup_busy <= 1'b1;
        setup_step <= 3'd1;
      end else if (setup_write) begin
        setup_busy <= 1'b0;
      end else if (setup_busy & (setup_step != 3'd5)) begin
        setup_step <= setup_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_move) begin
      setup_slot   <= {fetch_comp, fetch_kind};
      setup_pass3  <= fetch_pass3;
      setup_final  <= fetch_pass3 & (fetch_index + 6'd1 == region_total);
      setup_seed_x <= seed_x;
      setup_seed_y <= seed_y;
      setup_x0     <= window_x0;
      setup_y0     <= window_y0;
      setup_x1     <= window_x1;
      setup_y1     <= window_y1;
      setup_a      <= plane_a;
      setup_b      <= plane_b;
      setup_c      <= plane_c;
      setup_flags  <= plane_flags;
      setup_col_lo  <= tight_col_lo;
      setup_col_hi  <= tight_col_hi;
      setup_row_lo  <= tight_top[5:1];
      setup_row_hi  <= tight_bottom[5:1] - 5'(tight_odd);
      setup_odd     <= tight_odd;
      setup_none    <= tight_none;
      setup_end_row <= {tight_bottom[5:1], ~tight_odd};
      start_dx     <= {1'b0, tight_col_lo, 2'b00} - {1'b0, seed_x};
      start_dy     <= {1'b0, tight_top[5:1], tight_odd} - {1'b0, seed_y};
      triple_b     <= {{2{plane_b[23]}}, plane_b} + {plane_b[23], plane_b, 1'b0};
      triple_c     <= {{2{plane_c[23]}}, plane_c} + {plane_c[23], plane_c, 1'b0};
      base_low     <= {plane_a[8:0], 8'd0};
      base_high    <= {10'd0, plane_a[15:9]};
      base_carry   <= '0;
    end else if (setup_busy & (setup_step != 3'd5)) begin
      {base_carry, base_low} <= 19'(base_low) + 19'(base_term_b[16:0]) + 19'(base_term_c[16:0])
                              + ((setup_step == 3'd4) ? 19'd2 : 19'd0);
      base_high              <= base_high + 17'(base_carry) + base_term_b[33:17] + base_term_c[33:17];
    end
  end

  always_ff @(posedge clk) begin
    if (setup_write) begin
      entry_x0[setup_entry]        <= setup_x0;
      entry_y0[setup_entry]        <= setup_y0;
      entry_x1[setup_entry]        <= setup_x1;
      entry_y1[setup_entry]        <= setup_y1;
      entry_slot[setup_entry]      <= setup_slot;
      entry_pass3[setup_entry]     <= setup_pass3;
      entry_final[setup_entry]     <= setup_final;
      entry_empty[setup_entry]     <= setup_flags[0] | setup_none;
      entry_col_lo[setup_entry]    <= setup_col_lo;
      entry_col_hi[setup_entry]    <= setup_col_hi;
      entry_row_lo[setup_entry]    <= setup_row_lo;
      entry_row_hi[setup_entry]    <= setup_row_hi;
      entry_odd[setup_entry]       <= setup_odd;
      entry_a[setup_entry]         <= setup_a;
      entry_b[setup_entry]         <= setup_b;
      entry_c[setup_entry]         <= setup_c;
      entry_flags[setup_entry]     <= setup_flags;
      entry_base_even[setup_entry] <= base_sum;
      entry_end_dx[setup_entry]    <= {1'b0, setup_col_hi, 2'b11} - {1'b0, setup_seed_x};
      entry_end_dy[setup_entry]    <= {1'b0, setup_end_row} - {1'b0, setup_seed_y};
    end
  end

  // ==========================================================================
  // Word issue: one word of each bank a cycle, row pairs of the rectangle
  // ==========================================================================

  logic         issue_active;
  logic [1:0]   issue_next;
  logic [1:0]   issue_following;
  logic [4:0]   issue_row2;
  logic [3:0]   issue_col;
  logic         issue_first_region;
  logic         issue_first_row;
  logic         issue_last;
  logic         issue_go;
  logic         issue_allowed;
  logic [3:0]   since_last;
  logic [3:0]   since_before;
  logic [1:0]   outstanding;
  logic [3:0]   issue_xmask;
  logic [1:0]   issue_ymask;
  logic [7:0]   pixel_x [4];
  logic [6:0]   row_upper;
  logic [6:0]   row_lower;
  logic         scan_accept;
  logic         lead_now;
  logic         lead_pending;
  logic         lead_tag [3];

  assign issue_following = (issue_next == 2'd2) ? 2'd0 : issue_next + 2'd1;
  assign take_entry      = issue_active ? issue_following : issue_next;
  assign issue_take      = entry_ready[take_entry] & (~issue_active | (issue_go & issue_last));
  assign issue_entry     = issue_next;
  assign issue_last      = entry_empty[issue_entry]
                         | ((issue_col == entry_col_hi[issue_entry]) & (issue_row2 == entry_row_hi[issue_entry]));
  assign issue_allowed   = ~lead_pending & (~issue_last | ((since_before >= REGION_SPACING) & (outstanding != 2'd3)));
  assign issue_go        = issue_active & issue_allowed;
  assign scan_accept     = pick_scan & solve_ready;
  assign issue_bitmap    = issue_go & (issue_first_row | (issue_col[1:0] == 2'd0));

  // A rectangle from an odd row first reads the odd row above its first
  // pair. The read goes in the take cycle when the bitmap port is free
  // there, and otherwise holds the first word back one cycle.
  assign lead_now  = issue_take & entry_odd[take_entry] & ~issue_bitmap;
  assign lead_read = lead_now | lead_pending;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pixel_x[k]     = {2'd0, issue_col, 2'd0} + 8'(k);
      issue_xmask[k] = ~entry_empty[issue_entry]
                       & (pixel_x[k] >= {2'd0, entry_x0[issue_entry]})
                       & (pixel_x[k] <= {2'd0, entry_x1[issue_entry]});
    end
    row_upper      = {1'b0, issue_row2, entry_odd[issue_entry]};
    row_lower      = row_upper + 7'd1;
    issue_ymask[0] = (row_upper >= {1'b0, entry_y0[issue_entry]}) & (row_upper <= {1'b0, entry_y1[issue_entry]});
    issue_ymask[1] = (row_lower >= {1'b0, entry_y0[issue_entry]}) & (row_lower <= {1'b0, entry_y1[issue_entry]});
  end

  // Pipeline tags, index 0 is the cycle the words are presented
  logic         tag_valid        [3];
  logic         tag_first_region [3];
  logic         tag_first_row    [3];
  logic         tag_last         [3];
  logic         tag_final        [3];
  logic         tag_fresh        [3];
  logic [1:0]   tag_select       [3];
  logic [3:0]   tag_xmask        [3];
  logic [1:0]   tag_ymask        [3];
  logic [1:0]   tag_entry        [3];
  logic         tag_odd          [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active       <= 1'b0;
      issue_next         <= '0;
      issue_row2         <= '0;
      issue_col          <= '0;
      issue_first_region <= 1'b0;
      issue_first_row    <= 1'b0;
      since_last         <= '1;
      since_before       <= '1;
      outstanding        <= '0;
      tile_even_en       <= 1'b0;
      tile_even_addr     <= '0;
      tile_odd_en        <= 1'b0;
      tile_odd_addr      <= '0;
      rf_bm_en           <= 1'b0;
      rf_bm_row2         <= '0;
      rf_bm_col          <= '0;
      lead_pending       <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        tag_valid[i] <= 1'b0;
        tag_final[i] <= 1'b0;
        lead_tag[i]  <= 1'b0;
      end
    end else begin
      if (since_last != 4'hF) begin
        since_last <= since_last + 4'd1;
      end
      if (since_before != 4'hF) begin
        since_before <= since_before + 4'd1;
      end
      outstanding <= outstanding + {1'b0, issue_go & issue_last} - {1'b0, scan_accept};

      if (start) begin
        issue_active <= 1'b0;
        issue_next   <= '0;
      end else if (issue_take) begin
        issue_active       <= 1'b1;
        issue_next         <= take_entry;
        issue_row2         <= entry_row_lo[take_entry];
        issue_col          <= entry_col_lo[take_entry];
        issue_first_region <= 1'b1;
        issue_first_row    <= 1'b1;
        if (issue_go) begin
          since_last   <= '0;
          since_before <= (since_last == 4'hF) ? 4'hF : since_last + 4'd1;
        end
      end else if (issue_go) begin
        issue_first_region <= 1'b0;
        if (issue_last) begin
          issue_active <= 1'b0;
          issue_next   <= issue_following;
          since_last   <= '0;
          since_before <= (since_last == 4'hF) ? 4'hF : since_last + 4'd1;
        end else if (issue_col == entry_col_hi[issue_entry]) begin
          issue_col       <= entry_col_lo[issue_entry];
          issue_row2      <= issue_row2 + 5'd1;
          issue_first_row <= 1'b1;
        end else begin
          issue_col       <= issue_col + 4'd1;
          issue_first_row <= 1'b0;
        end
      end

      // Word requests. A pair from an odd row takes its lower row from the
      // even bank one address on.
      tile_even_en <= issue_go;
      tile_odd_en  <= issue_go;
      rf_bm_en     <= issue_bitmap | lead_read | probe_grant;
      lead_pending <= issue_take & entry_odd[take_entry] & issue_bitmap;
      if (issue_go) begin
        tile_even_addr <= {issue_row2 + 5'(entry_odd[issue_entry]), issue_col};
        tile_odd_addr  <= {issue_row2, issue_col};
      end
      if (issue_bitmap) begin
        rf_bm_row2 <= issue_row2 + 5'(entry_odd[issue_entry]);
        rf_bm_col  <= issue_col[3:2];
      end else if (lead_pending) begin
        rf_bm_row2 <= issue_row2;
        rf_bm_col  <= issue_col[3:2];
      end else if (lead_now) begin
        rf_bm_row2 <= entry_row_lo[take_entry];
        rf_bm_col  <= entry_col_lo[take_entry][3:2];
      end else if (probe_grant) begin
        rf_bm_row2 <= probe_row2;
        rf_bm_col  <= probe_group;
      end

      tag_valid[0] <= issue_go;
      tag_final[0] <= issue_go & issue_last & entry_final[issue_entry];
      lead_tag[0]  <= lead_read;
      for (int i = 1; i < 3; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
        tag_final[i] <= tag_final[i - 1];
        lead_tag[i]  <= lead_tag[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_first_region[0] <= issue_first_region;
    tag_first_row[0]    <= issue_first_row;
    tag_last[0]         <= issue_last;
    tag_fresh[0]        <= issue_first_row | (issue_col[1:0] == 2'd0);
    tag_select[0]       <= issue_col[1:0];
    tag_xmask[0]        <= issue_xmask;
    tag_ymask[0]        <= issue_ymask;
    tag_entry[0]        <= issue_entry;
    tag_odd[0]          <= entry_odd[issue_entry];
    for (int i = 1; i < 3; i++) begin
      tag_first_region[i] <= tag_first_region[i - 1];
      tag_first_row[i]    <= tag_first_row[i - 1];
      tag_last[i]         <= tag_last[i - 1];
      tag_fresh[i]        <= tag_fresh[i - 1];
      tag_select[i]       <= tag_select[i - 1];
      tag_xmask[i]        <= tag_xmask[i - 1];
      tag_ymask[i]        <= tag_ymask[i - 1];
      tag_entry[i]        <= tag_entry[i - 1];
      tag_odd[i]          <= tag_odd[i - 1];
    end
  end

  // Tile data and bitmap are no longer read after the last pass-3 word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scans_done <= 1'b0;
    end else begin
      scans_done <= (tag_valid[2] & tag_final[2]) | (start & (comp_count == 5'd0));
    end
  end

  // ==========================================================================
  // Predicted height per lane
  // ==========================================================================

  logic [33:0]  row_base_even;
  logic [33:0]  row_base_odd;
  logic [33:0]  run_even;
  logic [33:0]  run_odd;
  logic [33:0]  run_b4;
  logic [33:0]  run_c2;

  logic [23:0]  lane_b;
  logic [23:0]  lane_c;
  logic [33:0]  base_odd;
  logic [23:0]  offset_b;
  logic [25:0]  offset_b3;

  // Plane of the words one and two stages ahead, copied from their context
  // to keep the context select off the adder paths
  always_ff @(posedge clk) begin
    lane_b    <= entry_b[tag_entry[0]];
    lane_c    <= entry_c[tag_entry[0]];
    offset_b  <= lane_b;
    offset_b3 <= {{2{lane_b[23]}}, lane_b} + {lane_b[23], lane_b, 1'b0};
  end

  assign run_b4   = {{8{lane_b[23]}}, lane_b, 2'b00};
  assign run_c2   = {{9{lane_c[23]}}, lane_c, 1'b0};
  assign base_odd = entry_base_even[tag_entry[1]] + {{10{lane_c[23]}}, lane_c};

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      if (tag_first_region[1]) begin
        row_base_even <= entry_base_even[tag_entry[1]];
        row_base_odd  <= base_odd;
        run_even      <= entry_base_even[tag_entry[1]];
        run_odd       <= base_odd;
      end else if (tag_first_row[1]) begin
        row_base_even <= row_base_even + run_c2;
        row_base_odd  <= row_base_odd + run_c2;
        run_even      <= row_base_even + run_c2;
        run_odd       <= row_base_odd + run_c2;
      end else begin
        run_even <= run_even + run_b4;
        run_odd  <= run_odd + run_b4;
      end
    end
  end

  // ==========================================================================
  // Residual against the previous plane, integer part clamped
  // ==========================================================================

  logic [15:0]  bitmap_upper;
  logic [15:0]  bitmap_lower;
  logic [15:0]  bitmap_fresh_upper;
  logic [15:0]  bitmap_fresh_lower;
  logic [15:0]  bitmap_upper_held;
  logic [15:0]  bitmap_lower_held;
  logic [15:0]  bitmap_carry;
  logic [63:0]  tile_upper;
  logic [63:0]  tile_lower;
  logic [33:0]  lane_offset [4];
  logic [33:0]  lane_plane  [8];
  logic [13:0]  lane_floor  [8];
  logic         lane_fraction [8];
  logic         lane_far    [8];
  logic [11:0]  lane_height [8];
  logic [3:0]   lane_conf   [8];
  logic         lane_visited [8];

  logic [13:0]  resid_floor    [8];
  logic         resid_fraction [8];
  logic         resid_far      [8];
  logic [11:0]  resid_height   [8];
  logic [3:0]   resid_conf     [8];
  logic         resid_valid;
  logic         resid_first_region;
  logic         resid_first_row;
  logic         resid_last;
  logic [1:0]   resid_entry;

  // A pair from an odd row reads its upper row from the odd bank, and its
  // upper bitmap row comes from the read before, the lead read for the first
  // pair
  assign tile_upper         = tag_odd[2] ? tile_odd_rdata : tile_even_rdata;
  assign tile_lower         = tag_odd[2] ? tile_even_rdata : tile_odd_rdata;
  assign bitmap_fresh_upper = tag_odd[2] ? bitmap_carry : rf_bm_even;
  assign bitmap_fresh_lower = tag_odd[2] ? rf_bm_even : rf_bm_odd;
  assign bitmap_upper       = tag_fresh[2] ? bitmap_fresh_upper : bitmap_upper_held;
  assign bitmap_lower       = tag_fresh[2] ? bitmap_fresh_lower : bitmap_lower_held;

  always_comb begin
    lane_offset[0] = '0;
    lane_offset[1] = {{10{offset_b[23]}}, offset_b};
    lane_offset[2] = {{9{offset_b[23]}}, offset_b, 1'b0};
    lane_offset[3] = {{8{offset_b3[25]}}, offset_b3};
    for (int k = 0; k < 4; k++) begin
      lane_plane[k]       = run_even + lane_offset[k];
      lane_plane[k + 4]   = run_odd + lane_offset[k];
      lane_height[k]      = tile_upper[16 * k +: 12];
      lane_height[k + 4]  = tile_lower[16 * k +: 12];
      lane_conf[k]        = tile_upper[16 * k + 12 +: 4];
      lane_conf[k + 4]    = tile_lower[16 * k + 12 +: 4];
      lane_visited[k]     = bitmap_upper[{tag_select[2], 2'(k)}] & tag_xmask[2][k] & tag_ymask[2][0];
      lane_visited[k + 4] = bitmap_lower[{tag_select[2], 2'(k)}] & tag_xmask[2][k] & tag_ymask[2][1];
    end
    for (int l = 0; l < 8; l++) begin
      lane_floor[l]    = lane_plane[l][25:12];
      lane_fraction[l] = |lane_plane[l][11:0];
      lane_far[l]      = (lane_plane[l][33:25] != 9'h000) & (lane_plane[l][33:25] != 9'h1FF);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2] & tag_fresh[2]) begin
      bitmap_upper_held <= bitmap_fresh_upper;
      bitmap_lower_held <= bitmap_fresh_lower;
    end
    if ((tag_valid[2] & tag_fresh[2]) | lead_tag[2]) begin
      bitmap_carry <= rf_bm_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_valid <= 1'b0;
    end else begin
      resid_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    resid_first_region <= tag_first_region[2];
    resid_first_row    <= tag_first_row[2];
    resid_last         <= tag_last[2];
    resid_entry        <= tag_entry[2];
    for (int l = 0; l < 8; l++) begin
      resid_floor[l]    <= lane_floor[l];
      resid_fraction[l] <= lane_fraction[l];
      resid_far[l]      <= lane_far[l];
      resid_height[l]   <= lane_height[l];
      resid_conf[l]     <= lane_visited[l] ? lane_conf[l] : 4'd0;
    end
  end

  // ==========================================================================
  // Weights. With P the predicted height at 12 fraction bits and
  // d = z - floor(P), |R| is at most T << 12 exactly when d <= T for d > 0,
  // and when -d + (fraction of P != 0) <= T otherwise. With f = floor(P) - z
  // both cases compare {m, s} <= {T, 0}, where m = ~f and s = 1 for f < 0,
  // because d <= T is then ~f < T, and m = f with s the fraction flag
  // otherwise. One subtraction and one magnitude serve both thresholds.
  // ==========================================================================

  logic [14:0]  fall        [8];
  logic [13:0]  magnitude   [8];
  logic         strict      [8];
  logic         inner       [8];
  logic         outer       [8];

  logic [3:0]   weight_w      [8];
  logic [11:0]  weight_height [8];
  logic         weight_valid;
  logic         weight_first_region;
  logic         weight_first_row;
  logic         weight_last;
  logic [1:0]   weight_entry;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      fall[l]      = {resid_floor[l][13], resid_floor[l]} - {3'd0, resid_height[l]};
      magnitude[l] = fall[l][13:0] ^ {14{fall[l][14]}};
      strict[l]    = fall[l][14] | resid_fraction[l];
      inner[l]     = (magnitude[l][13:12] == 2'd0) & ({magnitude[l][11:0], strict[l]} <= {resid_t1, 1'b0});
      outer[l]     = (magnitude[l][13:12] == 2'd0) & ({magnitude[l][11:0], strict[l]} <= {resid_t2, 1'b0});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= resid_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_first_region <= resid_first_region;
    weight_first_row    <= resid_first_row;
    weight_last         <= resid_last;
    weight_entry        <= resid_entry;
    for (int l = 0; l < 8; l++) begin
      weight_height[l] <= resid_height[l];
      if (resid_far[l]) begin
        weight_w[l] <= 4'd0;
      end else if (inner[l]) begin
        weight_w[l] <= resid_conf[l];
      end else if (outer[l]) begin
        weight_w[l] <= {1'b0, resid_conf[l][3:1]};
      end else begin
        weight_w[l] <= 4'd0;
      end
    end
  end

  // ==========================================================================
  // Per-word sums. Lane k of a row lies 3-k pixels left of the word's last
  // column, the upper row one row above the lower row.
  // ==========================================================================

  logic [15:0]  product_wz [8];
  logic [4:0]   column_w   [4];
  logic [6:0]   word_s;
  logic [7:0]   word_k;
  logic [8:0]   word_kk;
  logic [5:0]   word_i;
  logic [6:0]   word_ki;
  logic         product_valid;
  logic         product_first_region;
  logic         product_first_row;
  logic         product_last;
  logic [1:0]   product_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
  end

  // Both rows of one lane share a column offset
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_w[k] = {1'b0, weight_w[k]} + {1'b0, weight_w[k + 4]};
    end
  end

  always_ff @(posedge clk) begin
    product_first_region <= weight_first_region;
    product_first_row    <= weight_first_row;
    product_last         <= weight_last;
    product_entry        <= weight_entry;
    for (int l = 0; l < 8; l++) begin
      product_wz[l] <= (weight_w[l][0] ? {4'd0, weight_height[l]} : 16'd0)
                     + (weight_w[l][1] ? {3'd0, weight_height[l], 1'b0} : 16'd0)
                     + (weight_w[l][2] ? {2'd0, weight_height[l], 2'b00} : 16'd0)
                     + (weight_w[l][3] ? {1'b0, weight_height[l], 3'b000} : 16'd0);
    end
    word_s  <= 7'(weight_w[0]) + 7'(weight_w[1]) + 7'(weight_w[2]) + 7'(weight_w[3])
             + 7'(weight_w[4]) + 7'(weight_w[5]) + 7'(weight_w[6]) + 7'(weight_w[7]);
    word_k  <= {3'd0, column_w[0]} + {2'd0, column_w[0], 1'b0} + {2'd0, column_w[1], 1'b0} + {3'd0, column_w[2]};
    word_kk <= {4'd0, column_w[0]} + {1'b0, column_w[0], 3'b000} + {2'd0, column_w[1], 2'b00} + {4'd0, column_w[2]};
    word_i  <= 6'(weight_w[0]) + 6'(weight_w[1]) + 6'(weight_w[2]) + 6'(weight_w[3]);
    word_ki <= {3'd0, weight_w[0]} + {2'd0, weight_w[0], 1'b0} + {2'd0, weight_w[1], 1'b0} + {3'd0, weight_w[2]};
  end

  logic [17:0]  row_z_even;
  logic [18:0]  row_kz_even;
  logic [17:0]  row_z_odd;
  logic [18:0]  row_kz_odd;
  logic [6:0]   row_s;
  logic [7:0]   row_k;
  logic [8:0]   row_kk;
  logic [5:0]   row_i;
  logic [6:0]   row_ki;
  logic         row_valid;
  logic         row_first_region;
  logic         row_first_row;
  logic         row_last;
  logic [1:0]   row_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_first_region <= product_first_region;
    row_first_row    <= product_first_row;
    row_last         <= product_last;
    row_entry        <= product_entry;
    row_s            <= word_s;
    row_k            <= word_k;
    row_kk           <= word_kk;
    row_i            <= word_i;
    row_ki           <= word_ki;
    row_z_even  <= 18'(product_wz[0]) + 18'(product_wz[1]) + 18'(product_wz[2]) + 18'(product_wz[3]);
    row_kz_even <= 19'(product_wz[0]) + 19'({product_wz[0], 1'b0}) + 19'({product_wz[1], 1'b0}) + 19'(product_wz[2]);
    row_z_odd   <= 18'(product_wz[4]) + 18'(product_wz[5]) + 18'(product_wz[6]) + 18'(product_wz[7]);
    row_kz_odd  <= 19'(product_wz[4]) + 19'({product_wz[4], 1'b0}) + 19'({product_wz[5], 1'b0}) + 19'(product_wz[6]);
  end

  logic [18:0]  pair_z;
  logic [19:0]  pair_kz;
  logic [17:0]  pair_iz;
  logic [6:0]   pair_s;
  logic [7:0]   pair_k;
  logic [8:0]   pair_kk;
  logic [5:0]   pair_i;
  logic [6:0]   pair_ki;
  logic         pair_valid;
  logic         pair_first_region;
  logic         pair_first_row;
  logic         pair_last;
  logic [1:0]   pair_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_first_region <= row_first_region;
    pair_first_row    <= row_first_row;
    pair_last         <= row_last;
    pair_entry        <= row_entry;
    pair_s            <= row_s;
    pair_k            <= row_k;
    pair_kk           <= row_kk;
    pair_i            <= row_i;
    pair_ki           <= row_ki;
    pair_z            <= 19'(row_z_even) + 19'(row_z_odd);
    pair_kz           <= 20'(row_kz_even) + 20'(row_kz_odd);
    pair_iz           <= row_z_even;
  end

  // ==========================================================================
  // Running sums along a row. Moments are taken about the window's last
  // scanned pixel with the axes reversed, so every later word adds the
  // running total once more and no coordinate product is needed.
  // ==========================================================================

  logic [10:0]  cum_s;
  logic [14:0]  cum_ss;
  logic [11:0]  cum_k;
  logic [9:0]   cum_i;
  logic [22:0]  cum_z;
  logic [10:0]  cum_s_old;
  logic [14:0]  cum_ss_old;
  logic [11:0]  cum_k_old;
  logic [9:0]   cum_i_old;
  logic [22:0]  cum_z_old;

  logic [22:0]  step_u;
  logic [27:0]  step_uu;
  logic [28:0]  step_uv;
  logic [34:0]  step_uz;
  logic [6:0]   step_s;
  logic [5:0]   step_i;
  logic [18:0]  step_z;
  logic [17:0]  step_iz;
  logic         step_valid;
  logic [9:0]   step_enable;
  logic [9:0]   step_clear;
  logic [8:0]   step_row;
  logic         step_last;
  logic [1:0]   step_entry;

  assign cum_s_old  = pair_first_row ? '0 : cum_s;
  assign cum_ss_old = pair_first_row ? '0 : cum_ss;
  assign cum_k_old  = pair_first_row ? '0 : cum_k;
  assign cum_i_old  = pair_first_row ? '0 : cum_i;
  assign cum_z_old  = pair_first_row ? '0 : cum_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      cum_s  <= cum_s_old + 11'(pair_s);
      cum_ss <= cum_ss_old + 15'(cum_s_old) + 15'(pair_s);
      cum_k  <= cum_k_old + 12'(pair_k);
      cum_i  <= cum_i_old + 10'(pair_i);
      cum_z  <= cum_z_old + 23'(pair_z);
    end
    step_last         <= pair_last;
    step_entry        <= pair_entry;
    step_s            <= pair_s;
    step_i            <= pair_i;
    step_z            <= pair_z;
    step_iz           <= pair_iz;
    step_u            <= {10'd0, cum_s_old, 2'b00} + 23'(pair_k);
    step_uu           <= {8'd0, cum_ss_old, 5'd0} - {13'd0, cum_s_old, 4'd0}
                       + {13'd0, cum_k_old, 3'd0} + 28'(pair_kk);
    step_uv           <= {17'd0, cum_i_old, 2'b00} + 29'(pair_ki);
    step_uz           <= {10'd0, cum_z_old, 2'b00} + 35'(pair_kz);
  end

  // Region start and row start, one copy per accumulator group. Each copy
  // is kept apart so that no flop fans out to every adder bit.
  for (genvar i = 0; i < 10; i++) begin : g_step_clear
    (* keep *) always_ff @(posedge clk) step_clear[i] <= pair_first_region;
  end

  for (genvar i = 0; i < 10; i++) begin : g_step_enable
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_enable[i] <= 1'b0;
      end else begin
        step_enable[i] <= pair_valid;
      end
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_step_row
    (* keep *) always_ff @(posedge clk) step_row[i] <= pair_first_row & ~pair_first_region;
  end

  // ==========================================================================
  // Region accumulators; row-pair terms enter at the first word of a row
  // ==========================================================================

  logic [15:0]  acc_s;
  logic [22:0]  acc_u;
  logic [27:0]  acc_z;
  logic [27:0]  acc_band;
  logic [15:0]  prior_s;
  logic [22:0]  prior_u;
  logic [27:0]  prior_z;
  logic [27:0]  prior_band;
  logic         region_complete;
  logic [1:0]   complete_entry;

  // Split accumulators: {high, low} plus a carry held for one cycle.
  // The low half's carry enters the high half on the next step, and the
  // hold copy adds the last carry, so the sum is exact when it is read.
  logic [11:0]  acc_v_low;
  logic [10:0]  acc_v_high;
  logic [1:0]   acc_v_carry;
  logic [13:0]  acc_uu_low;
  logic [13:0]  acc_uu_high;
  logic         acc_uu_carry;
  logic [13:0]  acc_vv_low;
  logic [13:0]  acc_vv_high;
  logic [1:0]   acc_vv_carry;
  logic [14:0]  acc_uv_low;
  logic [13:0]  acc_uv_high;
  logic [1:0]   acc_uv_carry;
  logic [17:0]  acc_uz_low;
  logic [16:0]  acc_uz_high;
  logic         acc_uz_carry;
  logic [17:0]  acc_vz_low;
  logic [16:0]  acc_vz_high;
  logic [1:0]   acc_vz_carry;

  assign prior_s    = step_clear[0] ? '0 : acc_s;
  assign prior_u    = step_clear[1] ? '0 : acc_u;
  assign prior_z    = step_clear[2] ? '0 : acc_z;
  assign prior_band = step_clear[3] ? '0 : acc_band;

  always_ff @(posedge clk) begin
    if (step_enable[0]) begin
      acc_s    <= prior_s + 16'(step_s);
    end
    if (step_enable[1]) begin
      acc_u    <= prior_u + step_u;
    end
    if (step_enable[2]) begin
      acc_z    <= prior_z + 28'(step_z);
    end
    if (step_enable[3]) begin
      acc_band <= prior_band + {18'd0, 8'(step_s) + 8'(step_i), 2'b00}
                + (step_row[4] ? {9'd0, prior_s, 3'b000} : 28'd0);
    end

    if (step_enable[4]) begin
      {acc_v_carry, acc_v_low}   <= (step_clear[4] ? 14'd0 : 14'(acc_v_low))
                                  + 14'(step_i) + (step_row[5] ? 14'({prior_s[10:0], 1'b0}) : 14'd0);
      acc_v_high                 <= (step_clear[4] ? 11'd0 : acc_v_high + 11'(acc_v_carry))
                                  + (step_row[0] ? {6'd0, prior_s[15:11]} : 11'd0);
    end

    if (step_enable[5]) begin
      {acc_uu_carry, acc_uu_low} <= (step_clear[5] ? 15'd0 : 15'(acc_uu_low)) + 15'(step_uu[13:0]);
      acc_uu_high                <= (step_clear[5] ? 14'd0 : acc_uu_high + 14'(acc_uu_carry))
                                  + step_uu[27:14];
    end

    if (step_enable[6]) begin
      {acc_vv_carry, acc_vv_low} <= (step_clear[6] ? 16'd0 : 16'(acc_vv_low))
                                  + 16'(step_i) + (step_row[6] ? 16'(prior_band[13:0]) : 16'd0);
      acc_vv_high                <= (step_clear[6] ? 14'd0 : acc_vv_high + 14'(acc_vv_carry))
                                  + (step_row[1] ? prior_band[27:14] : 14'd0);
    end

    if (step_enable[7]) begin
      {acc_uv_carry, acc_uv_low} <= (step_clear[7] ? 17'd0 : 17'(acc_uv_low))
                                  + 17'(step_uv[14:0]) + (step_row[7] ? 17'({prior_u[13:0], 1'b0}) : 17'd0);
      acc_uv_high                <= (step_clear[7] ? 14'd0 : acc_uv_high + 14'(acc_uv_carry))
                                  + step_uv[28:15] + (step_row[2] ? {5'd0, prior_u[22:14]} : 14'd0);
    end

    if (step_enable[8]) begin
      {acc_uz_carry, acc_uz_low} <= (step_clear[8] ? 19'd0 : 19'(acc_uz_low)) + 19'(step_uz[17:0]);
      acc_uz_high                <= (step_clear[8] ? 17'd0 : acc_uz_high + 17'(acc_uz_carry))
                                  + step_uz[34:18];
    end

    if (step_enable[9]) begin
      {acc_vz_carry, acc_vz_low} <= (step_clear[9] ? 20'd0 : 20'(acc_vz_low))
                                  + 20'(step_iz) + (step_row[8] ? 20'({prior_z[16:0], 1'b0}) : 20'd0);
      acc_vz_high                <= (step_clear[9] ? 17'd0 : acc_vz_high + 17'(acc_vz_carry))
                                  + (step_row[3] ? {6'd0, prior_z[27:17]} : 17'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_complete <= 1'b0;
      complete_entry  <= '0;
    end else begin
      region_complete <= step_valid & step_last;
      complete_entry  <= step_entry;
    end
  end


  // ==========================================================================
  // Move to the seed origin: dx = end_dx - u, dy = end_dy - v.
  // Four products by end_dx and four by end_dy on one two-stage
  // multiplier, all modulo each field's width, which is exact because
  // every result fits.
  // ==========================================================================

  localparam logic [2:0] DEST_CROSS_MINUS = 3'd0;
  localparam logic [2:0] DEST_FIRST_X     = 3'd1;
  localparam logic [2:0] DEST_FIRST_Y     = 3'd2;
  localparam logic [2:0] DEST_Z_X         = 3'd3;
  localparam logic [2:0] DEST_Z_Y         = 3'd4;
  localparam logic [2:0] DEST_SQUARE_X    = 3'd5;
  localparam logic [2:0] DEST_CROSS_PLUS  = 3'd6;
  localparam logic [2:0] DEST_SQUARE_Y    = 3'd7;

  logic         hold_valid;
  logic         hold_ready;
  logic [3:0]   hold_step;
  logic [15:0]  hold_s;
  logic [22:0]  hold_x;
  logic [22:0]  hold_y;
  logic [27:0]  hold_z;
  logic [27:0]  hold_xx;
  logic [27:0]  hold_yy;
  logic [28:0]  hold_xy;
  logic [34:0]  hold_xz;
  logic [34:0]  hold_yz;
  logic [27:0]  hold_tx;
  logic [27:0]  hold_ty;
  logic [6:0]   hold_dx;
  logic [6:0]   hold_dy;
  logic [5:0]   hold_slot;
  logic         hold_pass3;
  logic [15:0]  hold_a;
  logic [23:0]  hold_b;
  logic [23:0]  hold_c;
  logic [2:0]   hold_flags;
  logic         translating;
  logic         hold_move;
  logic [318:0] hold_entry;

  logic         mul_issue;
  logic [34:0]  mul_operand;
  logic [2:0]   mul_dest;
  logic         mul_valid;
  logic [34:0]  mul_held;
  logic [6:0]   mul_factor;
  logic [6:3]   mul_factor_high;
  logic [6:0]   factor_next;
  logic [2:0]   mul_held_dest;
  logic         part_valid;
  logic [34:0]  part_low;
  logic [34:0]  part_high;
  logic [2:0]   part_dest;
  logic [34:0]  update_operand;
  logic         update_invert_operand;
  logic         update_invert_result;
  logic         update_carry;
  logic [34:0]  update_sum;
  logic [34:0]  update;
  logic [27:0]  update_twice;

  assign translating = hold_valid & ~hold_ready;

  // Step order keeps every operand read ahead of its overwrite and every
  // result written three steps before it is read
  assign mul_issue = translating & (hold_step[3] == 1'b0);
  assign mul_dest  = hold_step[2:0];

  always_comb begin
    case (hold_step[2:0])
      3'd0:    mul_operand = {12'd0, hold_x};
      3'd1:    mul_operand = {19'd0, hold_s};
      3'd2:    mul_operand = {19'd0, hold_s};
      3'd3:    mul_operand = {7'd0, hold_z};
      3'd4:    mul_operand = {7'd0, hold_z};
      3'd5:    mul_operand = {7'd0, hold_tx};
      3'd6:    mul_operand = {{12{hold_y[22]}}, hold_y};
      default: mul_operand = {7'd0, hold_ty};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid  <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      mul_valid  <= mul_issue;
      part_valid <= mul_valid;
    end
  end

  // Factor dy for steps 0, 2, 4 and 7, dx otherwise
  assign factor_next = (hold_step[2:0] == 3'd0 || hold_step[2:0] == 3'd2 || hold_step[2:0] == 3'd4
                        || hold_step[2:0] == 3'd7) ? hold_dy : hold_dx;

  // Copy of the upper factor bits for the low half of the upper partial
  // product, kept apart to halve the load on each factor flop
  for (genvar i = 3; i < 7; i++) begin : g_factor_high
    (* keep *) always_ff @(posedge clk) mul_factor[i] <= factor_next[i];
    (* keep *) always_ff @(posedge clk) mul_factor_high[i] <= factor_next[i];
  end

  always_ff @(posedge clk) begin
    mul_held        <= mul_operand;
    mul_held_dest   <= mul_dest;
    mul_factor[2:0] <= factor_next[2:0];
    part_low  <= (mul_factor[0] ? mul_held : 35'd0)
               + (mul_factor[1] ? {mul_held[33:0], 1'b0} : 35'd0)
               + (mul_factor[2] ? {mul_held[32:0], 2'b00} : 35'd0);
    part_high <= (mul_held & {{18{mul_factor[3]}}, {17{mul_factor_high[3]}}})
               + ({mul_held[33:0], 1'b0} & {{18{mul_factor[4]}}, {17{mul_factor_high[4]}}})
               + ({mul_held[32:0], 2'b00} & {{18{mul_factor[5]}}, {17{mul_factor_high[5]}}})
               - ({mul_held[31:0], 3'b000} & {{18{mul_factor[6]}}, {17{mul_factor_high[6]}}});
    part_dest <= mul_held_dest;
  end

  // One adder serves every destination. A sum adds the product, p - h adds
  // the inverted field plus one, and h - p is formed as ~(p + ~h).
  always_comb begin
    case (part_dest)
      DEST_CROSS_MINUS: update_operand = {6'd0, hold_xy};
      DEST_FIRST_X:     update_operand = {12'd0, hold_x};
      DEST_FIRST_Y:     update_operand = {12'd0, hold_y};
      DEST_Z_X:         update_operand = hold_xz;
      DEST_Z_Y:         update_operand = hold_yz;
      DEST_SQUARE_X:    update_operand = {7'd0, hold_xx};
      DEST_CROSS_PLUS:  update_operand = {6'd0, hold_xy};
      default:          update_operand = {7'd0, hold_yy};
    endcase
    update_invert_operand = (part_dest <= DEST_Z_Y);
    update_invert_result  = (part_dest == DEST_CROSS_MINUS);
    update_carry          = (part_dest != DEST_CROSS_MINUS) & (part_dest <= DEST_Z_Y);
  end

  assign update_sum   = part_low + {part_high[31:0], 3'b000}
                      + (update_operand ^ {35{update_invert_operand}}) + 35'(update_carry);
  assign update       = update_sum ^ {35{update_invert_result}};
  assign update_twice = part_low[27:0] + {part_high[24:0], 3'b000}
                      - {4'd0, (part_dest == DEST_FIRST_X) ? hold_x : hold_y, 1'b0};

  // ==========================================================================
  // Wait register: a finished region while the one before it is translated
  // ==========================================================================

  logic         wait_valid;
  logic         hold_load;
  logic [15:0]  wait_s;
  logic [22:0]  wait_x;
  logic [22:0]  wait_y;
  logic [27:0]  wait_z;
  logic [27:0]  wait_xx;
  logic [27:0]  wait_yy;
  logic [28:0]  wait_xy;
  logic [34:0]  wait_xz;
  logic [34:0]  wait_yz;
  logic [1:0]   wait_entry;

  // A region keeps its context until it reaches the hold register
  assign hold_load    = wait_valid & (~hold_valid | hold_move);
  assign tail_release = hold_load;
  assign tail_entry   = wait_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else if (region_complete) begin
      wait_valid <= 1'b1;
    end else if (hold_load) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (region_complete) begin
      wait_s     <= acc_s;
      wait_x     <= acc_u;
      wait_y     <= {acc_v_high + 11'(acc_v_carry), acc_v_low};
      wait_z     <= acc_z;
      wait_xx    <= {acc_uu_high + 14'(acc_uu_carry), acc_uu_low};
      wait_yy    <= {acc_vv_high + 14'(acc_vv_carry), acc_vv_low};
      wait_xy    <= {acc_uv_high + 14'(acc_uv_carry), acc_uv_low};
      wait_xz    <= {acc_uz_high + 17'(acc_uz_carry), acc_uz_low};
      wait_yz    <= {acc_vz_high + 17'(acc_vz_carry), acc_vz_low};
      wait_entry <= complete_entry;
    end
  end

  // ==========================================================================
  // Hold register and translation steps
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_ready <= 1'b0;
      hold_step  <= '0;
    end else begin
      if (hold_load) begin
        hold_valid <= 1'b1;
        hold_ready <= 1'b0;
        hold_step  <= '0;
      end else if (translating) begin
        hold_step <= hold_step + 4'd1;
        if (hold_step == 4'd9) begin
          hold_ready <= 1'b1;
        end
      end else if (hold_move) begin
        hold_valid <= 1'b0;
        hold_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_s     <= wait_s;
      hold_x     <= wait_x;
      hold_y     <= wait_y;
      hold_z     <= wait_z;
      hold_xx    <= wait_xx;
      hold_yy    <= wait_yy;
      hold_xy    <= wait_xy;
      hold_xz    <= wait_xz;
      hold_yz    <= wait_yz;
      hold_dx    <= entry_end_dx[wait_entry];
      hold_dy    <= entry_end_dy[wait_entry];
      hold_slot  <= entry_slot[wait_entry];
      hold_pass3 <= entry_pass3[wait_entry];
      hold_a     <= entry_a[wait_entry];
      hold_b     <= entry_b[wait_entry];
      hold_c     <= entry_c[wait_entry];
      hold_flags <= entry_flags[wait_entry];
    end else if (part_valid) begin
      case (part_dest)
        DEST_CROSS_MINUS, DEST_CROSS_PLUS: begin
          hold_xy <= update[28:0];
        end
        DEST_FIRST_X: begin
          hold_x  <= update[22:0];
          hold_tx <= update_twice;
        end
        DEST_FIRST_Y: begin
          hold_y  <= update[22:0];
          hold_ty <= update_twice;
        end
        DEST_Z_X: begin
          hold_xz <= update;
        end
        DEST_Z_Y: begin
          hold_yz <= update;
        end
        DEST_SQUARE_X: begin
          hold_xx <= update[27:0];
        end
        default: begin
          hold_yy <= update[27:0];
        end
      endcase
    end
  end

  // ==========================================================================
  // Scan result waiting for the solver
  // ==========================================================================

  assign hold_move  = hold_valid & hold_ready & (~staging_valid | scan_accept);
  assign hold_entry = {hold_flags, hold_c, hold_b, hold_a, hold_pass3, hold_slot,
                       hold_yz, hold_xz, hold_xy, hold_yy, hold_xx, hold_z, hold_y, hold_x, hold_s};

  always_comb begin
    if (start) begin
      staging_next = 1'b0;
    end else if (hold_move) begin
      staging_next = 1'b1;
    end else if (scan_accept) begin
      staging_next = 1'b0;
    end else begin
      staging_next = staging_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= staging_next;
    end
  end

  // Copies of the staging flag for the solver input selects, kept apart so
  // that the control flag drives only the handshake
  for (genvar i = 0; i < 5; i++) begin : g_staging_select
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staging_select[i] <= 1'b0;
      end else begin
        staging_select[i] <= staging_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_move) begin
      {staging_flags, staging_c, staging_b, staging_a, staging_pass3, staging_slot, staging_sums} <= hold_entry;
    end
  end

  // A region's sums reach the wait register only when the region before it
  // leaves for the hold register in that cycle or has left it already
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(region_complete && wait_valid && !hold_load));
    end
  end

endmodule
