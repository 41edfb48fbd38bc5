// a change that reaches an output port, which the ECO does not take
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire q0, q1, n1, d1, y0;

  DFFHQNx1 r0 (.CLK(clk), .D(a), .QN(q0));
  AND2x2 _10_ (.A(q0), .B(b), .Y(n1));
  DFFHQNx1 \r1[0]  (.CLK(clk), .D(n1), .QN(q1));
  INVx1 _13_ (.A(q1), .Y(y0));
  AND2x2 _14_ (.A(y0), .B(c), .Y(y));
endmodule
