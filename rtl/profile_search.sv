// Peak, mean and first-path climb over the tap powers of one profile.
module profile_search (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        clear,
  input  logic        measure,          // power of the next tap, first pass
  input  logic        climb,            // power of the next tap, second pass
  input  logic [31:0] power,
  input  logic [6:0]  tap,
  input  logic [2:0]  peak_shift,
  input  logic [3:0]  threshold_shift,
  output logic [31:0] peak_power,
  output logic        flat,             // peak below 2^peak_shift times the mean
  output logic [6:0]  path_tap,
  output logic [31:0] power_before,
  output logic [31:0] power_at,
  output logic [31:0] power_after
);

  // PEAK AND SUM
  logic [38:0] power_sum;

  always_ff @(posedge clk) begin
    if (clear) begin
      peak_power <= 32'd0;
      power_sum <= 39'd0;
    end else if (measure) begin
      if (power > peak_power) begin
        peak_power <= power;
      end
      power_sum <= power_sum + 39'(power);
    end
  end

  // PEAK RULE AND THRESHOLD
  logic [45:0] scaled_sum;
  logic [31:0] threshold;

  always_ff @(posedge clk) begin
    scaled_sum <= 46'(power_sum) << peak_shift;
    threshold <= peak_power >> threshold_shift;
    flat <= peak_power == 32'd0 || 46'({peak_power, 7'd0}) < scaled_sum;
  end

  // CLIMB
  // The climb starts at the first tap at or above the threshold and follows
  // rising powers. power_after stays 0 when it ends on tap 127.
  logic        seeking;
  logic        climbing;
  logic [31:0] power_previous;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      seeking <= 1'b0;
      climbing <= 1'b0;
    end else if (clear) begin
      seeking <= 1'b1;
      climbing <= 1'b0;
    end else if (climb && seeking && power >= threshold) begin
      seeking <= 1'b0;
      climbing <= 1'b1;
    end else if (climb && climbing && power <= power_at) begin
      climbing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      power_previous <= 32'd0;
      power_after <= 32'd0;
    end else if (climb) begin
      power_previous <= power;
      if ((seeking && power >= threshold) || (climbing && power > power_at)) begin
        path_tap <= tap;
        power_before <= power_previous;
        power_at <= power;
      end else if (climbing) begin
        power_after <= power;
      end
    end
  end

endmodule
