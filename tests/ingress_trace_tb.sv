// Store requests of the ingress unit with a FIFO that never runs empty, written to a trace file.
`timescale 1ns/1ps

module ingress_trace_tb;
  import prs_pkg::*;

  localparam int MAX_BEATS   = 16384;
  localparam int IDLE_CYCLES = 64;       // ends the run once the unit has rested this long
  localparam int MAX_CYCLES  = 200000;
  localparam int HANDOVER    = 4;        // cycles the bench holds the store as transform and as read-out

  logic clk = 1'b0;
  logic core_rst = 1'b1;

  always #0.5 clk = !clk;

  // STIMULUS
  // Each beat is {last, data}. Configuration words are trp_cfg_t, one per TRP.
  logic [64:0] beats [MAX_BEATS];
  logic [93:0] settings [TRPS];
  int          beat_count;
  string       beats_file;
  string       settings_file;
  string       trace_file;
  int          trace;

  initial begin
    if (!$value$plusargs("beats=%s", beats_file) || !$value$plusargs("settings=%s", settings_file) ||
        !$value$plusargs("trace=%s", trace_file) || !$value$plusargs("count=%d", beat_count)) begin
      $fatal(1, "ingress trace: +beats, +settings, +count and +trace are needed");
    end
    $readmemh(beats_file, beats);
    $readmemh(settings_file, settings);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "ingress trace: cannot write %s", trace_file);
    end
  end

  // UNIT AND STORE
  trp_cfg_t [TRPS-1:0]              trp_cfg;
  logic                             fifo_valid;
  logic                             fifo_ready;
  logic                             cmd_toggle;
  logic                             cmd_taken_toggle;
  cmd_t                             cmd;
  logic [15:0]                      header_errors;
  logic [15:0]                      aborts;
  logic [1:0]                       store_owner;
  logic [BANKS-1:0][STORE_WORD-1:0] store_rdata;
  logic [BANKS-1:0]                 ing_ce;
  logic [BANKS-1:0]                 ing_we;
  logic [BANKS-1:0][7:0]            ing_row;
  logic [BANKS-1:0][STORE_WORD-1:0] ing_wdata;
  logic                             ing_release;
  stream_desc_t                     ing_desc;
  logic                             ifft_start;
  logic                             ifft_done;
  logic                             readout_start;
  logic                             readout_done;
  logic                             ingress_clk_req;
  logic                             unused_store_clk_req;
  stream_desc_t                     unused_ifft_desc;
  stream_desc_t                     unused_readout_desc;
  int                               position;

  for (genvar t = 0; t < TRPS; t++) begin : configuration
    assign trp_cfg[t] = settings[t];
  end

  assign fifo_valid = position < beat_count;

  prs_ingress u_ingress (
    .clk              (clk),
    .core_rst         (core_rst),
    .fe_rst_core      (1'b0),
    .clk_req          (ingress_clk_req),
    .fifo_valid       (fifo_valid),
    .fifo_ready       (fifo_ready),
    .fifo_data        (beats[position][63:0]),
    .fifo_last        (beats[position][64]),
    .trp_cfg          (trp_cfg),
    .cmd_toggle       (cmd_toggle),
    .cmd_taken_toggle (cmd_taken_toggle),
    .cmd              (cmd),
    .header_errors    (header_errors),
    .aborts           (aborts),
    .store_owner      (store_owner),
    .store_rdata      (store_rdata),
    .ing_ce           (ing_ce),
    .ing_we           (ing_we),
    .ing_row          (ing_row),
    .ing_wdata        (ing_wdata),
    .ing_release      (ing_release),
    .ing_desc         (ing_desc)
  );

  prs_store u_store (
    .clk            (clk),
    .core_rst       (core_rst),
    .clk_req        (unused_store_clk_req),
    .ing_ce         (ing_ce),
    .ing_we         (ing_we),
    .ing_row        (ing_row),
    .ing_wdata      (ing_wdata),
    .ifft_ce        ('0),
    .ifft_we        ('0),
    .ifft_row       ('0),
    .ifft_wdata     ('0),
    .readout_ce     ('0),
    .readout_row    ('0),
    .store_rdata    (store_rdata),
    .store_owner    (store_owner),
    .ing_release    (ing_release),
    .ing_desc       (ing_desc),
    .ifft_start     (ifft_start),
    .ifft_desc      (unused_ifft_desc),
    .ifft_done      (ifft_done),
    .ifft_shift_sum (6'd0),
    .readout_start  (readout_start),
    .readout_desc   (unused_readout_desc),
    .profile_ready  (1'b1),
    .readout_done   (readout_done)
  );

  // FIFO, COMMANDS AND STORE HAND-OVER
  // Commands are taken at once. A released store comes back after a short
  // stand-in for the transform and the read-out.
  int transform_left;
  int readout_left;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      position <= 0;
      cmd_taken_toggle <= 1'b0;
      transform_left <= 0;
      readout_left <= 0;
      ifft_done <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      if (fifo_valid && fifo_ready) begin
        position <= position + 1;
      end
      cmd_taken_toggle <= cmd_toggle;
      ifft_done <= transform_left == 1;
      readout_done <= readout_left == 1;
      transform_left <= ifft_start ? HANDOVER : (transform_left > 0 ? transform_left - 1 : 0);
      readout_left <= readout_start ? HANDOVER : (readout_left > 0 ? readout_left - 1 : 0);
    end
  end

  // TRACE
  // R and W lines give the cycle, bank and row of a request. C marks the first
  // row of a store clear, P the push of a sequence start during a clear, J and
  // E the first and last busy cycle of the jump unit, L a load of the Gold
  // registers and H a header error.
  int   cycle;
  int   idle;
  logic jump_was_busy;

  always @(posedge clk) begin
    if (!core_rst) begin
      for (int b = 0; b < BANKS; b++) begin
        if (ing_ce[b] && !u_ingress.clear) begin
          $fwrite(trace, "%s %0d %0d %0d\n", ing_we[b] ? "W" : "R", cycle, b, ing_row[b]);
        end
      end
      if (u_ingress.clear && u_ingress.clear_row == 8'd0) begin
        $fwrite(trace, "C %0d\n", cycle);
      end
      if (u_ingress.clear && u_ingress.push_valid) begin
        $fwrite(trace, "P %0d %0d\n", cycle, u_ingress.clear_row);
      end
      if (u_ingress.u_descrambler.u_jump.busy && !jump_was_busy) begin
        $fwrite(trace, "J %0d\n", cycle);
      end
      if (!u_ingress.u_descrambler.u_jump.busy && jump_was_busy) begin
        $fwrite(trace, "E %0d\n", cycle - 1);
      end
      if (u_ingress.u_descrambler.sequence_load) begin
        $fwrite(trace, "L %0d\n", cycle);
      end
      if (u_ingress.u_parser.header_error) begin
        $fwrite(trace, "H %0d\n", cycle);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cycle <= 0;
      idle <= 0;
      jump_was_busy <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      jump_was_busy <= u_ingress.u_descrambler.u_jump.busy;
      idle <= (ingress_clk_req || store_owner != OWNER_INGRESS) ? 0 : idle + 1;
      if (position == beat_count && idle == IDLE_CYCLES) begin
        $fclose(trace);
        $display("ingress trace: %0d beats in %0d cycles, %0d header errors", beat_count, cycle, header_errors);
        $finish;
      end
      if (cycle == MAX_CYCLES) begin
        $fatal(1, "ingress trace: no end after %0d cycles, beat %0d of %0d", cycle, position, beat_count);
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    core_rst <= 1'b0;
  end

endmodule
