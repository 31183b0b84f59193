// ----------------------------------------------------------------------------
// tile_sequencer.sv    Tile start, phases and performance capture
// ----------------------------------------------------------------------------

module tile_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Start conditions
  input  logic        enable,
  input  logic        init_done,
  input  logic [1:0]  buffer_full,
  input  logic [1:0]  page_pending,
  input  logic [4:0]  page0_count,
  input  logic [4:0]  page1_count,

  // Tile
  output logic        tile_start,
  output logic        active_page,
  output logic        active_buffer,
  output logic [4:0]  comp_count,
  output logic        half,
  output logic        tile_busy,
  output logic        refine_phase,
  output logic        buffer_release,
  output logic        page_release,

  // Grow
  output logic        grow_start,
  input  logic        grow_done,
  output logic        clear_start,
  output logic        clear_half,
  input  logic        clear_busy,
  input  logic [12:0] stat_pixels,
  input  logic [15:0] stat_spills,

  // Refine and verdicts
  output logic        refine_start,
  input  logic        refine_done,
  input  logic        tile_free,
  input  logic        last_accepted,

  // Counters
  output logic [23:0] tiles,
  output logic [23:0] tile_cycles,
  output logic [23:0] grow_cycles,
  output logic [12:0] pixels,
  output logic [15:0] spills
);

  typedef enum logic [1:0] {
    IDLE,
    GROW,
    REFINE,
    DRAIN
  } state_t;

  state_t      state;
  logic        next_page;
  logic        next_buffer;
  logic        start_ready;
  logic        tile_end;
  logic        last_seen;
  logic [23:0] tile_counter;
  logic [23:0] grow_counter;
  logic [23:0] grow_cycles_tile;
  logic [12:0] pixels_tile;
  logic [15:0] spills_tile;

  // Start conditions
  assign start_ready = enable & init_done & ~clear_busy & buffer_full[next_buffer] & page_pending[next_page];

  // Verdicts of a tile are all accepted only after refine has handed the last one over
  assign tile_end = (state == DRAIN) & (last_accepted | last_seen);

  assign tile_busy = state != IDLE;

  // Phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      next_page      <= 1'b0;
      next_buffer    <= 1'b0;
      active_page    <= 1'b0;
      active_buffer  <= 1'b0;
      comp_count     <= '0;
      half           <= 1'b0;
      refine_phase   <= 1'b0;
      tile_start     <= 1'b0;
      grow_start     <= 1'b0;
      refine_start   <= 1'b0;
      clear_start    <= 1'b0;
      clear_half     <= 1'b0;
      page_release   <= 1'b0;
      buffer_release <= 1'b0;
      last_seen      <= 1'b0;
    end else begin
      tile_start     <= 1'b0;
      grow_start     <= 1'b0;
      refine_start   <= 1'b0;
      clear_start    <= 1'b0;
      page_release   <= 1'b0;
      buffer_release <= tile_free;
      case (state)
        IDLE: begin
          if (start_ready) begin
            state         <= GROW;
            tile_start    <= 1'b1;
            grow_start    <= 1'b1;
            refine_phase  <= 1'b0;
            active_page   <= next_page;
            active_buffer <= next_buffer;
            comp_count    <= next_page ? page1_count : page0_count;
            next_page     <= ~next_page;
            next_buffer   <= ~next_buffer;
            last_seen     <= 1'b0;
          end
        end
        GROW: begin
          if (grow_done) begin
            state        <= REFINE;
            refine_phase <= 1'b1;
            refine_start <= 1'b1;
            clear_start  <= 1'b1;
            clear_half   <= ~half;
          end
        end
        REFINE: begin
          if (last_accepted) begin
            last_seen <= 1'b1;
          end
          if (refine_done) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (tile_end) begin
            state        <= IDLE;
            page_release <= 1'b1;
            half         <= ~half;
          end
        end
      endcase
    end
  end

  // Cycle counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_counter <= '0;
      grow_counter <= '0;
    end else begin
      if (tile_start) begin
        tile_counter <= 24'd1;
      end else if (tile_busy) begin
        tile_counter <= tile_counter + 24'd1;
      end
      if (tile_start) begin
        grow_counter <= 24'd1;
      end else if (state == GROW) begin
        grow_counter <= grow_counter + 24'd1;
      end
    end
  end

  // Figures of the tile, published when its last verdict is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grow_cycles_tile <= '0;
      pixels_tile      <= '0;
      spills_tile      <= '0;
      tiles            <= '0;
      tile_cycles      <= '0;
      grow_cycles      <= '0;
      pixels           <= '0;
      spills           <= '0;
    end else begin
      if ((state == GROW) & grow_done) begin
        grow_cycles_tile <= grow_counter;
        pixels_tile      <= stat_pixels;
        spills_tile      <= stat_spills;
      end
      if (tile_end) begin
        tiles       <= tiles + 24'd1;
        tile_cycles <= tile_counter;
        grow_cycles <= grow_cycles_tile;
        pixels      <= pixels_tile;
        spills      <= spills_tile;
      end
    end
  end

endmodule
