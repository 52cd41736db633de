// Sub-tap fraction trunc(128 * numerator / denominator) by restoring division.
module profile_divider (
  input  logic               clk,
  input  logic               core_rst,
  input  logic               start,
  input  logic signed [32:0] numerator,    // c - a
  input  logic        [33:0] denominator,  // 2b - a - c, not 0, at least |c - a|
  output logic               busy,
  output logic signed [8:0]  fraction
);

  logic [32:0] magnitude;
  logic [34:0] remainder;
  logic [33:0] divisor;
  logic [7:0]  quotient;
  logic        negative;
  logic [3:0]  count;

  // ONE QUOTIENT BIT A CYCLE
  // The first bit is the integer bit, which is set only for |c - a| = den.
  logic [34:0] trial;
  logic        fits;

  assign magnitude = numerator[32] ? 33'(-numerator) : 33'(numerator);
  assign trial = (count == 4'd8) ? remainder : remainder << 1;
  assign fits = trial >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count <= 4'd0;
    end else if (start) begin
      count <= 4'd8;
    end else if (busy) begin
      count <= count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 35'(magnitude);
      divisor <= denominator;
      negative <= numerator[32];
      quotient <= 8'd0;
    end else if (busy) begin
      remainder <= fits ? trial - {1'b0, divisor} : trial;
      quotient <= {quotient[6:0], fits};
    end
  end

  assign busy = count != 4'd0;
  assign fraction = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});

endmodule
