module prs_engine(a, b, y);
  input a;
  input b;
  output [1:0] y;
  AND2x2_ASAP7_75t_SL \u_a.and0  (
    .A(a),
    .B(b),
    .Y(y[0])
  );
  AND2x2_ASAP7_75t_L \u_b.and3  (
    .A(a),
    .B(b),
    .Y(y[1])
  );
endmodule
