// ----------------------------------------------------------------------------
// claim_arbiter.sv    Single-cycle cross-lane claim check
// ----------------------------------------------------------------------------

module claim_arbiter #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES-1:0]            present,
  input  logic [LANES-1:0][3:0]       candidate_valid,
  input  logic [LANES-1:0][3:0][11:0] candidate_pixel,
  input  logic [1:0]                  read_busy,

  output logic [LANES-1:0][3:0]       grant,
  output logic [LANES-1:0][3:0]       remove,

  output logic [1:0]                  write_a_valid,
  output logic [1:0][6:0]             write_a_addr,
  output logic [1:0][15:0]            write_a_mask,
  output logic [1:0]                  write_b_valid,
  output logic [1:0][6:0]             write_b_addr,
  output logic [1:0][15:0]            write_b_mask
);

  localparam int INDEX_WIDTH = (LANES > 4) ? 3 : 2;

  logic [INDEX_WIDTH-1:0]       rotation;

  logic [LANES-1:0][3:0]        candidate_bank;
  logic [LANES-1:0][3:0][6:0]   candidate_word;
  logic [LANES-1:0][3:0][15:0]  candidate_bit;
  logic [LANES-1:0][3:0]        previous_hit;
  logic [LANES-1:0][3:0]        lower_hit;
  logic [LANES-1:0][3:0]        survive;

  logic [LANES-1:0][1:0]        pair_has;
  logic [LANES-1:0][1:0][6:0]   pair_word;
  logic [LANES-1:0][1:0]        pair_bank;
  logic [LANES-1:0][1:0]        pair_first;
  logic [LANES-1:0][1:0]        lane_has;
  logic [LANES-1:0][1:0][6:0]   lane_word;
  logic [1:0][LANES-1:0]        select_a;
  logic [1:0][LANES-1:0]        select_b;

  logic [1:0]                   word_a_valid;
  logic [1:0][6:0]              word_a;
  logic [1:0]                   word_b_found;
  logic [1:0][6:0]              word_b;
  logic [1:0]                   word_b_valid;

  logic [LANES-1:0][3:0]        match_a;
  logic [LANES-1:0][3:0]        match_b;
  logic [LANES-1:0][3:0]        take;
  logic [1:0]                   claim_a;
  logic [1:0]                   claim_b;
  logic [1:0][15:0]             mask_a;
  logic [1:0][15:0]             mask_b;

  // ---------------------------------------------------------------------------
  // Candidate words
  // ---------------------------------------------------------------------------

  // Pixel {y, x}: bank y[0], word {y[5:1], x[5:4]}, bit x[3:0]
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        candidate_bank[lane][slot] = candidate_pixel[lane][slot][6];
        candidate_word[lane][slot] = {candidate_pixel[lane][slot][11:7], candidate_pixel[lane][slot][5:4]};
        candidate_bit[lane][slot]  = 16'd1 << candidate_pixel[lane][slot][3:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel check against the previous grants and the lower lanes
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        previous_hit[lane][slot] = 1'b0;
        for (int bank = 0; bank < 2; bank++) begin
          if (candidate_bank[lane][slot] == bank[0]) begin
            if (write_a_valid[bank] && write_a_addr[bank] == candidate_word[lane][slot]
                && (write_a_mask[bank] & candidate_bit[lane][slot]) != 16'd0) begin
              previous_hit[lane][slot] = 1'b1;
            end
            if (write_b_valid[bank] && write_b_addr[bank] == candidate_word[lane][slot]
                && (write_b_mask[bank] & candidate_bit[lane][slot]) != 16'd0) begin
              previous_hit[lane][slot] = 1'b1;
            end
          end
        end

        lower_hit[lane][slot] = 1'b0;
        for (int other = 0; other < lane; other++) begin
          for (int other_slot = 0; other_slot < 4; other_slot++) begin
            if (candidate_valid[other][other_slot]
                && candidate_pixel[other][other_slot] == candidate_pixel[lane][slot]) begin
              lower_hit[lane][slot] = 1'b1;
            end
          end
        end

        survive[lane][slot] = candidate_valid[lane][slot] & ~previous_hit[lane][slot] & ~lower_hit[lane][slot];
        remove[lane][slot]  = candidate_valid[lane][slot] & ~survive[lane][slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write port allocation
  // ---------------------------------------------------------------------------

  // Each lane with a candidate offers its first word of each bank, whether or
  // not it can take a grant in this cycle, so a lane's moment and frontier
  // room reach only its own grants. Port a takes the word of the first lane in
  // rotating order, port b that of the last one when no read needs port b.
  // Every surviving candidate of a presenting lane in a chosen word is merged.
  //
  // Slots 0 and 1 (left, right) always lie in one bank and slots 2 and 3 (up,
  // down) in one bank, so a lane's offered word is a choice between two slot
  // pairs. The port choice is a one-hot lane select, and each candidate is
  // compared with every lane's offered word while the select settles, to keep
  // the grant short on the cross-lane loop.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pair_has[lane][0]  = candidate_valid[lane][0] | candidate_valid[lane][1];
      pair_has[lane][1]  = candidate_valid[lane][2] | candidate_valid[lane][3];
      pair_word[lane][0] = candidate_valid[lane][0] ? candidate_word[lane][0] : candidate_word[lane][1];
      pair_word[lane][1] = candidate_valid[lane][2] ? candidate_word[lane][2] : candidate_word[lane][3];
      pair_bank[lane][0] = candidate_bank[lane][0];
      pair_bank[lane][1] = candidate_bank[lane][2];
      for (int bank = 0; bank < 2; bank++) begin
        pair_first[lane][bank] = pair_has[lane][0] & (pair_bank[lane][0] == bank[0]);
        lane_has[lane][bank]   = pair_first[lane][bank] | (pair_has[lane][1] & (pair_bank[lane][1] == bank[0]));
        lane_word[lane][bank]  = pair_first[lane][bank] ? pair_word[lane][0] : pair_word[lane][1];
      end
    end
  end

  // Lane select: port a takes the first offering lane from the rotation on,
  // port b the first one backwards from the lane before it.
  always_comb begin
    int lane;
    for (int bank = 0; bank < 2; bank++) begin
      for (int chosen = 0; chosen < LANES; chosen++) begin
        select_a[bank][chosen] = 1'b0;
        select_b[bank][chosen] = 1'b0;
        for (int first = 0; first < LANES; first++) begin
          logic ahead_a;
          logic ahead_b;
          ahead_a = 1'b0;
          ahead_b = 1'b0;
          for (int step = 0; step < LANES; step++) begin
            lane = first + step;
            if (lane >= LANES) begin
              lane = lane - LANES;
            end
            if (step < ((chosen - first + LANES) % LANES)) begin
              ahead_a = ahead_a | lane_has[lane][bank];
            end
            lane = first - 1 - step;
            if (lane < 0) begin
              lane = lane + LANES;
            end
            if (step < ((first - 1 - chosen + LANES) % LANES)) begin
              ahead_b = ahead_b | lane_has[lane][bank];
            end
          end
          if (int'(rotation) == first) begin
            select_a[bank][chosen] = lane_has[chosen][bank] & ~ahead_a;
            select_b[bank][chosen] = lane_has[chosen][bank] & ~ahead_b;
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      word_a_valid[bank] = 1'b0;
      word_a[bank]       = 7'd0;
      word_b_found[bank] = 1'b0;
      word_b[bank]       = 7'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        word_a_valid[bank] = word_a_valid[bank] | select_a[bank][lane];
        word_a[bank]       = word_a[bank] | ({7{select_a[bank][lane]}} & lane_word[lane][bank]);
        word_b_found[bank] = word_b_found[bank] | select_b[bank][lane];
        word_b[bank]       = word_b[bank] | ({7{select_b[bank][lane]}} & lane_word[lane][bank]);
      end
      word_b_valid[bank] = word_b_found[bank] & ~read_busy[bank] & (word_b[bank] != word_a[bank]);
    end
  end

  // A candidate in port b's word that equals port a's word is granted on
  // port a, so the grant needs only the read check of port b. The word
  // compare gates the merged mask alone.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        match_a[lane][slot] = 1'b0;
        match_b[lane][slot] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          logic same_word;
          same_word = candidate_word[lane][slot] == lane_word[other][pair_bank[lane][slot / 2]];
          match_a[lane][slot] = match_a[lane][slot] | (select_a[pair_bank[lane][slot / 2]][other] & same_word);
          match_b[lane][slot] = match_b[lane][slot] | (select_b[pair_bank[lane][slot / 2]][other] & same_word);
        end
        match_b[lane][slot] = match_b[lane][slot] & ~read_busy[pair_bank[lane][slot / 2]];
        take[lane][slot]    = present[lane] & survive[lane][slot];
        grant[lane][slot]   = take[lane][slot] & (match_a[lane][slot] | match_b[lane][slot]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      claim_a[bank] = 1'b0;
      claim_b[bank] = 1'b0;
      mask_a[bank]  = 16'd0;
      mask_b[bank]  = 16'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (take[lane][slot] && pair_bank[lane][slot / 2] == bank[0]) begin
            if (match_a[lane][slot]) begin
              claim_a[bank] = 1'b1;
              mask_a[bank]  = mask_a[bank] | candidate_bit[lane][slot];
            end
            if (match_b[lane][slot]) begin
              claim_b[bank] = 1'b1;
              mask_b[bank]  = mask_b[bank] | candidate_bit[lane][slot];
            end
          end
        end
      end
      claim_b[bank] = claim_b[bank] & word_b_valid[bank];
      mask_b[bank]  = word_b_valid[bank] ? mask_b[bank] : 16'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Claim writes
  // ---------------------------------------------------------------------------

  // The registered writes are presented to the banks in the next cycle and are
  // also the grant broadcast that every lane applies in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation      <= '0;
      write_a_valid <= 2'b00;
      write_a_addr  <= '0;
      write_a_mask  <= '0;
      write_b_valid <= 2'b00;
      write_b_addr  <= '0;
      write_b_mask  <= '0;
    end else begin
      if (int'(rotation) == LANES - 1) begin
        rotation <= '0;
      end else begin
        rotation <= rotation + 1'b1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        write_a_valid[bank] <= claim_a[bank];
        write_a_addr[bank]  <= word_a[bank];
        write_a_mask[bank]  <= mask_a[bank];
        write_b_valid[bank] <= claim_b[bank];
        write_b_addr[bank]  <= word_b[bank];
        write_b_mask[bank]  <= mask_b[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The offered word relies on the bank of each slot pair
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (candidate_bank[lane][0] == candidate_bank[lane][1] && candidate_bank[lane][2] == candidate_bank[lane][3])
          else $error("claim_arbiter: lane %0d slot pair spans both banks", lane);
      end
    end
  end

  // Every grant is decided in its own cycle: no pixel is granted twice within
  // one cycle, and none that the previous cycle granted.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (grant[lane][slot]) begin
            assert (!previous_hit[lane][slot])
              else $error("claim_arbiter: lane %0d regrants pixel %0h", lane, candidate_pixel[lane][slot]);
            for (int other = 0; other < LANES; other++) begin
              for (int other_slot = 0; other_slot < 4; other_slot++) begin
                if ((other != lane || other_slot != slot) && grant[other][other_slot]) begin
                  assert (candidate_pixel[other][other_slot] != candidate_pixel[lane][slot])
                    else $error("claim_arbiter: pixel %0h granted twice", candidate_pixel[lane][slot]);
                end
              end
            end
          end
        end
      end
    end
  end

endmodule
