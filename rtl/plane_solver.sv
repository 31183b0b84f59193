// ----------------------------------------------------------------------------
// plane_solver.sv    Pipelined least-squares plane solve
// ----------------------------------------------------------------------------

module plane_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [5:0]   in_slot,
  input  logic [1:0]   in_pass,
  input  logic [244:0] in_sums,
  input  logic [15:0]  in_prev_a,
  input  logic [23:0]  in_prev_b,
  input  logic [23:0]  in_prev_c,
  input  logic [2:0]   in_prev_flags,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [5:0]   out_slot,
  output logic [15:0]  out_a,
  output logic [23:0]  out_b,
  output logic [23:0]  out_c,
  output logic [2:0]   out_flags
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [5:0] bit_length(input logic [51:0] value);
    bit_length = '0;
    for (int i = 0; i < 52; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic [4:0] block_shift(input logic [51:0] value);
    logic [5:0] length;
    length = bit_length(value);
    block_shift = (length > 6'd22) ? 5'(length - 6'd22) : 5'd0;
  endfunction

  // Two non-restoring radix-2 steps of the slope divider: {remainder,
  // dividend and quotient}. The remainder lies in [-D, D), and a quotient
  // bit is set where the new remainder is not negative, which gives exactly
  // the quotient bits of restoring division. The second remainder is taken
  // from 4r + 2 bits -+ D and -+ 3D, chosen by the sign of the first. Every
  // sum is formed for both signs of r, so that no carry chain waits for
  // r's sign, and all sums are exact modulo 2^25.
  //
  // The selects are written as AND-OR terms on purpose. Written as muxes,
  // Yosys's opt_share moves them ahead of the adders that they choose
  // between, and the far and near sums then follow the first sum's carry
  // chain in series.
  function automatic logic [50:0] slope_step(input logic [24:0] remainder,
                                             input logic [25:0] bits,
                                             input logic [23:0] divisor,
                                             input logic [24:0] divisor3);
    logic        negative;
    logic [25:0] first_subtract;
    logic [25:0] first_add;
    logic [25:0] near_subtract;
    logic [25:0] near_add;
    logic [25:0] far_subtract;
    logic [25:0] far_add;
    logic        first_negative;
    logic        take_far_add;
    logic        take_near_add;
    logic        take_far_subtract;
    logic        take_near_subtract;
    logic [24:0] next;
    negative       = remainder[24];
    first_subtract = {remainder[23:0], bits[25], 1'b1} + {~{1'b0, divisor}, 1'b1};
    first_add      = {remainder[23:0], bits[25], 1'b1} + {1'b0, divisor, 1'b0};
    near_subtract  = {remainder[22:0], bits[25:24], 1'b1} + {~{1'b0, divisor}, 1'b1};
    near_add       = {remainder[22:0], bits[25:24], 1'b1} + {1'b0, divisor, 1'b0};
    far_subtract   = {remainder[22:0], bits[25:24], 1'b1} + {~divisor3, 1'b1};
    far_add        = {remainder[22:0], bits[25:24], 1'b1} + {divisor3, 1'b0};

    // second step adds again where the first left r's sign unchanged
    first_negative     = (negative & first_add[25]) | (~negative & first_subtract[25]);
    take_far_add       = negative & first_add[25];
    take_near_add      = negative & ~first_add[25];
    take_far_subtract  = ~negative & ~first_subtract[25];
    take_near_subtract = ~negative & first_subtract[25];
    next = ({25{take_far_add}} & far_add[25:1])
         | ({25{take_near_add}} & near_add[25:1])
         | ({25{take_far_subtract}} & far_subtract[25:1])
         | ({25{take_near_subtract}} & near_subtract[25:1]);
    slope_step = {next, bits[23:0], ~first_negative, ~next[24]};
  endfunction

  // Two non-restoring radix-2 steps of the height divider, formed alike
  function automatic logic [34:0] height_step(input logic [16:0] remainder,
                                              input logic [17:0] bits,
                                              input logic [15:0] divisor,
                                              input logic [16:0] divisor3);
    logic        subtract;
    logic [16:0] operand;
    logic [16:0] operand3;
    logic [17:0] first;
    logic [17:0] near;
    logic [17:0] far;
    logic [16:0] next;
    subtract = ~remainder[16];
    operand  = {1'b0, divisor} ^ {17{subtract}};
    operand3 = divisor3 ^ {17{subtract}};
    first    = {remainder[15:0], bits[17], 1'b1} + {operand, subtract};
    near     = {remainder[14:0], bits[17:16], 1'b1} + {operand, subtract};
    far      = {remainder[14:0], bits[17:16], 1'b1} + {operand3, subtract};
    next     = (first[17] == remainder[16]) ? far[17:1] : near[17:1];
    height_step = {next, bits[15:0], ~first[17], ~next[16]};
  endfunction

  // rounded and saturated slope magnitude; the saturation test reads the
  // value before the rounding add, so that the add and the test run in parallel
  function automatic logic [23:0] slope_final(input logic [25:0] scaled,
                                              input logic        negative,
                                              input logic        overflow,
                                              input logic        zero);
    logic [25:0] rounded;
    logic        above;
    rounded = scaled + 26'd1;
    above   = (negative ? (scaled > 26'h1000000) : (scaled > 26'h0fffffe)) & ~(&scaled);
    if (zero) begin
      slope_final = '0;
    end else if (overflow || above) begin
      slope_final = negative ? 24'h800000 : 24'h7fffff;
    end else begin
      slope_final = rounded[24:1];
    end
  endfunction

  // ==========================================================================
  // Beat control
  // ==========================================================================

  // Every stage owns one solve for a beat of eight cycles, and all stages hand
  // over together at the end of phase 7. A stall freezes the whole pipeline
  // through the clock gate, so no stage register needs a hold enable.
  localparam logic [1:0] INPUT_EMPTY   = 2'd0;
  localparam logic [1:0] INPUT_PENDING = 2'd1;
  localparam logic [1:0] INPUT_ACTIVE  = 2'd2;
  localparam logic [1:0] INPUT_READY   = 2'd3;

  logic [1:0] input_state;
  logic [1:0] input_state_next;
  logic [2:0] phase;
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic       s5_valid;
  logic       s6_valid;
  logic       result_valid;
  logic       result_taken;
  logic       busy;
  logic       stall;
  logic       run;
  logic       handover;
  logic       run_clk;
  logic       beat_clk;

  assign busy = (input_state != INPUT_EMPTY) | s1_valid | s2_valid | s3_valid | s4_valid
              | s5_valid | s6_valid | (result_valid & ~result_taken);
  assign stall    = (phase == 3'd7) & result_valid & ~result_taken & ~out_ready;
  assign run      = busy & ~stall;
  assign handover = run & (phase == 3'd7);

  // Both gates pass the clock while rst_n is low, so the asynchronously reset
  // flops behind them see an edge in reset even when rst_n never falls.
  logic run_enable;
  logic beat_enable;

  assign run_enable  = run | ~rst_n;
  assign beat_enable = handover | ~rst_n;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  // one-hot copy of phase for the wide stage-2 selects
  logic [7:0] phase_hot;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      phase_hot <= 8'd1;
    end else begin
      phase     <= phase + 3'd1;
      phase_hot <= 8'd1 << (phase + 3'd1);
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      s4_valid     <= 1'b0;
      s5_valid     <= 1'b0;
      s6_valid     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      s1_valid     <= (input_state == INPUT_READY);
      s2_valid     <= s1_valid;
      s3_valid     <= s2_valid;
      s4_valid     <= s3_valid;
      s5_valid     <= s4_valid;
      s6_valid     <= s5_valid;
      result_valid <= s6_valid;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Stage 1 reads its operands here from phase 6 of the beat before it to
  // phase 2, so the register is offered again from phase 4. A solve loaded
  // at the end of phase 6 reaches the operand registers straight from the
  // port, and one loaded later waits for the next handover.
  logic [244:0] input_sums;
  logic [5:0]   input_slot;
  logic         input_first;
  logic [15:0]  input_prev_a;
  logic [23:0]  input_prev_b;
  logic [23:0]  input_prev_c;
  logic [2:0]   input_prev_flags;

  always_comb begin
    input_state_next = input_state;
    case (input_state)
      INPUT_EMPTY: begin
        if (in_valid && in_ready && run && phase == 3'd6) begin
          input_state_next = INPUT_READY;
        end else if (in_valid && in_ready) begin
          input_state_next = INPUT_PENDING;
        end
      end
      INPUT_PENDING: begin
        if (run && phase == 3'd6) begin
          input_state_next = INPUT_READY;
        end
      end
      INPUT_READY: begin
        if (handover) begin
          input_state_next = INPUT_ACTIVE;
        end
      end
      default: begin
        if (run && phase == 3'd3) begin
          input_state_next = INPUT_EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_state <= INPUT_EMPTY;
      in_ready    <= 1'b0;
    end else begin
      input_state <= input_state_next;
      in_ready    <= (input_state_next == INPUT_EMPTY);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      input_sums       <= in_sums;
      input_slot       <= in_slot;
      input_first      <= (in_pass == 2'd1);
      input_prev_a     <= in_prev_a;
      input_prev_b     <= in_prev_b;
      input_prev_c     <= in_prev_c;
      input_prev_flags <= in_prev_flags;
    end
  end

  // sum fields
  logic [15:0] sum_s;
  logic [22:0] sum_x;
  logic [22:0] sum_y;
  logic [27:0] sum_z;
  logic [27:0] sum_xx;
  logic [27:0] sum_yy;
  logic [28:0] sum_xy;
  logic [34:0] sum_xz;
  logic [34:0] sum_yz;

  assign sum_s  = input_sums[15:0];
  assign sum_x  = input_sums[38:16];
  assign sum_y  = input_sums[61:39];
  assign sum_z  = input_sums[89:62];
  assign sum_xx = input_sums[117:90];
  assign sum_yy = input_sums[145:118];
  assign sum_xy = input_sums[174:146];
  assign sum_xz = input_sums[209:175];
  assign sum_yz = input_sums[244:210];

  // ==========================================================================
  // Solve context
  // ==========================================================================

  // Context = {slot, empty sums, pass 1, kept flags, field}. The field holds
  // {Sz, Sy, Sx, S}, or the previous plane and flags when S is zero.
  localparam int CONTEXT = 101;

  logic               input_zero;
  logic [2:0]         input_kept;
  logic [89:0]        input_field;
  logic [CONTEXT-1:0] s1_context;
  logic [CONTEXT-1:0] s2_context;
  logic [CONTEXT-1:0] s3_context;
  logic [CONTEXT-1:0] s4_context;
  logic [CONTEXT-1:0] s5_context;
  logic [CONTEXT-1:0] s6_context;

  assign input_zero  = (sum_s == 16'd0);
  assign input_kept  = input_first ? 3'b000 : (input_prev_flags & 3'b101);
  assign input_field = input_zero
                     ? {23'd0, input_prev_flags, input_prev_a, input_prev_b, input_prev_c}
                     : input_sums[89:0];

  always_ff @(posedge beat_clk) begin
    s1_context <= {input_slot, input_zero, input_first, input_kept, input_field};
    s2_context <= s1_context;
    s3_context <= s2_context;
    s4_context <= s3_context;
    s5_context <= s4_context;
    s6_context <= s5_context;
  end

  // ==========================================================================
  // Stage 1: centred moments
  // ==========================================================================

  // Multiplier operands are registered two phases ahead, xx at phase 6 to yz
  // at phase 2, so a solve is committed at the handover only if its input
  // was held in phase 6 or loaded at its end.
  logic signed [16:0] weight_operand;
  logic signed [34:0] moment_operand;
  logic signed [22:0] offset_operand;
  logic signed [28:0] factor_operand;
  logic signed [34:0] moment_next;
  logic signed [22:0] offset_next;
  logic signed [28:0] factor_next;
  logic signed [51:0] weight_product;
  logic signed [51:0] offset_product;

  logic [244:0]       operand_sums;
  logic [22:0]        operand_x;
  logic [22:0]        operand_y;
  logic [27:0]        operand_z;
  logic [27:0]        operand_xx;
  logic [27:0]        operand_yy;
  logic [28:0]        operand_xy;
  logic [34:0]        operand_xz;
  logic [34:0]        operand_yz;

  assign operand_sums = (input_state == INPUT_EMPTY) ? in_sums : input_sums;
  assign operand_x    = operand_sums[38:16];
  assign operand_y    = operand_sums[61:39];
  assign operand_z    = operand_sums[89:62];
  assign operand_xx   = operand_sums[117:90];
  assign operand_yy   = operand_sums[145:118];
  assign operand_xy   = operand_sums[174:146];
  assign operand_xz   = operand_sums[209:175];
  assign operand_yz   = operand_sums[244:210];

  always_comb begin
    case (phase)
      3'd6: begin
        moment_next = {7'd0, operand_xx};
        offset_next = operand_x;
        factor_next = {{6{operand_x[22]}}, operand_x};
      end
      3'd7: begin
        moment_next = {7'd0, operand_yy};
        offset_next = operand_y;
        factor_next = {{6{operand_y[22]}}, operand_y};
      end
      3'd0: begin
        moment_next = {{6{operand_xy[28]}}, operand_xy};
        offset_next = operand_x;
        factor_next = {{6{operand_y[22]}}, operand_y};
      end
      3'd1: begin
        moment_next = operand_xz;
        offset_next = operand_x;
        factor_next = {1'b0, operand_z};
      end
      default: begin
        moment_next = operand_yz;
        offset_next = operand_y;
        factor_next = {1'b0, operand_z};
      end
    endcase
  end

  always_ff @(posedge run_clk) begin
    weight_operand <= {1'b0, operand_sums[15:0]};
    moment_operand <= moment_next;
    offset_operand <= offset_next;
    factor_operand <= factor_next;
  end

  plane_solver_multiplier #(.WIDTH_A(35), .WIDTH_B(17), .STAGES(3)) u_weight_multiplier (
    .clk     (run_clk),
    .a       (moment_operand),
    .b       (weight_operand),
    .product (weight_product)
  );

  plane_solver_multiplier #(.WIDTH_A(29), .WIDTH_B(23), .STAGES(3)) u_offset_multiplier (
    .clk     (run_clk),
    .a       (factor_operand),
    .b       (offset_operand),
    .product (offset_product)
  );

  // sign and magnitude of each moment, shifted in from phase 2 to phase 6
  logic signed [52:0] moment_below;
  logic signed [52:0] moment_difference;
  logic [51:0]        moment_chain [5];

  // One adder gives w - o - 1, whose complement is o - w, and an increment
  // gives w - o. The sign of w - o - 1 selects, so w = o enters as a
  // negative zero, which every later step treats as zero.
  // Both sums come from adders of their own, and the select is an AND-OR
  // term, so that neither waits for the other's carry chain.
  assign moment_below      = 53'(weight_product) + ~53'(offset_product);
  assign moment_difference = 53'(weight_product) - 53'(offset_product);

  always_ff @(posedge run_clk) begin
    if (phase >= 3'd2 && phase <= 3'd6) begin
      moment_chain[0] <= {moment_below[52],
                          ({51{moment_below[52]}} & ~moment_below[50:0])
                        | ({51{~moment_below[52]}} & moment_difference[50:0])};
      for (int i = 1; i < 5; i++) begin
        moment_chain[i] <= moment_chain[i-1];
      end
    end
  end

  // block shifts: xx, yy and xy are in the chain from phase 5, all five at phase 7
  logic [4:0] shift_xy;
  logic [4:0] s2_shift_xy;
  logic [4:0] s2_shift_z;

  always_ff @(posedge run_clk) begin
    if (phase == 3'd5) begin
      shift_xy <= block_shift({1'b0, moment_chain[0][50:0] | moment_chain[1][50:0] | moment_chain[2][50:0]});
    end
  end

  always_ff @(posedge beat_clk) begin
    s2_shift_xy <= shift_xy;
    s2_shift_z  <= block_shift({1'b0, moment_chain[0][50:0] | moment_chain[1][50:0]});
  end

  // ==========================================================================
  // Stage 2: mantissas, determinant and slope numerators
  // ==========================================================================

  // Each mantissa is shifted in one phase and rounded in the next, starting
  // in stage 1: xx is shifted at phase 6, yy at 7, xy at 0, xz at 1 and yz
  // at 2, and the rounded values are written from phase 7 to phase 3.
  logic [51:0]        mantissa_source;
  logic [4:0]         mantissa_shift;
  logic [51:0]        mantissa_wide;
  logic [23:0]        mantissa_magnitude;
  logic               mantissa_negative;
  logic signed [23:0] mantissa_value;
  logic signed [23:0] mantissa [5];

  always_comb begin
    if (phase_hot[6] || phase_hot[7]) begin
      mantissa_source = moment_chain[3];
    end else if (phase_hot[0]) begin
      mantissa_source = moment_chain[2];
    end else if (phase_hot[1]) begin
      mantissa_source = moment_chain[1];
    end else begin
      mantissa_source = moment_chain[0];
    end
  end

  assign mantissa_shift = (phase_hot[1] || phase_hot[2]) ? s2_shift_z : shift_xy;
  assign mantissa_wide  = {mantissa_source[50:0], 1'b0} >> mantissa_shift;

  always_ff @(posedge run_clk) begin
    mantissa_magnitude <= mantissa_wide[23:0];
    mantissa_negative  <= mantissa_source[51];
  end

  assign mantissa_value = ({1'b0, mantissa_magnitude[23:1]} ^ {24{mantissa_negative}})
                        + 24'(mantissa_magnitude[0] ^ mantissa_negative);

  always_ff @(posedge run_clk) begin
    if (phase_hot[7]) begin
      mantissa[0] <= mantissa_value;
    end
    for (int i = 1; i < 5; i++) begin
      if (phase_hot[i-1]) begin
        mantissa[i] <= mantissa_value;
      end
    end
  end

  // Shared multiplier: stage 5 at phases 0 and 1, stage 2 at phases 2 to 7.
  // Operands are registered one phase ahead, the b slope and the signed
  // offset at phase 7 straight from stage 4, the c slope at phase 0 as it
  // is rounded.
  logic signed [24:0] shared_a;
  logic signed [23:0] shared_b;
  logic signed [24:0] shared_a_next;
  logic signed [23:0] shared_b_next;
  logic signed [48:0] shared_product;
  logic [23:0]        s5_slope_b;
  logic [23:0]        s5_slope_c_reg;
  logic [23:0]        slope_c;
  logic signed [23:0] s5_y_signed;
  logic signed [22:0] s4_x;
  logic [25:0]        s4_scaled_b;
  logic               s4_overflow_b;
  logic               s4_zero_b;
  logic               s4_negative_b;

  always_comb begin
    case (phase)
      3'd7: begin
        shared_a_next = {1'b0, slope_final(s4_scaled_b, s4_negative_b, s4_overflow_b, s4_zero_b)};
        shared_b_next = s4_negative_b ? -(24'(s4_x)) : 24'(s4_x);
      end
      3'd0: begin
        shared_a_next = {1'b0, slope_c};
        shared_b_next = s5_y_signed;
      end
      3'd1: begin
        shared_a_next = 25'(mantissa[0]);
        shared_b_next = mantissa[1];
      end
      3'd2: begin
        shared_a_next = 25'(mantissa[2]);
        shared_b_next = mantissa[2];
      end
      3'd3: begin
        shared_a_next = 25'(mantissa[3]);
        shared_b_next = mantissa[1];
      end
      3'd4: begin
        shared_a_next = 25'(mantissa[4]);
        shared_b_next = mantissa[2];
      end
      3'd5: begin
        shared_a_next = 25'(mantissa[4]);
        shared_b_next = mantissa[0];
      end
      default: begin
        shared_a_next = 25'(mantissa[3]);
        shared_b_next = mantissa[2];
      end
    endcase
  end

  always_ff @(posedge run_clk) begin
    shared_a <= shared_a_next;
    shared_b <= shared_b_next;
  end

  plane_solver_multiplier #(.WIDTH_A(25), .WIDTH_B(24), .LOW(21)) u_shared_multiplier (
    .clk     (run_clk),
    .a       (shared_a),
    .b       (shared_b),
    .product (shared_product)
  );

  // P at phase 4, Q at 5, xz*yy at 6, yz*xy at 7; yz*xx and xz*xy reach stage 3
  logic signed [45:0] s2_p;
  logic signed [46:0] s2_d;
  logic [44:0]        s2_q;
  logic [24:0]        s2_d_low;
  logic signed [45:0] s2_numerator_b;
  logic signed [58:0] singular_test;

  // D = P - Q is formed in two halves, low at phase 5 and high at phase 6,
  // because a 46-bit subtraction does not fit one cycle.
  always_ff @(posedge run_clk) begin
    if (phase == 3'd4) begin
      s2_p <= shared_product[45:0];
    end
    if (phase == 3'd5) begin
      s2_d_low <= {1'b0, s2_p[23:0]} - {1'b0, shared_product[23:0]};
      s2_q     <= shared_product[44:0];
    end
    if (phase == 3'd6) begin
      s2_d           <= {23'($signed(s2_p[45:24])) - 23'(s2_q[44:24]) - 23'(s2_d_low[24]), s2_d_low[23:0]};
      s2_numerator_b <= shared_product[45:0];
    end
  end

  // singular test from phase 7 into stage 3
  assign singular_test = 59'($signed({1'b0, s2_q})) + 59'(s2_d) - (59'(s2_d) <<< 10);

  logic [5:0]         s3_d_length;
  logic               s3_singular;
  logic [4:0]         s3_shift_xy;
  logic [4:0]         s3_shift_z;

  always_ff @(posedge beat_clk) begin
    s3_singular <= ~singular_test[58];
    s3_shift_xy <= s2_shift_xy;
    s3_shift_z  <= s2_shift_z;
  end

  // ==========================================================================
  // Stage 3: normalized numerators, first slope divider
  // ==========================================================================

  // One subtraction forms Nb at phase 7 and Nc at phase 1, and one length
  // and one shifter normalize D at phase 7, Nb at phase 0 and Nc at phase 2.
  // Each normalized value is read in the phase after it is written.
  logic signed [45:0] s3_product_c1;
  logic signed [45:0] numerator_minuend;
  logic signed [46:0] numerator;
  logic signed [46:0] numerator_negated;
  logic [45:0]        s3_difference;
  logic [45:0]        s3_negated;
  logic               s3_negative;
  logic               s3_negative_b;
  logic               s3_negative_c;
  logic [45:0]        s3_magnitude;
  logic [45:0]        normal_source;
  logic [5:0]         normal_length;
  logic [45:0]        s3_normal;
  logic [5:0]         s3_length_b;
  logic [5:0]         s3_length_c;
  logic [23:0]        s3_divisor;
  logic [24:0]        s3_divisor3;
  logic               s3_divisor_carry;

  assign numerator_minuend = phase_hot[7] ? s2_numerator_b : s3_product_c1;
  assign numerator         = 47'(numerator_minuend) - 47'($signed(shared_product[45:0]));
  assign numerator_negated = 47'($signed(shared_product[45:0])) - 47'(numerator_minuend);

  // the sign of a numerator selects its magnitude after the registers
  assign s3_magnitude  = s3_negative ? s3_negated : s3_difference;
  assign normal_source = phase_hot[7] ? {1'b0, s2_d[44:0]} : s3_magnitude;
  assign normal_length = bit_length({6'd0, normal_source});

  // divisor rounded to 24 bits and its triple, both from the normalized D
  logic        divisor_carry;
  logic [24:0] divisor_triple;

  assign divisor_carry  = (&s3_normal[45:22]) & s3_normal[21];
  assign divisor_triple = {1'b0, s3_normal[45:22]} + {s3_normal[45:22], 1'b0}
                        + (s3_normal[21] ? 25'd3 : 25'd0);

  always_ff @(posedge run_clk) begin
    if (phase_hot[7] || phase_hot[1]) begin
      s3_difference <= numerator[45:0];
      s3_negated    <= numerator_negated[45:0];
      s3_negative   <= numerator[46];
    end
    if (phase_hot[7] || phase_hot[0] || phase_hot[2]) begin
      s3_normal <= normal_source << (6'd46 - normal_length);
    end
    if (phase == 3'd7) begin
      s3_negative_b <= numerator[46];
      s3_d_length   <= normal_length;
    end
    if (phase == 3'd0) begin
      s3_product_c1    <= shared_product[45:0];
      s3_length_b      <= normal_length;
      s3_divisor       <= divisor_carry ? 24'h800000 : s3_normal[45:22] + 24'(s3_normal[21]);
      s3_divisor_carry <= divisor_carry;
      s3_divisor3      <= divisor_carry ? 25'h1800000 : divisor_triple;
    end
    if (phase == 3'd1) begin
      s3_negative_c <= numerator[46];
    end
    if (phase == 3'd2) begin
      s3_length_c <= normal_length;
    end
  end

  // divider b runs from phase 1, divider c from phase 3; phase 7 feeds stage 4
  logic [24:0] s3_remainder_b;
  logic [25:0] s3_bits_b;
  logic [24:0] s3_remainder_c;
  logic [25:0] s3_bits_c;
  logic [50:0] s3_step_b;
  logic [50:0] s3_step_c;

  assign s3_step_b = (phase == 3'd1)
                   ? slope_step({2'b0, s3_normal[45:23]}, {s3_normal[22:0], 3'b000}, s3_divisor, s3_divisor3)
                   : slope_step(s3_remainder_b, s3_bits_b, s3_divisor, s3_divisor3);
  assign s3_step_c = (phase == 3'd3)
                   ? slope_step({2'b0, s3_normal[45:23]}, {s3_normal[22:0], 3'b000}, s3_divisor, s3_divisor3)
                   : slope_step(s3_remainder_c, s3_bits_c, s3_divisor, s3_divisor3);

  always_ff @(posedge run_clk) begin
    if (phase >= 3'd1 && phase <= 3'd6) begin
      {s3_remainder_b, s3_bits_b} <= s3_step_b;
    end
    if (phase >= 3'd3 && phase <= 3'd6) begin
      {s3_remainder_c, s3_bits_c} <= s3_step_c;
    end
  end

  // quotient exponents: g = n - l + k2 - k1 - 9 - carry, slope = F >> (3 - g)
  logic signed [7:0] exponent_b;
  logic signed [7:0] exponent_c;
  logic [4:0]        s4_shift_b;
  logic [4:0]        s4_shift_c;
  logic              s4_overflow_c;
  logic              s4_zero_c;
  logic              s4_negative_c;
  logic              s4_singular;
  logic [23:0]       s4_divisor;
  logic [24:0]       s4_divisor3;

  assign exponent_b = 8'(s3_length_b) - 8'(s3_d_length) + 8'(s3_shift_z) - 8'(s3_shift_xy)
                    - 8'd9 - 8'(s3_divisor_carry);
  assign exponent_c = 8'(s3_length_c) - 8'(s3_d_length) + 8'(s3_shift_z) - 8'(s3_shift_xy)
                    - 8'd9 - 8'(s3_divisor_carry);

  always_ff @(posedge beat_clk) begin
    s4_shift_b    <= 5'(8'sd3 - exponent_b);
    s4_overflow_b <= (exponent_b >= 8'sd4);
    s4_zero_b     <= s3_singular | (s3_length_b == 6'd0) | (exponent_b <= -8'sd23);
    s4_negative_b <= s3_negative_b;
    s4_shift_c    <= 5'(8'sd3 - exponent_c);
    s4_overflow_c <= (exponent_c >= 8'sd4);
    s4_zero_c     <= s3_singular | (s3_length_c == 6'd0) | (exponent_c <= -8'sd23);
    s4_negative_c <= s3_negative_c;
    s4_singular   <= s3_singular;
    s4_divisor    <= s3_divisor;
    s4_divisor3   <= s3_divisor3;
  end

  // ==========================================================================
  // Stage 4: second slope divider, slope b
  // ==========================================================================

  // The stage-4 divider registers take the stage-3 result at phase 7, so the
  // last step of c leaves for stage 5 in the same cycle.
  logic [24:0] s4_remainder_b;
  logic [25:0] s4_bits_b;
  logic [24:0] s4_remainder_c;
  logic [25:0] s4_bits_c;
  logic [50:0] s4_step_b;
  logic [50:0] s4_step_c;

  assign s4_step_b = slope_step(s4_remainder_b, s4_bits_b, s4_divisor, s4_divisor3);
  assign s4_step_c = slope_step(s4_remainder_c, s4_bits_c, s4_divisor, s4_divisor3);

  always_ff @(posedge run_clk) begin
    if (phase == 3'd7) begin
      {s4_remainder_b, s4_bits_b} <= s3_step_b;
      {s4_remainder_c, s4_bits_c} <= s3_step_c;
    end else begin
      if (phase <= 3'd5) begin
        {s4_remainder_b, s4_bits_b} <= s4_step_b;
      end
      {s4_remainder_c, s4_bits_c} <= s4_step_c;
    end
    if (phase == 3'd6) begin
      s4_scaled_b <= s4_bits_b >> s4_shift_b;
    end
  end

  logic [25:0]        s5_quotient_c;
  logic               s5_overflow_c;
  logic               s5_zero_c;
  logic               s5_negative_b;
  logic               s5_negative_c;
  logic               s5_singular;
  logic signed [22:0] s4_y;

  assign s4_x = s4_context[38:16];
  assign s4_y = s4_context[61:39];

  always_ff @(posedge beat_clk) begin
    s5_slope_b    <= slope_final(s4_scaled_b, s4_negative_b, s4_overflow_b, s4_zero_b);
    s5_quotient_c <= ({s4_bits_c[23:0], 2'b00} >> s4_shift_c) | (26'(s4_step_c[1:0]) >> s4_shift_c);
    s5_overflow_c <= s4_overflow_c;
    s5_zero_c     <= s4_zero_c;
    s5_negative_b <= s4_negative_b;
    s5_negative_c <= s4_negative_c;
    s5_singular   <= s4_singular;
    s5_y_signed   <= s4_negative_c ? -(24'(s4_y)) : 24'(s4_y);
  end

  // ==========================================================================
  // Stage 5: slope c, height numerator, first height divider
  // ==========================================================================

  logic signed [46:0] s5_product_bx;
  logic signed [47:0] s5_numerator;
  logic [47:0]        height_minuend;
  logic [47:0]        height_subtrahend_bx;
  logic [47:0]        height_subtrahend_cy;
  logic [47:0]        height_save_sum;
  logic [47:0]        height_save_carry;
  logic [24:0]        height_low;
  logic [23:0]        s5_numerator_low;
  logic               s5_numerator_carry;
  logic [23:0]        s5_save_sum_high;
  logic [23:0]        s5_save_carry_high;
  logic               s5_positive;
  logic               s5_overflow;
  logic [15:0]        s5_weight;
  logic [16:0]        s5_weight3;
  logic [27:0]        s5_z;

  assign s5_weight = s5_context[15:0];
  assign s5_z      = s5_context[89:62];

  assign slope_c = slope_final(s5_quotient_c, s5_negative_c, s5_overflow_c, s5_zero_c);

  always_ff @(posedge run_clk) begin
    if (phase == 3'd0) begin
      s5_slope_c_reg <= slope_c;
      s5_weight3     <= {1'b0, s5_weight} + {s5_weight, 1'b0};
    end
    if (phase == 3'd2) begin
      s5_product_bx <= shared_product[46:0];
    end
    if (phase == 3'd3) begin
      s5_numerator_low   <= height_low[23:0];
      s5_numerator_carry <= height_low[24];
      s5_save_sum_high   <= height_save_sum[47:24];
      s5_save_carry_high <= height_save_carry[47:24];
    end
    if (phase == 3'd4) begin
      s5_numerator <= {s5_save_sum_high + s5_save_carry_high + 24'(s5_numerator_carry), s5_numerator_low};
    end
  end

  // Na = (Sz << 12) - bx - cy as Sz + ~bx + ~cy + 2 in carry-save form; the
  // low half is added at phase 3 and the high half with its carry at phase 4,
  // because a 48-bit three-input subtraction does not fit one cycle.
  assign height_minuend       = {8'd0, s5_z, 12'd0};
  assign height_subtrahend_bx = ~(48'(s5_product_bx));
  assign height_subtrahend_cy = ~(48'($signed(shared_product[46:0])));
  assign height_save_sum      = height_minuend ^ height_subtrahend_bx ^ height_subtrahend_cy;
  assign height_save_carry    = {(height_minuend[46:0] & height_subtrahend_bx[46:0])
                                 | (height_minuend[46:0] & height_subtrahend_cy[46:0])
                                 | (height_subtrahend_bx[46:0] & height_subtrahend_cy[46:0]), 1'b0};
  assign height_low           = {1'b0, height_save_sum[23:0]} + {1'b0, height_save_carry[23:0]} + 25'd2;

  // a = 0 for a numerator <= 0; the quotient overflows when Na >> 25 >= S
  logic [34:0] s5_step_a;
  logic [16:0] s5_remainder_a;
  logic [17:0] s5_bits_a;

  assign s5_step_a = (phase == 3'd5)
                   ? height_step({1'b0, s5_numerator[40:25]}, s5_numerator[24:7], s5_weight, s5_weight3)
                   : height_step(s5_remainder_a, s5_bits_a, s5_weight, s5_weight3);

  always_ff @(posedge run_clk) begin
    if (phase == 3'd5) begin
      s5_positive <= ~s5_numerator[47] & (s5_numerator != 48'd0);
      s5_overflow <= (s5_numerator[46:25] >= {6'd0, s5_weight});
    end
    if (phase >= 3'd5 && phase <= 3'd6) begin
      {s5_remainder_a, s5_bits_a} <= s5_step_a;
    end
  end

  logic [23:0] s6_slope_b;
  logic [23:0] s6_slope_c;
  logic [16:0] s6_weight3;
  logic        s6_positive;
  logic        s6_overflow;
  logic        s6_singular;

  always_ff @(posedge beat_clk) begin
    s6_slope_b  <= s5_negative_b ? -s5_slope_b : s5_slope_b;
    s6_slope_c  <= s5_negative_c ? -s5_slope_c_reg : s5_slope_c_reg;
    s6_weight3  <= s5_weight3;
    s6_positive <= s5_positive;
    s6_overflow <= s5_overflow;
    s6_singular <= s5_singular;
  end

  // ==========================================================================
  // Stage 6: second height divider, result
  // ==========================================================================

  logic [16:0] s6_remainder_a;
  logic [17:0] s6_bits_a;
  logic [34:0] s6_step_a;
  logic [15:0] s6_weight;
  logic [15:0] s6_height;
  logic [17:0] height_rounded;

  assign s6_weight      = s6_context[15:0];
  assign s6_step_a      = height_step(s6_remainder_a, s6_bits_a, s6_weight, s6_weight3);
  assign height_rounded = (s6_bits_a + 18'd1) >> 1;

  always_ff @(posedge run_clk) begin
    if (phase == 3'd7) begin
      {s6_remainder_a, s6_bits_a} <= s5_step_a;
    end else if (phase <= 3'd5) begin
      {s6_remainder_a, s6_bits_a} <= s6_step_a;
    end
    if (phase == 3'd6) begin
      if (!s6_positive) begin
        s6_height <= '0;
      end else if (s6_overflow || height_rounded[17:16] != 2'd0) begin
        s6_height <= 16'hffff;
      end else begin
        s6_height <= height_rounded[15:0];
      end
    end
  end

  // result, or the empty and kept planes of a zero weight sum
  logic [5:0]  s6_slot;
  logic        s6_zero;
  logic        s6_first;
  logic [2:0]  s6_kept;
  logic [89:0] s6_field;

  assign {s6_slot, s6_zero, s6_first, s6_kept, s6_field} = s6_context;

  always_ff @(posedge beat_clk) begin
    out_slot <= s6_slot;
    if (s6_zero && s6_first) begin
      out_a     <= '0;
      out_b     <= '0;
      out_c     <= '0;
      out_flags <= 3'b001;
    end else if (s6_zero) begin
      out_a     <= s6_field[63:48];
      out_b     <= s6_field[47:24];
      out_c     <= s6_field[23:0];
      out_flags <= s6_field[66:64] | 3'b100;
    end else begin
      out_a     <= s6_height;
      out_b     <= s6_slope_b;
      out_c     <= s6_slope_c;
      out_flags <= s6_kept | {1'b0, s6_singular, 1'b0};
    end
  end

  // ==========================================================================
  // Output handshake
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_taken <= 1'b0;
    end else if (handover) begin
      result_taken <= 1'b0;
    end else if (out_valid && out_ready) begin
      result_taken <= 1'b1;
    end
  end

  assign out_valid = result_valid & ~result_taken;

endmodule
