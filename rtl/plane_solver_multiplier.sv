// ----------------------------------------------------------------------------
// plane_solver_multiplier.sv    Two-stage signed multiplier for the solver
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

  localparam int LOW_A  = WIDTH_A / 2;
  localparam int LOW_B  = WIDTH_B / 2;
  localparam int HIGH_A = WIDTH_A - LOW_A;
  localparam int HIGH_B = WIDTH_B - LOW_B;
  localparam int WIDTH  = WIDTH_A + WIDTH_B;

  // operand halves, low halves unsigned
  logic signed [HIGH_A-1:0] a_high;
  logic signed [LOW_A:0]    a_low;
  logic signed [HIGH_B-1:0] b_high;
  logic signed [LOW_B:0]    b_low;

  assign a_high = a[WIDTH_A-1:LOW_A];
  assign a_low  = {1'b0, a[LOW_A-1:0]};
  assign b_high = b[WIDTH_B-1:LOW_B];
  assign b_low  = {1'b0, b[LOW_B-1:0]};

  // stage 1: four partial products
  logic signed [HIGH_A+HIGH_B-1:0] high_high;
  logic signed [HIGH_A+LOW_B:0]    high_low;
  logic signed [LOW_A+HIGH_B:0]    low_high;
  logic        [LOW_A+LOW_B-1:0]   low_low;

  always_ff @(posedge clk) begin
    high_high <= a_high * b_high;
    high_low  <= a_high * b_low;
    low_high  <= a_low * b_high;
    low_low   <= a[LOW_A-1:0] * b[LOW_B-1:0];
  end

  // stage 2: aligned sum
  logic signed [WIDTH-1:0] term_high_high;
  logic signed [WIDTH-1:0] term_high_low;
  logic signed [WIDTH-1:0] term_low_high;
  logic signed [WIDTH-1:0] term_low_low;

  assign term_high_high = WIDTH'(high_high) <<< (LOW_A + LOW_B);
  assign term_high_low  = WIDTH'(high_low) <<< LOW_A;
  assign term_low_high  = WIDTH'(low_high) <<< LOW_B;
  assign term_low_low   = WIDTH'(low_low);

  always_ff @(posedge clk) begin
    product <= term_high_high + term_high_low + term_low_high + term_low_low;
  end

endmodule
