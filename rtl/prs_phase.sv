// Carrier-phase unit: CORDIC angle, reference ramp and per-stream phase tracker.
module prs_phase
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  output logic        clk_req,
  input  ctrl_t       ctrl,

  input  logic        ramp_req,
  input  logic [4:0]  ramp_stream,
  input  logic [9:0]  ramp_sfn,
  input  logic [7:0]  ramp_slot,
  input  logic        ramp_new,
  output logic        ramp_ack,
  output logic [15:0] ramp_removed,

  input  logic        path_valid,
  output logic        path_ready,
  input  path_t       path,

  output logic        result_toggle,
  input  logic        result_taken_toggle,
  output result_t     result,

  input  logic [4:0]  readback_stream,
  input  logic [1:0]  readback_reg,
  output logic [31:0] readback_data
);

  typedef enum logic [3:0] {
    IDLE,
    TIME,
    SPAN,
    LOAD,
    RUN,
    REMOVE,
    ACK,
    PREDICT,
    RESIDUAL,
    UPDATE,
    HAND
  } state_t;

  localparam logic [4:0] LAST_STEP = 5'd16;
  localparam logic [4:0] FROZEN_BETA = 5'd31;

  state_t             state;
  logic               ramp_job;
  logic [4:0]         stream;
  logic [1:0]         mu;
  logic [4:0]         beta_shift;
  logic [4:0]         count;
  logic [16:0]        time_now;
  logic signed [17:0] difference;
  logic [47:0]        phase_held;
  logic [31:0]        rate_held;
  logic [47:0]        predicted;
  logic [15:0]        measured_phase;
  logic signed [15:0] residual;
  logic [47:0]        phase_next;
  logic [31:0]        rate_next;
  logic               slip;
  logic [15:0]        removed;
  logic               handed;

  logic [9:0]         sfn;
  logic [7:0]         slot;
  logic [16:0]        frame_start;
  logic               ramp_keeps;
  logic [16:0]        base_time;
  logic [6:0]         quotient;
  logic [7:0]         quotient_offset;
  logic [2:0]         remainder;
  logic [16:0]        span;
  logic signed [48:0] product;
  logic [15:0]        angle;
  logic [15:0]        ramp_sum;
  logic signed [31:0] residual_scaled;
  logic signed [31:0] rate_step;

  logic               initialized;
  logic [47:0]        phase;
  logic [31:0]        rate;
  logic [16:0]        last_time;
  logic [15:0]        ref_phase;
  logic [31:0]        ref_rate;
  logic [16:0]        ref_time;
  logic               track_write;
  logic               track_forget;
  logic               ramp_write;

  // SEQUENCE
  assign handed = result_toggle == result_taken_toggle;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      result_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE:     if (path_valid || ramp_req) state <= TIME;
        TIME:     state <= SPAN;
        SPAN:     state <= LOAD;
        LOAD:     state <= RUN;
        RUN:      if (count == LAST_STEP) state <= ramp_job ? REMOVE : PREDICT;
        REMOVE:   state <= ACK;
        ACK:      state <= IDLE;
        PREDICT:  state <= RESIDUAL;
        RESIDUAL: state <= UPDATE;
        UPDATE:   state <= HAND;
        HAND:     if (handed) state <= IDLE;
        default:  state <= IDLE;
      endcase
      if (state == UPDATE) begin
        result_toggle <= !result_toggle;
      end
    end
  end

  // A result waits in HAND, and the path is served first, so a ramp request is
  // answered only from an up-to-date tracker.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      ramp_job <= !path_valid;
      stream <= path_valid ? path.stream : ramp_stream;
      mu <= ctrl.mu;
      beta_shift <= ctrl.beta_shift;
    end
    if (state == RUN) begin
      count <= count + 5'd1;
    end else begin
      count <= '0;
    end
  end

  assign clk_req = state != IDLE || path_valid || ramp_req;

  // OCCASION TIME
  assign sfn = ramp_job ? ramp_sfn : path.sfn;
  assign slot = ramp_job ? ramp_slot : path.slot;
  assign frame_start = ((17'(sfn) << 3) + (17'(sfn) << 1)) << mu;

  always_ff @(posedge clk) begin
    if (state == TIME) begin
      time_now <= frame_start + 17'(slot);
    end
  end

  // ELAPSED SLOTS, MODULO 1024 FRAMES
  // 1024 frames are 5 * 2^(11 + mu) slots, so only the bits above 2^(11 + mu)
  // are reduced modulo 5.
  assign ramp_keeps = ramp_job && !ramp_new;
  assign base_time = ramp_keeps ? ref_time : last_time;

  always_ff @(posedge clk) begin
    if (state == SPAN) begin
      difference <= $signed({1'b0, time_now}) - $signed({1'b0, base_time});
    end
  end

  always_comb begin
    case (mu)
      2'd0:    quotient = difference[17:11];
      2'd1:    quotient = {{1{difference[17]}}, difference[17:12]};
      2'd2:    quotient = {{2{difference[17]}}, difference[17:13]};
      default: quotient = {{3{difference[17]}}, difference[17:14]};
    endcase
    // 65 is a multiple of 5 that makes the quotient positive
    quotient_offset = {quotient[6], quotient} + 8'd65;
    remainder = 3'(quotient_offset % 8'd5);
    case (mu)
      2'd0:    span = {3'd0, remainder, difference[10:0]};
      2'd1:    span = {2'd0, remainder, difference[11:0]};
      2'd2:    span = {1'd0, remainder, difference[12:0]};
      default: span = {remainder, difference[13:0]};
    endcase
  end

  // The stream's phase and rate are held from LOAD on, so that the adders below
  // start from registers instead of the 32-way multiplexers.
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      phase_held <= phase;
      rate_held <= rate;
    end
  end

  // RATE TIMES ELAPSED SLOTS
  phase_multiplier u_multiplier (
    .clk,
    .load         (state == LOAD),
    .step         (state == RUN),
    .multiplicand (ramp_keeps ? ref_rate : rate),
    .multiplier   (span),
    .product
  );

  // MEASURED ANGLE
  phase_cordic u_cordic (
    .clk,
    .load    (state == TIME),
    .iterate (state == RUN && !count[4]),
    .stage   (count[3:0]),
    .tap_i   (path.tap_i),
    .tap_q   (path.tap_q),
    .angle
  );

  // REMOVED PHASE OF THE RAMP
  always_comb begin
    if (!ramp_new) begin
      ramp_sum = ref_phase + product[23:8];
    end else if (initialized) begin
      ramp_sum = phase_held[15:0] + product[23:8];
    end else begin
      ramp_sum = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REMOVE) begin
      removed <= ramp_sum;
    end
  end

  assign ramp_ack = state == ACK;
  assign ramp_removed = removed;

  // TRACKER UPDATE
  assign residual_scaled = {{8{residual[15]}}, residual, 8'd0};
  assign rate_step = beta_shift == FROZEN_BETA ? 32'sd0 : residual_scaled >>> beta_shift;

  always_ff @(posedge clk) begin
    case (state)
      PREDICT: begin
        predicted <= phase_held + {{7{product[48]}}, product[48:8]};
        measured_phase <= angle + path.removed;
      end
      RESIDUAL: begin
        residual <= measured_phase - predicted[15:0];
      end
      UPDATE: begin
        if (path.no_path) begin
          phase_next <= '0;
          residual <= '0;
          slip <= 1'b0;
        end else if (path.restart || !initialized) begin
          phase_next <= {32'd0, measured_phase};
          rate_next <= path.rate_seed;
          residual <= '0;
          slip <= 1'b0;
        end else begin
          phase_next <= predicted + {{32{residual[15]}}, residual};
          rate_next <= rate_held + rate_step;
          slip <= residual > 16'sd16384 || residual < -16'sd16384;
        end
      end
      default: ;
    endcase
  end

  // HAND-OVER TO THE REPORT UNIT
  // The tracker is written on the edge that sees the result taken, together with
  // the path, so that a read-back formed after the take sees the update.
  assign path_ready = state == HAND && handed;
  assign track_write = path_ready && !path.no_path;
  assign track_forget = path_ready && path.no_path && path.restart;
  assign ramp_write = (state == REMOVE && ramp_new) || track_write;

  assign result.stream = path.stream;
  assign result.sfn = path.sfn;
  assign result.slot = path.slot;
  assign result.exponent = path.exponent;
  assign result.occasion_count = path.occasion_count;
  assign result.no_path = path.no_path;
  assign result.slip = slip;
  assign result.measured = !path.no_path;
  assign result.delay = path.no_path ? '0 : path.delay;
  assign result.peak = path.peak;
  assign result.phase_frac = phase_next[15:0];
  assign result.cycles = phase_next[47:16];
  assign result.residual = residual;

  // STREAM REGISTERS
  // Every measured occasion moves its stream's ramp onto the tracker's new rate
  // from the phase removed at this occasion. A ramp held at the rate of the
  // profile's start would turn each added window against the ones before by the
  // rate error times dt.
  phase_tracker u_tracker (
    .clk,
    .core_rst,
    .stream,
    .initialized,
    .phase,
    .rate,
    .last_time,
    .ref_phase,
    .ref_rate,
    .ref_time,
    .track_write,
    .track_phase     (phase_next),
    .track_rate      (rate_next),
    .track_time      (time_now),
    .track_forget,
    .ramp_write,
    .ramp_phase      (ramp_job ? ramp_sum : path.removed),
    .ramp_rate       (ramp_job ? rate_held : rate_next),
    .ramp_time       (time_now),
    .readback_stream,
    .readback_reg,
    .readback_data
  );

  // HANDSHAKE CHECKS
  assert property (@(posedge clk) disable iff (core_rst)
    $changed(result_taken_toggle) |-> $past(result_toggle != result_taken_toggle));
  assert property (@(posedge clk) disable iff (core_rst)
    $changed(result_taken_toggle) |=> $stable(result_taken_toggle));
  assert property (@(posedge clk) disable iff (core_rst)
    state != IDLE && !ramp_job |-> path_valid && $stable(path));
  assert property (@(posedge clk) disable iff (core_rst)
    state != IDLE && ramp_job |-> ramp_req && $stable({ramp_stream, ramp_sfn, ramp_slot, ramp_new}));

endmodule
