// the change: a new register n0 on input c, whose set value forces r1 on
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire q0, q1, n1, w, v, d;

  DFFHQNx1 r0 (.CLK(clk), .D(a), .QN(q0));
  AND2x2 _10_ (.A(q0), .B(b), .Y(n1));
  DFFHQNx1 n0 (.CLK(clk), .D(c), .QN(w));
  INVx1 _11_ (.A(w), .Y(v));
  OR2x2 _12_ (.A(n1), .B(v), .Y(d));
  DFFHQNx1 \r1[0]  (.CLK(clk), .D(d), .QN(q1));
  INVx1 _13_ (.A(q1), .Y(y));
endmodule
