// Serial multiplier of a signed rate by an unsigned slot count, one bit a cycle.
module phase_multiplier (
  input  logic               clk,
  input  logic               load,
  input  logic               step,
  input  logic signed [31:0] multiplicand,
  input  logic [16:0]        multiplier,
  output logic signed [48:0] product       // valid 17 steps after load
);

  logic signed [31:0] factor;
  logic signed [32:0] upper;
  logic [16:0]        lower;
  logic signed [32:0] sum;

  assign sum = lower[0] ? upper + {factor[31], factor} : upper;

  always_ff @(posedge clk) begin
    if (load) begin
      factor <= multiplicand;
      upper <= '0;
      lower <= multiplier;
    end else if (step) begin
      upper <= sum >>> 1;
      lower <= {sum[0], lower[16:1]};
    end
  end

  assign product = {upper[31:0], lower};

endmodule
