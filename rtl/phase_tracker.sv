// Tracker and reference-ramp registers of every stream, with their read multiplexers.
module phase_tracker
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,

  input  logic [4:0]  stream,
  output logic        initialized,
  output logic [47:0] phase,
  output logic [31:0] rate,
  output logic [16:0] last_time,
  output logic [15:0] ref_phase,
  output logic [31:0] ref_rate,
  output logic [16:0] ref_time,

  input  logic        track_write,
  input  logic [47:0] track_phase,
  input  logic [31:0] track_rate,
  input  logic [16:0] track_time,
  input  logic        track_forget,
  input  logic        ramp_write,
  input  logic [15:0] ramp_phase,
  input  logic [31:0] ramp_rate,
  input  logic [16:0] ramp_time,

  input  logic [4:0]  readback_stream,
  input  logic [1:0]  readback_reg,
  output logic [31:0] readback_data
);

  logic [STREAMS-1:0] initialized_reg;
  logic [47:0]        phase_reg [STREAMS];
  logic [31:0]        rate_reg [STREAMS];
  logic [16:0]        time_reg [STREAMS];
  logic [15:0]        ref_phase_reg [STREAMS];
  logic [31:0]        ref_rate_reg [STREAMS];
  logic [16:0]        ref_time_reg [STREAMS];

  // TRACKER STATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (core_rst) begin
        initialized_reg[s] <= 1'b0;
        phase_reg[s] <= '0;
        rate_reg[s] <= '0;
        time_reg[s] <= '0;
      end else if (track_write && stream == 5'(s)) begin
        initialized_reg[s] <= 1'b1;
        phase_reg[s] <= track_phase;
        rate_reg[s] <= track_rate;
        time_reg[s] <= track_time;
      end else if (track_forget && stream == 5'(s)) begin
        initialized_reg[s] <= 1'b0;
      end
    end
  end

  // REFERENCE RAMP
  // No reset: every stream's profile is empty after a core reset, so its first
  // ramp request latches the ramp before anything reads it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (ramp_write && stream == 5'(s)) begin
        ref_phase_reg[s] <= ramp_phase;
        ref_rate_reg[s] <= ramp_rate;
        ref_time_reg[s] <= ramp_time;
      end
    end
  end

  // WORKING STREAM
  assign initialized = initialized_reg[stream];
  assign phase = phase_reg[stream];
  assign rate = rate_reg[stream];
  assign last_time = time_reg[stream];
  assign ref_phase = ref_phase_reg[stream];
  assign ref_rate = ref_rate_reg[stream];
  assign ref_time = ref_time_reg[stream];

  // READ-BACK
  always_comb begin
    case (readback_reg)
      2'd0:    readback_data = {15'd0, initialized_reg[readback_stream], phase_reg[readback_stream][15:0]};
      2'd1:    readback_data = phase_reg[readback_stream][47:16];
      2'd2:    readback_data = rate_reg[readback_stream];
      default: readback_data = {15'd0, time_reg[readback_stream]};
    endcase
  end

endmodule
