// Two-entry skid buffer with registered ready
module iocu_report_intake #(
  parameter int WIDTH      = 36,
  parameter int NEXT_WIDTH = 34
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             accept_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [NEXT_WIDTH-1:0] next_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             skid_valid;
  logic             skid_select;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             head_load;

  assign in_ready  = accept_enable & ~skid_valid;
  assign in_fire   = in_valid & in_ready;
  assign head_load = ~head_valid | out_ready;

  // valid bits
  // The data selects take a copy of the skid's valid bit, apart from the one that the control reads.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= 1'b0;
    end else if (head_load) begin
      head_valid  <= skid_valid | in_fire;
      skid_valid  <= 1'b0;
      skid_select <= 1'b0;
    end else if (in_fire) begin
      skid_valid  <= 1'b1;
      skid_select <= 1'b1;
    end
  end

  // data, each register through its own clock gate, so the pop reaches only the gates
  logic head_clock;
  logic skid_clock;

  iocu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load && (skid_valid || in_fire)),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  iocu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!head_load && in_fire),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= skid_select ? skid_data : in_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;

  // upper bits of the head as it will be in the next cycle
  always_comb begin
    if (head_load && (skid_valid || in_fire)) begin
      next_data = skid_select ? skid_data[WIDTH-1 -: NEXT_WIDTH] : in_data[WIDTH-1 -: NEXT_WIDTH];
    end else begin
      next_data = head_data[WIDTH-1 -: NEXT_WIDTH];
    end
  end

endmodule
