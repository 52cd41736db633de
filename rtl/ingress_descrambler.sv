// Ingress front pipeline: sequence start, descrambling, shift and store address.
module ingress_descrambler (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  accept,
  input  logic                  push_valid,
  input  logic                  push_init,
  input  logic [63:0]           push_data,
  input  logic                  push_upper,
  input  logic [11:0]           seq_id,
  input  logic [1:0]            comb,
  input  logic [3:0]            ingress_shift,
  input  logic                  jump,
  input  logic [11:0]           start_prb,
  output logic                  busy,

  output logic                  beat_valid,
  output logic [1:0]            re_valid,
  output logic [1:0][17:0]      re_i,
  output logic [1:0][17:0]      re_q,
  output logic [1:0][10:0]      re_word,
  output logic [1:0][1:0]       re_slot
);

  // A sequence start token carries the slot in bits 7:0, the symbol in 11:8
  // and the comb offset in 15:12. Later stages replace them with partial
  // results of c_init and then with its x2 window.
  logic [6:1]       valid;
  logic [6:1]       init;
  logic [6:1]       upper;
  logic [4:1][63:0] data;
  logic [64:0]      stage5_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
    end else if (accept) begin
      valid <= {valid[5:1], push_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      init <= {init[5:1], push_init};
      upper <= {upper[5:1], push_upper};
    end
  end

  // SYMBOL COUNT
  logic [11:0] symbol_count;

  assign symbol_count = {data[1][7:0], 4'b0} - {3'b0, data[1][7:0], 1'b0} + {8'b0, data[1][11:8]} + 12'd1;

  always_ff @(posedge clk) begin
    if (accept) begin
      data[1] <= push_data;
      data[2] <= init[1] ? {48'b0, data[1][15:12], symbol_count} : data[1];
    end
  end

  // PARTIAL PRODUCTS
  // The multiplier 2 * (seq_id mod 1024) + 1 is split at bit 6.
  logic [10:0] multiplier;
  logic [17:0] product_low;
  logic [16:0] product_high;

  assign multiplier = {seq_id[9:0], 1'b1};
  assign product_low = data[2][11:0] * multiplier[5:0];
  assign product_high = data[2][11:0] * multiplier[10:6];

  always_ff @(posedge clk) begin
    if (accept) begin
      data[3] <= init[2] ? {25'b0, data[2][15:12], product_high, product_low} : data[2];
    end
  end

  // SEQUENCE START
  // Bits 9:0 of c_init are seq_id mod 1024, and only 21 bits of the shifted
  // product survive the modulo 2^31.
  logic [20:0] init_high;

  assign init_high = {3'b0, data[3][17:0]} + {data[3][32:18], 6'b0} + {7'b0, seq_id[11:10], 12'b0};

  always_ff @(posedge clk) begin
    if (accept) begin
      data[4] <= init[3] ? {29'b0, data[3][38:35], init_high, seq_id[9:0]} : data[3];
    end
  end

  // SEQUENCE WINDOW
  // The x2 window of c_init is registered before the Gold registers load from
  // it, since the masks and the jump together are too deep for one core cycle.
  // Beats pass the stage as well.
  logic [60:0] init_window;

  always_ff @(posedge clk) begin
    if (accept) begin
      stage5_data <= init[4] ? {data[4][34:31], init_window} : {1'b0, data[4]};
    end
  end

  // DESCRAMBLING
  logic                  sequence_load;
  logic                  jump_busy;
  logic [30:0]           x1_jump;
  logic [30:0]           x2_jump;
  logic [3:0]            bits;
  logic [1:0][17:0]      plain_i;
  logic [1:0][17:0]      plain_q;
  logic [1:0][17:0]      term_a_i;
  logic [1:0][17:0]      term_b_i;
  logic [1:0][17:0]      term_a_q;
  logic [1:0][17:0]      term_b_q;
  logic [1:0][17:0]      descrambled_i;
  logic [1:0][17:0]      descrambled_q;
  logic [1:0][17:0]      stage6_i;
  logic [1:0][17:0]      stage6_q;
  logic [3:0]            stage6_offset;

  assign sequence_load = accept && valid[5] && init[5];

  gold_jump u_jump (
    .clk,
    .core_rst,
    .start     (jump),
    .start_prb,
    .comb,
    .busy      (jump_busy),
    .x1_jump,
    .x2_jump
  );

  // A stall reaches the Gold registers through their enable alone, since
  // accept arrives late in the cycle.
  gold_sequence u_gold (
    .clk,
    .init        (data[4][30:0]),
    .init_window,
    .enable      (accept && valid[5]),
    .load        (init[5]),
    .window      (stage5_data[60:0]),
    .x1_jump,
    .x2_jump,
    .bits
  );

  for (genvar r = 0; r < 2; r++) begin : descramble
    assign plain_i[r] = 18'($signed(stage5_data[32 * r +: 16]));
    assign plain_q[r] = 18'($signed(stage5_data[32 * r + 16 +: 16]));
    assign term_a_i[r] = bits[2 * r] ? -plain_i[r] : plain_i[r];
    assign term_b_q[r] = bits[2 * r + 1] ? -plain_q[r] : plain_q[r];
    assign term_a_q[r] = bits[2 * r] ? -plain_q[r] : plain_q[r];
    assign term_b_i[r] = bits[2 * r + 1] ? -plain_i[r] : plain_i[r];
    assign descrambled_i[r] = term_a_i[r] + term_b_q[r];
    assign descrambled_q[r] = term_a_q[r] - term_b_i[r];
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage6_i <= descrambled_i;
      stage6_q <= descrambled_q;
      stage6_offset <= stage5_data[64:61];
    end
  end

  // SHIFT AND STORE ADDRESS
  // Bin k is point bitrev13(k), so the word is k[10:0] reversed and the slot
  // is {k[11], k[12]}.
  logic [12:0]      next_bin;
  logic [4:0]       spacing;
  logic [1:0][12:0] bin;

  always_comb begin
    case (comb)
      2'd0: spacing = 5'd2;
      2'd1: spacing = 5'd4;
      2'd2: spacing = 5'd6;
      default: spacing = 5'd12;
    endcase
  end

  assign bin[0] = next_bin;
  assign bin[1] = next_bin + {8'b0, spacing};

  always_ff @(posedge clk) begin
    if (accept && valid[6]) begin
      if (init[6]) begin
        next_bin <= {9'b0, stage6_offset};
      end else begin
        next_bin <= next_bin + {7'b0, spacing, 1'b0};
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : address
    assign re_i[r] = $signed(stage6_i[r]) >>> ingress_shift;
    assign re_q[r] = $signed(stage6_q[r]) >>> ingress_shift;
    for (genvar i = 0; i < 11; i++) begin : reverse
      assign re_word[r][i] = bin[r][10 - i];
    end
    assign re_slot[r] = {bin[r][11], bin[r][12]};
  end

  assign beat_valid = valid[6] && !init[6];
  assign re_valid = {upper[6], 1'b1};
  assign busy = |valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(sequence_load && jump_busy))
        else $error("sequence loaded before its jump ended");
    end
  end

endmodule
