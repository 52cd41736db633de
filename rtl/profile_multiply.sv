// Sum of two signed 17x16 products in three register stages.
module profile_multiply (
  input  logic               clk,
  input  logic signed [16:0] factor_a0,
  input  logic signed [15:0] factor_b0,
  input  logic signed [16:0] factor_a1,
  input  logic signed [15:0] factor_b1,
  input  logic               round,
  output logic signed [33:0] sum
);

  // OPERANDS
  logic signed [16:0] a0;
  logic signed [15:0] b0;
  logic signed [16:0] a1;
  logic signed [15:0] b1;
  logic               round_operand;

  always_ff @(posedge clk) begin
    a0 <= factor_a0;
    b0 <= factor_b0;
    a1 <= factor_a1;
    b1 <= factor_b1;
    round_operand <= round;
  end

  // PARTIAL PRODUCTS
  // Each product is split at bit 8 of its 16-bit factor, so that a stage holds
  // one 17x9 multiply and the next stage one four-operand add.
  logic signed [25:0] low0;
  logic signed [24:0] high0;
  logic signed [25:0] low1;
  logic signed [24:0] high1;
  logic               round_partial;

  always_ff @(posedge clk) begin
    low0 <= a0 * $signed({1'b0, b0[7:0]});
    high0 <= a0 * $signed(b0[15:8]);
    low1 <= a1 * $signed({1'b0, b1[7:0]});
    high1 <= a1 * $signed(b1[15:8]);
    round_partial <= round_operand;
  end

  // SUM
  logic signed [33:0] round_constant;

  assign round_constant = round_partial ? 34'sd16384 : 34'sd0;

  always_ff @(posedge clk) begin
    sum <= 34'(low0) + (34'(high0) <<< 8) + 34'(low1) + (34'(high1) <<< 8) + round_constant;
  end

endmodule
