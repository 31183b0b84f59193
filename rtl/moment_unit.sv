// ----------------------------------------------------------------------------
// moment_unit.sv    Weighted moment sums of one lane
// ----------------------------------------------------------------------------

module moment_unit #(
  parameter int CONTEXTS     = 3,
  parameter int CONTEXT_BITS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [3:0]               in_valid,
  input  logic [CONTEXT_BITS-1:0]  in_context,
  input  logic [3:0][6:0]          in_dx,
  input  logic [3:0][6:0]          in_dy,
  input  logic [3:0][15:0]         in_pixel,
  output logic [3:0]               fifo_count,
  input  logic [CONTEXTS-1:0][5:0] context_slots,
  input  logic [CONTEXTS-1:0]      context_busy,
  output logic [CONTEXTS-1:0]      context_queued,

  input  logic                     drain,
  output logic                     flush_valid,
  output logic [5:0]               flush_slot,
  output logic [244:0]             flush_sums,
  output logic [12:0]              flush_count,
  input  logic                     flush_ack,
  output logic                     empty
);

  localparam int FIFO_ENTRIES = 8;

  logic                           gated_clock;
  logic                           clock_enable;

  logic [FIFO_ENTRIES-1:0][CONTEXT_BITS-1:0] fifo_context;
  logic [FIFO_ENTRIES-1:0][6:0]              fifo_dx;
  logic [FIFO_ENTRIES-1:0][6:0]              fifo_dy;
  logic [FIFO_ENTRIES-1:0][15:0]             fifo_pixel;
  logic [2:0]                     fifo_read;
  logic [2:0]                     fifo_write;
  logic [3:0]                     fifo_used;
  logic [3:0][2:0]                input_offset;
  logic [2:0]                     input_total;
  logic                           fifo_pop;

  logic                           advance;
  logic                           region_change;
  logic                           flush_pending;
  logic [CONTEXT_BITS-1:0]        flush_context;
  logic [CONTEXTS-1:0]            context_done;
  logic                           done_found;
  logic [CONTEXT_BITS-1:0]        done_context;
  logic                           flush_start;

  logic                           stage1_valid;
  logic [CONTEXT_BITS-1:0]        stage1_context;
  logic signed [6:0]              stage1_dx;
  logic signed [6:0]              stage1_dy;
  logic [3:0]                     stage1_weight;
  logic [11:0]                    stage1_height;

  logic                           stage2_valid;
  logic [CONTEXT_BITS-1:0]        stage2_context;
  logic signed [6:0]              stage2_dx;
  logic signed [6:0]              stage2_dy;
  logic [3:0]                     stage2_weight;
  logic [11:0]                    stage2_height;
  logic signed [10:0]             stage2_wx;
  logic signed [10:0]             stage2_wy;
  logic [15:0]                    stage2_wz;

  logic                           stage3_valid;
  logic [CONTEXT_BITS-1:0]        stage3_context;
  logic [5:0]                     stage3_slot;
  logic [3:0]                     stage3_weight;
  logic signed [10:0]             stage3_wx;
  logic signed [10:0]             stage3_wy;
  logic [15:0]                    stage3_wz;
  logic signed [17:0]             stage3_wxx;
  logic signed [17:0]             stage3_wyy;
  logic signed [17:0]             stage3_wxy;
  logic signed [23:0]             stage3_wxz;
  logic signed [23:0]             stage3_wyz;

  // One set of sums for each region context
  logic [CONTEXTS-1:0]            sums_valid;
  logic [CONTEXTS-1:0][5:0]       sums_slot;
  logic [CONTEXTS-1:0][15:0]      sum_w;
  logic [CONTEXTS-1:0][22:0]      sum_x;
  logic [CONTEXTS-1:0][22:0]      sum_y;
  logic [CONTEXTS-1:0][27:0]      sum_z;
  logic [CONTEXTS-1:0][27:0]      sum_xx;
  logic [CONTEXTS-1:0][27:0]      sum_yy;
  logic [CONTEXTS-1:0][28:0]      sum_xy;
  logic [CONTEXTS-1:0][34:0]      sum_xz;
  logic [CONTEXTS-1:0][34:0]      sum_yz;
  logic [CONTEXTS-1:0][12:0]      sum_n;

  // Sums of the stage-3 context, zero when that context holds none
  logic                           base_valid;
  logic [15:0]                    base_w;
  logic [22:0]                    base_x;
  logic [22:0]                    base_y;
  logic [27:0]                    base_z;
  logic [27:0]                    base_xx;
  logic [27:0]                    base_yy;
  logic [28:0]                    base_xy;
  logic [34:0]                    base_xz;
  logic [34:0]                    base_yz;
  logic [12:0]                    base_n;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign clock_enable = (in_valid != 4'd0) | (fifo_used != 4'd0) | stage1_valid | stage2_valid
                      | stage3_valid | flush_pending | done_found;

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
  // lane offers them only when the FIFO has room for all of them. Eight
  // entries cover the stall of a flush that waits for the record port.
  always_comb begin
    input_total = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      input_offset[slot] = input_total;
      input_total        = input_total + {2'd0, in_valid[slot]};
    end
  end

  assign fifo_pop = advance & (fifo_used != 4'd0);

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      fifo_context <= '0;
      fifo_dx      <= '0;
      fifo_dy      <= '0;
      fifo_pixel   <= '0;
      fifo_read    <= 3'd0;
      fifo_write   <= 3'd0;
      fifo_used    <= 4'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (in_valid[slot]) begin
          fifo_context[fifo_write + input_offset[slot]] <= in_context;
          fifo_dx[fifo_write + input_offset[slot]]      <= in_dx[slot];
          fifo_dy[fifo_write + input_offset[slot]]      <= in_dy[slot];
          fifo_pixel[fifo_write + input_offset[slot]]   <= in_pixel[slot];
        end
      end
      fifo_write <= fifo_write + input_total;
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_used <= fifo_used + {1'b0, input_total} - {3'd0, fifo_pop};
    end
  end

  assign fifo_count = fifo_used;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // A context takes no new region while any of its pixels is queued here, so
  // a queued pixel belongs to the region that its context holds.
  assign stage3_slot   = context_slots[stage3_context];
  assign region_change = stage3_valid & sums_valid[stage3_context] & (stage3_slot != sums_slot[stage3_context]);
  assign flush_start   = ~flush_pending & ~region_change & ~stage3_valid & done_found;
  assign advance       = ~flush_pending & ~region_change & ~flush_start;

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_context <= '0;
      stage1_dx      <= 7'sd0;
      stage1_dy      <= 7'sd0;
      stage1_weight  <= 4'd0;
      stage1_height  <= 12'd0;
      stage2_valid   <= 1'b0;
      stage2_context <= '0;
      stage2_dx      <= 7'sd0;
      stage2_dy      <= 7'sd0;
      stage2_weight  <= 4'd0;
      stage2_height  <= 12'd0;
      stage2_wx      <= 11'sd0;
      stage2_wy      <= 11'sd0;
      stage2_wz      <= 16'd0;
      stage3_valid   <= 1'b0;
      stage3_context <= '0;
      stage3_weight  <= 4'd0;
      stage3_wx      <= 11'sd0;
      stage3_wy      <= 11'sd0;
      stage3_wz      <= 16'd0;
      stage3_wxx     <= 18'sd0;
      stage3_wyy     <= 18'sd0;
      stage3_wxy     <= 18'sd0;
      stage3_wxz     <= 24'sd0;
      stage3_wyz     <= 24'sd0;
    end else if (advance) begin
      stage1_valid   <= fifo_used != 4'd0;
      stage1_context <= fifo_context[fifo_read];
      stage1_dx      <= fifo_dx[fifo_read];
      stage1_dy      <= fifo_dy[fifo_read];
      stage1_weight  <= fifo_pixel[fifo_read][15:12];
      stage1_height  <= fifo_pixel[fifo_read][11:0];

      stage2_valid   <= stage1_valid;
      stage2_context <= stage1_context;
      stage2_dx      <= stage1_dx;
      stage2_dy      <= stage1_dy;
      stage2_weight  <= stage1_weight;
      stage2_height  <= stage1_height;
      stage2_wx      <= 11'(signed'({1'b0, stage1_weight}) * stage1_dx);
      stage2_wy      <= 11'(signed'({1'b0, stage1_weight}) * stage1_dy);
      stage2_wz      <= stage1_weight * stage1_height;

      stage3_valid   <= stage2_valid;
      stage3_context <= stage2_context;
      stage3_weight  <= stage2_weight;
      stage3_wx      <= stage2_wx;
      stage3_wy      <= stage2_wy;
      stage3_wz      <= stage2_wz;
      stage3_wxx     <= 18'(stage2_wx * stage2_dx);
      stage3_wyy     <= 18'(stage2_wy * stage2_dy);
      stage3_wxy     <= 18'(stage2_wx * stage2_dy);
      stage3_wxz     <= 24'(stage2_wx * signed'({1'b0, stage2_height}));
      stage3_wyz     <= 24'(stage2_wy * signed'({1'b0, stage2_height}));
    end
  end

  // ---------------------------------------------------------------------------
  // Sums and flush
  // ---------------------------------------------------------------------------

  // A context's sums are complete when the lane holds no work of it and no
  // pixel of it waits in the FIFO or the product stages. They are flushed
  // then while another context is busy, so that the next region of the
  // context does not hold up the others' pixels in stage 3, and otherwise
  // when the next region's first pixel reaches stage 3 or at the drain.
  always_comb begin
    context_queued = '0;
    for (int entry = 0; entry < FIFO_ENTRIES; entry++) begin
      if (4'(3'(entry - int'(fifo_read))) < fifo_used) begin
        context_queued[fifo_context[entry]] = 1'b1;
      end
    end
    if (stage1_valid) begin
      context_queued[stage1_context] = 1'b1;
    end
    if (stage2_valid) begin
      context_queued[stage2_context] = 1'b1;
    end
    if (stage3_valid) begin
      context_queued[stage3_context] = 1'b1;
    end
    context_done = sums_valid & ~context_busy & ~context_queued & {CONTEXTS{drain || context_busy != '0}};
    done_found   = 1'b0;
    done_context = '0;
    for (int context_index = CONTEXTS - 1; context_index >= 0; context_index--) begin
      if (context_done[context_index]) begin
        done_found   = 1'b1;
        done_context = CONTEXT_BITS'(context_index);
      end
    end
  end

  always_comb begin
    base_valid = sums_valid[stage3_context];
    base_w     = base_valid ? sum_w[stage3_context] : 16'd0;
    base_x     = base_valid ? sum_x[stage3_context] : 23'd0;
    base_y     = base_valid ? sum_y[stage3_context] : 23'd0;
    base_z     = base_valid ? sum_z[stage3_context] : 28'd0;
    base_xx    = base_valid ? sum_xx[stage3_context] : 28'd0;
    base_yy    = base_valid ? sum_yy[stage3_context] : 28'd0;
    base_xy    = base_valid ? sum_xy[stage3_context] : 29'd0;
    base_xz    = base_valid ? sum_xz[stage3_context] : 35'd0;
    base_yz    = base_valid ? sum_yz[stage3_context] : 35'd0;
    base_n     = base_valid ? sum_n[stage3_context] : 13'd0;
  end

  // A pixel of another region waits in stage 3 while its context's sums are
  // flushed, and starts the new sums once the flush is accepted. Complete
  // sums are flushed only while stage 3 is empty, and the stages hold still
  // from the cycle in which a flush starts.
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_context <= '0;
      sums_valid    <= '0;
      sums_slot     <= '0;
      sum_w         <= '0;
      sum_x         <= '0;
      sum_y         <= '0;
      sum_z         <= '0;
      sum_xx        <= '0;
      sum_yy        <= '0;
      sum_xy        <= '0;
      sum_xz        <= '0;
      sum_yz        <= '0;
      sum_n         <= '0;
    end else if (flush_pending) begin
      if (flush_ack) begin
        flush_pending             <= 1'b0;
        sums_valid[flush_context] <= 1'b0;
      end
    end else if (region_change) begin
      flush_pending <= 1'b1;
      flush_context <= stage3_context;
    end else if (stage3_valid) begin
      sums_valid[stage3_context] <= 1'b1;
      sums_slot[stage3_context]  <= stage3_slot;
      sum_w[stage3_context]      <= base_w + {12'd0, stage3_weight};
      sum_x[stage3_context]      <= base_x + 23'(stage3_wx);
      sum_y[stage3_context]      <= base_y + 23'(stage3_wy);
      sum_z[stage3_context]      <= base_z + {12'd0, stage3_wz};
      sum_xx[stage3_context]     <= base_xx + 28'(unsigned'(stage3_wxx));
      sum_yy[stage3_context]     <= base_yy + 28'(unsigned'(stage3_wyy));
      sum_xy[stage3_context]     <= base_xy + 29'(stage3_wxy);
      sum_xz[stage3_context]     <= base_xz + 35'(stage3_wxz);
      sum_yz[stage3_context]     <= base_yz + 35'(stage3_wyz);
      sum_n[stage3_context]      <= base_n + 13'd1;
    end else if (flush_start) begin
      flush_pending <= 1'b1;
      flush_context <= done_context;
    end
  end

  assign flush_valid = flush_pending;
  assign flush_slot  = sums_slot[flush_context];
  assign flush_count = sum_n[flush_context];
  assign flush_sums  = {sum_yz[flush_context], sum_xz[flush_context], sum_xy[flush_context], sum_yy[flush_context],
                        sum_xx[flush_context], sum_z[flush_context], sum_y[flush_context], sum_x[flush_context],
                        sum_w[flush_context]};
  assign empty       = (fifo_used == 4'd0) & ~stage1_valid & ~stage2_valid & ~stage3_valid
                     & (sums_valid == '0) & ~flush_pending;

endmodule
