// Downlink PRS carrier-phase positioning engine, one flat level.
module prs_engine
  import prs_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        core_rst_n,
  input  logic        fe_rst_n,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [63:0] ing_data,
  input  logic        ing_last,

  output logic        rpt_clk,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic half_clk;
  logic ingress_clk;
  logic store_clk;
  logic ifft_clk;
  logic profile_clk;
  logic phase_clk;
  logic core_rst;
  logic half_rst;
  logic link_rst_n;      // report link, cleared without a clock
  logic fe_rst;
  logic fe_rst_core;
  logic ing_hold;
  logic ingress_clk_req;
  logic store_clk_req;
  logic ifft_clk_req;
  logic profile_clk_req;
  logic phase_clk_req;

  // INGRESS BEATS
  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;
  logic        fifo_last;

  // CONFIGURATION
  trp_cfg_t [TRPS-1:0] trp_cfg;
  ctrl_t               ctrl;
  logic                cmd_toggle;
  logic                cmd_taken_toggle;
  cmd_t                cmd;
  logic [15:0]         header_errors;
  logic [15:0]         aborts;
  logic [15:0]         transform_cycles;

  // WORKING STORE
  logic [1:0]                          store_owner;
  logic [BANKS-1:0][STORE_WORD-1:0]    store_rdata;
  logic [BANKS-1:0]                    ing_ce;
  logic [BANKS-1:0]                    ing_we;
  logic [BANKS-1:0][7:0]               ing_row;
  logic [BANKS-1:0][STORE_WORD-1:0]    ing_wdata;
  logic [BANKS-1:0]                    ifft_ce;
  logic [BANKS-1:0]                    ifft_we;
  logic [BANKS-1:0][7:0]               ifft_row;
  logic [BANKS-1:0][STORE_WORD-1:0]    ifft_wdata;
  logic [BANKS-1:0]                    readout_ce;
  logic [BANKS-1:0][7:0]               readout_row;

  // STREAM HAND-OVER
  logic         ing_release;
  stream_desc_t ing_desc;
  logic         ifft_start;
  stream_desc_t ifft_desc;
  logic         ifft_done;
  logic [5:0]   ifft_shift_sum;
  logic         readout_start;
  stream_desc_t readout_desc;
  logic         profile_ready;
  logic         readout_done;

  // PROFILE TO PHASE
  logic        ramp_req;
  logic [4:0]  ramp_stream;
  logic [9:0]  ramp_sfn;
  logic [7:0]  ramp_slot;
  logic        ramp_new;
  logic        ramp_ack;
  logic [15:0] ramp_removed;
  logic        path_valid;
  logic        path_ready;
  path_t       path;

  // PHASE TO REPORT
  logic        result_toggle;
  logic        result_taken_toggle;
  result_t     result;
  logic [4:0]  readback_stream;
  logic [1:0]  readback_reg;
  logic [31:0] readback_data;

  prs_clocks u_clocks (
    .core_clk,
    .fe_clk,
    .core_rst_n,
    .fe_rst_n,
    .scan_en,
    .ingress_clk_req,
    .store_clk_req,
    .ifft_clk_req,
    .profile_clk_req,
    .phase_clk_req,
    .half_clk,
    .rpt_clk,
    .ingress_clk,
    .store_clk,
    .ifft_clk,
    .profile_clk,
    .phase_clk,
    .core_rst,
    .half_rst,
    .link_rst_n,
    .fe_rst,
    .fe_rst_core,
    .ing_hold
  );

  prs_fifo u_fifo (
    .fe_clk,
    .core_clk,
    .fe_rst,
    .core_rst,
    .fe_rst_core,
    .ing_hold,
    .scan_en,
    .ing_valid,
    .ing_ready,
    .ing_data,
    .ing_last,
    .fifo_valid,
    .fifo_ready,
    .fifo_data,
    .fifo_last
  );

  prs_ingress u_ingress (
    .clk             (ingress_clk),
    .core_rst,
    .fe_rst_core,
    .clk_req         (ingress_clk_req),
    .fifo_valid,
    .fifo_ready,
    .fifo_data,
    .fifo_last,
    .trp_cfg,
    .cmd_toggle,
    .cmd_taken_toggle,
    .cmd,
    .header_errors,
    .aborts,
    .store_owner,
    .store_rdata,
    .ing_ce,
    .ing_we,
    .ing_row,
    .ing_wdata,
    .ing_release,
    .ing_desc
  );

  prs_store u_store (
    .clk             (store_clk),
    .core_rst,
    .clk_req         (store_clk_req),
    .ing_ce,
    .ing_we,
    .ing_row,
    .ing_wdata,
    .ifft_ce,
    .ifft_we,
    .ifft_row,
    .ifft_wdata,
    .readout_ce,
    .readout_row,
    .store_rdata,
    .store_owner,
    .ing_release,
    .ing_desc,
    .ifft_start,
    .ifft_desc,
    .ifft_done,
    .ifft_shift_sum,
    .readout_start,
    .readout_desc,
    .profile_ready,
    .readout_done
  );

  prs_ifft #(
    .LANES (LANES)
  ) u_ifft (
    .clk             (ifft_clk),
    .core_rst,
    .clk_req         (ifft_clk_req),
    .ifft_start,
    .ifft_desc,
    .ifft_done,
    .ifft_shift_sum,
    .transform_cycles,
    .store_rdata,
    .ifft_ce,
    .ifft_we,
    .ifft_row,
    .ifft_wdata
  );

  prs_profile u_profile (
    .clk             (profile_clk),
    .core_rst,
    .clk_req         (profile_clk_req),
    .ctrl,
    .readout_start,
    .readout_desc,
    .profile_ready,
    .readout_done,
    .store_rdata,
    .readout_ce,
    .readout_row,
    .ramp_req,
    .ramp_stream,
    .ramp_sfn,
    .ramp_slot,
    .ramp_new,
    .ramp_ack,
    .ramp_removed,
    .path_valid,
    .path_ready,
    .path
  );

  prs_phase u_phase (
    .clk             (phase_clk),
    .core_rst,
    .clk_req         (phase_clk_req),
    .ctrl,
    .ramp_req,
    .ramp_stream,
    .ramp_sfn,
    .ramp_slot,
    .ramp_new,
    .ramp_ack,
    .ramp_removed,
    .path_valid,
    .path_ready,
    .path,
    .result_toggle,
    .result_taken_toggle,
    .result,
    .readback_stream,
    .readback_reg,
    .readback_data
  );

  prs_config u_config (
    .clk             (half_clk),
    .half_rst,
    .link_rst_n,
    .scan_en,
    .cmd_toggle,
    .cmd_taken_toggle,
    .cmd,
    .trp_cfg,
    .ctrl,
    .header_errors,
    .aborts,
    .transform_cycles,
    .result_toggle,
    .result_taken_toggle,
    .result,
    .readback_stream,
    .readback_reg,
    .readback_data,
    .rpt_valid,
    .rpt_ready,
    .rpt_data,
    .rpt_last
  );

  // SCAN OUTPUTS, DRIVEN BY THE CHAINS AFTER STITCHING
  assign scan_out = '0;

endmodule
