module top(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  DFFHQNx1_ASAP7_75t_L \u_parser.count[0]$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_SL \u_parser.overflow$_DFFE_PP_  (
    .QN(n3),
    .CLK(clk),
    .D(n1)
  );
  DFFHQNx1_ASAP7_75t_L \u_parser.sticky$_DFFE_PP_  (
    .QN(n2),
    .CLK(clk),
    .D(n3)
  );
  NAND2xp33_ASAP7_75t_L _1_ (
    .A(n2),
    .B(n3),
    .Y(q)
  );
  INVx1_ASAP7_75t_L _2_ (
    .A(n2),
    .Y()
  );
endmodule
