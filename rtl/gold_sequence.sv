// Gold sequence generator, four bits a step, started 1600 steps in.
module gold_sequence (
  input  logic        clk,
  input  logic        load,
  input  logic [30:0] init,
  input  logic        step,
  output logic [3:0]  bits
);

  localparam int OFFSET = 1600;

  // ADVANCE BY THE OFFSET
  // Row i holds the bits of x2(0..30) whose sum is x2(OFFSET + i). x1 always
  // starts from 1, so its state after the offset is a constant.
  function automatic logic [30:0][30:0] x2_masks();
    logic [30:0][30:0] window;
    logic [30:0]       next;
    for (int i = 0; i < 31; i++) begin
      window[i] = 31'(1) << i;
    end
    for (int n = 0; n < OFFSET; n++) begin
      next = window[3] ^ window[2] ^ window[1] ^ window[0];
      for (int i = 0; i < 30; i++) begin
        window[i] = window[i + 1];
      end
      window[30] = next;
    end
    return window;
  endfunction

  function automatic logic [30:0] x1_start();
    logic [30:0] window;
    logic        next;
    window = 31'd1;
    for (int n = 0; n < OFFSET; n++) begin
      next = window[3] ^ window[0];
      window = {next, window[30:1]};
    end
    return window;
  endfunction

  localparam logic [30:0][30:0] X2_MASKS = x2_masks();
  localparam logic [30:0]       X1_START = x1_start();

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x2_start;
  logic [3:0]  x1_next;
  logic [3:0]  x2_next;

  for (genvar i = 0; i < 31; i++) begin : advance
    assign x2_start[i] = ^(X2_MASKS[i] & init);
  end

  // FOUR STEPS
  for (genvar j = 0; j < 4; j++) begin : recurrence
    assign x1_next[j] = x1[j + 3] ^ x1[j];
    assign x2_next[j] = x2[j + 3] ^ x2[j + 2] ^ x2[j + 1] ^ x2[j];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (step) begin
      x1 <= {x1_next, x1[30:4]};
      x2 <= {x2_next, x2[30:4]};
    end
  end

  assign bits = x1[3:0] ^ x2[3:0];

endmodule
