module prs_engine (core_clk, ing_valid);
  input core_clk;
  input ing_valid;
  wire q0;
  wire q1;
  fakeram_256x128 \u_store.u_macro  (.clk(core_clk));
  DFFASRHQNx1_ASAP7_75t_L u_async (.CLK(core_clk), .D(ing_valid), .QN(q0), .SETN(1'b1), .RESETN(ing_valid));
  DFFASRHQNx1_ASAP7_75t_L u_async_muxed (.CLK(core_clk), .D(q0), .QN(q1), .SETN(1'b1), .RESETN(ing_valid));
endmodule
