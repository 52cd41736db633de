// Iterative CORDIC in vectoring mode that gives the angle of a complex tap.
module phase_cordic (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [3:0]  stage,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  output logic [15:0] angle          // 2^-16 cycle
);

  logic signed [20:0] x;
  logic signed [20:0] y;
  logic [19:0]        z;               // 2^-20 cycle, wraps
  logic signed [16:0] start_x;
  logic signed [16:0] start_y;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic [19:0]        step_angle;
  logic [19:0]        rounded;

  // PRE-ROTATION INTO THE RIGHT HALF-PLANE
  always_comb begin
    if (tap_i[15]) begin
      start_x = -{tap_i[15], tap_i};
      start_y = -{tap_q[15], tap_q};
    end else begin
      start_x = {tap_i[15], tap_i};
      start_y = {tap_q[15], tap_q};
    end
  end

  // ANGLE TABLE
  always_comb begin
    case (stage)
      4'd0:    step_angle = 20'd131072;
      4'd1:    step_angle = 20'd77376;
      4'd2:    step_angle = 20'd40884;
      4'd3:    step_angle = 20'd20753;
      4'd4:    step_angle = 20'd10417;
      4'd5:    step_angle = 20'd5213;
      4'd6:    step_angle = 20'd2607;
      4'd7:    step_angle = 20'd1304;
      4'd8:    step_angle = 20'd652;
      4'd9:    step_angle = 20'd326;
      4'd10:   step_angle = 20'd163;
      4'd11:   step_angle = 20'd81;
      4'd12:   step_angle = 20'd41;
      4'd13:   step_angle = 20'd20;
      4'd14:   step_angle = 20'd10;
      default: step_angle = 20'd5;
    endcase
  end

  // ITERATION
  assign x_shifted = x >>> stage;
  assign y_shifted = y >>> stage;

  always_ff @(posedge clk) begin
    if (load) begin
      x <= {{1{start_x[16]}}, start_x, 3'd0};
      y <= {{1{start_y[16]}}, start_y, 3'd0};
      z <= tap_i[15] ? 20'h80000 : 20'h00000;
    end else if (iterate) begin
      if (y[20]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end
    end
  end

  // ROUNDING TO 16 BITS
  assign rounded = z + 20'd8;
  assign angle = rounded[19:4];

endmodule
