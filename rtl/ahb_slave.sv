// ----------------------------------------------------------------------------
// ahb_slave.sv    AHB-Lite slave front end in the hclk domain
// ----------------------------------------------------------------------------

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // Bridge
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        ready_state;
  logic        transfer_start;
  logic        address_legal;
  logic        register_space;
  logic        descriptor_space;
  logic        early_write;
  logic [9:0]  early_addr;
  logic        early_legal;
  logic        early_pending;
  logic        phase_start;
  logic        phase_write;
  logic [9:0]  phase_addr;
  logic        phase_legal;
  logic        answered;
  logic        phase_open;

  // Address phase decode
  assign transfer_start   = ahb_sel & ahb_trans[1] & ahb_ready & ahb_readyout;
  assign register_space   = (ahb_addr[11:6] == 6'd0) & (ahb_addr[5:2] <= 4'd11);
  assign descriptor_space = (ahb_addr[11:10] == 2'b01);
  assign address_legal    = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00) & (register_space | descriptor_space);

  // Address phase seen before this domain leaves reset. The hresetn pin
  // rises two or three edges before the reset here ends, so the phase waits
  // in flops without reset and the state machine takes it at its first edge.
  // The hold needs ahb_ready low, as in the stalled data phase, and ahb_ready
  // is high during reset, which also clears a random start.
  always_ff @(posedge hclk) begin
    early_pending <= (transfer_start | (early_pending & ~ahb_ready)) & ~hresetn;
    if (transfer_start & ~hresetn) begin
      early_write <= ahb_write;
      early_addr  <= ahb_addr[11:2];
      early_legal <= address_legal;
    end
  end

  // An OKAY ends in the cycle in which the bridge returns it, so that a
  // transfer that the core completed just before rst_n fell still ends by
  // the fourth hclk edge after the assertion.
  assign answered     = (state == WAIT) & rsp_valid & ~rsp_error;
  assign ahb_readyout = (ready_state | answered) & ~early_pending;

  assign phase_start = transfer_start | early_pending;
  assign phase_write = early_pending ? early_write : ahb_write;
  assign phase_addr  = early_pending ? early_addr : ahb_addr[11:2];
  assign phase_legal = early_pending ? early_legal : address_legal;

  assign cmd_valid = (state == DATA);

  // Transfer state. An address phase is taken when idle, and also at the
  // edge that ends an OKAY, because ahb_readyout is 1 in that cycle.
  assign phase_open = (state == IDLE) | answered;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state       <= IDLE;
      ready_state <= 1'b1;
      ahb_resp    <= 1'b0;
      cmd_write   <= 1'b0;
      cmd_addr    <= '0;
    end else if (phase_open) begin
      if (phase_start) begin
        cmd_write   <= phase_write;
        cmd_addr    <= phase_addr;
        ready_state <= 1'b0;
        if (phase_legal) begin
          state    <= DATA;
          ahb_resp <= 1'b0;
        end else begin
          state    <= ERROR;
          ahb_resp <= 1'b1;
        end
      end else begin
        state       <= IDLE;
        ready_state <= 1'b1;
        ahb_resp    <= 1'b0;
      end
    end else begin
      case (state)
        DATA: begin
          state <= WAIT;
        end
        WAIT: begin
          if (rsp_valid) begin
            state    <= ERROR;
            ahb_resp <= 1'b1;
          end
        end
        default: begin
          state       <= IDLE;
          ready_state <= 1'b1;
        end
      endcase
    end
  end

  // The bridge holds the read data from the cycle of its OKAY on
  assign ahb_rdata = rsp_rdata;

endmodule
