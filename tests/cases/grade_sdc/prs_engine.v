module prs_engine(core_clk, fe_clk, core_rst_n, fe_rst_n, ing_valid, ing_ready, ing_data, ing_last,
    rpt_clk, rpt_valid, rpt_ready, rpt_data, rpt_last, scan_en, scan_in, scan_out);
  input core_clk;
  input fe_clk;
  input core_rst_n;
  input fe_rst_n;
  input ing_valid;
  output ing_ready;
  input [63:0] ing_data;
  input ing_last;
  output rpt_clk;
  output rpt_valid;
  input rpt_ready;
  output [63:0] rpt_data;
  output rpt_last;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire divider_phase;
  wire half_clk;

  // DIVIDER
  DFFHQNx1_ASAP7_75t_L \u_clocks.divider_phase_reg  (
    .CLK(core_clk),
    .D(divider_phase),
    .QN(divider_phase)
  );
  ICGx1_ASAP7_75t_L \u_clocks.u_half_gate.u_icg  (
    .GCLK(half_clk),
    .CLK(core_clk),
    .ENA(divider_phase),
    .SE(scan_en)
  );
  ICGx1_ASAP7_75t_L \u_clocks.u_rpt_gate.u_icg  (
    .GCLK(rpt_clk),
    .CLK(core_clk),
    .ENA(divider_phase),
    .SE(scan_en)
  );
endmodule
