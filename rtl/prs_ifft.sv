// In-place 8192-point IFFT of the working store on LANES radix-2 butterfly lanes.
module prs_ifft
  import prs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             core_rst,
  output logic                             clk_req,

  input  logic                             ifft_start,
  input  stream_desc_t                     ifft_desc,
  output logic                             ifft_done,
  output logic [5:0]                       ifft_shift_sum,
  output logic [15:0]                      transform_cycles,

  input  logic [BANKS-1:0][STORE_WORD-1:0] store_rdata,
  output logic [BANKS-1:0]                 ifft_ce,
  output logic [BANKS-1:0]                 ifft_we,
  output logic [BANKS-1:0][7:0]            ifft_row,
  output logic [BANKS-1:0][STORE_WORD-1:0] ifft_wdata
);

  // SCHEDULE
  // Pair u of a pass is read in cycle floor(4u/LANES) of the pass and written
  // LATENCY cycles later. Its four butterflies run on the lanes in the cycle of
  // the read or the next one, and the pattern repeats every four cycles.
  localparam int PAIRS = 1024;
  localparam int PASSES = 13;
  localparam int LATENCY = 9;
  localparam int SLOTS = (LANES + 3) / 4;
  localparam int LAST_READ = (4 * (PAIRS - 1)) / LANES;
  localparam int PASS_CYCLES = LAST_READ + LATENCY + 1;
  localparam int STAGES = LATENCY;

  if (LANES < 2 || LANES > 5) begin : lanes_check
    $error("prs_ifft supports 2 to 5 lanes");
  end

  function automatic int pairs_before(int cycle);
    return (LANES * cycle + 3) / 4;
  endfunction

  function automatic int pairs_in(int phase);
    return pairs_before(phase + 1) - pairs_before(phase);
  endfunction

  // Lane input of one lane in one phase: {late, slot, butterfly}. A late
  // butterfly belongs to a pair read in the cycle before.
  function automatic logic [3:0] lane_source(int phase, int lane);
    int cycle;
    int butterfly;
    int pair;
    int slot;
    logic late;
    cycle = phase + 4;
    butterfly = LANES * cycle + lane;
    pair = butterfly / 4;
    late = (4 * pair) / LANES != cycle;
    slot = late ? pair - pairs_before(cycle - 1) : pair - pairs_before(cycle);
    return {late, slot[0], 2'(butterfly % 4)};
  endfunction

  // Lane result of one butterfly of a pair read in a given phase: {late, lane}.
  function automatic logic [3:0] write_source(int phase, int slot, int index);
    int cycle;
    int butterfly;
    cycle = phase + 4;
    butterfly = 4 * (pairs_before(cycle) + slot) + index;
    return {butterfly / LANES != cycle, 3'(butterfly % LANES)};
  endfunction

  // PAIR ADDRESSES
  // Word x of pair u has the two bank bits other than bit (d mod 3) set from u
  // and that bit clear, and row u[9:2]; word y differs from it in word bit d.
  typedef struct packed {
    logic [2:0]  bank_x;
    logic [7:0]  row_x;
    logic [2:0]  bank_y;
    logic [7:0]  row_y;
    logic [10:0] word_x;
    logic        swap;
  } pair_address_t;

  function automatic pair_address_t pair_address(logic [3:0] pass_index, logic [9:0] pair);
    pair_address_t address;
    logic [3:0] partner;
    logic       class_low;
    logic       class_high;
    logic [15:0] word_bits;
    partner = pass_index >= 4'd2 ? pass_index - 4'd2 : 4'd0;
    class_low = pair[0];
    class_high = pair[1] ^ pair[2];
    case (partner)
      4'd0, 4'd3, 4'd6, 4'd9: address.bank_x = {class_high, class_low, 1'b0};
      4'd1, 4'd4, 4'd7, 4'd10: address.bank_x = {class_high, 1'b0, class_low};
      default: address.bank_x = {1'b0, class_high, class_low};
    endcase
    case (partner)
      4'd0, 4'd3, 4'd6, 4'd9: address.bank_y = address.bank_x ^ 3'b001;
      4'd1, 4'd4, 4'd7, 4'd10: address.bank_y = address.bank_x ^ 3'b010;
      default: address.bank_y = address.bank_x ^ 3'b100;
    endcase
    address.row_x = pair[9:2];
    address.row_y = partner >= 4'd3 ? address.row_x ^ (8'd1 << (partner - 4'd3)) : address.row_x;
    address.word_x = {address.row_x,
                      address.bank_x ^ address.row_x[2:0] ^ address.row_x[5:3] ^ {1'b0, address.row_x[7:6]}};
    word_bits = {5'd0, address.word_x};
    address.swap = pass_index >= 4'd2 && word_bits[partner];
    return address;
  endfunction

  // POINT ORDER
  // Lanes see a pair as eight points in butterfly order {q3, p3, ..., q0, p0}.
  // Word a holds the points p and word b the points p + 2^s.
  function automatic logic [255:0] butterfly_order(logic [1:0] kind, logic [127:0] word_a, logic [127:0] word_b);
    case (kind)
      2'd0: return {word_b, word_a};
      2'd1: return {word_b[127:96], word_b[63:32], word_b[95:64], word_b[31:0],
                    word_a[127:96], word_a[63:32], word_a[95:64], word_a[31:0]};
      default: return {word_b[127:96], word_a[127:96], word_b[95:64], word_a[95:64],
                       word_b[63:32], word_a[63:32], word_b[31:0], word_a[31:0]};
    endcase
  endfunction

  function automatic logic [255:0] word_order(logic [1:0] kind, logic [255:0] points);
    case (kind)
      2'd0: return points;
      2'd1: return {points[255:224], points[191:160], points[223:192], points[159:128],
                    points[127:96], points[63:32], points[95:64], points[31:0]};
      default: return {points[255:224], points[191:160], points[127:96], points[63:32],
                       points[223:192], points[159:128], points[95:64], points[31:0]};
    endcase
  endfunction

  // PASS SEQUENCER
  logic        running;
  logic        active;
  logic [3:0]  pass_index;
  logic [11:0] cycle;
  logic [10:0] pair;
  logic [1:0]  pass_kind;
  logic [2:0]  pairs_now;
  logic        pass_end;
  logic [15:0] elapsed;

  assign active = running || ifft_start;
  assign pass_kind = pass_index >= 4'd2 ? 2'd2 : pass_index[1:0];
  assign pass_end = cycle == 12'(PASS_CYCLES - 1);

  always_comb begin
    pairs_now = 3'd0;
    for (int phase = 0; phase < 4; phase++) begin
      if (cycle[1:0] == 2'(phase)) begin
        pairs_now = 3'(pairs_in(phase));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
      pass_index <= '0;
      cycle <= '0;
      pair <= '0;
      ifft_done <= 1'b0;
    end else begin
      ifft_done <= 1'b0;
      if (active) begin
        running <= 1'b1;
        if (pass_end) begin
          cycle <= '0;
          pair <= '0;
          if (pass_index == 4'(PASSES - 1)) begin
            running <= 1'b0;
            pass_index <= '0;
            ifft_done <= 1'b1;
          end else begin
            pass_index <= pass_index + 4'd1;
          end
        end else begin
          cycle <= cycle + 12'd1;
          if (pair < 11'(PAIRS)) begin
            pair <= pair + 11'(pairs_now);
          end
        end
      end
    end
  end

  // TRANSFORM CYCLES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      elapsed <= '0;
      transform_cycles <= '0;
    end else if (ifft_start && !running) begin
      elapsed <= 16'd1;
    end else if (running) begin
      elapsed <= elapsed + 16'd1;
      if (pass_end && pass_index == 4'(PASSES - 1)) begin
        transform_cycles <= elapsed + 16'd1;
      end
    end
  end

  // PAIR PIPELINE
  // Stage k holds the pairs whose reads were requested k cycles ago, and the
  // phase of the cycle in which they were read.
  typedef struct packed {
    logic       valid;
    logic [9:0] pair;
  } slot_t;

  typedef struct packed {
    logic [1:0]            phase;
    slot_t [SLOTS-1:0]     slot;
  } stage_t;

  stage_t stage [STAGES];
  stage_t issue;

  always_comb begin
    issue.phase = cycle[1:0];
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue.slot[slot].valid = active && 3'(slot) < pairs_now && pair + 11'(slot) < 11'(PAIRS);
      issue.slot[slot].pair = 10'(pair + 11'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[0] <= issue;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  // READ NETWORK
  // Bank words of the pairs read three cycles ago are put in butterfly order,
  // and held one more cycle for late butterflies.
  logic [SLOTS-1:0][255:0] points_now;
  logic [SLOTS-1:0][255:0] points_held;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : network
    pair_address_t address;
    logic [127:0]  word_x;
    logic [127:0]  word_y;

    assign address = pair_address(pass_index, stage[3].slot[slot].pair);
    assign word_x = store_rdata[address.bank_x];
    assign word_y = store_rdata[address.bank_y];

    always_ff @(posedge clk) begin
      if (address.swap) begin
        points_now[slot] <= butterfly_order(pass_kind, word_y, word_x);
      end else begin
        points_now[slot] <= butterfly_order(pass_kind, word_x, word_y);
      end
      points_held[slot] <= points_now[slot];
    end
  end

  // SHIFT AND SCALING FLAGS
  // The shift of a pass is taken in its cycle 2, when the last write of the
  // previous pass has been counted and before the first butterfly.
  logic       big13;
  logic       big14;
  logic [1:0] shift;
  logic       written13;
  logic       written14;

  always_comb begin
    written13 = 1'b0;
    written14 = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int component = 0; component < 8; component++) begin
        if (ifft_we[bank]) begin
          if ($signed(ifft_wdata[bank][16*component +: 16]) >= 16'sd8192
              || $signed(ifft_wdata[bank][16*component +: 16]) <= -16'sd8192) begin
            written13 = 1'b1;
          end
          if ($signed(ifft_wdata[bank][16*component +: 16]) >= 16'sd16384
              || $signed(ifft_wdata[bank][16*component +: 16]) <= -16'sd16384) begin
            written14 = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      big13 <= 1'b0;
      big14 <= 1'b0;
      shift <= '0;
      ifft_shift_sum <= '0;
    end else if (ifft_start && !running) begin
      big13 <= ifft_desc.big13;
      big14 <= ifft_desc.big14;
      ifft_shift_sum <= '0;
    end else if (running && cycle == 12'd2) begin
      big13 <= 1'b0;
      big14 <= 1'b0;
      shift <= big14 ? 2'd2 : {1'b0, big13};
      ifft_shift_sum <= ifft_shift_sum + (big14 ? 6'd2 : {5'd0, big13});
    end else begin
      big13 <= big13 | written13;
      big14 <= big14 | written14;
    end
  end

  // LANES
  logic [LANES-1:0][31:0] lane_result_p;
  logic [LANES-1:0][31:0] lane_result_q;
  logic [LANES-1:0][31:0] held_result_p;
  logic [LANES-1:0][31:0] held_result_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam logic [3:0] SOURCE [4] = '{lane_source(0, lane), lane_source(1, lane),
                                          lane_source(2, lane), lane_source(3, lane)};

    // Twiddle angle, two cycles before the lane's operands
    logic [3:0]    angle_source;
    logic [9:0]    angle_pair;
    pair_address_t angle_address;
    logic [24:0]   angle_shifted;
    logic [12:0]   angle;

    always_comb begin
      angle_source = SOURCE[0];
      for (int phase = 1; phase < 4; phase++) begin
        if (stage[2].phase == 2'(phase)) begin
          angle_source = SOURCE[phase];
        end
      end
    end

    assign angle_pair = angle_source[3] ? stage[3].slot[angle_source[2] & (SLOTS > 1)].pair
                                        : stage[2].slot[angle_source[2] & (SLOTS > 1)].pair;
    assign angle_address = pair_address(pass_index, angle_pair);
    assign angle_shifted = {12'd0, angle_address.word_x, angle_source[1:0]} << (4'd12 - pass_index);

    always_ff @(posedge clk) begin
      angle <= {1'b0, angle_shifted[11:0]};
    end

    logic signed [16:0] cosine;
    logic signed [16:0] sine;

    twiddle_rom u_twiddle (
      .clk    (clk),
      .angle  (angle),
      .cosine (cosine),
      .sine   (sine)
    );

    // Operands
    logic [3:0]   operand_source;
    logic [255:0] operand_points;
    logic [63:0]  operands;
    logic [31:0]  point_p;
    logic [31:0]  point_q;

    always_comb begin
      operand_source = SOURCE[0];
      for (int phase = 1; phase < 4; phase++) begin
        if (stage[4].phase == 2'(phase)) begin
          operand_source = SOURCE[phase];
        end
      end
    end

    assign operand_points = operand_source[3] ? points_held[operand_source[2] & (SLOTS > 1)]
                                              : points_now[operand_source[2] & (SLOTS > 1)];
    assign operands = operand_points[64*operand_source[1:0] +: 64];

    always_ff @(posedge clk) begin
      point_p <= operands[31:0];
      point_q <= operands[63:32];
    end

    ifft_lane u_lane (
      .clk      (clk),
      .point_p  (point_p),
      .point_q  (point_q),
      .cosine   (cosine),
      .sine     (sine),
      .shift    (shift),
      .result_p (lane_result_p[lane]),
      .result_q (lane_result_q[lane])
    );

    always_ff @(posedge clk) begin
      held_result_p[lane] <= lane_result_p[lane];
      held_result_q[lane] <= lane_result_q[lane];
    end
  end

  // WRITE NETWORK
  // Results of the pairs read eight cycles ago: butterflies run in the read's
  // own lane cycle come from the held results, late ones straight from the lanes.
  logic [SLOTS-1:0][127:0] result_a;
  logic [SLOTS-1:0][127:0] result_b;
  pair_address_t [SLOTS-1:0] write_address;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gather
    localparam logic [3:0] SOURCE [4][4] = '{
      '{write_source(0, slot, 0), write_source(0, slot, 1), write_source(0, slot, 2), write_source(0, slot, 3)},
      '{write_source(1, slot, 0), write_source(1, slot, 1), write_source(1, slot, 2), write_source(1, slot, 3)},
      '{write_source(2, slot, 0), write_source(2, slot, 1), write_source(2, slot, 2), write_source(2, slot, 3)},
      '{write_source(3, slot, 0), write_source(3, slot, 1), write_source(3, slot, 2), write_source(3, slot, 3)}};

    logic [3:0][3:0] source;
    logic [255:0]    results;

    always_comb begin
      source = {SOURCE[0][3], SOURCE[0][2], SOURCE[0][1], SOURCE[0][0]};
      for (int phase = 1; phase < 4; phase++) begin
        if (stage[8].phase == 2'(phase)) begin
          source = {SOURCE[phase][3], SOURCE[phase][2], SOURCE[phase][1], SOURCE[phase][0]};
        end
      end
    end

    always_comb begin
      results = '0;
      for (int index = 0; index < 4; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (source[index][2:0] == 3'(lane)) begin
            if (source[index][3]) begin
              results[64*index +: 64] = {lane_result_q[lane], lane_result_p[lane]};
            end else begin
              results[64*index +: 64] = {held_result_q[lane], held_result_p[lane]};
            end
          end
        end
      end
    end

    assign {result_b[slot], result_a[slot]} = word_order(pass_kind, results);
    assign write_address[slot] = pair_address(pass_index, stage[8].slot[slot].pair);
  end

  // BANK REQUESTS
  logic [BANKS-1:0]                 next_ce;
  logic [BANKS-1:0]                 next_we;
  logic [BANKS-1:0][7:0]            next_row;
  logic [BANKS-1:0][STORE_WORD-1:0] next_wdata;
  logic [BANKS-1:0]                 collision;
  pair_address_t [SLOTS-1:0]        read_address;

  always_comb begin
    next_ce = '0;
    next_we = '0;
    next_row = '0;
    next_wdata = '0;
    collision = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_address[slot] = pair_address(pass_index, issue.slot[slot].pair);
      if (issue.slot[slot].valid) begin
        collision[read_address[slot].bank_x] |= next_ce[read_address[slot].bank_x];
        next_ce[read_address[slot].bank_x] = 1'b1;
        next_row[read_address[slot].bank_x] = read_address[slot].row_x;
        collision[read_address[slot].bank_y] |= next_ce[read_address[slot].bank_y];
        next_ce[read_address[slot].bank_y] = 1'b1;
        next_row[read_address[slot].bank_y] = read_address[slot].row_y;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (stage[8].slot[slot].valid) begin
        collision[write_address[slot].bank_x] |= next_ce[write_address[slot].bank_x];
        next_ce[write_address[slot].bank_x] = 1'b1;
        next_we[write_address[slot].bank_x] = 1'b1;
        next_row[write_address[slot].bank_x] = write_address[slot].row_x;
        next_wdata[write_address[slot].bank_x] = write_address[slot].swap ? result_b[slot] : result_a[slot];
        collision[write_address[slot].bank_y] |= next_ce[write_address[slot].bank_y];
        next_ce[write_address[slot].bank_y] = 1'b1;
        next_we[write_address[slot].bank_y] = 1'b1;
        next_row[write_address[slot].bank_y] = write_address[slot].row_y;
        next_wdata[write_address[slot].bank_y] = write_address[slot].swap ? result_a[slot] : result_b[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ifft_ce <= '0;
      ifft_we <= '0;
    end else begin
      ifft_ce <= next_ce;
      ifft_we <= next_we;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : requests
    always_ff @(posedge clk) begin
      if (next_ce[bank]) begin
        ifft_row[bank] <= next_row[bank];
        ifft_wdata[bank] <= next_wdata[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (collision == '0)
        else $error("prs_ifft: two requests for one bank in one cycle");
    end
  end

  // CLOCK REQUEST
  assign clk_req = running || ifft_start || ifft_done;

endmodule
