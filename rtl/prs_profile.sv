// Delay-profile unit: window read-out, derotation, accumulation and first-path search.
module prs_profile
  import prs_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  output logic                             clk_req,
  input  ctrl_t                            ctrl,

  input  logic                             readout_start,
  input  stream_desc_t                     readout_desc,
  output logic                             profile_ready,
  output logic                             readout_done,
  input  logic [BANKS-1:0][STORE_WORD-1:0] store_rdata,
  output logic [BANKS-1:0]                 readout_ce,
  output logic [BANKS-1:0][7:0]            readout_row,

  output logic                             ramp_req,
  output logic [4:0]                       ramp_stream,
  output logic [9:0]                       ramp_sfn,
  output logic [7:0]                       ramp_slot,
  output logic                             ramp_new,
  input  logic                             ramp_ack,
  input  logic [15:0]                      ramp_removed,

  output logic                             path_valid,
  input  logic                             path_ready,
  output path_t                            path
);

  // SEQUENCE
  // A window pass spends two cycles on each tap (I, then Q), and a power pass
  // one. The step counts below end a pass once its pipeline has drained.
  localparam int SCAN_STEPS = 264;
  localparam int ADD_STEPS = 267;
  localparam int POWER_STEPS = 134;
  localparam int CHECK_STEPS = 3;
  localparam int ALIGN_STEPS = 4;
  localparam int SOLVE_STEPS = 2;
  localparam int COEFFICIENT_STEPS = 3;

  typedef enum logic [3:0] {
    IDLE,
    RAMP,
    COEFFICIENT,
    SCAN,
    ALIGN,
    ADD,
    MEASURE,
    CHECK,
    SEARCH,
    SOLVE,
    DIVIDE,
    REPORT
  } state_t;

  state_t       state;
  logic [8:0]   step;
  logic         finish;
  logic         path_found;
  stream_desc_t occasion;
  logic [2:0]   peak_shift;
  logic [3:0]   threshold_shift;
  logic         anew;
  logic [15:0]  removed;

  logic [4:0]   stream;
  logic [2:0]   bank_index;

  assign stream = occasion.stream;
  assign bank_index = stream[4:2];

  // PER-STREAM STATE
  logic [STREAMS-1:0]       stream_empty;
  logic [STREAMS-1:0][3:0]  stream_count;
  logic [STREAMS-1:0][5:0]  stream_exponent;
  logic [STREAMS-1:0][15:0] stream_maximum;

  logic [4:0] start_stream;
  logic       start_anew;
  logic [3:0] next_count;
  logic [3:0] path_count;

  assign start_stream = readout_desc.stream;
  assign start_anew = stream_empty[start_stream]
                    || readout_desc.restart
                    || (readout_desc.occasions != 4'd0
                        && stream_count[start_stream] >= readout_desc.occasions);
  assign next_count = anew ? 4'd1
                    : (stream_count[stream] == 4'd15) ? 4'd15
                    : stream_count[stream] + 4'd1;

  // STATE MACHINE
  logic       window_pass;
  logic       power_pass;
  logic       last_step;
  logic       divider_start;
  logic       divider_busy;
  logic       search_flat;
  logic       search_clear;
  logic [33:0] denominator;
  logic signed [32:0] numerator;
  logic [6:0]  path_tap;

  assign window_pass = state == SCAN || state == ADD;
  assign power_pass = state == MEASURE || state == SEARCH;
  assign last_step = (state == SCAN && step == 9'(SCAN_STEPS - 1))
                   || (state == ADD && step == 9'(ADD_STEPS - 1))
                   || (power_pass && step == 9'(POWER_STEPS - 1))
                   || (state == CHECK && step == 9'(CHECK_STEPS - 1))
                   || (state == COEFFICIENT && step == 9'(COEFFICIENT_STEPS - 1))
                   || (state == ALIGN && step == 9'(ALIGN_STEPS - 1))
                   || (state == SOLVE && step == 9'(SOLVE_STEPS - 1));
  assign search_clear = state == MEASURE && step == 9'd0;
  assign divider_start = state == SOLVE && last_step && denominator != 34'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      step <= 9'd0;
    end else begin
      if (state == IDLE || state == RAMP || state == DIVIDE || state == REPORT || last_step) begin
        step <= 9'd0;
      end else begin
        step <= step + 9'd1;
      end
      case (state)
        IDLE: if (readout_start) state <= RAMP;
        RAMP: if (ramp_ack) state <= COEFFICIENT;
        COEFFICIENT: if (last_step) state <= SCAN;
        SCAN: if (last_step) state <= ALIGN;
        ALIGN: if (last_step) state <= ADD;
        ADD: if (last_step) state <= MEASURE;
        MEASURE: if (last_step) state <= CHECK;
        CHECK: if (last_step) state <= search_flat ? REPORT : SEARCH;
        SEARCH: if (last_step) state <= SOLVE;
        SOLVE: if (last_step) state <= divider_start ? DIVIDE : REPORT;
        DIVIDE: if (!divider_busy) state <= REPORT;
        REPORT: if (path_ready) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  assign finish = (state == CHECK && last_step && search_flat)
                || (state == SOLVE && last_step && !divider_start)
                || (state == DIVIDE && !divider_busy);
  assign path_found = state == DIVIDE;

  // OCCASION
  always_ff @(posedge clk) begin
    if (core_rst) begin
      anew <= 1'b0;
    end else if (state == IDLE && readout_start) begin
      anew <= start_anew;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && readout_start) begin
      occasion <= readout_desc;
      peak_shift <= ctrl.peak_shift;
      threshold_shift <= ctrl.threshold_shift;
    end
    if (state == RAMP && ramp_ack) begin
      removed <= ramp_removed;
    end
  end

  assign clk_req = state != IDLE || readout_start;
  assign profile_ready = state == IDLE && !core_rst;

  // RAMP REQUEST
  assign ramp_req = state == RAMP;
  assign ramp_stream = stream;
  assign ramp_sfn = occasion.sfn;
  assign ramp_slot = occasion.slot;
  assign ramp_new = anew;

  // DEROTATION COEFFICIENTS
  logic signed [16:0] table_cosine;
  logic signed [16:0] table_sine;
  logic signed [16:0] cosine;
  logic signed [16:0] sine;

  twiddle_rom u_twiddle (
    .clk    (clk),
    .angle  (removed[15:3]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    if (state == COEFFICIENT && last_step) begin
      cosine <= table_cosine;
      sine <= table_sine;
    end
  end

  // WINDOW READ-OUT
  // Word w of the window is read at step 8w and arrives at step 8w + 3. Its
  // four taps enter the multipliers at steps 8w + 4 to 8w + 11.
  logic        store_read;
  logic [10:0] store_word;
  logic [2:0]  store_bank;
  logic [BANKS-1:0] read_select;         // one-hot bank of the word in flight
  logic [127:0] window_word_data;
  logic [127:0] window_data;

  assign store_read = window_pass && step < 9'd256 && step[2:0] == 3'd0;
  assign store_bank = store_word[2:0] ^ store_word[5:3] ^ store_word[8:6] ^ {1'b0, store_word[10:9]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      readout_ce[b] = store_read && store_bank == 3'(b);
      readout_row[b] = store_word[10:3];
    end
  end

  // The banks lie far apart, so each one-hot select bit only gates its own
  // bank's data, and an OR gathers the words.
  always_comb begin
    window_word_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      window_word_data = window_word_data | (store_rdata[b] & {STORE_WORD{read_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == COEFFICIENT || state == ALIGN) begin
      store_word <= occasion.window_word;
    end else if (store_read) begin
      store_word <= store_word + 11'd1;
    end
    if (store_read) begin
      read_select <= readout_ce;
    end
    if (window_pass && step < 9'd256 && step[2:0] == 3'd3) begin
      window_data <= window_word_data;
    end
  end

  // The last word of the second pass arrives at step 251, and the store is
  // free from then on.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      readout_done <= 1'b0;
    end else begin
      readout_done <= state == ADD && step == 9'd251;
    end
  end

  // PROFILE BANKS
  // Stream s lives in bank s / 4 at rows (s mod 4) * 64 + tap / 2, with the even
  // tap in the low half of the word and I below Q.
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        bank_read;
  logic        bank_read_late;
  logic [BANKS-1:0] bank_select;         // one-hot bank of the stream
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [63:0] bank_output;
  logic [63:0] profile_data;

  generate
    for (genvar b = 0; b < BANKS; b++) begin : bank
      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_ce && bank_select[b]),
        .we    (bank_we),
        .addr  (bank_addr),
        .wdata (bank_wdata),
        .rdata (bank_rdata[b])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (state == COEFFICIENT) begin
      bank_select <= BANKS'(1) << bank_index;
    end
  end

  always_comb begin
    bank_output = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_output = bank_output | (bank_rdata[b] & {64{bank_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read_late) begin
      profile_data <= bank_output;
    end
  end

  // MULTIPLIER OPERANDS
  // Window passes: dI = c*vI + s*vQ, then dQ = c*vQ - s*vI, with rounding.
  // Power passes: I*I + Q*Q of one profile tap.
  logic [7:0]  window_position;
  logic [6:0]  power_position;
  logic        operand_valid;
  logic [6:0]  operand_tap;
  logic        operand_half;
  logic [1:0]  window_slot;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] profile_i;
  logic signed [15:0] profile_q;
  logic signed [16:0] factor_a0;
  logic signed [15:0] factor_b0;
  logic signed [16:0] factor_a1;
  logic signed [15:0] factor_b1;
  logic signed [33:0] product_sum;

  assign window_position = step[7:0] - 8'd4;
  assign power_position = step[6:0] - 7'd3;
  assign window_slot = window_position[2:1];
  assign sample_i = window_data[32 * window_slot +: 16];
  assign sample_q = window_data[32 * window_slot + 16 +: 16];
  assign profile_i = profile_data[32 * power_position[0] +: 16];
  assign profile_q = profile_data[32 * power_position[0] + 16 +: 16];

  always_comb begin
    if (window_pass) begin
      operand_valid = step >= 9'd4 && step < 9'd260;
      operand_tap = window_position[7:1];
      operand_half = window_position[0];
      factor_a0 = cosine;
      factor_b0 = operand_half ? sample_q : sample_i;
      factor_a1 = operand_half ? -sine : sine;
      factor_b1 = operand_half ? sample_i : sample_q;
    end else begin
      operand_valid = power_pass && step >= 9'd3 && step < 9'd131;
      operand_tap = power_position;
      operand_half = 1'b0;
      factor_a0 = 17'(profile_i);
      factor_b0 = profile_i;
      factor_a1 = 17'(profile_q);
      factor_b1 = profile_q;
    end
  end

  profile_multiply u_multiply (
    .clk       (clk),
    .factor_a0 (factor_a0),
    .factor_b0 (factor_b0),
    .factor_a1 (factor_a1),
    .factor_b1 (factor_b1),
    .round     (window_pass),
    .sum       (product_sum)
  );

  // TAP TAGS
  // Stage 0 holds the operands, stage 2 the product sum and stage 3 the
  // derotated component.
  logic [3:0]      tag_valid;
  logic [3:0][6:0] tag_tap;
  logic [3:0]      tag_half;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], operand_valid};
    end
    tag_tap <= {tag_tap[2:0], operand_tap};
    tag_half <= {tag_half[2:0], operand_half};
  end

  // DEROTATED COMPONENT
  logic signed [15:0] derotated;
  logic [15:0]        derotated_magnitude;
  logic [15:0]        new_maximum;
  logic signed [18:0] rounded;

  assign rounded = product_sum[33:15];

  always_ff @(posedge clk) begin
    if (rounded > 19'sd32767) begin
      derotated <= 16'sd32767;
    end else if (rounded < -19'sd32768) begin
      derotated <= -16'sd32768;
    end else begin
      derotated <= rounded[15:0];
    end
  end

  assign derotated_magnitude = derotated[15] ? 16'(-derotated) : derotated;

  always_ff @(posedge clk) begin
    if (state == COEFFICIENT) begin
      new_maximum <= 16'd0;
    end else if (state == SCAN && tag_valid[3] && derotated_magnitude > new_maximum) begin
      new_maximum <= derotated_magnitude;
    end
  end

  // ALIGNMENT
  // Both operands are aligned to the larger exponent, and both are halved once
  // more when their largest components could sum to 2^15.
  logic [5:0]  stored_exponent;
  logic [15:0] stored_maximum;
  logic [5:0]  exponent_common;
  logic [5:0]  stored_gap;
  logic [5:0]  new_gap;
  logic [4:0]  stored_shift;
  logic [4:0]  new_shift;
  logic [16:0] headroom;

  assign stored_gap = exponent_common - stored_exponent;
  assign new_gap = exponent_common - occasion.exponent;

  always_ff @(posedge clk) begin
    if (state == COEFFICIENT) begin
      stored_exponent <= stream_exponent[stream];
      stored_maximum <= stream_maximum[stream];
    end
    if (state == ALIGN && step == 9'd0) begin
      if (anew || occasion.exponent > stored_exponent) begin
        exponent_common <= occasion.exponent;
      end else begin
        exponent_common <= stored_exponent;
      end
    end
    if (state == ALIGN && step == 9'd1) begin
      stored_shift <= (stored_gap > 6'd16) ? 5'd16 : stored_gap[4:0];
      new_shift <= (new_gap > 6'd16) ? 5'd16 : new_gap[4:0];
    end
    if (state == ALIGN && step == 9'd2) begin
      headroom <= 17'(stored_maximum >> stored_shift) + 17'(new_maximum >> new_shift);
    end
    if (state == ALIGN && step == 9'd3 && !anew && headroom >= 17'd32768) begin
      stored_shift <= (stored_shift == 5'd16) ? 5'd16 : stored_shift + 5'd1;
      new_shift <= (new_shift == 5'd16) ? 5'd16 : new_shift + 5'd1;
      exponent_common <= (exponent_common == 6'd63) ? 6'd63 : exponent_common + 6'd1;
    end
  end

  // ACCUMULATION
  // Profile word k (taps 2k and 2k + 1) is requested while tap 2k is in the
  // operand stage, so that it arrives with the first derotated component of
  // the word. It is written back after its fourth sum.
  logic        profile_read;
  logic        profile_write;
  logic [1:0]  accumulate_slot;
  logic signed [15:0] stored_component;
  logic signed [15:0] stored_aligned;
  logic signed [15:0] new_aligned;
  logic signed [16:0] accumulate_sum;
  logic signed [15:0] accumulated;
  logic [15:0] accumulated_magnitude;
  logic        accumulated_valid;
  logic [1:0]  accumulated_slot;
  logic [5:0]  accumulated_pair;
  logic [47:0] assembled;
  logic [15:0] written_maximum;

  assign accumulate_slot = {tag_tap[3][0], tag_half[3]};
  assign stored_component = profile_data[16 * accumulate_slot +: 16];
  assign stored_aligned = anew ? 16'sd0 : stored_component >>> stored_shift;
  assign new_aligned = derotated >>> new_shift;
  assign accumulate_sum = 17'(stored_aligned) + 17'(new_aligned);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      accumulated_valid <= 1'b0;
    end else begin
      accumulated_valid <= state == ADD && tag_valid[3];
    end
    accumulated_slot <= accumulate_slot;
    accumulated_pair <= tag_tap[3][6:1];
    if (accumulate_sum > 17'sd32767) begin
      accumulated <= 16'sd32767;
    end else if (accumulate_sum < -17'sd32768) begin
      accumulated <= -16'sd32768;
    end else begin
      accumulated <= accumulate_sum[15:0];
    end
  end

  assign accumulated_magnitude = accumulated[15] ? 16'(-accumulated) : accumulated;

  always_ff @(posedge clk) begin
    // Each slot is written by its own compare: the synthesis reader dropped
    // the upper slots of a variable part-select on this register.
    if (accumulated_valid && accumulated_slot == 2'd0) begin
      assembled[15:0] <= accumulated;
    end
    if (accumulated_valid && accumulated_slot == 2'd1) begin
      assembled[31:16] <= accumulated;
    end
    if (accumulated_valid && accumulated_slot == 2'd2) begin
      assembled[47:32] <= accumulated;
    end
    if (state == ALIGN) begin
      written_maximum <= 16'd0;
    end else if (accumulated_valid && accumulated_magnitude > written_maximum) begin
      written_maximum <= accumulated_magnitude;
    end
  end

  // PROFILE BANK REQUESTS
  // In the power passes word k is read at step 2k, and its taps enter the
  // multipliers at steps 2k + 3 and 2k + 4.
  logic [5:0] fetch_pair;
  logic       fetch_read;

  assign profile_read = (state == ADD && !anew && tag_valid[0] && tag_tap[0][0] == 1'b0 && !tag_half[0])
                      || (power_pass && step < 9'd128 && step[0] == 1'b0);
  assign profile_write = accumulated_valid && accumulated_slot == 2'd3;
  assign fetch_read = divider_start;

  always_comb begin
    if (fetch_read) begin
      fetch_pair = path_tap[6:1];
    end else if (state == ADD) begin
      fetch_pair = tag_tap[0][6:1];
    end else begin
      fetch_pair = step[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      bank_read <= 1'b0;
      bank_read_late <= 1'b0;
    end else begin
      bank_ce <= profile_read || profile_write || fetch_read;
      bank_we <= profile_write;
      bank_read <= profile_read || fetch_read;
      bank_read_late <= bank_read;
    end
    if (profile_write) begin
      bank_addr <= {stream[1:0], accumulated_pair};
      bank_wdata <= {accumulated, assembled};
    end else begin
      bank_addr <= {stream[1:0], fetch_pair};
    end
  end

  // STREAM UPDATE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stream_empty <= '1;
      stream_count <= '0;
    end else if (state == ADD && last_step) begin
      stream_empty[stream] <= 1'b0;
      stream_count[stream] <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ADD && last_step) begin
      stream_exponent[stream] <= exponent_common;
      stream_maximum[stream] <= written_maximum;
      path_count <= next_count;
    end
  end

  // FIRST-PATH SEARCH
  logic [31:0] peak_power;
  logic [31:0] power_before;
  logic [31:0] power_at;
  logic [31:0] power_after;

  profile_search u_search (
    .clk             (clk),
    .core_rst        (core_rst),
    .clear           (search_clear),
    .measure         (state == MEASURE && tag_valid[2]),
    .climb           (state == SEARCH && tag_valid[2]),
    .power           (product_sum[31:0]),
    .tap             (tag_tap[2]),
    .peak_shift      (peak_shift),
    .threshold_shift (threshold_shift),
    .peak_power      (peak_power),
    .flat            (search_flat),
    .path_tap        (path_tap),
    .power_before    (power_before),
    .power_at        (power_at),
    .power_after     (power_after)
  );

  // SUB-TAP FRACTION
  logic signed [8:0] fraction;

  always_ff @(posedge clk) begin
    if (state == SOLVE && step == 9'd0) begin
      numerator <= $signed({1'b0, power_after}) - $signed({1'b0, power_before});
      denominator <= {1'b0, power_at, 1'b0} - 34'(power_before) - 34'(power_after);
    end
  end

  profile_divider u_divider (
    .clk         (clk),
    .core_rst    (core_rst),
    .start       (divider_start),
    .numerator   (numerator),
    .denominator (denominator),
    .busy        (divider_busy),
    .fraction    (fraction)
  );

  // PATH RECORD
  logic [12:0] path_position;
  logic [31:0] path_value;

  assign path_position = {occasion.window_word, 2'b00} + 13'(path_tap);
  assign path_value = profile_data[32 * path_tap[0] +: 32];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      path_valid <= 1'b0;
    end else if (finish) begin
      path_valid <= 1'b1;
    end else if (path_ready) begin
      path_valid <= 1'b0;
    end
  end

  logic        path_none;
  logic [20:0] path_delay;
  logic [15:0] path_peak;
  logic [15:0] path_tap_i;
  logic [15:0] path_tap_q;

  always_ff @(posedge clk) begin
    if (finish) begin
      path_none <= !path_found;
      path_delay <= path_found ? {path_position, 8'd0} + 21'(fraction) : 21'd0;
      path_peak <= peak_power[31] ? 16'hFFFF : peak_power[30:15];
      path_tap_i <= path_found ? path_value[15:0] : 16'd0;
      path_tap_q <= path_found ? path_value[31:16] : 16'd0;
    end
  end

  // The descriptor fields and the removed phase hold still until
  // the next read-out, which only starts after the record has been taken.
  assign path.stream = stream;
  assign path.sfn = occasion.sfn;
  assign path.slot = occasion.slot;
  assign path.exponent = occasion.exponent;
  assign path.restart = occasion.restart;
  assign path.rate_seed = occasion.rate_seed;
  assign path.no_path = path_none;
  assign path.delay = path_delay;
  assign path.peak = path_peak;
  assign path.tap_i = path_tap_i;
  assign path.tap_q = path_tap_q;
  assign path.removed = removed;
  assign path.occasion_count = path_count;

endmodule
