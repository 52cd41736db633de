module top(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L _1_ (
    .A(a),
    .Y(y)
  );
endmodule
