// Two-entry skid buffer with registered ready
module iocu_report_intake #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             accept_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             head_load;

  assign in_ready  = accept_enable & ~skid_valid;
  assign in_fire   = in_valid & in_ready;
  assign head_load = ~head_valid | out_ready;

  // valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (head_load && (skid_valid || in_fire)) begin
      head_data <= skid_valid ? skid_data : in_data;
    end
    if (!head_load && in_fire) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;

endmodule
