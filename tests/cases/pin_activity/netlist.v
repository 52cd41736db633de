module prs_engine(core_clk, d, q);
  input core_clk;
  input d;
  output [0:0] q;
  wire gated;
  ICGx1_ASAP7_75t_L \u_a.u_icg  (
    .GCLK(gated),
    .CLK(core_clk),
    .ENA(d),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_L \u_a.flop[0]  (
    .QN(q[0]),
    .CLK(gated),
    .D(d)
  );
endmodule
