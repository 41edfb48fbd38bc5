module top (clk, a, b, c, scan_en, scan_in, y);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  input scan_in;
  output y;
  wire q0, q1, n1, d1;

  SDFHx1 r0 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in), .QN(q0));
  AND2x2 g1 (.A(q0), .B(b), .Y(n1));
  BUFx2 g2 (.A(n1), .Y(d1));
  SDFHx1 \r1[0]  (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1 g3 (.A(q1), .Y(y));
endmodule
