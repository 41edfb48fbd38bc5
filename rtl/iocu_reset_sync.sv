module iocu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic released_first;
  logic holding_second;

  // The second stage stores the inverted reset so that each flop's QN drives the
  // next stage and the output directly, with no inverter inside the chain.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      released_first <= 1'b0;
      holding_second <= 1'b1;
    end else begin
      released_first <= 1'b1;
      holding_second <= ~released_first;
    end
  end

  assign reset_out_n = ~holding_second;

endmodule
