module top(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L \u_parser.count[0]$_DFFE_PP_  (
    .QN(n1),
    .CLK(clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_L \u_parser.count[1]$_DFFE_PP_  (
    .QN(n2),
    .CLK(clk),
    .D(n1)
  );
  INVx1_ASAP7_75t_L _1_ (
    .A(n2),
    .Y(q)
  );
endmodule
