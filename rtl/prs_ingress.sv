// Ingress unit: packet parser, Gold descrambler, comb de-staggering and repetition combining.
module prs_ingress
  import prs_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             fe_rst_core,
  output logic                             clk_req,

  input  logic                             fifo_valid,
  output logic                             fifo_ready,
  input  logic [63:0]                      fifo_data,
  input  logic                             fifo_last,

  input  trp_cfg_t [TRPS-1:0]              trp_cfg,
  output logic                             cmd_toggle,
  input  logic                             cmd_taken_toggle,
  output cmd_t                             cmd,
  output logic [15:0]                      header_errors,
  output logic [15:0]                      aborts,

  input  logic [1:0]                       store_owner,
  input  logic [BANKS-1:0][STORE_WORD-1:0] store_rdata,
  output logic [BANKS-1:0]                 ing_ce,
  output logic [BANKS-1:0]                 ing_we,
  output logic [BANKS-1:0][7:0]            ing_row,
  output logic [BANKS-1:0][STORE_WORD-1:0] ing_wdata,
  output logic                             ing_release,
  output stream_desc_t                     ing_desc
);

  logic             accept;
  logic             push_valid;
  logic             push_init;
  logic [63:0]      push_data;
  logic             push_upper;
  logic             clear;
  logic [7:0]       clear_row;
  logic             flags_reset;
  logic             jump;
  logic [11:0]      start_prb;
  stream_desc_t     desc;
  logic             parser_busy;
  logic             front_busy;
  logic             rmw_busy;
  logic             beat_valid;
  logic [1:0]       re_valid;
  logic [1:0][17:0] re_i;
  logic [1:0][17:0] re_q;
  logic [1:0][10:0] re_word;
  logic [1:0][1:0]  re_slot;
  logic             big13;
  logic             big14;

  ingress_parser u_parser (
    .clk,
    .core_rst,
    .fe_rst_core,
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
    .accept,
    .pipeline_empty (!front_busy && !rmw_busy),
    .push_valid,
    .push_init,
    .push_data,
    .push_upper,
    .clear,
    .clear_row,
    .flags_reset,
    .jump,
    .start_prb,
    .desc,
    .ing_release,
    .busy           (parser_busy)
  );

  ingress_descrambler u_descrambler (
    .clk,
    .core_rst,
    .accept,
    .push_valid,
    .push_init,
    .push_data,
    .push_upper,
    .seq_id        (desc.seq_id),
    .comb          (desc.comb),
    .ingress_shift (desc.ingress_shift),
    .jump,
    .start_prb,
    .busy          (front_busy),
    .beat_valid,
    .re_valid,
    .re_i,
    .re_q,
    .re_word,
    .re_slot
  );

  ingress_rmw u_rmw (
    .clk,
    .core_rst,
    .beat_valid,
    .re_valid,
    .re_i,
    .re_q,
    .re_word,
    .re_slot,
    .accept,
    .clear,
    .clear_row,
    .flags_reset,
    .big13,
    .big14,
    .busy        (rmw_busy),
    .store_rdata,
    .ing_ce,
    .ing_we,
    .ing_row,
    .ing_wdata
  );

  always_comb begin
    ing_desc = desc;
    ing_desc.big13 = big13;
    ing_desc.big14 = big14;
  end

  // CLOCK REQUEST
  assign clk_req = parser_busy || fifo_valid || fe_rst_core || cmd_toggle != cmd_taken_toggle;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!((|ing_ce) && store_owner != OWNER_INGRESS))
        else $error("store access without ownership");
    end
  end

endmodule
