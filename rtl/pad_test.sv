// ----------------------------------------------------------------------------
// pad_test.sv    Lift, tilt and end-to-end checks per component
// ----------------------------------------------------------------------------

module pad_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  input  logic        start,
  input  logic [4:0]  comp_count,
  input  logic [5:0]  planes_done,

  output logic        desc_req,
  output logic [6:0]  desc_addr,
  input  logic        desc_gnt,
  input  logic        desc_rvalid,
  input  logic [31:0] desc_rdata,

  output logic        hi_req,
  output logic [8:0]  hi_addr,
  input  logic        hi_gnt,
  input  logic [31:0] hi_data,

  output logic        v_valid,
  output logic [31:0] v_data,
  output logic        v_last,
  input  logic        v_ready,
  output logic        done
);

  localparam logic [2:0] FLAG_EMPTY     = 3'b001;
  localparam logic [2:0] FLAG_PAD_CHECK = 3'b110;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    COMPUTE,
    PRODUCT,
    TOTAL,
    JUDGE,
    SEND
  } state_t;

  state_t       state;
  logic [3:0]   comp;
  logic [4:0]   count;
  logic [1:0]   desc_issued;
  logic [1:0]   desc_received;
  logic [3:0]   hi_issued;
  logic [3:0]   hi_received;
  logic [1:0]   hi_pending;
  logic [2:0]   hi_index [2];
  logic         planes_ready;
  logic [6:0]   planes_needed;

  // Descriptor fields
  logic [7:0]   comp_id;
  logic [11:0]  nominal;
  logic [5:0]   pad_a_x;
  logic [5:0]   pad_a_y;
  logic [5:0]   pad_b_x;
  logic [5:0]   pad_b_y;
  logic [11:0]  lift_limit;
  logic [11:0]  e2e_limit;
  logic [7:0]   tilt_limit;

  // Record fields
  logic [12:0]  body_count;
  logic [15:0]  body_a;
  logic [2:0]   body_flags;
  logic [23:0]  body_b;
  logic [23:0]  body_c;
  logic         pad_a_counted;
  logic [15:0]  pad_a_height;
  logic [2:0]   pad_a_flags;
  logic         pad_b_counted;
  logic [15:0]  pad_b_height;
  logic [2:0]   pad_b_flags;

  // Judgement
  logic         pad_a_usable;
  logic         pad_b_usable;
  logic [16:0]  reference;
  logic signed [18:0] lift;
  logic signed [6:0]  span_x;
  logic signed [6:0]  span_y;
  logic [3:0]   step;
  logic [2:0]   bit_index;
  logic         step_c;
  logic         step_negative;
  logic         step_bit;
  logic [31:0]  step_operand;
  logic [31:0]  shifted_sum;
  logic [31:0]  shifted_carry;
  logic [31:0]  partial_sum;
  logic [31:0]  partial_carry;
  logic [16:0]  end_to_end_low;
  logic [31:0]  end_to_end;
  logic [31:0]  e2e_magnitude;
  logic [23:0]  slope_b_magnitude;
  logic [23:0]  slope_c_magnitude;
  logic         missing;
  logic         lift_fail;
  logic         tilt_fail;
  logic         tomb_fail;
  logic [15:0]  lift_field;
  logic         body_flagged;
  logic         pad_flagged;

  assign planes_needed = ({3'd0, comp} << 1) + {3'd0, comp} + 7'd3;
  assign planes_ready  = {1'b0, planes_done} >= planes_needed;

  // ==========================================================================
  // Request side
  // ==========================================================================

  always_comb begin
    desc_req  = (state == FETCH) & (desc_issued != 2'd3);
    desc_addr = {comp, desc_issued == 2'd0 ? 3'd0 : desc_issued == 2'd1 ? 3'd4 : 3'd7};
    hi_req    = (state == FETCH) & planes_ready & (hi_issued != 4'd8);
    case (hi_issued[2:0])
      3'd0:    hi_addr = {comp, 2'd0, 3'd0};
      3'd1:    hi_addr = {comp, 2'd0, 3'd1};
      3'd2:    hi_addr = {comp, 2'd0, 3'd2};
      3'd3:    hi_addr = {comp, 2'd0, 3'd3};
      3'd4:    hi_addr = {comp, 2'd1, 3'd0};
      3'd5:    hi_addr = {comp, 2'd1, 3'd1};
      3'd6:    hi_addr = {comp, 2'd2, 3'd0};
      default: hi_addr = {comp, 2'd2, 3'd1};
    endcase
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // State, component and descriptor count drive the descriptor macro's
  // inputs, so rst_n reaches them only through the sampled reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      state       <= IDLE;
      comp        <= '0;
      desc_issued <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            comp <= '0;
            if (comp_count == 5'd0) begin
              state <= IDLE;
            end else begin
              state <= FETCH;
            end
          end
        end
        FETCH: begin
          if (desc_req & desc_gnt) begin
            desc_issued <= desc_issued + 2'd1;
          end
          if ((desc_received == 2'd3) & (hi_received == 4'd8)) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          if (step == 4'd13) begin
            state <= TOTAL;
          end
        end
        TOTAL: begin
          if (step == 4'd15) begin
            state <= JUDGE;
          end
        end
        JUDGE: begin
          state <= SEND;
        end
        SEND: begin
          if (v_ready) begin
            desc_issued <= '0;
            comp        <= comp + 4'd1;
            if (v_last) begin
              state <= IDLE;
            end else begin
              state <= FETCH;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= '0;
      count         <= '0;
      desc_received <= '0;
      hi_issued     <= '0;
      hi_received   <= '0;
      hi_pending    <= '0;
      hi_index[0]   <= '0;
      hi_index[1]   <= '0;
      v_valid       <= 1'b0;
      v_last        <= 1'b0;
      done          <= 1'b0;
    end else begin
      done          <= 1'b0;
      hi_pending    <= {hi_pending[0], hi_req & hi_gnt};
      hi_index[0]   <= hi_issued[2:0];
      hi_index[1]   <= hi_index[0];
      case (state)
        IDLE: begin
          if (start) begin
            count <= comp_count;
            if (comp_count == 5'd0) begin
              done <= 1'b1;
            end
          end
        end
        FETCH: begin
          if (desc_rvalid) begin
            desc_received <= desc_received + 2'd1;
          end
          if (hi_req & hi_gnt) begin
            hi_issued <= hi_issued + 4'd1;
          end
          if (hi_pending[1]) begin
            hi_received <= hi_received + 4'd1;
          end
        end
        COMPUTE: begin
          step <= '0;
        end
        PRODUCT,
        TOTAL: begin
          step <= step + 4'd1;
        end
        JUDGE: begin
          v_valid <= 1'b1;
          v_last  <= ({1'b0, comp} + 5'd1) == count;
        end
        SEND: begin
          if (v_ready) begin
            v_valid       <= 1'b0;
            v_last        <= 1'b0;
            desc_received <= '0;
            hi_issued     <= '0;
            hi_received   <= '0;
            if (v_last) begin
              done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Field capture
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (desc_rvalid) begin
      case (desc_received)
        2'd0: begin
          comp_id <= desc_rdata[7:0];
          nominal <= desc_rdata[31:20];
        end
        2'd1: begin
          pad_a_x <= desc_rdata[5:0];
          pad_a_y <= desc_rdata[11:6];
          pad_b_x <= desc_rdata[17:12];
          pad_b_y <= desc_rdata[23:18];
        end
        default: begin
          lift_limit <= desc_rdata[11:0];
          e2e_limit  <= desc_rdata[23:12];
          tilt_limit <= desc_rdata[31:24];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (hi_pending[1]) begin
      case (hi_index[1])
        3'd0: begin
          body_count <= hi_data[12:0];
        end
        3'd1: begin
          body_a     <= hi_data[15:0];
          body_flags <= hi_data[18:16];
        end
        3'd2: begin
          body_b <= hi_data[23:0];
        end
        3'd3: begin
          body_c <= hi_data[23:0];
        end
        3'd4: begin
          pad_a_counted <= hi_data[12:0] != 13'd0;
        end
        3'd5: begin
          pad_a_height <= hi_data[15:0];
          pad_a_flags  <= hi_data[18:16];
        end
        3'd6: begin
          pad_b_counted <= hi_data[12:0] != 13'd0;
        end
        default: begin
          pad_b_height <= hi_data[15:0];
          pad_b_flags  <= hi_data[18:16];
        end
      endcase
    end
  end

  // ==========================================================================
  // Judgement pipeline
  // ==========================================================================

  assign pad_a_usable = pad_a_counted & ~|(pad_a_flags & FLAG_EMPTY);
  assign pad_b_usable = pad_b_counted & ~|(pad_b_flags & FLAG_EMPTY);

  // Reference height and slope spans
  always_ff @(posedge clk) begin
    if (state == COMPUTE) begin
      if (pad_a_usable & pad_b_usable) begin
        reference <= ({1'b0, pad_a_height} + {1'b0, pad_b_height} + 17'd1) >> 1;
      end else if (pad_a_usable) begin
        reference <= {1'b0, pad_a_height};
      end else if (pad_b_usable) begin
        reference <= {1'b0, pad_b_height};
      end else begin
        reference <= '0;
      end
      span_x       <= $signed({1'b0, pad_a_x}) - $signed({1'b0, pad_b_x});
      span_y       <= $signed({1'b0, pad_a_y}) - $signed({1'b0, pad_b_y});
      missing      <= body_count == 13'd0;
      body_flagged <= body_flags != 3'd0;
      pad_flagged  <= ~pad_a_usable | ~pad_b_usable
                      | (|(pad_a_flags & FLAG_PAD_CHECK)) | (|(pad_b_flags & FLAG_PAD_CHECK));
    end
  end

  // Lift and tilt. A negative slope x exceeds the limit L exactly when
  // ~x >= L, so one-complement magnitudes with the sign appended as an
  // extra low bit are compared and no negation is needed.
  assign slope_b_magnitude = body_b ^ {24{body_b[23]}};
  assign slope_c_magnitude = body_c ^ {24{body_c[23]}};

  always_ff @(posedge clk) begin
    if (state == PRODUCT) begin
      lift      <= $signed({3'd0, body_a}) - $signed({2'd0, reference}) - $signed({3'd0, nominal, 4'd0});
      tilt_fail <= (slope_b_magnitude[23:12] != 12'd0)
                   | ({slope_b_magnitude[11:4], |{slope_b_magnitude[3:0], body_b[23]}} > {tilt_limit, 1'b0})
                   | (slope_c_magnitude[23:12] != 12'd0)
                   | ({slope_c_magnitude[11:4], |{slope_c_magnitude[3:0], body_c[23]}} > {tilt_limit, 1'b0});
    end
  end

  // End-to-end difference bb*span_x + cb*span_y, most significant span bit
  // first, one span bit of one slope a cycle into a carry-save sum. The top
  // span bit has negative weight.
  assign bit_index     = 3'd6 - step[3:1];
  assign step_c        = step[0];
  assign step_negative = step[3:1] == 3'd0;
  assign step_bit      = step_c ? span_y[bit_index] : span_x[bit_index];
  assign step_operand  = ~step_bit ? 32'd0
                       : step_c ? {{8{body_c[23]}}, body_c} ^ {32{step_negative}}
                       : {{8{body_b[23]}}, body_b} ^ {32{step_negative}};
  assign shifted_sum   = step_c ? partial_sum : {partial_sum[30:0], 1'b0};
  assign shifted_carry = step_c ? partial_carry : {partial_carry[30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (state == COMPUTE) begin
      partial_sum   <= '0;
      partial_carry <= '0;
    end else if (state == PRODUCT) begin
      partial_sum   <= shifted_sum ^ shifted_carry ^ step_operand;
      partial_carry <= {(shifted_sum[30:0] & shifted_carry[30:0])
                        | (shifted_sum[30:0] & step_operand[30:0])
                        | (shifted_carry[30:0] & step_operand[30:0]), step_bit & step_negative};
    end
  end

  // Carry-propagate add in two halves, then lift limit and saturation
  always_ff @(posedge clk) begin
    if (state == TOTAL) begin
      if (step == 4'd14) begin
        end_to_end_low <= {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};
      end else begin
        end_to_end <= {partial_sum[31:16] + partial_carry[31:16] + {15'd0, end_to_end_low[16]}, end_to_end_low[15:0]};
      end
      lift_fail <= lift > $signed({3'd0, lift_limit, 4'd0});
      if (lift > 19'sd32767) begin
        lift_field <= 16'h7FFF;
      end else if (lift < -19'sd32768) begin
        lift_field <= 16'h8000;
      end else begin
        lift_field <= lift[15:0];
      end
    end
  end

  // |E| > e2e_limit << 12, with the same magnitude as the tilt test
  assign e2e_magnitude = end_to_end ^ {32{end_to_end[31]}};
  assign tomb_fail     = (e2e_magnitude[31:24] != 8'd0)
                       | ({e2e_magnitude[23:12], |{e2e_magnitude[11:0], end_to_end[31]}} > {e2e_limit, 1'b0});

  // Verdict word
  always_ff @(posedge clk) begin
    if (state == JUDGE) begin
      v_data[7:0]   <= comp_id;
      v_data[8]     <= lift_fail & ~missing;
      v_data[9]     <= tilt_fail & ~missing;
      v_data[10]    <= tomb_fail & ~missing;
      v_data[11]    <= missing;
      v_data[12]    <= body_flagged;
      v_data[13]    <= pad_flagged;
      v_data[15:14] <= 2'b00;
      v_data[31:16] <= missing ? 16'd0 : lift_field;
    end
  end

endmodule
