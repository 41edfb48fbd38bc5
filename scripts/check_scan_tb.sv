// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module iocu_scan_check;
  import iocu_scan_chains_pkg::*;

  localparam realtime PERIOD = 10ns;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional pins, held at 0
  logic            io_awvalid = '0;
  wire             io_awready;
  logic [7:0]      io_awid = '0;
  logic [39:0]     io_awaddr = '0;
  logic [7:0]      io_awlen = '0;
  logic [2:0]      io_awsize = '0;
  logic [1:0]      io_awburst = '0;
  logic [3:0]      io_awsnoop = '0;
  logic [1:0]      io_awdomain = '0;
  logic            io_wvalid = '0;
  wire             io_wready;
  logic [255:0]    io_wdata = '0;
  logic [31:0]     io_wstrb = '0;
  logic            io_wlast = '0;
  wire             io_bvalid;
  logic            io_bready = '0;
  wire  [7:0]      io_bid;
  wire  [1:0]      io_bresp;
  logic            io_arvalid = '0;
  wire             io_arready;
  logic [7:0]      io_arid = '0;
  logic [39:0]     io_araddr = '0;
  logic [7:0]      io_arlen = '0;
  logic [2:0]      io_arsize = '0;
  wire             io_rvalid;
  logic            io_rready = '0;
  wire  [7:0]      io_rid;
  wire  [255:0]    io_rdata;
  wire  [1:0]      io_rresp;
  wire             io_rlast;
  wire             mem_awvalid;
  logic            mem_awready = '0;
  wire  [3:0]      mem_awid;
  wire  [39:6]     mem_awaddr;
  wire             mem_wvalid;
  logic            mem_wready = '0;
  wire  [255:0]    mem_wdata;
  wire  [31:0]     mem_wstrb;
  wire             mem_wlast;
  logic            mem_bvalid = '0;
  wire             mem_bready;
  logic [3:0]      mem_bid = '0;
  logic [1:0]      mem_bresp = '0;
  wire             upd0_valid;
  wire  [1:0]      upd0_op;
  wire  [39:5]     upd0_addr;
  wire  [255:0]    upd0_data;
  wire  [31:0]     upd0_mask;
  wire             upd0_last;
  logic            upd0_credit = '0;
  logic            upd0_inv_done = '0;
  wire             upd1_valid;
  wire  [1:0]      upd1_op;
  wire  [39:5]     upd1_addr;
  wire  [255:0]    upd1_data;
  wire  [31:0]     upd1_mask;
  wire             upd1_last;
  logic            upd1_credit = '0;
  logic            upd1_inv_done = '0;
  wire             upd2_valid;
  wire  [1:0]      upd2_op;
  wire  [39:5]     upd2_addr;
  wire  [255:0]    upd2_data;
  wire  [31:0]     upd2_mask;
  wire             upd2_last;
  logic            upd2_credit = '0;
  logic            upd2_inv_done = '0;
  wire             upd3_valid;
  wire  [1:0]      upd3_op;
  wire  [39:5]     upd3_addr;
  wire  [255:0]    upd3_data;
  wire  [31:0]     upd3_mask;
  wire             upd3_last;
  logic            upd3_credit = '0;
  logic            upd3_inv_done = '0;
  logic            rpt0_valid = '0;
  wire             rpt0_ready;
  logic [1:0]      rpt0_op = '0;
  logic [39:6]     rpt0_addr = '0;
  logic            rpt1_valid = '0;
  wire             rpt1_ready;
  logic [1:0]      rpt1_op = '0;
  logic [39:6]     rpt1_addr = '0;
  logic            rpt2_valid = '0;
  wire             rpt2_ready;
  logic [1:0]      rpt2_op = '0;
  logic [39:6]     rpt2_addr = '0;
  logic            rpt3_valid = '0;
  wire             rpt3_ready;
  logic [1:0]      rpt3_op = '0;
  logic [39:6]     rpt3_addr = '0;

  iocu dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  bit pattern    [CHAINS][SHIFTS];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first      [CHAINS];

  // one xorshift sequence a chain
  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1) + 1;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  end

  initial begin
    int index;

    // reset in functional mode, then release and let the synchronizer settle
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // shift with the reset held inactive; scan_out shows bit s - LENGTH after s shifts
    scan_en = 1'b1;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = shift + 1 - LENGTH[chain];
        if (index >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ INVERT[chain])) begin
            if (mismatches[chain] == 0) first[chain] = shift + 1;
            mismatches[chain]++;
          end
        end
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHECK chain chain=%0d length=%0d invert=%0d compared=%0d mismatches=%0d first=%0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain], first[chain]);
    end
    $display("CHECK end shifts=%0d", SHIFTS);
    $finish;
  end

endmodule
