// Radix-2 butterfly lane with a two-stage twiddle multiply and block scaling.
module ifft_lane (
  input  logic               clk,
  input  logic [31:0]        point_p,   // {Q, I}
  input  logic [31:0]        point_q,
  input  logic signed [16:0] cosine,
  input  logic signed [16:0] sine,
  input  logic [1:0]         shift,
  output logic [31:0]        result_p,
  output logic [31:0]        result_q
);

  // PARTIAL PRODUCTS
  // Each product is split at bit 8 of the point component, so that this stage
  // holds a 17x9 multiply and the next one a four-operand add.
  logic signed [15:0] q_real;
  logic signed [15:0] q_imag;
  logic signed [24:0] cos_real_high;
  logic signed [25:0] cos_real_low;
  logic signed [24:0] sin_imag_high;
  logic signed [25:0] sin_imag_low;
  logic signed [24:0] cos_imag_high;
  logic signed [25:0] cos_imag_low;
  logic signed [24:0] sin_real_high;
  logic signed [25:0] sin_real_low;
  logic [31:0]        product_p;

  assign q_real = point_q[15:0];
  assign q_imag = point_q[31:16];

  always_ff @(posedge clk) begin
    cos_real_high <= cosine * $signed(q_real[15:8]);
    cos_real_low <= cosine * $signed({1'b0, q_real[7:0]});
    sin_imag_high <= sine * $signed(q_imag[15:8]);
    sin_imag_low <= sine * $signed({1'b0, q_imag[7:0]});
    cos_imag_high <= cosine * $signed(q_imag[15:8]);
    cos_imag_low <= cosine * $signed({1'b0, q_imag[7:0]});
    sin_real_high <= sine * $signed(q_real[15:8]);
    sin_real_low <= sine * $signed({1'b0, q_real[7:0]});
    product_p <= point_p;
  end

  // SUM AND ROUNDING
  localparam logic signed [35:0] HALF = 36'sd16384;

  logic signed [35:0] turned_real_sum;
  logic signed [35:0] turned_imag_sum;
  logic signed [17:0] turned_real;
  logic signed [17:0] turned_imag;
  logic [31:0]        sum_p;

  assign turned_real_sum = ((36'(cos_real_high) - 36'(sin_imag_high)) <<< 8)
                           + 36'(cos_real_low) - 36'(sin_imag_low) + HALF;
  assign turned_imag_sum = ((36'(cos_imag_high) + 36'(sin_real_high)) <<< 8)
                           + 36'(cos_imag_low) + 36'(sin_real_low) + HALF;

  always_ff @(posedge clk) begin
    turned_real <= turned_real_sum[32:15];
    turned_imag <= turned_imag_sum[32:15];
    sum_p <= product_p;
  end

  // BUTTERFLY
  logic signed [18:0] bias;
  logic signed [18:0] upper_real;
  logic signed [18:0] upper_imag;
  logic signed [18:0] lower_real;
  logic signed [18:0] lower_imag;
  logic signed [18:0] shifted_upper_real;
  logic signed [18:0] shifted_upper_imag;
  logic signed [18:0] shifted_lower_real;
  logic signed [18:0] shifted_lower_imag;

  always_comb begin
    case (shift)
      2'd1:    bias = 19'sd1;
      2'd2:    bias = 19'sd2;
      default: bias = 19'sd0;
    endcase
  end

  assign upper_real = 19'($signed(sum_p[15:0])) + 19'(turned_real) + bias;
  assign upper_imag = 19'($signed(sum_p[31:16])) + 19'(turned_imag) + bias;
  assign lower_real = 19'($signed(sum_p[15:0])) - 19'(turned_real) + bias;
  assign lower_imag = 19'($signed(sum_p[31:16])) - 19'(turned_imag) + bias;

  assign shifted_upper_real = upper_real >>> shift;
  assign shifted_upper_imag = upper_imag >>> shift;
  assign shifted_lower_real = lower_real >>> shift;
  assign shifted_lower_imag = lower_imag >>> shift;

  // The shift rule keeps every result inside 16 bits.
  assign result_p = {shifted_upper_imag[15:0], shifted_upper_real[15:0]};
  assign result_q = {shifted_lower_imag[15:0], shifted_lower_real[15:0]};

endmodule
