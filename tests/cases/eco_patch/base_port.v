// the port y has its own buffer, whose input z3 carries the same value
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire q0, q1, n1, z3;

  DFFHQNx1 r0 (.CLK(clk), .D(a), .QN(q0));
  AND2x2 g1 (.A(q0), .B(b), .Y(n1));
  DFFHQNx1 \r1[0]  (.CLK(clk), .D(n1), .QN(q1));
  INVx1 g3 (.A(q1), .Y(z3));
  BUFx2 g4 (.A(z3), .Y(y));
endmodule
