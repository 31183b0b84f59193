// ----------------------------------------------------------------------------
// moment_unit.sv    Weighted moment sums of one lane
// ----------------------------------------------------------------------------

module moment_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           in_valid,
  input  logic [5:0]           in_slot,
  input  logic [3:0][6:0]      in_dx,
  input  logic [3:0][6:0]      in_dy,
  input  logic [3:0][15:0]     in_pixel,
  output logic [2:0]           fifo_count,

  input  logic                 drain,
  output logic                 flush_valid,
  output logic [5:0]           flush_slot,
  output logic [244:0]         flush_sums,
  output logic [12:0]          flush_count,
  input  logic                 flush_ack,
  output logic                 empty
);

  logic                        gated_clock;
  logic                        clock_enable;

  logic [3:0][5:0]             fifo_slot;
  logic [3:0][6:0]             fifo_dx;
  logic [3:0][6:0]             fifo_dy;
  logic [3:0][15:0]            fifo_pixel;
  logic [1:0]                  fifo_read;
  logic [1:0]                  fifo_write;
  logic [2:0]                  fifo_used;
  logic [3:0][1:0]             input_offset;
  logic [2:0]                  input_total;
  logic                        fifo_pop;

  logic                        advance;
  logic                        region_change;
  logic                        flush_pending;

  logic                        stage1_valid;
  logic [5:0]                  stage1_slot;
  logic signed [6:0]           stage1_dx;
  logic signed [6:0]           stage1_dy;
  logic [3:0]                  stage1_weight;
  logic [11:0]                 stage1_height;

  logic                        stage2_valid;
  logic [5:0]                  stage2_slot;
  logic signed [6:0]           stage2_dx;
  logic signed [6:0]           stage2_dy;
  logic [3:0]                  stage2_weight;
  logic [11:0]                 stage2_height;
  logic signed [10:0]          stage2_wx;
  logic signed [10:0]          stage2_wy;
  logic [15:0]                 stage2_wz;

  logic                        stage3_valid;
  logic [5:0]                  stage3_slot;
  logic [3:0]                  stage3_weight;
  logic signed [10:0]          stage3_wx;
  logic signed [10:0]          stage3_wy;
  logic [15:0]                 stage3_wz;
  logic signed [17:0]          stage3_wxx;
  logic signed [17:0]          stage3_wyy;
  logic signed [17:0]          stage3_wxy;
  logic signed [23:0]          stage3_wxz;
  logic signed [23:0]          stage3_wyz;

  logic                        sums_valid;
  logic [5:0]                  sums_slot;
  logic [15:0]                 sum_w;
  logic signed [22:0]          sum_x;
  logic signed [22:0]          sum_y;
  logic [27:0]                 sum_z;
  logic [27:0]                 sum_xx;
  logic [27:0]                 sum_yy;
  logic signed [28:0]          sum_xy;
  logic signed [34:0]          sum_xz;
  logic signed [34:0]          sum_yz;
  logic [12:0]                 sum_n;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign clock_enable = (in_valid != 4'd0) | (fifo_used != 3'd0) | stage1_valid | stage2_valid
                      | stage3_valid | flush_pending | (sums_valid & drain);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gated_clock)
  );

  // ---------------------------------------------------------------------------
  // Input FIFO
  // ---------------------------------------------------------------------------

  // Up to four pixels arrive in one cycle, packed at the write pointer. The
  // lane offers them only when the FIFO has room for all of them.
  always_comb begin
    input_total = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      input_offset[slot] = input_total[1:0];
      input_total        = input_total + {2'd0, in_valid[slot]};
    end
  end

  assign fifo_pop = advance & (fifo_used != 3'd0);

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      fifo_slot  <= '0;
      fifo_dx    <= '0;
      fifo_dy    <= '0;
      fifo_pixel <= '0;
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_used  <= 3'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (in_valid[slot]) begin
          fifo_slot[fifo_write + input_offset[slot]]  <= in_slot;
          fifo_dx[fifo_write + input_offset[slot]]    <= in_dx[slot];
          fifo_dy[fifo_write + input_offset[slot]]    <= in_dy[slot];
          fifo_pixel[fifo_write + input_offset[slot]] <= in_pixel[slot];
        end
      end
      fifo_write <= fifo_write + input_total[1:0];
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_used <= fifo_used + input_total - {2'd0, fifo_pop};
    end
  end

  assign fifo_count = fifo_used;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  assign region_change = stage3_valid & sums_valid & (stage3_slot != sums_slot);
  assign advance       = ~flush_pending & ~region_change;

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage1_slot   <= 6'd0;
      stage1_dx     <= 7'sd0;
      stage1_dy     <= 7'sd0;
      stage1_weight <= 4'd0;
      stage1_height <= 12'd0;
      stage2_valid  <= 1'b0;
      stage2_slot   <= 6'd0;
      stage2_dx     <= 7'sd0;
      stage2_dy     <= 7'sd0;
      stage2_weight <= 4'd0;
      stage2_height <= 12'd0;
      stage2_wx     <= 11'sd0;
      stage2_wy     <= 11'sd0;
      stage2_wz     <= 16'd0;
      stage3_valid  <= 1'b0;
      stage3_slot   <= 6'd0;
      stage3_weight <= 4'd0;
      stage3_wx     <= 11'sd0;
      stage3_wy     <= 11'sd0;
      stage3_wz     <= 16'd0;
      stage3_wxx    <= 18'sd0;
      stage3_wyy    <= 18'sd0;
      stage3_wxy    <= 18'sd0;
      stage3_wxz    <= 24'sd0;
      stage3_wyz    <= 24'sd0;
    end else if (advance) begin
      stage1_valid  <= fifo_used != 3'd0;
      stage1_slot   <= fifo_slot[fifo_read];
      stage1_dx     <= fifo_dx[fifo_read];
      stage1_dy     <= fifo_dy[fifo_read];
      stage1_weight <= fifo_pixel[fifo_read][15:12];
      stage1_height <= fifo_pixel[fifo_read][11:0];

      stage2_valid  <= stage1_valid;
      stage2_slot   <= stage1_slot;
      stage2_dx     <= stage1_dx;
      stage2_dy     <= stage1_dy;
      stage2_weight <= stage1_weight;
      stage2_height <= stage1_height;
      stage2_wx     <= 11'(signed'({1'b0, stage1_weight}) * stage1_dx);
      stage2_wy     <= 11'(signed'({1'b0, stage1_weight}) * stage1_dy);
      stage2_wz     <= stage1_weight * stage1_height;

      stage3_valid  <= stage2_valid;
      stage3_slot   <= stage2_slot;
      stage3_weight <= stage2_weight;
      stage3_wx     <= stage2_wx;
      stage3_wy     <= stage2_wy;
      stage3_wz     <= stage2_wz;
      stage3_wxx    <= 18'(stage2_wx * stage2_dx);
      stage3_wyy    <= 18'(stage2_wy * stage2_dy);
      stage3_wxy    <= 18'(stage2_wx * stage2_dy);
      stage3_wxz    <= 24'(stage2_wx * signed'({1'b0, stage2_height}));
      stage3_wyz    <= 24'(stage2_wy * signed'({1'b0, stage2_height}));
    end
  end

  // ---------------------------------------------------------------------------
  // Sums and flush
  // ---------------------------------------------------------------------------

  // A pixel of another region waits in stage 3 while the sums are flushed, and
  // starts the new sums once the flush is accepted.
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      sums_valid    <= 1'b0;
      sums_slot     <= 6'd0;
      sum_w         <= 16'd0;
      sum_x         <= 23'sd0;
      sum_y         <= 23'sd0;
      sum_z         <= 28'd0;
      sum_xx        <= 28'd0;
      sum_yy        <= 28'd0;
      sum_xy        <= 29'sd0;
      sum_xz        <= 35'sd0;
      sum_yz        <= 35'sd0;
      sum_n         <= 13'd0;
    end else if (flush_pending) begin
      if (flush_ack) begin
        flush_pending <= 1'b0;
        sums_valid    <= 1'b0;
      end
    end else if (region_change) begin
      flush_pending <= 1'b1;
    end else if (stage3_valid) begin
      sums_valid <= 1'b1;
      sums_slot  <= stage3_slot;
      if (sums_valid) begin
        sum_w  <= sum_w + {12'd0, stage3_weight};
        sum_x  <= sum_x + 23'(stage3_wx);
        sum_y  <= sum_y + 23'(stage3_wy);
        sum_z  <= sum_z + {12'd0, stage3_wz};
        sum_xx <= sum_xx + 28'(unsigned'(stage3_wxx));
        sum_yy <= sum_yy + 28'(unsigned'(stage3_wyy));
        sum_xy <= sum_xy + 29'(stage3_wxy);
        sum_xz <= sum_xz + 35'(stage3_wxz);
        sum_yz <= sum_yz + 35'(stage3_wyz);
        sum_n  <= sum_n + 13'd1;
      end else begin
        sum_w  <= {12'd0, stage3_weight};
        sum_x  <= 23'(stage3_wx);
        sum_y  <= 23'(stage3_wy);
        sum_z  <= {12'd0, stage3_wz};
        sum_xx <= 28'(unsigned'(stage3_wxx));
        sum_yy <= 28'(unsigned'(stage3_wyy));
        sum_xy <= 29'(stage3_wxy);
        sum_xz <= 35'(stage3_wxz);
        sum_yz <= 35'(stage3_wyz);
        sum_n  <= 13'd1;
      end
    end else if (drain && sums_valid && !stage1_valid && !stage2_valid && fifo_used == 3'd0) begin
      flush_pending <= 1'b1;
    end
  end

  assign flush_valid = flush_pending;
  assign flush_slot  = sums_slot;
  assign flush_count = sum_n;
  assign flush_sums  = {sum_yz, sum_xz, sum_xy, sum_yy, sum_xx, sum_z, sum_y, sum_x, sum_w};
  assign empty       = (fifo_used == 3'd0) & ~stage1_valid & ~stage2_valid & ~stage3_valid
                     & ~sums_valid & ~flush_pending;

endmodule
