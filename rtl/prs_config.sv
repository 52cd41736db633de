// Configuration and report unit on the half-rate clock.
module prs_config
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                half_rst,
  input  logic                link_rst_n,
  input  logic                scan_en,

  input  logic                cmd_toggle,
  output logic                cmd_taken_toggle,
  input  cmd_t                cmd,

  output trp_cfg_t [TRPS-1:0] trp_cfg,
  output ctrl_t               ctrl,
  input  logic [15:0]         header_errors,
  input  logic [15:0]         aborts,
  input  logic [15:0]         transform_cycles,

  input  logic                result_toggle,
  output logic                result_taken_toggle,
  input  result_t             result,
  output logic [4:0]          readback_stream,
  output logic [1:0]          readback_reg,
  input  logic [31:0]         readback_data,

  output logic                rpt_valid,
  input  logic                rpt_ready,
  output logic [63:0]         rpt_data,
  output logic                rpt_last
);

  localparam int QUEUE_DEPTH = 32;

  logic       take;
  logic       write;
  logic       push;
  logic       pop;
  logic       empty;
  logic       full;
  logic       head_measure;
  logic       head_aborted;
  logic [7:0] head_addr;
  logic [4:0] head_stream;
  logic [9:0] head_sfn;
  logic [7:0] head_slot;
  logic [7:0] read_addr;
  logic [31:0] read_data;
  logic       count_report;
  logic       count_slip;
  logic       registers_enable;
  logic       registers_clk;
  logic       queue_enable;
  logic       queue_clk;

  // COMMAND HANDSHAKE
  // A full queue stops every command, which holds the parser until a packet leaves.
  assign take = cmd_toggle != cmd_taken_toggle && !full;
  assign write = take && cmd.kind == CMD_WRITE;
  assign push = take && (cmd.kind == CMD_READ || cmd.kind == CMD_MEASURE);

  always_ff @(posedge clk) begin
    if (half_rst) begin
      cmd_taken_toggle <= 1'b0;
    end else if (take) begin
      cmd_taken_toggle <= cmd_toggle;
    end
  end

  // REGISTER CLOCK GATES
  // Synthesis leaves these enables ungated, and the configuration registers
  // and the queue would otherwise be clocked at half rate between occasions.
  assign registers_enable = write || count_report || count_slip || half_rst;
  assign queue_enable = push || pop || half_rst;

  clock_gate u_registers_gate (
    .clk,
    .enable      (registers_enable),
    .test_enable (scan_en),
    .gated_clk   (registers_clk)
  );

  clock_gate u_queue_gate (
    .clk,
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  config_registers u_registers (
    .clk           (registers_clk),
    .half_rst,
    .write,
    .write_addr    (cmd.addr),
    .write_data    (cmd.data),
    .count_report,
    .count_slip,
    .header_errors,
    .aborts,
    .transform_cycles,
    .read_addr,
    .read_data,
    .trp_cfg,
    .ctrl
  );

  report_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (queue_clk),
    .half_rst,
    .push,
    .push_cmd      (cmd),
    .pop,
    .empty,
    .full,
    .head_measure,
    .head_aborted,
    .head_addr,
    .head_stream,
    .head_sfn,
    .head_slot
  );

  report_formatter u_formatter (
    .clk,
    .half_rst,
    .link_rst_n,
    .empty,
    .head_measure,
    .head_aborted,
    .head_addr,
    .head_stream,
    .head_sfn,
    .head_slot,
    .pop,
    .result_toggle,
    .result_taken_toggle,
    .result,
    .readback_stream,
    .readback_reg,
    .readback_data,
    .read_addr,
    .read_data,
    .count_report,
    .count_slip,
    .rpt_valid,
    .rpt_ready,
    .rpt_data,
    .rpt_last
  );

  // HANDSHAKE CHECKS
  // Each toggle may change only once the previous change has been taken, which
  // also spaces its changes at least two core cycles apart. The checks wait for
  // a known reset, since before the first clock edges the toggles are unknown.
  assert property (@(posedge clk) disable iff (half_rst !== 1'b0)
    $changed(cmd_toggle) |-> $past(cmd_toggle == cmd_taken_toggle) || $changed(cmd_taken_toggle));
  assert property (@(posedge clk) disable iff (half_rst !== 1'b0)
    cmd_toggle != cmd_taken_toggle && $past(cmd_toggle != cmd_taken_toggle) && $stable(cmd_taken_toggle)
      |-> $stable(cmd));
  assert property (@(posedge clk) disable iff (half_rst !== 1'b0)
    $changed(result_toggle) |-> $past(result_toggle == result_taken_toggle) || $changed(result_taken_toggle));
  assert property (@(posedge clk) disable iff (half_rst !== 1'b0)
    result_toggle != result_taken_toggle && $past(result_toggle != result_taken_toggle)
      && $stable(result_taken_toggle) |-> $stable(result));

endmodule
