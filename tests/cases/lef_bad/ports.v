module prs_engine (core_clk,
    core_rst_n,
    fe_clk,
    fe_rst_n,
    ing_ready,
    ing_valid,
    rpt_clk,
    rpt_valid,
    scan_en,
    ing_data,
    rpt_data,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input fe_clk;
 input fe_rst_n;
 output ing_ready;
 input ing_valid;
 output rpt_clk;
 output rpt_valid;
 input scan_en;
 input [1:0] ing_data;
 output [1:0] rpt_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 BUFx4_ASAP7_75t_L input1 (.A(ing_valid),
    .Y(net1));
endmodule
