// Outputs after reset with idle inputs, in four states from an all-X start
`timescale 1ns / 1ps

module iocu_reset_check;

  localparam realtime PERIOD       = 1ns;
  localparam int      RESET_CYCLES = 5;
  localparam int      RUN_CYCLES   = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // other pins, every input idle at 0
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
  logic            scan_en = '0;
  logic [15:0]     scan_in = '0;
  wire  [15:0]     scan_out;

  iocu dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // record of each output
  typedef enum {CONTROL, DATA, OTHER} kind_e;

  string names [$];
  kind_e kind [string];
  string valid_name [string];
  int    unknown [string];
  int    unknown_with_valid [string];
  int    first_unknown [string];
  int    first_high [string];
  int    posedges = 0;
  int    samples = 0;

  always @(posedge clk) posedges++;

  function automatic void watch(string name, kind_e output_kind, logic [255:0] value,
                                string valid = "", logic valid_value = 1'b0);
    if (!kind.exists(name)) begin
      names.push_back(name);
      kind[name] = output_kind;
      valid_name[name] = valid;
      unknown[name] = 0;
      unknown_with_valid[name] = 0;
      first_unknown[name] = 0;
      first_high[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknown[name] == 0) first_unknown[name] = posedges;
      unknown[name]++;
      if (valid_value !== 1'b0) unknown_with_valid[name]++;
    end else if (output_kind == CONTROL && value[0] && first_high[name] == 0) begin
      first_high[name] = posedges;
    end
  endfunction

  function automatic void sample();
    samples++;

    // inbound port
    watch("io_awready", CONTROL, io_awready);
    watch("io_wready",  CONTROL, io_wready);
    watch("io_arready", CONTROL, io_arready);
    watch("io_bvalid",  CONTROL, io_bvalid);
    watch("io_rvalid",  CONTROL, io_rvalid);
    watch("io_bid",     DATA, io_bid,   "io_bvalid", io_bvalid);
    watch("io_bresp",   DATA, io_bresp, "io_bvalid", io_bvalid);
    watch("io_rid",     DATA, io_rid,   "io_rvalid", io_rvalid);
    watch("io_rdata",   DATA, io_rdata, "io_rvalid", io_rvalid);
    watch("io_rresp",   DATA, io_rresp, "io_rvalid", io_rvalid);
    watch("io_rlast",   DATA, io_rlast, "io_rvalid", io_rvalid);

    // memory port
    watch("mem_awvalid", CONTROL, mem_awvalid);
    watch("mem_wvalid",  CONTROL, mem_wvalid);
    watch("mem_bready",  CONTROL, mem_bready);
    watch("mem_awid",    DATA, mem_awid,   "mem_awvalid", mem_awvalid);
    watch("mem_awaddr",  DATA, mem_awaddr, "mem_awvalid", mem_awvalid);
    watch("mem_wdata",   DATA, mem_wdata,  "mem_wvalid", mem_wvalid);
    watch("mem_wstrb",   DATA, mem_wstrb,  "mem_wvalid", mem_wvalid);
    watch("mem_wlast",   DATA, mem_wlast,  "mem_wvalid", mem_wvalid);

    // update ports
    watch("upd0_valid", CONTROL, upd0_valid);
    watch("upd1_valid", CONTROL, upd1_valid);
    watch("upd2_valid", CONTROL, upd2_valid);
    watch("upd3_valid", CONTROL, upd3_valid);
    watch("upd0_op",   DATA, upd0_op,   "upd0_valid", upd0_valid);
    watch("upd0_addr", DATA, upd0_addr, "upd0_valid", upd0_valid);
    watch("upd0_data", DATA, upd0_data, "upd0_valid", upd0_valid);
    watch("upd0_mask", DATA, upd0_mask, "upd0_valid", upd0_valid);
    watch("upd0_last", DATA, upd0_last, "upd0_valid", upd0_valid);
    watch("upd1_op",   DATA, upd1_op,   "upd1_valid", upd1_valid);
    watch("upd1_addr", DATA, upd1_addr, "upd1_valid", upd1_valid);
    watch("upd1_data", DATA, upd1_data, "upd1_valid", upd1_valid);
    watch("upd1_mask", DATA, upd1_mask, "upd1_valid", upd1_valid);
    watch("upd1_last", DATA, upd1_last, "upd1_valid", upd1_valid);
    watch("upd2_op",   DATA, upd2_op,   "upd2_valid", upd2_valid);
    watch("upd2_addr", DATA, upd2_addr, "upd2_valid", upd2_valid);
    watch("upd2_data", DATA, upd2_data, "upd2_valid", upd2_valid);
    watch("upd2_mask", DATA, upd2_mask, "upd2_valid", upd2_valid);
    watch("upd2_last", DATA, upd2_last, "upd2_valid", upd2_valid);
    watch("upd3_op",   DATA, upd3_op,   "upd3_valid", upd3_valid);
    watch("upd3_addr", DATA, upd3_addr, "upd3_valid", upd3_valid);
    watch("upd3_data", DATA, upd3_data, "upd3_valid", upd3_valid);
    watch("upd3_mask", DATA, upd3_mask, "upd3_valid", upd3_valid);
    watch("upd3_last", DATA, upd3_last, "upd3_valid", upd3_valid);

    // report channels
    watch("rpt0_ready", CONTROL, rpt0_ready);
    watch("rpt1_ready", CONTROL, rpt1_ready);
    watch("rpt2_ready", CONTROL, rpt2_ready);
    watch("rpt3_ready", CONTROL, rpt3_ready);

    // scan
    watch("scan_out", OTHER, scan_out);
  endfunction

  initial begin
    int    fall;
    int    release_edge;
    string name;

    // a few cycles from the all-X start, then reset
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    fall = posedges;

    // Every output is judged from the second rising edge after the fall, when the valid registers have
    // taken the reset through the synchronizer and the control copy behind it.
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    sample();
    for (int cycle = 2; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      sample();
    end

    // release; edge 1 is the first rising edge with rst_n high
    rst_n = 1'b1;
    release_edge = posedges;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample();
    end

    foreach (names[index]) begin
      name = names[index];
      $display("CHECK output name=%s kind=%s valid=%s unknown=%0d unknown_with_valid=%0d first_unknown=%0d high_after=%0d",
               name, kind[name].name(), valid_name[name] == "" ? "-" : valid_name[name], unknown[name],
               unknown_with_valid[name], unknown[name] ? first_unknown[name] - release_edge : 0,
               first_high[name] ? first_high[name] - release_edge : 0);
    end
    $display("CHECK end samples=%0d in_reset=%0d reset_edges=%0d", samples, samples - RUN_CYCLES, release_edge - fall);
    $finish;
  end

endmodule
