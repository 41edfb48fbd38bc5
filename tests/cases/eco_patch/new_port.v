// the change: a new register n0 that samples the value of port y
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire q0, q1, n1, w, v, d;

  DFFHQNx1 r0 (.CLK(clk), .D(a), .QN(q0));
  AND2x2 _10_ (.A(q0), .B(b), .Y(n1));
  DFFHQNx1 \r1[0]  (.CLK(clk), .D(n1), .QN(q1));
  INVx1 _13_ (.A(q1), .Y(y));
  DFFHQNx1 n0 (.CLK(clk), .D(y), .QN(w));
  AND2x2 _14_ (.A(w), .B(c), .Y(v));
endmodule
