// ----------------------------------------------------------------------------
// region_dispatch.sv    Region descriptor fetch for the grow lanes
// ----------------------------------------------------------------------------

module region_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        start,
  input  logic [4:0]  comp_count,

  output logic        dt_req,
  output logic [6:0]  dt_addr,
  input  logic        dt_gnt,
  input  logic        dt_rvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] dt_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic        offer_valid,
  output logic [5:0]  offer_slot,
  output logic [11:0] offer_seed,
  output logic [23:0] offer_window,
  output logic [23:0] offer_band,
  input  logic        offer_take,

  input  logic        context_request,
  input  logic [5:0]  context_request_slot,
  output logic        context_request_accept,
  output logic        context_valid,
  output logic [11:0] context_seed,
  output logic [23:0] context_window,
  output logic [23:0] context_band,
  input  logic        context_take,

  output logic        finished
);

  logic        fetch_busy;
  logic        fetch_refill;
  logic [5:0]  fetch_slot;
  logic [1:0]  issue_count;
  logic [1:0]  receive_count;
  logic [11:0] fetch_seed;
  logic [23:0] fetch_window;
  logic [2:0]  word_index;
  logic        fetch_done;

  logic [3:0]  next_component;
  logic [1:0]  next_kind;
  logic        regions_left;
  logic [4:0]  component_total;

  logic        start_refill;
  logic        start_offer;

  assign regions_left = {1'b0, next_component} < component_total;
  assign start_refill = ~fetch_busy & context_request & ~context_valid;
  assign start_offer  = ~fetch_busy & ~start_refill & regions_left & ~offer_valid;
  assign fetch_done   = fetch_busy & dt_rvalid & (receive_count == 2'd2);

  assign context_request_accept = start_refill;

  // ---------------------------------------------------------------------------
  // Descriptor words of a region
  // ---------------------------------------------------------------------------

  // Kind 0 (body) uses words 0, 1 and 5, pads use word 4 for the seed, their
  // own window word and word 6 for the band.
  always_comb begin
    case (issue_count)
      2'd0: begin
        word_index = (fetch_slot[1:0] == 2'd0) ? 3'd0 : 3'd4;
      end
      2'd1: begin
        word_index = 3'd1 + {1'b0, fetch_slot[1:0]};
      end
      default: begin
        word_index = (fetch_slot[1:0] == 2'd0) ? 3'd5 : 3'd6;
      end
    endcase
  end

  assign dt_req  = fetch_busy & (issue_count != 2'd3);
  assign dt_addr = {fetch_slot[5:2], word_index};

  // ---------------------------------------------------------------------------
  // Fetch sequencer
  // ---------------------------------------------------------------------------

  // The request, its slot and its word count drive the descriptor macro's
  // inputs, so rst_n reaches them only through the sampled reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fetch_busy  <= 1'b0;
      fetch_slot  <= 6'd0;
      issue_count <= 2'd0;
    end else if (start) begin
      fetch_busy  <= 1'b0;
      issue_count <= 2'd0;
    end else if (start_refill) begin
      fetch_busy  <= 1'b1;
      fetch_slot  <= context_request_slot;
      issue_count <= 2'd0;
    end else if (start_offer) begin
      fetch_busy  <= 1'b1;
      fetch_slot  <= {next_component, next_kind};
      issue_count <= 2'd0;
    end else begin
      if (dt_req && dt_gnt) begin
        issue_count <= issue_count + 2'd1;
      end
      if (fetch_done) begin
        fetch_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_refill    <= 1'b0;
      receive_count   <= 2'd0;
      fetch_seed      <= 12'd0;
      fetch_window    <= 24'd0;
      next_component  <= 4'd0;
      next_kind       <= 2'd0;
      component_total <= 5'd0;
    end else if (start) begin
      receive_count   <= 2'd0;
      next_component  <= 4'd0;
      next_kind       <= 2'd0;
      component_total <= comp_count;
    end else begin
      if (start_refill) begin
        fetch_refill  <= 1'b1;
        receive_count <= 2'd0;
      end else if (start_offer) begin
        fetch_refill  <= 1'b0;
        receive_count <= 2'd0;
        if (next_kind == 2'd2) begin
          next_kind      <= 2'd0;
          next_component <= next_component + 4'd1;
          if (next_component == 4'd15) begin
            component_total <= 5'd0;
          end
        end else begin
          next_kind <= next_kind + 2'd1;
        end
      end else begin
        if (fetch_busy && dt_rvalid) begin
          receive_count <= receive_count + 2'd1;
          case (receive_count)
            2'd0: begin
              case (fetch_slot[1:0])
                2'd0: begin
                  fetch_seed <= dt_rdata[19:8];
                end
                2'd1: begin
                  fetch_seed <= dt_rdata[11:0];
                end
                default: begin
                  fetch_seed <= dt_rdata[23:12];
                end
              endcase
            end
            2'd1: begin
              fetch_window <= dt_rdata[23:0];
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offer and refill context
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid    <= 1'b0;
      offer_slot     <= 6'd0;
      offer_seed     <= 12'd0;
      offer_window   <= 24'd0;
      offer_band     <= 24'd0;
      context_valid  <= 1'b0;
      context_seed   <= 12'd0;
      context_window <= 24'd0;
      context_band   <= 24'd0;
    end else if (start) begin
      offer_valid   <= 1'b0;
      context_valid <= 1'b0;
    end else begin
      if (offer_take) begin
        offer_valid <= 1'b0;
      end
      if (context_take) begin
        context_valid <= 1'b0;
      end
      if (fetch_done && !fetch_refill) begin
        offer_valid  <= 1'b1;
        offer_slot   <= fetch_slot;
        offer_seed   <= fetch_seed;
        offer_window <= fetch_window;
        offer_band   <= {dt_rdata[27:16], dt_rdata[11:0]};
      end
      if (fetch_done && fetch_refill) begin
        context_valid  <= 1'b1;
        context_seed   <= fetch_seed;
        context_window <= fetch_window;
        context_band   <= {dt_rdata[27:16], dt_rdata[11:0]};
      end
    end
  end

  assign finished = ~regions_left & ~offer_valid & ~(fetch_busy & ~fetch_refill);

endmodule
