// Gold sequence generator, four bits a step, started 1600 steps and a jump in.
module gold_sequence (
  input  logic        clk,
  input  logic [30:0] init,
  output logic [60:0] init_window,   // x2(1600..1660) for this c_init
  input  logic        enable,
  input  logic        load,          // start from the window, else step
  input  logic [60:0] window,        // init_window, one stage later
  input  logic [30:0] x1_jump,
  input  logic [30:0] x2_jump,
  output logic [3:0]  bits
);

  localparam int OFFSET = 1600;
  localparam int WINDOW = 61;

  // ADVANCE BY THE OFFSET
  // Row j holds the bits of x2(0..30) whose sum is x2(OFFSET + j). x1 always
  // starts from 1, so its window after the offset is a constant.
  function automatic logic [WINDOW-1:0][30:0] x2_masks();
    logic [WINDOW-1:0][30:0] rows;
    logic [30:0]             next;
    rows = '0;
    for (int i = 0; i < 31; i++) begin
      rows[i] = 31'(1) << i;
    end
    for (int n = 0; n < OFFSET; n++) begin
      next = rows[3] ^ rows[2] ^ rows[1] ^ rows[0];
      for (int i = 0; i < 30; i++) begin
        rows[i] = rows[i + 1];
      end
      rows[30] = next;
    end
    for (int j = 31; j < WINDOW; j++) begin
      rows[j] = rows[j - 28] ^ rows[j - 29] ^ rows[j - 30] ^ rows[j - 31];
    end
    return rows;
  endfunction

  function automatic logic [WINDOW-1:0] x1_window();
    logic [WINDOW-1:0] values;
    logic [30:0]       state;
    state = 31'd1;
    for (int n = 0; n < OFFSET; n++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    values = WINDOW'(state);
    for (int j = 31; j < WINDOW; j++) begin
      values[j] = values[j - 28] ^ values[j - 31];
    end
    return values;
  endfunction

  localparam logic [WINDOW-1:0][30:0] X2_MASKS  = x2_masks();
  localparam logic [WINDOW-1:0]       X1_WINDOW = x1_window();

  logic [30:0]       x1;
  logic [30:0]       x2;
  logic [30:0]       x1_start;
  logic [30:0]       x2_start;
  logic [3:0]        x1_next;
  logic [3:0]        x2_next;

  for (genvar j = 0; j < WINDOW; j++) begin : advance
    assign init_window[j] = ^(X2_MASKS[j] & init);
  end

  // JUMP
  // With z^N mod p = sum a[j] z^j, x(n + N + k) is the sum of a[j] x(n + j + k).
  for (genvar k = 0; k < 31; k++) begin : jump
    assign x1_start[k] = ^(x1_jump & X1_WINDOW[k +: 31]);
    assign x2_start[k] = ^(x2_jump & window[k +: 31]);
  end

  // FOUR STEPS
  for (genvar j = 0; j < 4; j++) begin : recurrence
    assign x1_next[j] = x1[j + 3] ^ x1[j];
    assign x2_next[j] = x2[j + 3] ^ x2[j + 2] ^ x2[j + 1] ^ x2[j];
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      x1 <= load ? x1_start : {x1_next, x1[30:4]};
      x2 <= load ? x2_start : {x2_next, x2[30:4]};
    end
  end

  assign bits = x1[3:0] ^ x2[3:0];

endmodule
