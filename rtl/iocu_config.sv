// Configuration and status registers of the 4 KB window
module iocu_config
  import iocu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // register write bus
  input  logic                 write_valid,
  input  logic [9:0]           write_offset,
  // writable registers hold bit 0 alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          write_data,
  input  logic [3:0]           write_strobe,
  /* verilator lint_on UNUSEDSIGNAL */

  // read-back
  input  logic [9:0]           read_offset,
  output logic [31:0]          read_data,
  input  logic [31:0]          filter_control,

  // settings
  output logic                 lookup_enable,

  // events
  input  logic                 event_write,
  input  logic                 event_hit,
  input  logic                 event_miss,
  input  logic [2:0]           event_updates,
  input  logic [2:0]           event_invalidates,
  input  logic                 event_back_invalidate,
  input  logic                 event_report,
  input  logic                 event_parity,
  input  logic [1:0]           event_parity_bank,
  input  logic [SET_WIDTH-1:0] event_parity_set,
  input  logic [3:0]           event_parity_way
);

  localparam logic [31:0] IDENTIFIER = 32'h10C0_0100;

  localparam logic [9:0] OFFSET_ID             = 10'h000;
  localparam logic [9:0] OFFSET_CONTROL        = 10'h001;
  localparam logic [9:0] OFFSET_STATUS         = 10'h002;
  localparam logic [9:0] OFFSET_PARITY_INFO    = 10'h003;
  localparam logic [9:0] OFFSET_COUNTERS       = 10'h004;
  localparam logic [9:0] OFFSET_FILTER_CONTROL = 10'h010;
  localparam int COUNTERS = 8;

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_enable <= 1'b1;
    end else if (write_valid && write_offset == OFFSET_CONTROL && write_strobe[0]) begin
      lookup_enable <= write_data[0];
    end
  end

  // parity error status and the first error
  logic        parity_seen;
  logic [31:0] parity_info;
  logic        parity_clear;

  assign parity_clear = write_valid && write_offset == OFFSET_STATUS && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_seen <= 1'b0;
      parity_info <= '0;
    end else if (event_parity) begin
      parity_seen <= 1'b1;
      if (!parity_seen) begin
        parity_info <= {1'b1, 17'b0, event_parity_way, event_parity_bank, event_parity_set};
      end
    end else if (parity_clear) begin
      parity_seen <= 1'b0;
      parity_info <= '0;
    end
  end

  // counters, fed from registered events
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0]  increment;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment <= '0;
    end else begin
      increment[0] <= 3'(event_write);
      increment[1] <= 3'(event_hit);
      increment[2] <= 3'(event_miss);
      increment[3] <= event_updates;
      increment[4] <= event_invalidates;
      increment[5] <= 3'(event_back_invalidate);
      increment[6] <= 3'(event_report);
      increment[7] <= 3'(event_parity);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= 32'(add_small(64'(counter[index]), increment[index]));
      end
    end
  end

  // read-back
  always_comb begin
    read_data = '0;
    unique case (read_offset)
      OFFSET_ID:             read_data = IDENTIFIER;
      OFFSET_CONTROL:        read_data = {31'b0, lookup_enable};
      OFFSET_STATUS:         read_data = {31'b0, parity_seen};
      OFFSET_PARITY_INFO:    read_data = parity_info;
      OFFSET_FILTER_CONTROL: read_data = filter_control;
      default: begin
        if (read_offset >= OFFSET_COUNTERS && read_offset < OFFSET_COUNTERS + 10'(COUNTERS)) begin
          read_data = counter[3'(read_offset - OFFSET_COUNTERS)];
        end
      end
    endcase
  end

endmodule
