// ----------------------------------------------------------------------------
// plane_solver_multiplier.sv    Two-stage signed Booth multiplier for the solver
// ----------------------------------------------------------------------------

module plane_solver_multiplier #(
  parameter int WIDTH_A = 24,
  parameter int WIDTH_B = 24
) (
  input  logic                               clk,
  input  logic signed [WIDTH_A-1:0]          a,
  input  logic signed [WIDTH_B-1:0]          b,
  output logic signed [WIDTH_A+WIDTH_B-1:0]  product
);

  localparam int WIDTH  = WIDTH_A + WIDTH_B;
  localparam int DIGITS = (WIDTH_B + 1) / 2;
  localparam int ROWS   = DIGITS + 1;
  localparam int LEVELS = 8;

  function automatic integer rows_at(input integer level);
    integer count;
    integer l;
    count = ROWS;
    for (l = 0; l < level; l = l + 1) begin
      count = (count / 3) * 2 + count % 3;
    end
    rows_at = count;
  endfunction

  // Stage 1: radix-4 Booth rows on b, reduced by 3:2 compressors to
  // sum and carry. Rows are kept at full width, the unused bits are constant.
  logic [WIDTH_B:0]   b_padded;
  logic [WIDTH-1:0]   a_wide;
  logic [WIDTH-1:0]   tree [(LEVELS+1)*ROWS];

  assign b_padded = {b, 1'b0};
  assign a_wide   = WIDTH'(a);

  logic [2:0]       digit;
  logic [WIDTH-1:0] magnitude;
  logic [WIDTH-1:0] negatives;

  always_comb begin
    negatives = '0;
    for (int j = 0; j < DIGITS; j++) begin
      digit = (2 * j + 2 <= WIDTH_B) ? b_padded[2*j +: 3] : {b_padded[WIDTH_B], b_padded[2*j +: 2]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_wide;
        3'b011, 3'b100:                 magnitude = a_wide << 1;
        default:                        magnitude = '0;
      endcase
      if (digit[2] && digit != 3'b111) begin
        tree[(0)*ROWS+j] = ~magnitude << (2 * j);
        negatives[2*j] = 1'b1;
      end else begin
        tree[(0)*ROWS+j] = magnitude << (2 * j);
      end
    end
    tree[(0)*ROWS+DIGITS] = negatives;
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < rows_at(l) / 3; g++) begin
        tree[(l+1)*ROWS+2*g]   = tree[(l)*ROWS+3*g] ^ tree[(l)*ROWS+3*g+1] ^ tree[(l)*ROWS+3*g+2];
        tree[(l+1)*ROWS+2*g+1] = ((tree[(l)*ROWS+3*g] & tree[(l)*ROWS+3*g+1]) | (tree[(l)*ROWS+3*g] & tree[(l)*ROWS+3*g+2])
                          | (tree[(l)*ROWS+3*g+1] & tree[(l)*ROWS+3*g+2])) << 1;
      end
      for (int k = 0; k < rows_at(l) % 3; k++) begin
        tree[(l+1)*ROWS+2*(rows_at(l)/3)+k] = tree[(l)*ROWS+3*(rows_at(l)/3)+k];
      end
      for (int k = rows_at(l+1); k < ROWS; k++) begin
        tree[(l+1)*ROWS+k] = '0;
      end
    end
  end

  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;

  always_ff @(posedge clk) begin
    save_sum   <= tree[(LEVELS)*ROWS+0];
    save_carry <= tree[(LEVELS)*ROWS+1];
  end

  // Stage 2: final add, carry-select in three blocks because a ripple adder
  // over the whole product does not fit one cycle
  localparam int LOW_END = WIDTH / 3;
  localparam int MID_END = 2 * WIDTH / 3;

  logic [LOW_END:0]               low;
  logic [MID_END-LOW_END:0]       middle_zero;
  logic [MID_END-LOW_END:0]       middle_one;
  logic [WIDTH-MID_END-1:0]       high_zero;
  logic [WIDTH-MID_END-1:0]       high_one;
  logic                           middle_carry;

  assign low          = {1'b0, save_sum[LOW_END-1:0]} + {1'b0, save_carry[LOW_END-1:0]};
  assign middle_zero  = {1'b0, save_sum[MID_END-1:LOW_END]} + {1'b0, save_carry[MID_END-1:LOW_END]};
  assign middle_one   = {1'b0, save_sum[MID_END-1:LOW_END]} + {1'b0, save_carry[MID_END-1:LOW_END]} + 1'b1;
  assign high_zero    = save_sum[WIDTH-1:MID_END] + save_carry[WIDTH-1:MID_END];
  assign high_one     = save_sum[WIDTH-1:MID_END] + save_carry[WIDTH-1:MID_END] + 1'b1;
  assign middle_carry = low[LOW_END] ? middle_one[MID_END-LOW_END] : middle_zero[MID_END-LOW_END];

  always_ff @(posedge clk) begin
    product <= {middle_carry ? high_one : high_zero,
                low[LOW_END] ? middle_one[MID_END-LOW_END-1:0] : middle_zero[MID_END-LOW_END-1:0],
                low[LOW_END-1:0]};
  end
endmodule
