// Cosine and sine of a point on the 8192-point circle, two cycles after its angle.
module twiddle_rom (
  input  logic               clk,
  input  logic [12:0]        angle,    // units of 2*pi/8192
  output logic signed [16:0] cosine,
  output logic signed [16:0] sine
);

  // OCTANT FOLD
  // The table covers 0 to 1024. Angles above 1024 in a quarter circle read the
  // table at 2048 minus the angle with cosine and sine exchanged, and the upper
  // quarter and half are rotations by 90 and 180 degrees.
  logic [10:0] remainder;
  logic        mirrored;
  logic [10:0] index;
  logic [15:0] table_cos;
  logic [15:0] table_sin;

  assign remainder = angle[10:0];
  assign mirrored = remainder > 11'd1024;
  assign index = mirrored ? 11'd0 - remainder : remainder;

  twiddle_table u_table (
    .index         (index),
    .cos_magnitude (table_cos),
    .sin_magnitude (table_sin)
  );

  // TABLE STAGE
  logic [15:0] first_magnitude;
  logic [15:0] second_magnitude;
  logic        exchanged;
  logic        cos_negative;
  logic        sin_negative;

  always_ff @(posedge clk) begin
    first_magnitude <= table_cos;
    second_magnitude <= table_sin;
    exchanged <= mirrored ^ angle[11];
    cos_negative <= angle[11] ^ angle[12];
    sin_negative <= angle[12];
  end

  // SIGN STAGE
  logic signed [16:0] cos_value;
  logic signed [16:0] sin_value;

  assign cos_value = $signed({1'b0, exchanged ? second_magnitude : first_magnitude});
  assign sin_value = $signed({1'b0, exchanged ? first_magnitude : second_magnitude});

  always_ff @(posedge clk) begin
    cosine <= cos_negative ? -cos_value : cos_value;
    sine <= sin_negative ? -sin_value : sin_value;
  end

endmodule
