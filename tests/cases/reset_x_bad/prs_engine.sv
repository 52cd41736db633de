// Stand-in whose report valid has no reset and whose rpt_clk runs at the core rate, for the test of the reset check.
module prs_engine (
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

  logic ready_q;
  logic valid_q;

  always_ff @(posedge fe_clk) begin
    ready_q <= fe_rst_n & core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    valid_q <= valid_q ^ rpt_ready;
  end

  assign ing_ready = ready_q;
  assign rpt_clk = core_clk;
  assign rpt_valid = valid_q;
  assign rpt_data = '0;
  assign rpt_last = valid_q;
  assign scan_out = '0;

endmodule
