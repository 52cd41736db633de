// Jump polynomials that move both Gold registers from step 1600 to the resource's first RE.
module gold_jump (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        start,
  input  logic [11:0] start_prb,
  input  logic [1:0]  comb,
  output logic        busy,
  output logic [30:0] x1_jump,      // z^N mod z^31 + z^3 + 1
  output logic [30:0] x2_jump       // z^N mod z^31 + z^3 + z^2 + z + 1
);

  // LOW TERMS OF THE POLYNOMIALS
  localparam logic [30:0] X1_TAPS = 31'h9;
  localparam logic [30:0] X2_TAPS = 31'hf;

  function automatic logic [30:0] times_z(logic [30:0] value, logic [30:0] taps);
    return {value[29:0], 1'b0} ^ (value[30] ? taps : 31'd0);
  endfunction

  // SQUARING MAPS
  // Row i holds the bits of a whose sum is bit i of a^2 mod p.
  function automatic logic [30:0][30:0] square_masks(logic [30:0] taps);
    logic [30:0][30:0] rows;
    logic [30:0]       power;
    rows = '0;
    power = 31'd1;
    for (int n = 0; n < 61; n++) begin
      if (n % 2 == 0) begin
        for (int i = 0; i < 31; i++) begin
          rows[i][n / 2] = power[i];
        end
      end
      power = times_z(power, taps);
    end
    return rows;
  endfunction

  localparam logic [30:0][30:0] X1_SQUARE = square_masks(X1_TAPS);
  localparam logic [30:0][30:0] X2_SQUARE = square_masks(X2_TAPS);

  // STEP COUNT
  // Two sequence bits per RE and 12 / K REs per PRB give N = (24 / K) * start_prb.
  logic [15:0] steps;

  always_comb begin
    case (comb)
      2'd0: steps = {1'b0, start_prb, 3'b0} + {2'b0, start_prb, 2'b0};
      2'd1: steps = {2'b0, start_prb, 2'b0} + {3'b0, start_prb, 1'b0};
      2'd2: steps = {2'b0, start_prb, 2'b0};
      default: steps = {3'b0, start_prb, 1'b0};
    endcase
  end

  // SQUARE AND MULTIPLY
  // The bits of N are taken from the top. A marker bit shifts up behind them
  // and ends the jump when it reaches the top, 16 cycles after the start.
  logic [16:0] remaining;
  logic [30:0] x1_square;
  logic [30:0] x2_square;

  for (genvar i = 0; i < 31; i++) begin : square
    assign x1_square[i] = ^(X1_SQUARE[i] & x1_jump);
    assign x2_square[i] = ^(X2_SQUARE[i] & x2_jump);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= {steps, 1'b1};
    end else if (busy) begin
      remaining <= {remaining[15:0], 1'b0};
    end
  end

  assign busy = |remaining[15:0];

  always_ff @(posedge clk) begin
    if (start) begin
      x1_jump <= 31'd1;
      x2_jump <= 31'd1;
    end else if (busy) begin
      x1_jump <= remaining[16] ? times_z(x1_square, X1_TAPS) : x1_square;
      x2_jump <= remaining[16] ? times_z(x2_square, X2_TAPS) : x2_square;
    end
  end

endmodule
