module prs_engine(core_clk, fe_clk, d, q);
  input core_clk;
  input fe_clk;
  input d;
  output [3:0] q;
  wire gated;
  wire buffered;
  wire odd;
  ICGx1_ASAP7_75t_L \u_a.u_icg  (
    .GCLK(gated),
    .CLK(core_clk),
    .ENA(d),
    .SE(1'b0)
  );
  BUFx2_ASAP7_75t_L \u_a.clock_buffer  (
    .A(gated),
    .Y(buffered)
  );
  DFFHQNx1_ASAP7_75t_L \u_a.flop  (
    .QN(q[0]),
    .CLK(buffered),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_L \u_b.first  (
    .QN(q[1]),
    .CLK(core_clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_L \u_b.second  (
    .QN(q[2]),
    .CLK(fe_clk),
    .D(d)
  );
  AND2x2_ASAP7_75t_L \u_c.clock_and  (
    .A(core_clk),
    .B(d),
    .Y(odd)
  );
  DFFHQNx1_ASAP7_75t_L \u_c.flop  (
    .QN(q[3]),
    .CLK(odd),
    .D(d)
  );
endmodule
