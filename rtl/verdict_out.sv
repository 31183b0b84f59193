// ----------------------------------------------------------------------------
// verdict_out.sv    Verdict FIFO and registered stream master
// ----------------------------------------------------------------------------

module verdict_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        v_valid,
  input  logic [31:0] v_data,
  input  logic        v_last,
  output logic        v_ready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        last_accepted
);

  localparam int DEPTH = 4;

  logic [32:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        push;
  logic        pop;

  assign v_ready = count != 3'(DEPTH);
  assign push    = v_valid & v_ready;
  assign pop     = (count != 3'd0) & (~m_axis_tvalid | m_axis_tready);

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {v_last, v_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      if (pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= entry[read_pointer][31:0];
        m_axis_tlast  <= entry[read_pointer][32];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule
