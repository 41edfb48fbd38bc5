// Self-checking top-level testbench of the I/O coherency unit

`timescale 1ns/1ps

`define EXPECT(condition, message) \
  begin \
    env.checks++; \
    if (!(condition)) env.fail(message); \
  end

module iocu_tb;
  import iocu_tb_pkg::*;

  iocu_tb_env env;
  bit start = 1'b0;

  //--------------------------------------------------------------------------
  // Ports
  //--------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                    io_awvalid = 1'b0;
  logic                    io_awready;
  logic [IO_ID_WIDTH-1:0]  io_awid = '0;
  logic [39:0]             io_awaddr = '0;
  logic [7:0]              io_awlen = '0;
  logic [2:0]              io_awsize = '0;
  logic [1:0]              io_awburst = '0;
  logic [3:0]              io_awsnoop = '0;
  logic [1:0]              io_awdomain = '0;
  logic                    io_wvalid = 1'b0;
  logic                    io_wready;
  logic [255:0]            io_wdata = '0;
  logic [31:0]             io_wstrb = '0;
  logic                    io_wlast = 1'b0;
  logic                    io_bvalid;
  logic                    io_bready = 1'b0;
  logic [IO_ID_WIDTH-1:0]  io_bid;
  logic [1:0]              io_bresp;
  logic                    io_arvalid = 1'b0;
  logic                    io_arready;
  logic [IO_ID_WIDTH-1:0]  io_arid = '0;
  logic [39:0]             io_araddr = '0;
  logic [7:0]              io_arlen = '0;
  logic [2:0]              io_arsize = '0;
  logic                    io_rvalid;
  logic                    io_rready = 1'b0;
  logic [IO_ID_WIDTH-1:0]  io_rid;
  logic [255:0]            io_rdata;
  logic [1:0]              io_rresp;
  logic                    io_rlast;

  logic                    mem_awvalid;
  logic                    mem_awready = 1'b0;
  logic [MEM_ID_WIDTH-1:0] mem_awid;
  logic [39:6]             mem_awaddr;
  logic                    mem_wvalid;
  logic                    mem_wready = 1'b0;
  logic [255:0]            mem_wdata;
  logic [31:0]             mem_wstrb;
  logic                    mem_wlast;
  logic                    mem_bvalid = 1'b0;
  logic                    mem_bready;
  logic [MEM_ID_WIDTH-1:0] mem_bid = '0;
  logic [1:0]              mem_bresp = '0;

  logic                    upd0_valid, upd1_valid, upd2_valid, upd3_valid;
  logic [1:0]              upd0_op, upd1_op, upd2_op, upd3_op;
  logic [39:5]             upd0_addr, upd1_addr, upd2_addr, upd3_addr;
  logic [255:0]            upd0_data, upd1_data, upd2_data, upd3_data;
  logic [31:0]             upd0_mask, upd1_mask, upd2_mask, upd3_mask;
  logic                    upd0_last, upd1_last, upd2_last, upd3_last;
  logic                    upd0_credit, upd1_credit, upd2_credit, upd3_credit;
  logic                    upd0_inv_done, upd1_inv_done, upd2_inv_done, upd3_inv_done;

  logic                    rpt0_valid, rpt1_valid, rpt2_valid, rpt3_valid;
  logic                    rpt0_ready, rpt1_ready, rpt2_ready, rpt3_ready;
  logic [1:0]              rpt0_op, rpt1_op, rpt2_op, rpt3_op;
  logic [39:6]             rpt0_addr, rpt1_addr, rpt2_addr, rpt3_addr;

  logic                    scan_en = 1'b0;
  logic [15:0]             scan_in = '0;
  logic [15:0]             scan_out;

  iocu dut (.*);

  // cluster side as arrays
  logic [3:0]   upd_credit = '0;
  logic [3:0]   upd_inv_done = '0;
  logic [3:0]   rpt_valid = '0;
  logic [1:0]   rpt_op [4] = '{default: '0};
  logic [39:6]  rpt_addr [4] = '{default: '0};
  logic [3:0]   upd_valid;
  logic [3:0]   upd_last;
  logic [3:0]   rpt_ready;
  logic [1:0]   upd_op [4];
  logic [39:5]  upd_addr [4];
  logic [255:0] upd_data [4];
  logic [31:0]  upd_mask [4];

  assign {upd3_credit, upd2_credit, upd1_credit, upd0_credit} = upd_credit;
  assign {upd3_inv_done, upd2_inv_done, upd1_inv_done, upd0_inv_done} = upd_inv_done;
  assign {rpt3_valid, rpt2_valid, rpt1_valid, rpt0_valid} = rpt_valid;
  assign rpt0_op = rpt_op[0];
  assign rpt1_op = rpt_op[1];
  assign rpt2_op = rpt_op[2];
  assign rpt3_op = rpt_op[3];
  assign rpt0_addr = rpt_addr[0];
  assign rpt1_addr = rpt_addr[1];
  assign rpt2_addr = rpt_addr[2];
  assign rpt3_addr = rpt_addr[3];
  assign upd_valid = {upd3_valid, upd2_valid, upd1_valid, upd0_valid};
  assign upd_last = {upd3_last, upd2_last, upd1_last, upd0_last};
  assign rpt_ready = {rpt3_ready, rpt2_ready, rpt1_ready, rpt0_ready};
  assign upd_op[0] = upd0_op;
  assign upd_op[1] = upd1_op;
  assign upd_op[2] = upd2_op;
  assign upd_op[3] = upd3_op;
  assign upd_addr[0] = upd0_addr;
  assign upd_addr[1] = upd1_addr;
  assign upd_addr[2] = upd2_addr;
  assign upd_addr[3] = upd3_addr;
  assign upd_data[0] = upd0_data;
  assign upd_data[1] = upd1_data;
  assign upd_data[2] = upd2_data;
  assign upd_data[3] = upd3_data;
  assign upd_mask[0] = upd0_mask;
  assign upd_mask[1] = upd1_mask;
  assign upd_mask[2] = upd2_mask;
  assign upd_mask[3] = upd3_mask;

  //--------------------------------------------------------------------------
  // Sampling and driving
  //--------------------------------------------------------------------------

  function automatic bit ports_ready();
    return io_awready || io_wready || io_arready || (rpt_ready != 0) || mem_bready;
  endfunction

  always @(posedge clk) begin
    sample_t sample;
    drive_t drive;
    sample.rst_n = rst_n;
    sample.io_awvalid = io_awvalid;
    sample.io_awready = io_awready;
    sample.io_awid = io_awid;
    sample.io_awaddr = io_awaddr;
    sample.io_awlen = io_awlen;
    sample.io_awsize = io_awsize;
    sample.io_awburst = io_awburst;
    sample.io_awsnoop = io_awsnoop;
    sample.io_awdomain = io_awdomain;
    sample.io_wvalid = io_wvalid;
    sample.io_wready = io_wready;
    sample.io_wdata = io_wdata;
    sample.io_wstrb = io_wstrb;
    sample.io_wlast = io_wlast;
    sample.io_bvalid = io_bvalid;
    sample.io_bready = io_bready;
    sample.io_bid = io_bid;
    sample.io_bresp = io_bresp;
    sample.io_arvalid = io_arvalid;
    sample.io_arready = io_arready;
    sample.io_arid = io_arid;
    sample.io_araddr = io_araddr;
    sample.io_arlen = io_arlen;
    sample.io_arsize = io_arsize;
    sample.io_rvalid = io_rvalid;
    sample.io_rready = io_rready;
    sample.io_rid = io_rid;
    sample.io_rdata = io_rdata;
    sample.io_rresp = io_rresp;
    sample.io_rlast = io_rlast;
    sample.mem_awvalid = mem_awvalid;
    sample.mem_awready = mem_awready;
    sample.mem_awid = mem_awid;
    sample.mem_awaddr = mem_awaddr;
    sample.mem_wvalid = mem_wvalid;
    sample.mem_wready = mem_wready;
    sample.mem_wdata = mem_wdata;
    sample.mem_wstrb = mem_wstrb;
    sample.mem_wlast = mem_wlast;
    sample.mem_bvalid = mem_bvalid;
    sample.mem_bready = mem_bready;
    sample.upd_valid = upd_valid;
    sample.upd_last = upd_last;
    sample.upd_credit = upd_credit;
    sample.upd_inv_done = upd_inv_done;
    sample.rpt_valid = rpt_valid;
    sample.rpt_ready = rpt_ready;
    for (int c = 0; c < 4; c++) begin
      sample.upd_op[c] = upd_op[c];
      sample.upd_addr[c] = upd_addr[c];
      sample.upd_data[c] = upd_data[c];
      sample.upd_mask[c] = upd_mask[c];
      sample.rpt_op[c] = rpt_op[c];
      sample.rpt_addr[c] = rpt_addr[c];
    end
    env.clock_edge(sample);
    drive = env.d;
    io_awvalid <= drive.awvalid;
    if (drive.awvalid) begin
      io_awid <= drive.aw.id;
      io_awaddr <= drive.aw.addr;
      io_awlen <= drive.aw.len;
      io_awsize <= drive.aw.size;
      io_awburst <= drive.aw.burst;
      io_awsnoop <= drive.aw.snoop;
      io_awdomain <= drive.aw.domain;
    end
    io_wvalid <= drive.wvalid;
    if (drive.wvalid) begin
      io_wdata <= drive.w.data;
      io_wstrb <= drive.w.strobe;
      io_wlast <= drive.w.last;
    end
    io_arvalid <= drive.arvalid;
    if (drive.arvalid) begin
      io_arid <= drive.ar.id;
      io_araddr <= drive.ar.addr;
      io_arlen <= drive.ar.len;
      io_arsize <= drive.ar.size;
    end
    io_bready <= drive.bready;
    io_rready <= drive.rready;
    rpt_valid <= drive.rpt_valid;
    for (int c = 0; c < 4; c++) begin
      if (drive.rpt_valid[c]) begin
        rpt_op[c] <= drive.rpt_op[c];
        rpt_addr[c] <= drive.rpt_line[c];
      end
    end
    mem_awready <= drive.mem_awready;
    mem_wready <= drive.mem_wready;
    mem_bvalid <= drive.mem_bvalid;
    mem_bid <= MEM_ID_WIDTH'(drive.mem_bid);
    mem_bresp <= drive.mem_bresp;
    upd_credit <= drive.credit;
    upd_inv_done <= drive.inv_done;
    if (env.cycle > env.watchdog_cycles && !env.finished) begin
      $display("MISMATCH cycle %0d: watchdog expired in test %s", env.cycle, env.test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  //--------------------------------------------------------------------------
  // Test steps
  //--------------------------------------------------------------------------

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int start_cycle;
    start_cycle = env.cycle;
    while (!env.bench_idle() && env.cycle - start_cycle < limit) @(negedge clk);
    env.expect_idle(what, limit);
  endtask

  // Assert rst_n between edges, hold it, and release it between edges.
  task automatic reset_unit(int low_cycles, real assert_fraction, real release_fraction);
    @(posedge clk);
    #(env.period_ns * assert_fraction);
    rst_n = 1'b0;
    env.bench_reset();
    #(env.period_ns * 0.05);
    `EXPECT(!ports_ready(), "a ready output is still high just after rst_n fell")
    repeat (low_cycles) @(posedge clk);
    #(env.period_ns * release_fraction);
    rst_n = 1'b1;
  endtask

  task automatic wait_unit_ready();
    while (!env.unit_ready) @(negedge clk);
  endtask

  task automatic read_all_registers();
    foreach (env.register_offsets[i]) env.config_read(env.register_offsets[i]);
    wait_idle(400, "register reads");
  endtask

  // allocate lines and wait until each cluster holds them
  task automatic allocate_and_wait(int c, line_t line);
    `EXPECT(env.cluster_allocate(c, line, 0), $sformatf("bench: cluster %0d cannot allocate %h", c, line))
    wait_idle(400, "allocate");
  endtask

  task automatic final_checks();
    wait_idle(3000, "end of test");
    env.final_compare();
  endtask

  task automatic finish_run();
    $display("BENCH test %s seed %0d: %0d checks, %0d failures, %0d cycles", env.test_name, env.seed, env.checks, env.failures, env.cycle);
    env.finished = 1'b1;
    if (env.failures == 0 && env.checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Random traffic
  //--------------------------------------------------------------------------

  task automatic random_traffic(int cycles);
    for (int t = 0; t < cycles; t++) begin
      if (env.aw_queue.size() < 3 && env.random_percent(45)) env.queue_random_write();
      for (int c = 0; c < 4; c++) begin
        if (env.report_queue[c].size() < 2 && env.random_percent(12)) env.random_report(c);
        if (env.random_percent(1)) env.credit_hold_until[c] = env.cycle + env.random_range(10, 60);
      end
      if (env.ar_queue.size() < 2 && env.random_percent(2)) env.config_read(12'h000);
      tick();
    end
  endtask

  task automatic test_random();
    env.build_random_pool();
    env.random_settings();
    env.memory_error[env.random_pool[25]] = RESP_SLVERR;
    env.memory_error[env.random_pool[30]] = RESP_DECERR;
    if (env.trace_on) begin
      $display("TRACE %0d MEMERR %h %h", env.cycle, env.random_pool[25], RESP_SLVERR);
      $display("TRACE %0d MEMERR %h %h", env.cycle, env.random_pool[30], RESP_DECERR);
    end
    env.spread_memory_errors(20);
    random_traffic(4000);
    wait_idle(3000, "random traffic");
    read_all_registers();
    final_checks();
    `EXPECT(env.count_back_invalidate > 0 && env.count_hit > 0 && env.count_update > 0, $sformatf("random traffic reached no back-invalidation (%0d) or hit (%0d)",
           env.count_back_invalidate, env.count_hit))
    `EXPECT(env.b_resp_seen[RESP_SLVERR] > 10 && env.b_resp_seen[RESP_DECERR] > 10, $sformatf("random traffic saw %0d SLVERR and %0d DECERR responses",
           env.b_resp_seen[RESP_SLVERR], env.b_resp_seen[RESP_DECERR]))
    $display("BENCH random: %0d writes, %0d reports, %0d hits, %0d updates, %0d back-invalidations, %0d memory writes",
             env.writes.size(), env.count_report, env.count_hit, env.count_update, env.count_back_invalidate, env.count_write);
  endtask

  //--------------------------------------------------------------------------
  // Workload and latency
  //--------------------------------------------------------------------------

  line_t workload_written [48];
  line_t workload_reports [24];

  // every other written line held by one or two clusters
  function automatic void workload_hold(int i);
    if (i % 2 == 0) begin
      void'(env.cluster_allocate((i / 2) % 4, workload_written[i], 0));
      if (i % 6 == 0) void'(env.cluster_allocate((i / 2 + 1) % 4, workload_written[i], 0));
    end
  endfunction

  // Four allocates, then four evicts. Turn t reports line t % 24 from cluster t % 4, so an allocated line always
  // comes from the same cluster and an evicted line is held by none.
  function automatic bit workload_allocates(int turn);
    return (turn / 4) % 2 == 0;
  endfunction

  // report lines in sets of their own
  task automatic workload_setup();
    for (int i = 0; i < 48; i++) begin
      workload_written[i] = env.make_line(100 + i, 16 + 3 * i, i % 4);
      workload_hold(i);
    end
    for (int t = 0; t < 24; t++) begin
      int c;
      int k;
      c = t % 4;
      k = (t / 8) % 3;
      if (workload_allocates(t)) begin
        workload_reports[t] = env.make_line(3000 + 3 * c + k, 170 + 3 * c + k, (c + k) % 4);
        void'(env.cluster_allocate(c, workload_reports[t], 0));
      end else begin
        workload_reports[t] = env.make_line(3100 + 3 * c + k, 200 + 3 * c + k, (c + k + 1) % 4);
      end
    end
    env.aw_with_data = 1'b1;
    wait_idle(1000, "workload set-up");
  endtask

  // Report line j takes another tag in the bank and set of written line 2j, which is held, so writes often read a
  // set right behind a report's write-back of it.
  task automatic workload_shared_setup();
    for (int i = 0; i < 48; i++) begin
      workload_written[i] = env.make_line(4000 + 7 * i, (101 + 53 * i) % 256, (i + i / 2) % 4);
      workload_hold(i);
    end
    for (int j = 0; j < 24; j++) begin
      workload_reports[j] = env.make_line(4400 + j, workload_written[2 * j][9:2], workload_written[2 * j][1:0]);
      if (workload_allocates(j)) void'(env.cluster_allocate(j % 4, workload_reports[j], 0));
    end
    env.aw_with_data = 1'b1;
    wait_idle(1000, "shared-set set-up");
  endtask

  // Set F8 of every bank, which no written or report line uses, filled with sixteen lines of one cluster each.
  task automatic workload_full_sets();
    for (int bank = 0; bank < 4; bank++) begin
      for (int w = 0; w < 16; w++) void'(env.cluster_allocate(w % 4, env.make_line(5000 + w, 8'hF8, bank), 0));
    end
    wait_idle(1000, "full sets");
    for (int bank = 0; bank < 4; bank++) begin
      int valid;
      valid = 0;
      for (int w = 0; w < 16; w++) valid += int'(env.filter_valid[bank][8'hF8][w]);
      `EXPECT(valid == 16, $sformatf("bench: set F8 of bank %0d has %0d valid ways", bank, valid))
    end
  endtask

  // Report line j is held by clusters j mod 4 and j + 1 mod 4. The upgrades of the run store nothing, because the
  // other holder would then keep a stale copy.
  task automatic workload_upgrade_setup();
    for (int j = 0; j < 24; j++) begin
      void'(env.cluster_allocate(j % 4, workload_reports[j], 0));
      void'(env.cluster_allocate((j + 1) % 4, workload_reports[j], 0));
    end
    wait_idle(1000, "report lines held twice");
  endtask

  // Full-line writes back to back, WriteUnique and WriteLineUnique in turn, each to one of the written lines, and
  // one report every 8 cycles. The window is the middle two thirds of the lines. With upgrades set, every report is
  // an upgrade of report line j from cluster j mod 4.
  task automatic workload_lines(int total, output int cycles, output int lines, input bit upgrades = 1'b0);
    int start;
    int first;
    int last;
    int turn;
    int refused;
    int reports_before;

    start = env.writes.size();
    reports_before = env.count_report;
    turn = 0;
    refused = 0;
    for (int n = 0; n < total; n++) begin
      void'(env.write_line(n % 2 ? KIND_LINE_UNIQUE : KIND_UNIQUE, workload_written[env.random_range(0, 47)], '1, 0));
      while (env.aw_queue.size() >= 3) begin
        if (env.cycle % 8 == 0) begin
          if (upgrades) begin
            env.relaxed_sharing = 1'b1;
            if (!env.cluster_upgrade(turn % 4, workload_reports[turn % 24], '0, '0, 0)) refused++;
            env.relaxed_sharing = 1'b0;
          end else if (workload_allocates(turn)) begin
            if (!env.cluster_repeat_report(turn % 4, workload_reports[turn % 24], REPORT_ALLOCATE, 0)) refused++;
          end else begin
            if (!env.cluster_repeat_report(turn % 4, workload_reports[turn % 24], REPORT_EVICT, 0)) refused++;
          end
          turn++;
        end
        tick();
      end
    end
    wait_idle(2000, "workload");
    `EXPECT(refused == 0 && env.count_report - reports_before == turn && turn > total / 5,
            $sformatf("workload mix: %0d reports taken of %0d (%0d refused)", env.count_report - reports_before, turn, refused))

    first = start + total / 6;
    last = start + total - total / 6;
    cycles = env.writes[last].last_w_cycle - env.writes[first].last_w_cycle;
    lines = last - first;
  endtask

  // A steady rate of 2 puts the window's end handshakes exactly 2000 cycles apart. One cycle more (2.001) is
  // allowed for where the ends fall in the two-cycle pattern.
  task automatic workload_rate(string figure, string what, int cycles, int lines);
    real cycles_per_line;
    cycles_per_line = real'(cycles) / real'(lines);
    $display("FIGURE %s %0.2f", figure, cycles_per_line);
    $display("BENCH %s: %0d lines in %0d cycles", what, lines, cycles);
    `EXPECT(cycles <= 2 * lines + 1, $sformatf("%s: measured %0.3f cycles a line against 2.00", what, cycles_per_line))
  endtask

  task automatic test_workload();
    int cycles;
    int lines;
    int hits;
    int victims;

    env.watchdog_cycles = 45000;
    workload_setup();
    workload_lines(1500, cycles, lines);
    workload_rate("cycles_per_line", "full-line writes with reports", cycles, lines);
    `EXPECT(env.count_hit > 600, $sformatf("workload mix: %0d hits", env.count_hit))
    read_all_registers();

    // report lines in the sets of held written lines
    hits = env.count_hit;
    workload_shared_setup();
    workload_lines(1500, cycles, lines);
    workload_rate("cycles_per_line_shared_sets", "full-line writes with reports in shared sets", cycles, lines);
    `EXPECT(env.count_hit - hits > 600, $sformatf("shared-set mix: %0d hits", env.count_hit - hits))
    read_all_registers();

    // the shared sets again beside one full set in every bank, which no report of the run touches
    workload_full_sets();
    victims = env.count_back_invalidate;
    workload_lines(1500, cycles, lines);
    workload_rate("cycles_per_line_full_sets", "full-line writes with reports in shared sets beside full sets", cycles, lines);
    `EXPECT(env.count_back_invalidate == victims, $sformatf("bench: %0d victims chosen beside the full sets", env.count_back_invalidate - victims))
    read_all_registers();

    // the same with every report an upgrade of a line that two clusters hold
    workload_upgrade_setup();
    workload_lines(1500, cycles, lines, 1'b1);
    workload_rate("cycles_per_line_full_sets_upgrades", "full-line writes with upgrades in shared sets beside full sets", cycles, lines);
    `EXPECT(env.count_back_invalidate == victims, $sformatf("bench: %0d victims chosen beside the full sets", env.count_back_invalidate - victims))
    read_all_registers();

    // misses to lines nobody holds, until the counters have carried into bit 13
    while (env.count_miss < 32'h2000 + 64) begin
      int n;
      n = env.writes.size();
      void'(env.write_line(n % 2 ? KIND_UNIQUE : KIND_LINE_UNIQUE, env.make_line(20000 + n, n % 256, (n / 256) % 4), '1, 0));
      while (env.aw_queue.size() >= 3) tick();
    end
    wait_idle(2000, "counter carries");
    read_all_registers();
    `EXPECT(env.count_miss > 32'h2000 && env.count_write > 32'h2000, $sformatf("counters at %0d misses and %0d writes", env.count_miss, env.count_write))
    final_checks();
  endtask

  task automatic test_latency();
    line_t line;
    int latency;
    int index;
    int seq;

    line = env.make_line(8'h55, 8'h10, 1);
    allocate_and_wait(0, line);
    allocate_and_wait(3, line);

    // WriteLineUnique: AW and W beat 0 in one cycle, W beat 1 in the next
    for (int kind = KIND_UNIQUE; kind <= KIND_LINE_UNIQUE; kind++) begin
      tick(10);
      void'(env.write_line(kind, line, '1, env.cycle + 2));
      wait_idle(200, "latency write");
      index = env.writes.size() - 1;
      seq = env.writes[index].first_seq;
      latency = env.orders[seq].first_update_cycle - env.writes[index].last_w_cycle;
      `EXPECT(env.writes[index].last_w_cycle == env.writes[index].cycle + 1, "latency write: W beats not back to back with AW")
      `EXPECT(env.orders[seq].mem_issue_cycle == env.writes[index].cycle + 4,
             $sformatf("memory write issued %0d cycles after AW, 4 stated", env.orders[seq].mem_issue_cycle - env.writes[index].cycle))
      `EXPECT(latency == 8, $sformatf("first update beat %0d cycles after the last W beat, 8 stated", latency))
      `EXPECT(latency <= 10, $sformatf("first update beat %0d cycles after the last W beat, more than 10", latency))
      if (kind == KIND_LINE_UNIQUE) $display("FIGURE update_latency_cycles %0d", latency);
    end
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Races at one line
  //--------------------------------------------------------------------------

  task automatic check_same_cycle(int id, int c, string what);
    `EXPECT(env.last_aw_cycle.exists(id) && env.last_aw_cycle[id] == env.last_report_cycle[c],
           $sformatf("%s: write and report handshakes not in one cycle (%0d, %0d)", what, env.last_aw_cycle.exists(id) ? env.last_aw_cycle[id] : -1,
                     env.last_report_cycle[c]))
  endtask

  task automatic test_race_upgrade();
    line_t line_a;
    line_t line_b;
    line_t line_c;
    line_t line_d;
    int id;
    int t;

    line_a = env.make_line(8'h21, 8'h01, 0);
    line_b = env.make_line(8'h22, 8'h02, 1);
    line_c = env.make_line(8'h23, 8'h03, 2);
    line_d = env.make_line(8'h24, 8'h04, 3);
    allocate_and_wait(0, line_a);
    allocate_and_wait(2, line_b);
    allocate_and_wait(0, line_c);
    allocate_and_wait(1, line_c);
    allocate_and_wait(0, line_d);

    // write and upgrade in one cycle: the write is first, its update is merged under the store
    t = env.cycle + 3;
    id = env.write_line(KIND_LINE_UNIQUE, line_a, '1, t);
    `EXPECT(env.cluster_upgrade(0, line_a, env.random_line(), env.random_store_mask(), t), "bench: upgrade refused")
    wait_idle(300, "write and upgrade in one cycle");
    check_same_cycle(id, 0, "write and upgrade");

    // upgrade one cycle ahead: the update comes after the report done and overwrites the store
    t = env.cycle + 3;
    `EXPECT(env.cluster_upgrade(0, line_a, env.random_line(), env.random_store_mask(), t), "bench: upgrade refused")
    id = env.write_line(KIND_UNIQUE, line_a, env.random_mask64(), t + 1);
    wait_idle(300, "upgrade then write");

    // partial write and upgrade in one cycle, both halves
    t = env.cycle + 3;
    id = env.queue_write({line_a, 6'h08}, 8'd5, 3'd3, BURST_INCR, 4'b0000, 2'b01, '1, t, 0);
    `EXPECT(env.cluster_upgrade(0, line_a, env.random_line(), 64'h00FF_FF00_0FF0_FF00, t), "bench: upgrade refused")
    wait_idle(300, "partial write and upgrade");
    check_same_cycle(id, 0, "partial write and upgrade");

    // write and allocate in one cycle: the write misses the new holder, whose fill sees the write
    t = env.cycle + 3;
    id = env.write_line(KIND_LINE_UNIQUE, line_b, '1, t);
    `EXPECT(env.cluster_allocate(3, line_b, t), "bench: allocate refused")
    wait_idle(300, "write and allocate in one cycle");
    check_same_cycle(id, 3, "write and allocate");

    // allocate one cycle ahead: the new holder gets the update after its report done
    t = env.cycle + 3;
    `EXPECT(env.cluster_allocate(1, line_b, t), "bench: allocate refused")
    id = env.write_line(KIND_UNIQUE, line_b, env.random_mask64(), t + 1);
    wait_idle(300, "allocate then write");

    // a write and all four report channels in one cycle: inbound first, then clusters 0 to 3
    t = env.cycle + 3;
    id = env.write_line(KIND_LINE_UNIQUE, line_c, env.random_mask64() | 64'h1, t);
    `EXPECT(env.cluster_reserved(0, line_c, t), "bench: reserved report refused")
    `EXPECT(env.cluster_evict(1, line_c, t), "bench: evict refused")
    `EXPECT(env.cluster_allocate(2, line_c, t), "bench: allocate refused")
    `EXPECT(env.cluster_allocate(3, line_c, t), "bench: allocate refused")
    wait_idle(400, "write and four reports in one cycle");
    check_same_cycle(id, 0, "write and four reports");
    check_same_cycle(id, 3, "write and four reports");

    // AW ahead of the upgrade but W beats after it: the write is still first
    t = env.cycle + 3;
    id = env.queue_write({line_d, 6'd0}, 8'd1, 3'd5, BURST_INCR, 4'b0000, 2'b10, '1, t, 6);
    `EXPECT(env.cluster_upgrade(0, line_d, env.random_line(), env.random_store_mask(), t + 2), "bench: upgrade refused")
    wait_idle(300, "late write data");

    // W beats ahead of the AW, upgrade between them: the upgrade is first
    t = env.cycle + 6;
    `EXPECT(env.cluster_upgrade(0, line_d, env.random_line(), env.random_store_mask(), t), "bench: upgrade refused")
    id = env.queue_write({line_d, 6'd0}, 8'd1, 3'd5, BURST_INCR, 4'b0000, 2'b10, '1, t + 1, -4);
    wait_idle(300, "early write data");

    // the same race with update credits held back
    env.credit_hold_until[0] = env.cycle + 40;
    t = env.cycle + 3;
    id = env.write_line(KIND_LINE_UNIQUE, line_a, '1, t);
    `EXPECT(env.cluster_upgrade(0, line_a, env.random_line(), env.random_store_mask(), t), "bench: upgrade refused")
    wait_idle(400, "write and upgrade without credits");
    check_same_cycle(id, 0, "write and upgrade without credits");
    final_checks();
  endtask

  // A response waits for the credits of the update beats sent before it, so a test that holds credits back waits for
  // its beats to be sent and not for the responses.
  task automatic wait_credits_used(int c, int limit, string what);
    int start;
    start = env.cycle;
    while (env.beats_received[c] - env.credits_returned[c] < UPDATE_CREDITS && env.cycle - start < limit) tick();
    `EXPECT(env.beats_received[c] - env.credits_returned[c] == UPDATE_CREDITS && env.aw_queue.size() == 0,
            $sformatf("%s: port %0d has %0d beats out after %0d cycles: %s", what, c, env.beats_received[c] - env.credits_returned[c], limit,
                      env.outstanding()))
  endtask

  line_t full_set [16];
  line_t victim_line;
  int    victim_owner;

  // Allocate sixteen lines of one set, each by one cluster, and find the line that the next allocate will evict.
  task automatic fill_set(int bank, int set, int tag_base);
    for (int w = 0; w < 16; w++) begin
      full_set[w] = env.make_line(tag_base + w, set, bank);
      void'(env.cluster_allocate(w % 4, full_set[w], 0));
    end
    wait_idle(800, "full set");
    victim_line = env.line_in_way(bank, set, env.victim_pointer[bank]);
    victim_owner = env.first_holder(victim_line);
    `EXPECT(victim_owner >= 0, "bench: full set without a victim holder")
  endtask

  // C1: an evict of the victim line waits behind the victim's invalidate, here held back by credits
  task automatic victim_then_evict_without_credits();
    line_t incoming;
    line_t extra [8];
    int t;
    fill_set(3, 8'h44, 16'h300);
    incoming = env.make_line(16'h3F0, 8'h44, 3);
    for (int i = 0; i < 8; i++) begin
      extra[i] = env.make_line(16'h380 + i, 8'h45 + i, 3);
      void'(env.cluster_allocate(victim_owner, extra[i], 0));
    end
    wait_idle(400, "lines for the credits");
    env.credit_hold_until[victim_owner] = env.cycle + 100000;
    for (int i = 0; i < 8; i++) void'(env.write_line(KIND_LINE_UNIQUE, extra[i], '1, 0));
    wait_credits_used(victim_owner, 400, "credits used up");
    void'(env.write_line(KIND_LINE_UNIQUE, extra[0], '1, 0));
    t = env.cycle + 3;
    `EXPECT(env.cluster_allocate((victim_owner + 1) % 4, incoming, t), "bench: allocate refused")
    `EXPECT(env.cluster_evict(victim_owner, victim_line, t + 1), "bench: evict refused")
    tick(40);
    `EXPECT(env.rd_pending[victim_owner].size() > 0, "evict of the victim completed while its invalidate waits for credits")
    env.credit_hold_until[victim_owner] = 0;
    wait_idle(800, "victim then evict without credits");
  endtask

  // C3: an allocate that chooses the victim, then an evict of the victim one cycle later
  task automatic victim_then_evict();
    int t;
    fill_set(0, 8'h21, 16'h400);
    t = env.cycle + 3;
    `EXPECT(env.cluster_allocate((victim_owner + 1) % 4, env.make_line(16'h4F0, 8'h21, 0), t), "bench: allocate refused")
    `EXPECT(env.cluster_evict(victim_owner, victim_line, t + 1), "bench: evict refused")
    wait_idle(400, "victim then evict");
  endtask

  // C8: an upgrade of the line that an allocate then picks as victim, and a write to it during the allocate
  task automatic upgrade_victim_and_write();
    int t;
    fill_set(1, 8'h66, 16'h500);
    t = env.cycle + 3;
    `EXPECT(env.cluster_upgrade(victim_owner, victim_line, env.random_line(), env.random_store_mask(), t), "bench: upgrade refused")
    `EXPECT(env.cluster_allocate((victim_owner + 1) % 4, env.make_line(16'h5F0, 8'h66, 1), t + 1), "bench: allocate refused")
    void'(env.write_line(KIND_LINE_UNIQUE, victim_line, env.random_mask64() | 64'h1, t + 3));
    wait_idle(400, "upgrade of the victim and a write");
  endtask

  // C7: more requests than tracker entries to one full set at once
  task automatic flood_full_set();
    int t;
    fill_set(1, 8'h77, 16'h600);
    t = env.cycle + 3;
    for (int i = 0; i < TRACKER_ENTRIES; i++) void'(env.write_line(i % 2 ? KIND_UNIQUE : KIND_LINE_UNIQUE, full_set[(i * 5) % 16], env.random_mask64() | 64'h1, t));
    for (int i = 0; i < 8; i++) `EXPECT(env.cluster_allocate(i % 4, env.make_line(16'h6F0 + i, 8'h77, 1), t), "bench: allocate refused")
    wait_idle(3000, "flood of one full set");
  endtask

  task automatic test_race_victim();
    line_t set_lines [16];
    line_t held [8];
    line_t other;
    line_t incoming;
    line_t second;
    int bank;
    int set;
    int t;
    int k_index;
    int victim_index;

    bank = 2;
    set = 8'h33;
    for (int w = 0; w < 16; w++) set_lines[w] = env.make_line(16'h100 + w, set, bank);
    for (int i = 0; i < 8; i++) held[i] = env.make_line(8'h40 + i, 8'h80 + i, i % 4);
    other = env.make_line(8'h77, 8'h90, 0);
    incoming = env.make_line(16'h200, set, bank);
    second = env.make_line(16'h201, set, bank);

    // a dirty victim in way 0 held by cluster 0, ways 1 to 15 by the others
    allocate_and_wait(0, set_lines[0]);
    `EXPECT(env.cluster_upgrade(0, set_lines[0], env.random_line(), env.random_store_mask(), 0), "bench: upgrade refused")
    wait_idle(300, "dirty victim");
    for (int w = 1; w < 16; w++) void'(env.cluster_allocate(1 + (w % 3), set_lines[w], 0));
    for (int i = 0; i < 8; i++) void'(env.cluster_allocate(0, held[i], 0));
    void'(env.cluster_allocate(1, other, 0));
    wait_idle(600, "full set");

    // port 0 runs out of credits, and one more update waits for them
    env.credit_hold_until[0] = env.cycle + 100000;
    for (int i = 0; i < 8; i++) void'(env.write_line(KIND_LINE_UNIQUE, held[i], '1, 0));
    wait_credits_used(0, 300, "credits used up");
    void'(env.write_line(KIND_LINE_UNIQUE, held[0], '1, 0));
    tick(20);
    `EXPECT(env.beats_received[0] - env.credits_returned[0] == UPDATE_CREDITS,
            $sformatf("port 0 has %0d beats out against %0d credits", env.beats_received[0] - env.credits_returned[0], UPDATE_CREDITS))

    // back-invalidation, then a write and an allocation of the victim, and an update to another port
    env.write_back_delay_low = 12;
    env.write_back_delay_high = 12;
    t = env.cycle + 2;
    `EXPECT(env.cluster_allocate(1, incoming, t), "bench: allocate refused")
    victim_index = env.writes.size() + env.aw_queue.size();
    void'(env.write_line(KIND_LINE_UNIQUE, set_lines[0], '1, t + 1));
    k_index = victim_index + 1;
    void'(env.write_line(KIND_UNIQUE, other, '1, t + 2));
    env.relaxed_sharing = 1'b1;
    `EXPECT(env.cluster_allocate(2, set_lines[0], t + 3), "bench: allocate refused")
    env.relaxed_sharing = 1'b0;
    tick(60);
    `EXPECT(env.holds.size() >= 1 && env.holds[0].line == set_lines[0] && env.holds[0].pending == 4'b0001,
            "back-invalidation of way 0 towards cluster 0 expected")
    `EXPECT(env.writes.size() > k_index, "writes after the back-invalidation not taken")
    if (env.writes.size() > k_index) begin
      `EXPECT(!env.orders[env.writes[victim_index].first_seq].mem_aw_done, "write to the victim line reached memory while the invalidate waits for credits")
      `EXPECT(env.orders[env.writes[k_index].first_seq].sent[1] == 1'b0, "update to port 1 overtook a message held back on port 0")
    end

    // credits return, the victim is written back, then the waiting requests go on
    env.credit_hold_until[0] = 0;
    wait_idle(800, "back-invalidation");
    if (env.writes.size() > k_index && env.holds.size() >= 1) begin
      `EXPECT(env.holds[0].release_cycle > 0 && env.orders[env.writes[victim_index].first_seq].mem_issue_cycle > env.holds[0].release_cycle,
              "victim write issued before inv_done")
    end

    // the pointer moved on: the next full-set allocation takes way 1, then way 2
    `EXPECT(env.cluster_allocate(3, second, 0), "bench: allocate refused")
    wait_idle(400, "second back-invalidation");
    `EXPECT(env.victim_pointer[bank] == 3, $sformatf("victim pointer of bank %0d at %0d", bank, env.victim_pointer[bank]))
    victim_then_evict_without_credits();
    victim_then_evict();
    upgrade_victim_and_write();
    flood_full_set();
    victim_behind_write(0, 8);
    victim_behind_write(2, 14);
    victim_behind_write(3, 22);
    evict_storm(7);
    evict_storm(12);
    evict_storm(5);
    for (int gap = 0; gap <= 4; gap++) write_near_victim_choice(gap);
    for (int gap = 0; gap <= 2; gap++) evict_crossing_victim(gap);
    allocations_behind_slow_writes();
    final_checks();
  endtask

  // tracker order of the latest report of a cluster on a line
  function automatic int report_order(int c, line_t line);
    for (int seq = env.orders.size() - 1; seq >= 0; seq--) begin
      if (env.orders[seq].is_report && env.orders[seq].cluster == c && env.orders[seq].line == line) return seq;
    end
    return -1;
  endfunction

  // The I/O write's bytes are in memory, and the line holds what the reference order gives.
  task automatic expect_write_kept(line_t line, int seq, string what);
    bit [511:0] bits;
    bits = byte_mask_bits(env.orders[seq].mask);
    `EXPECT((env.memory_read(line) & bits) == (env.orders[seq].data & bits), $sformatf("%s: memory line %h lost bytes of the I/O write", what, line))
    `EXPECT(env.memory_read(line) == env.gold_read(line), $sformatf("%s: memory line %h differs from the reference order", what, line))
  endtask

  // A write ordered after the report that makes the cluster write the line back reaches memory after that write-back.
  task automatic expect_write_back_first(line_t line, int write_seq, string what);
    `EXPECT(env.last_write_back_cycle.exists(line), $sformatf("%s: line %h was never written back", what, line))
    if (env.last_write_back_cycle.exists(line)) begin
      `EXPECT(env.orders[write_seq].mem_issue_cycle > env.last_write_back_cycle[line],
              $sformatf("%s: I/O write of line %h reached memory at %0d, the cluster's write-back at %0d", what, line,
                        env.orders[write_seq].mem_issue_cycle, env.last_write_back_cycle[line]))
    end
  endtask

  // Sixteen lines into an empty set, one a cycle, so that line w takes way w and cluster 0 holds the next victim,
  // which it then makes dirty.
  task automatic fill_set_dirty_victim(int bank, int set, int tag_base);
    int pointer;
    int t;
    pointer = env.victim_pointer[bank];
    t = env.cycle + 2;
    for (int w = 0; w < 16; w++) begin
      full_set[w] = env.make_line(tag_base + w, set, bank);
      void'(env.cluster_allocate(w == pointer ? 0 : 1 + w % 3, full_set[w], t + w));
    end
    wait_idle(800, "full set");
    victim_line = env.line_in_way(bank, set, pointer);
    victim_owner = env.first_holder(victim_line);
    `EXPECT(victim_line == full_set[pointer] && victim_owner == 0, "bench: the next victim is not held by cluster 0")
    `EXPECT(env.cluster_upgrade(0, victim_line, env.random_line(), env.random_store_mask(), 0), "bench: upgrade refused")
    wait_idle(300, "dirty victim");
    env.last_write_back_cycle.delete(victim_line);
  endtask

  // An allocate picks cluster 0's dirty line as victim and a WriteUnique to that line follows 0 to 4 cycles later.
  // Ordered after the allocate, the write must wait for the write-back; ordered before it, its update must be in the
  // line that is written back.
  task automatic write_near_victim_choice(int gap);
    line_t incoming;
    string what;
    int index;
    int id;
    int t;
    int allocate_seq;
    int write_seq;

    what = $sformatf("write %0d cycles after the victim choice", gap);
    fill_set_dirty_victim(gap % 4, 8'hE0 + gap, 16'hC00 + 16 * gap);
    incoming = env.make_line(16'hCF0 + gap, 8'hE0 + gap, gap % 4);
    env.write_back_delay_low = 12;
    env.write_back_delay_high = 12;
    t = env.cycle + 3;
    `EXPECT(env.cluster_allocate(1, incoming, t), "bench: allocate refused")
    index = env.writes.size() + env.aw_queue.size();
    id = env.write_line(KIND_UNIQUE, victim_line, env.random_mask64() | 64'h1, t + gap);
    wait_idle(600, what);
    env.write_back_delay_low = 2;
    env.write_back_delay_high = 2;

    `EXPECT(env.last_aw_cycle.exists(id) && env.last_aw_cycle[id] - env.last_report_cycle[1] == gap,
            $sformatf("%s: handshakes %0d cycles apart", what, env.last_aw_cycle.exists(id) ? env.last_aw_cycle[id] - env.last_report_cycle[1] : -1))
    `EXPECT(!env.cluster_holds(0, victim_line), $sformatf("%s: cluster 0 still holds the victim", what))
    if (env.writes.size() > index) begin
      allocate_seq = report_order(1, incoming);
      write_seq = env.writes[index].first_seq;
      `EXPECT((write_seq > allocate_seq) == (gap > 0), $sformatf("%s: write at order %0d, allocate at %0d", what, write_seq, allocate_seq))
      if (write_seq > allocate_seq) expect_write_back_first(victim_line, write_seq, what);
      expect_write_kept(victim_line, write_seq, what);
    end
  endtask

  // Cluster 0 has moved its dirty line to the write-back buffer and reports the evict, but an allocate that picks the
  // line as victim is taken first. The cluster writes the line back on the invalidate without waiting for the evict's
  // report done, and the evict then finds nothing to change.
  task automatic evict_crossing_victim(int gap);
    line_t incoming;
    string what;
    int t;
    int index;
    int allocate_seq;
    int evict_seq;

    what = $sformatf("evict %0d cycles after the victim choice", gap);
    fill_set_dirty_victim((gap + 1) % 4, 8'hE8 + gap, 16'hD00 + 16 * gap);
    incoming = env.make_line(16'hDF0 + gap, 8'hE8 + gap, (gap + 1) % 4);
    env.write_back_delay_low = 6;
    env.write_back_delay_high = 6;
    t = env.cycle + 3;
    `EXPECT(env.cluster_allocate(1, incoming, t), "bench: allocate refused")
    `EXPECT(env.cluster_evict(0, victim_line, t + gap), "bench: evict refused")
    wait_idle(600, what);
    env.write_back_delay_low = 2;
    env.write_back_delay_high = 2;

    allocate_seq = report_order(1, incoming);
    evict_seq = report_order(0, victim_line);
    `EXPECT((evict_seq > allocate_seq) == (gap > 0), $sformatf("%s: evict at order %0d, allocate at %0d", what, evict_seq, allocate_seq))
    `EXPECT(env.last_write_back_cycle.exists(victim_line), $sformatf("%s: line %h was never written back", what, victim_line))
    `EXPECT(!env.cluster_lines.exists(env.cluster_key(0, victim_line)), $sformatf("%s: cluster 0 still has the line", what))
    `EXPECT(env.memory_read(victim_line) == env.gold_read(victim_line), $sformatf("%s: memory line %h differs from the reference order", what, victim_line))

    // nobody holds the line now, so a write to it sends no update
    index = env.writes.size() + env.aw_queue.size();
    void'(env.write_line(KIND_UNIQUE, victim_line, env.random_mask64() | 64'h1, 0));
    wait_idle(300, what);
    if (env.writes.size() > index) expect_write_kept(victim_line, env.writes[index].first_seq, what);
  endtask

  // Every tracker entry holds a write that waits for memory, and one allocation to each of twenty full sets queues up
  // behind them. Once memory answers, each allocation needs a second entry for its victim.
  task automatic allocations_behind_slow_writes();
    line_t incoming [20];
    int victims;
    int hits;

    for (int k = 0; k < 20; k++) begin
      for (int w = 0; w < 16; w++) void'(env.cluster_allocate(w % 4, env.make_line(16'hE00 + w, 8'h50 + k, k % 4), 0));
      incoming[k] = env.make_line(16'hEF0, 8'h50 + k, k % 4);
    end
    wait_idle(3000, "twenty full sets");

    env.memory_b_held = 1'b1;
    for (int i = 0; i < TRACKER_ENTRIES; i++) void'(env.write_line(KIND_UNIQUE, env.make_line(16'hE80 + i, 8'hF0 + i, i % 4), '1, 0));
    for (int i = 0; i < 200 && (env.aw_queue.size() > 0 || env.mem_w_index < env.mem_expect.size()); i++) tick();
    `EXPECT(env.mem_b_queue.size() == TRACKER_ENTRIES, $sformatf("%0d memory writes wait for a response, %0d expected", env.mem_b_queue.size(), TRACKER_ENTRIES))
    victims = env.count_back_invalidate;
    for (int k = 0; k < 20; k++) `EXPECT(env.cluster_allocate(k % 4, incoming[k], 0), "bench: allocate refused")
    tick(100);
    env.memory_b_held = 1'b0;
    wait_idle(3000, "allocations behind slow writes");
    `EXPECT(env.count_back_invalidate == victims + 20, $sformatf("%0d back-invalidations for twenty full sets", env.count_back_invalidate - victims))

    // a write to every line of the sets shows the filter state: hits on the lines held, misses on the victims
    hits = env.count_hit;
    for (int k = 0; k < 20; k++) begin
      for (int w = 0; w < 16; w++) void'(env.write_line(KIND_LINE_UNIQUE, env.make_line(16'hE00 + w, 8'h50 + k, k % 4), '1, 0));
      void'(env.write_line(KIND_UNIQUE, incoming[k], env.random_mask64() | 64'h1, 0));
    end
    wait_idle(3000, "writes to the twenty sets");
    `EXPECT(env.count_hit - hits == 20 * 16, $sformatf("%0d hits in the twenty sets, %0d expected", env.count_hit - hits, 20 * 16))
  endtask

  // A victim whose line still has a write waiting for its memory response. The victim's invalidate is answered
  // before that response, so its entry retires first, and the requests that came behind it must go on waiting for
  // the write.
  task automatic victim_behind_write(int bank, int gap);
    int t;
    fill_set(bank, 8'hB0 + bank, 16'h700 + 16 * bank);
    env.memory_latency_low = 90;
    env.memory_latency_high = 90;
    env.inv_done_delay = 30;
    t = env.cycle + 3;
    void'(env.write_line(KIND_UNIQUE, victim_line, env.random_mask64() | 64'h1, t));
    `EXPECT(env.cluster_allocate((victim_owner + 1) % 4, env.make_line(16'h7F0 + gap, 8'hB0 + bank, bank), t + 2), "bench: allocate refused")
    `EXPECT(env.cluster_reserved((victim_owner + 2) % 4, victim_line, t + gap), "bench: reserved report refused")
    void'(env.write_line(KIND_LINE_UNIQUE, victim_line, env.random_mask64() | 64'h1, t + gap + 1));
    `EXPECT(env.cluster_allocate((victim_owner + 3) % 4, victim_line, t + gap + 2), "bench: allocate refused")
    wait_idle(800, "victim behind a write");
    env.memory_latency_low = MEMORY_LATENCY;
    env.memory_latency_high = MEMORY_LATENCY;
    env.inv_done_delay = 0;
  endtask

  // Every cluster evicts many lines at once and answers the invalidates late, so that the invalidates of each
  // port wait in many tracker entries at once.
  task automatic evict_storm(int count);
    line_t lines [4][$];
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < count; i++) begin
        lines[c].push_back(env.make_line(16'hA00 + 16 * c + i, 8'hC0 + i + count, (i + c) % 4));
        void'(env.cluster_allocate(c, lines[c][i], 0));
      end
    end
    wait_idle(800, "lines for the evicts");
    env.inv_done_delay = 24;
    for (int i = 0; i < count; i++) begin
      for (int c = 0; c < 4; c++) void'(env.cluster_evict(c, lines[c][i], 0));
      if (i % 3 == 1) void'(env.write_line(KIND_UNIQUE, lines[i % 4][i], env.random_mask64() | 64'h1, 0));
    end
    wait_idle(1500, "evicts of every cluster");
    env.inv_done_delay = 0;
  endtask

  task automatic test_same_line();
    line_t line_a;
    line_t line_p;
    line_t line_q;
    line_t line_r;
    line_t line_s;
    line_t line_x;
    int first;
    int t;

    line_a = env.make_line(8'h31, 8'h11, 1);
    line_p = env.make_line(8'h32, 8'h12, 2);
    line_q = env.make_line(8'h33, 8'h13, 3);
    line_r = env.make_line(8'h34, 8'h14, 0);
    line_s = env.make_line(8'h35, 8'h15, 1);
    line_x = env.make_line(8'h36, 8'h16, 2);
    allocate_and_wait(1, line_a);
    allocate_and_wait(2, line_a);
    allocate_and_wait(0, line_p);
    allocate_and_wait(1, line_r);
    allocate_and_wait(2, line_s);
    allocate_and_wait(1, line_x);

    // four writes to one line between writes to other lines, all back to back
    first = env.writes.size();
    t = env.cycle + 2;
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) void'(env.write_line(i % 4 == 0 ? KIND_LINE_UNIQUE : KIND_UNIQUE, line_a, i == 0 ? '1 : env.random_mask64(), t));
      else void'(env.write_line(KIND_NOSNOOP, env.make_line(8'h60 + i, 8'h20 + i, i % 4), '1, t));
    end
    wait_idle(400, "writes to one line");
    `EXPECT(env.writes[first + 7].last_w_cycle - env.writes[first].last_w_cycle == 14,
            $sformatf("eight writes took %0d cycles of W, 14 expected", env.writes[first + 7].last_w_cycle - env.writes[first].last_w_cycle))

    // write and upgrade in consecutive cycles, both orders
    t = env.cycle + 3;
    void'(env.write_line(KIND_UNIQUE, line_p, env.random_mask64(), t));
    `EXPECT(env.cluster_upgrade(0, line_p, env.random_line(), env.random_store_mask(), t + 1), "bench: upgrade refused")
    wait_idle(300, "write then upgrade");
    t = env.cycle + 3;
    `EXPECT(env.cluster_upgrade(0, line_p, env.random_line(), env.random_store_mask(), t), "bench: upgrade refused")
    void'(env.write_line(KIND_UNIQUE, line_p, env.random_mask64(), t + 1));
    wait_idle(300, "upgrade then write");

    // write and allocate in consecutive cycles, both orders
    t = env.cycle + 3;
    void'(env.write_line(KIND_LINE_UNIQUE, line_q, '1, t));
    `EXPECT(env.cluster_allocate(3, line_q, t + 1), "bench: allocate refused")
    wait_idle(300, "write then allocate");
    t = env.cycle + 3;
    `EXPECT(env.cluster_allocate(0, line_q, t), "bench: allocate refused")
    void'(env.write_line(KIND_LINE_UNIQUE, line_q, env.random_mask64(), t + 1));
    wait_idle(300, "allocate then write");

    // write and evict in consecutive cycles, both orders
    t = env.cycle + 3;
    void'(env.write_line(KIND_UNIQUE, line_r, env.random_mask64(), t));
    `EXPECT(env.cluster_evict(1, line_r, t + 1), "bench: evict refused")
    wait_idle(300, "write then evict");
    allocate_and_wait(1, line_r);
    t = env.cycle + 3;
    `EXPECT(env.cluster_evict(1, line_r, t), "bench: evict refused")
    void'(env.write_line(KIND_UNIQUE, line_r, env.random_mask64(), t + 1));
    wait_idle(300, "evict then write");

    // a dirty line evicted right after a write: the update goes into the write-back
    `EXPECT(env.cluster_upgrade(2, line_s, env.random_line(), env.random_store_mask(), 0), "bench: upgrade refused")
    wait_idle(300, "dirty line");
    t = env.cycle + 3;
    void'(env.write_line(KIND_UNIQUE, line_s, env.random_mask64(), t));
    `EXPECT(env.cluster_evict(2, line_s, t + 1), "bench: evict refused")
    wait_idle(300, "write then dirty evict");
    allocate_and_wait(2, line_s);
    `EXPECT(env.cluster_upgrade(2, line_s, env.random_line(), env.random_store_mask(), 0), "bench: upgrade refused")
    wait_idle(300, "dirty line again");
    t = env.cycle + 3;
    `EXPECT(env.cluster_evict(2, line_s, t), "bench: evict refused")
    void'(env.write_line(KIND_UNIQUE, line_s, env.random_mask64(), t + 1));
    wait_idle(300, "dirty evict then write");

    // writes and reports of several clusters on one line in consecutive cycles
    t = env.cycle + 3;
    void'(env.write_line(KIND_LINE_UNIQUE, line_a, env.random_mask64(), t));
    `EXPECT(env.cluster_allocate(3, line_a, t + 1), "bench: allocate refused")
    void'(env.write_line(KIND_UNIQUE, line_a, env.random_mask64(), t + 2));
    `EXPECT(env.cluster_evict(2, line_a, t + 3), "bench: evict refused")
    void'(env.write_line(KIND_UNIQUE, line_a, env.random_mask64(), t + 4));
    `EXPECT(env.cluster_reserved(1, line_a, t + 5), "bench: reserved report refused")
    void'(env.write_line(KIND_LINE_UNIQUE, line_a, env.random_mask64(), t + 6));
    `EXPECT(env.cluster_allocate(0, line_a, t + 7), "bench: allocate refused")
    void'(env.write_line(KIND_UNIQUE, line_a, env.random_mask64(), t + 8));
    wait_idle(500, "chain on one line");

    // writes around the upgrade of a line that one cluster holds
    t = env.cycle + 3;
    void'(env.write_line(KIND_UNIQUE, line_x, env.random_mask64(), t));
    `EXPECT(env.cluster_upgrade(1, line_x, env.random_line(), env.random_store_mask(), t + 1), "bench: upgrade refused")
    void'(env.write_line(KIND_UNIQUE, line_x, env.random_mask64(), t + 2));
    void'(env.write_line(KIND_LINE_UNIQUE, line_x, env.random_mask64(), t + 3));
    wait_idle(500, "chain around an upgrade");
    write_upgrade_write(14);
    for (int gap = 0; gap <= 4; gap++) dirty_evict_then_write(gap);
    slow_update_apply();
    evict_behind_evict_then_writes();
    for (int gap = 4; gap <= 12; gap += 2) late_evict_at_empty_queue(gap);
    misses_while_credits_held();
    writes_behind_late_evicts();
    final_checks();
  endtask

  // On two lines that cluster 0 holds alone, a WriteUnique, an upgrade by cluster 0 in the next cycle and a second
  // WriteUnique in the cycle after, the two lines one cycle apart. Each second write's update waits for its upgrade's
  // report done and lands over the store, so two messages are held at once, and the rounds hold many more messages
  // than there are tracker entries.
  task automatic write_upgrade_write(int rounds);
    line_t lines [2];
    bit [511:0] bits;
    string what;
    int base;
    int t;
    int first_seq;
    int upgrade_seq;
    int second_seq;

    lines[0] = env.make_line(8'h3D, 8'h1D, 3);
    lines[1] = env.make_line(8'h3E, 8'h1D, 1);
    allocate_and_wait(0, lines[0]);
    allocate_and_wait(0, lines[1]);
    for (int i = 0; i < rounds; i++) begin
      what = $sformatf("write, upgrade, write round %0d", i);
      t = env.cycle + 3;
      base = env.writes.size() + env.aw_queue.size();
      void'(env.write_line(KIND_UNIQUE, lines[0], env.random_mask64() | 64'h1, t));
      `EXPECT(env.cluster_upgrade(0, lines[0], env.random_line(), env.random_store_mask(), t + 1), "bench: upgrade refused")
      void'(env.write_line(KIND_UNIQUE, lines[1], env.random_mask64() | 64'h1, t + 1));
      `EXPECT(env.cluster_upgrade(0, lines[1], env.random_line(), env.random_store_mask(), t + 2), "bench: upgrade refused")
      void'(env.write_line(KIND_UNIQUE, lines[0], env.random_mask64() | 64'h1, t + 2));
      void'(env.write_line(KIND_UNIQUE, lines[1], env.random_mask64() | 64'h1, t + 3));
      wait_idle(300, what);

      `EXPECT(env.writes.size() == base + 4, $sformatf("%s: %0d writes taken", what, env.writes.size() - base))
      for (int k = 0; k < 2; k++) begin
        if (env.writes.size() == base + 4) begin
          first_seq = env.writes[base + k].first_seq;
          second_seq = env.writes[base + 2 + k].first_seq;
          upgrade_seq = report_order(0, lines[k]);
          `EXPECT(first_seq < upgrade_seq && upgrade_seq < second_seq,
                  $sformatf("%s: line %h at orders %0d, %0d, %0d", what, lines[k], first_seq, upgrade_seq, second_seq))
          bits = byte_mask_bits(env.orders[second_seq].mask);
          `EXPECT((env.memory_read(lines[k]) & bits) == (env.orders[second_seq].data & bits),
                  $sformatf("%s: memory line %h lost bytes of the second write", what, lines[k]))
        end
        `EXPECT(env.cluster_holds(0, lines[k]) && env.cluster_lines[env.cluster_key(0, lines[k])].data == env.gold_read(lines[k]),
                $sformatf("%s: cluster 0 copy of line %h differs from the reference order", what, lines[k]))
      end
    end
  endtask

  // Cluster 0 alone holds a dirty line and evicts it, and a WriteUnique to the line follows 0 to 4 cycles later. The
  // write-back is slow, so a write ordered after the evict that does not wait for it loses its bytes in memory.
  task automatic dirty_evict_then_write(int gap);
    line_t line;
    string what;
    int index;
    int id;
    int t;
    int evict_seq;
    int write_seq;

    what = $sformatf("write %0d cycles after a dirty evict", gap);
    line = env.make_line(8'h38 + gap, 8'h18 + gap, gap % 4);
    allocate_and_wait(0, line);
    `EXPECT(env.cluster_upgrade(0, line, env.random_line(), env.random_store_mask(), 0), "bench: upgrade refused")
    wait_idle(300, "dirty line");
    env.write_back_delay_low = 20;
    env.write_back_delay_high = 20;
    t = env.cycle + 3;
    `EXPECT(env.cluster_evict(0, line, t), "bench: evict refused")
    index = env.writes.size() + env.aw_queue.size();
    id = env.write_line(KIND_UNIQUE, line, env.random_mask64() | 64'h1, t + gap);
    wait_idle(400, what);
    env.write_back_delay_low = 2;
    env.write_back_delay_high = 2;

    `EXPECT(env.last_aw_cycle.exists(id) && env.last_aw_cycle[id] - env.last_report_cycle[0] == gap, $sformatf("%s: handshakes not %0d cycles apart", what, gap))
    `EXPECT(!env.cluster_lines.exists(env.cluster_key(0, line)), $sformatf("%s: cluster 0 still has the line", what))
    if (env.writes.size() > index) begin
      evict_seq = report_order(0, line);
      write_seq = env.writes[index].first_seq;
      `EXPECT((write_seq > evict_seq) == (gap > 0), $sformatf("%s: write at order %0d, evict at %0d", what, write_seq, evict_seq))
      if (write_seq > evict_seq) expect_write_back_first(line, write_seq, what);
      expect_write_kept(line, write_seq, what);
    end
  endtask

  // Clusters 3 and 0 evict one line in consecutive cycles, then come a WriteUnique to that line and one to a line
  // that cluster 1 holds. Cluster 3 takes its invalidate only after 40 cycles, so the second evict must wait for the
  // first one's report done. Its invalidate must still reach the job queue ahead of the update of the other line,
  // whose memory write leaves behind the write that waits for this invalidate's inv_done.
  task automatic evict_behind_evict_then_writes();
    line_t line;
    line_t other;
    int t;

    line = env.make_line(8'h4A, 8'h2A, 2);
    other = env.make_line(8'h4B, 8'h2B, 0);
    allocate_and_wait(3, line);
    allocate_and_wait(0, line);
    allocate_and_wait(1, other);
    t = env.cycle + 3;
    env.credit_hold_until[3] = t + 40;
    `EXPECT(env.cluster_evict(3, line, t), "bench: evict refused")
    `EXPECT(env.cluster_evict(0, line, t + 1), "bench: evict refused")
    void'(env.write_line(KIND_UNIQUE, line, env.random_mask64() | 64'h1, t + 2));
    void'(env.write_line(KIND_UNIQUE, other, env.random_mask64() | 64'h1, t + 3));
    wait_idle(400, "evict behind an evict, then writes");
    env.credit_hold_until[3] = 0;
    `EXPECT(!env.cluster_lines.exists(env.cluster_key(0, line)) && !env.cluster_lines.exists(env.cluster_key(3, line)),
            "evict behind an evict: a cluster still has the line")
    `EXPECT(env.cluster_holds(1, other) && env.cluster_lines[env.cluster_key(1, other)].data == env.gold_read(other),
            "evict behind an evict: cluster 1 copy of the other line differs from the reference order")
  endtask

  // Cluster 3 evicts a line that clusters 3 and 0 hold and pulses inv_done 40 cycles after its invalidate, so the
  // evict's report done is still owed when cluster 0 evicts the line gap cycles later, with no request left waiting
  // for a lookup. A WriteUnique to the line and a WriteUnique hit on a line that cluster 0 holds alone follow. The
  // second evict's invalidate must not stay behind the update of the other line, whose memory write leaves after
  // the write that waits for that invalidate's inv_done, or the unit hangs.
  task automatic late_evict_at_empty_queue(int gap);
    line_t line;
    line_t other;
    string what;
    int index;
    int t;
    int first_evict;
    int second_evict;
    int write_seq;
    int other_seq;
    int released;

    what = $sformatf("evict %0d cycles behind an evict answered late", gap);
    line = env.make_line(8'h50 + gap, 8'h30 + gap, gap % 4);
    other = env.make_line(8'h60 + gap, 8'h40 + gap, (gap + 1) % 4);
    allocate_and_wait(3, line);
    allocate_and_wait(0, line);
    allocate_and_wait(0, other);

    env.inv_done_wait[3] = 40;
    t = env.cycle + 3;
    index = env.writes.size() + env.aw_queue.size();
    `EXPECT(env.cluster_evict(3, line, t), "bench: evict refused")
    `EXPECT(env.cluster_evict(0, line, t + gap), "bench: evict refused")
    void'(env.write_line(KIND_UNIQUE, line, env.random_mask64() | 64'h1, t + gap + 1));
    void'(env.write_line(KIND_UNIQUE, other, env.random_mask64() | 64'h1, t + gap + 2));
    wait_idle(400, what);
    env.inv_done_wait[3] = 0;

    // spacing and order as intended
    first_evict = report_order(3, line);
    second_evict = report_order(0, line);
    `EXPECT(env.last_report_cycle[0] - env.last_report_cycle[3] == gap,
            $sformatf("%s: evicts handshaken %0d cycles apart", what, env.last_report_cycle[0] - env.last_report_cycle[3]))
    released = -1;
    foreach (env.holds[h]) if (env.holds[h].seq == first_evict) released = env.holds[h].release_cycle;
    `EXPECT(released > env.last_report_cycle[0],
            $sformatf("%s: first evict's inv_done at cycle %0d, second evict at %0d", what, released, env.last_report_cycle[0]))

    // both writes answered, in order behind the evicts
    `EXPECT(env.writes.size() == index + 2, $sformatf("%s: %0d writes taken, 2 expected", what, env.writes.size() - index))
    if (env.writes.size() == index + 2) begin
      write_seq = env.writes[index].first_seq;
      other_seq = env.writes[index + 1].first_seq;
      `EXPECT(first_evict < second_evict && second_evict < write_seq && write_seq < other_seq,
              $sformatf("%s: evicts at orders %0d and %0d, writes at %0d and %0d", what, first_evict, second_evict, write_seq, other_seq))
      `EXPECT(env.writes[index].answered && env.writes[index + 1].answered, $sformatf("%s: a write has no B response", what))
      expect_write_kept(line, write_seq, what);
      expect_write_kept(other, other_seq, what);
    end
    `EXPECT(!env.cluster_lines.exists(env.cluster_key(0, line)) && !env.cluster_lines.exists(env.cluster_key(3, line)),
            $sformatf("%s: a cluster still has the evicted line", what))
    `EXPECT(env.cluster_holds(0, other) && env.cluster_lines[env.cluster_key(0, other)].data == env.gold_read(other),
            $sformatf("%s: cluster 0 copy of the other line differs from the reference order", what))
  endtask

  // Clusters 1 and 2 apply their updates long after the beats arrive while memory answers at once, so the responses
  // must wait for the updates to be applied.
  task automatic slow_update_apply();
    line_t line;
    line = env.make_line(8'h3F, 8'h1F, 2);
    allocate_and_wait(1, line);
    allocate_and_wait(2, line);
    env.credit_delay[1] = 30;
    env.credit_delay[2] = 12;
    env.memory_latency_low = 1;
    env.memory_latency_high = 1;
    for (int i = 0; i < 4; i++) void'(env.write_line(i % 2 ? KIND_UNIQUE : KIND_LINE_UNIQUE, line, env.random_mask64() | 64'h1, 0));
    wait_idle(600, "slow update apply");
    env.credit_delay[1] = 1;
    env.credit_delay[2] = 1;
    env.memory_latency_low = MEMORY_LATENCY;
    env.memory_latency_high = MEMORY_LATENCY;
  endtask

  // Cluster 0 keeps the credits of its report dones. Writes that send no update must still be answered meanwhile,
  // because only a write that sent updates waits for credits.
  task automatic misses_while_credits_held();
    int first;
    int start;
    env.credit_hold_until[0] = env.cycle + 100000;
    for (int i = 0; i < 4; i++) `EXPECT(env.cluster_allocate(0, env.make_line(8'hC0 + i, 8'h1E, i), 0), "bench: allocate refused")
    tick(40);
    `EXPECT(env.beats_received[0] - env.credits_returned[0] == 4, $sformatf("port 0 has %0d beats out, 4 expected", env.beats_received[0] - env.credits_returned[0]))

    first = env.writes.size() + env.aw_queue.size();
    for (int i = 0; i < 16; i++) void'(env.write_line(i % 2 ? KIND_NOSNOOP : KIND_LINE_UNIQUE, env.make_line(8'hD0 + i, 8'h1E + i, i % 4), '1, 0));
    start = env.cycle;
    while (env.b_index < first + 16 && env.cycle - start < 400) tick();
    `EXPECT(env.b_index == first + 16 && env.beats_received[0] - env.credits_returned[0] == 4,
            $sformatf("%0d of 16 writes without updates answered while port 0 holds %0d credits", env.b_index - first,
                      env.beats_received[0] - env.credits_returned[0]))
    env.credit_hold_until[0] = 0;
    wait_idle(400, "credits returned");
  endtask

  int    late_evict_cases = 0;
  string late_evict_early [$];

  function automatic string report_name(bit [1:0] op);
    case (op)
      REPORT_ALLOCATE: return "allocate";
      REPORT_UPGRADE:  return "upgrade";
      default:         return "reserved report";
    endcase
  endfunction

  function automatic string write_name(int kind);
    if (kind == KIND_UNIQUE) return "WriteUnique";
    return "WriteLineUnique";
  endfunction

  // Cluster 0 evicts a line and pulses inv_done 40 cycles after the invalidate. Reports of the line from clusters 1
  // to 3, one for each op given, come between the evict and a full-line write, so the write is ordered after the
  // evict and neither its memory AW nor its W may be taken before the cycle after that inv_done. An upgrade or a
  // reserved report comes from a cluster that already holds the line. Where cluster 0 holds the line alone it holds
  // it dirty, and a write that goes early is then overwritten in memory by the write-back.
  task automatic write_behind_late_evict(int number, bit [1:0] ops [$], int gaps [$], int kind, int offset);
    line_t line;
    string what;
    bit dirty;
    int t;
    int at;
    int index;
    int id;
    int start;
    int aw_cycle;
    int w_cycle;
    int invalidate_cycle;
    int released;
    int evict_seq;
    int write_seq;
    bit [511:0] bits;
    bit [63:0] store_mask;

    line = env.make_line(16'hF00 + number, 8'h80 + number, number % 4);
    dirty = 1'b1;
    foreach (ops[i]) if (ops[i] != REPORT_ALLOCATE) dirty = 1'b0;

    // The store of an upgrade ordered after the write would leave the other holders stale, so an upgrade stores
    // only when it is the one report.
    store_mask = ops.size() == 1 ? env.random_store_mask() : '0;

    // holders before the evict
    allocate_and_wait(0, line);
    foreach (ops[i]) begin
      if (ops[i] != REPORT_ALLOCATE) `EXPECT(env.cluster_allocate(i + 1, line, 0), "bench: allocate refused")
    end
    if (dirty) `EXPECT(env.cluster_upgrade(0, line, env.random_line(), env.random_store_mask(), 0), "bench: upgrade refused")
    wait_idle(300, "line held before the evict");
    env.last_write_back_cycle.delete(line);

    // evict, reports and write
    // The write-back of a dirty line takes 3 of the 40 cycles.
    env.inv_done_wait[0] = dirty ? 36 : 39;
    t = env.cycle + 3;
    at = t;
    index = env.writes.size() + env.aw_queue.size();
    what = "evict";
    `EXPECT(env.cluster_evict(0, line, t), "bench: evict refused")
    env.relaxed_sharing = 1'b1;
    foreach (ops[i]) begin
      at += gaps[i];
      case (ops[i])
        REPORT_ALLOCATE: `EXPECT(env.cluster_allocate(i + 1, line, at), "bench: allocate refused")
        REPORT_UPGRADE:  `EXPECT(env.cluster_upgrade(i + 1, line, env.random_line(), store_mask, at), "bench: upgrade refused")
        default:         `EXPECT(env.cluster_reserved(i + 1, line, at), "bench: reserved report refused")
      endcase
      what = {what, $sformatf(", %s by cluster %0d at +%0d", report_name(ops[i]), i + 1, at - t)};
    end
    env.relaxed_sharing = 1'b0;
    id = env.write_line(kind, line, '1, at + offset);
    what = $sformatf("write behind a late evict (%s, %s at +%0d)", what, write_name(kind), at + offset - t);

    // memory and port 0, read between edges
    aw_cycle = -1;
    w_cycle = -1;
    invalidate_cycle = -1;
    start = env.cycle;
    while (!env.bench_idle() && env.cycle - start < 400) begin
      if (aw_cycle < 0 && mem_awvalid && mem_awready && mem_awaddr == line) aw_cycle = env.cycle;
      if (w_cycle < 0 && mem_wvalid && mem_wready) w_cycle = env.cycle;
      if (invalidate_cycle < 0 && upd0_valid && upd0_op == OP_INVALIDATE && upd0_addr[39:6] == line) invalidate_cycle = env.cycle;
      tick();
    end
    env.expect_idle(what, 400);
    env.inv_done_wait[0] = 0;

    // handshakes as intended
    at = t;
    `EXPECT(env.last_report_cycle[0] == t, $sformatf("%s: evict taken at +%0d", what, env.last_report_cycle[0] - t))
    foreach (ops[i]) begin
      at += gaps[i];
      `EXPECT(env.last_report_cycle[i + 1] == at, $sformatf("%s: report of cluster %0d taken at +%0d", what, i + 1, env.last_report_cycle[i + 1] - t))
    end
    `EXPECT(env.last_aw_cycle.exists(id) && env.last_aw_cycle[id] == at + offset, $sformatf("%s: write taken at +%0d", what,
            env.last_aw_cycle.exists(id) ? env.last_aw_cycle[id] - t : -1))

    // memory write after the inv_done, and its bytes kept
    evict_seq = report_order(0, line);
    released = -1;
    foreach (env.holds[h]) if (env.holds[h].seq == evict_seq) released = env.holds[h].release_cycle;
    `EXPECT(invalidate_cycle >= 0 && released >= 0, $sformatf("%s: invalidate at +%0d answered at +%0d", what, invalidate_cycle - t, released - t))
    `EXPECT(env.writes.size() == index + 1, $sformatf("%s: %0d writes taken", what, env.writes.size() - index))
    if (env.writes.size() == index + 1 && released >= 0) begin
      write_seq = env.writes[index].first_seq;
      `EXPECT(write_seq > evict_seq, $sformatf("%s: write at order %0d, evict at %0d", what, write_seq, evict_seq))
      late_evict_cases++;
      if (aw_cycle <= released || w_cycle <= released) late_evict_early.push_back(what);
      `EXPECT(aw_cycle > released && w_cycle > released, $sformatf("%s: memory AW at +%0d and W at +%0d, invalidate at +%0d, inv_done at +%0d",
              what, aw_cycle - t, w_cycle - t, invalidate_cycle - t, released - t))
      if (dirty) expect_write_back_first(line, write_seq, what);

      // An upgrade taken with the write may store after it, so memory matches the reference order only at the end.
      bits = byte_mask_bits(env.orders[write_seq].mask);
      `EXPECT((env.memory_read(line) & bits) == (env.orders[write_seq].data & bits), $sformatf("%s: memory lost bytes of the I/O write", what))
    end
  endtask

  // One, two and three reports between the evict and the write, the write 0 to 12 cycles after the last report.
  // Both write kinds are taken at every offset with one report, and in turn with more. The spacings put the last
  // report as late as 7 cycles after the evict, so that writes with two and three reports also come 7 and 8 cycles
  // after it, just ahead of the cycle in which the invalidate leaves.
  task automatic writes_behind_late_evicts();
    bit [1:0] ops [$];
    int gaps [$];
    int number;
    bit [1:0] single_ops [3] = '{REPORT_ALLOCATE, REPORT_UPGRADE, REPORT_RESERVED};
    bit [1:0] pair_ops [4][2] = '{'{REPORT_ALLOCATE, REPORT_UPGRADE}, '{REPORT_UPGRADE, REPORT_RESERVED},
                                  '{REPORT_RESERVED, REPORT_ALLOCATE}, '{REPORT_ALLOCATE, REPORT_ALLOCATE}};
    int pair_gaps [3][2] = '{'{1, 1}, '{2, 3}, '{3, 4}};
    bit [1:0] triple_ops [3][3] = '{'{REPORT_ALLOCATE, REPORT_UPGRADE, REPORT_RESERVED}, '{REPORT_RESERVED, REPORT_ALLOCATE, REPORT_UPGRADE},
                                    '{REPORT_UPGRADE, REPORT_RESERVED, REPORT_ALLOCATE}};
    int triple_gaps [3][3] = '{'{1, 1, 1}, '{0, 3, 2}, '{1, 3, 3}};

    number = 0;
    env.watchdog_cycles = env.cycle + 80000;
    foreach (single_ops[k]) begin
      for (int offset = 0; offset <= 12; offset++) begin
        for (int kind = KIND_UNIQUE; kind <= KIND_LINE_UNIQUE; kind++) begin
          ops = '{single_ops[k]};
          gaps = '{1};
          write_behind_late_evict(number++, ops, gaps, kind, offset);
        end
      end
    end
    foreach (pair_ops[p]) begin
      foreach (pair_gaps[g]) begin
        for (int offset = 0; offset <= 12; offset++) begin
          ops = '{pair_ops[p][0], pair_ops[p][1]};
          gaps = '{pair_gaps[g][0], pair_gaps[g][1]};
          write_behind_late_evict(number++, ops, gaps, offset % 2 ? KIND_LINE_UNIQUE : KIND_UNIQUE, offset);
        end
      end
    end
    foreach (triple_ops[p]) begin
      foreach (triple_gaps[g]) begin
        for (int offset = 0; offset <= 12; offset++) begin
          ops = '{triple_ops[p][0], triple_ops[p][1], triple_ops[p][2]};
          gaps = '{triple_gaps[g][0], triple_gaps[g][1], triple_gaps[g][2]};
          write_behind_late_evict(number++, ops, gaps, offset % 2 ? KIND_UNIQUE : KIND_LINE_UNIQUE, offset);
        end
      end
    end
    $display("BENCH writes behind a late evict: %0d of %0d reached memory before the evict's inv_done", late_evict_early.size(), late_evict_cases);
    foreach (late_evict_early[i]) $display("BENCH   %s", late_evict_early[i]);
  endtask

  //--------------------------------------------------------------------------
  // Bursts
  //--------------------------------------------------------------------------

  // Memory keeps its B responses back while eight full-line writes to new lines enter the empty tracker, so the
  // eighth takes entry 7, as its mem_awid shows. Memory answers that write with the given code, which must come back
  // unchanged on the B port.
  task automatic memory_error_in_eighth_entry(int tag, bit [1:0] code);
    line_t lines [8];
    int index;
    int id;
    int seq;
    bit answered;
    bit [1:0] response;

    wait_idle(400, "tracker empty");
    tick(10);
    for (int i = 0; i < 8; i++) lines[i] = env.make_line(tag + i, 8'h70 + i, i % 4);
    env.memory_error[lines[7]] = code;
    if (env.trace_on) $display("TRACE %0d MEMERR %h %h", env.cycle, lines[7], code);

    env.memory_b_held = 1'b1;
    index = env.writes.size() + 7;
    for (int i = 0; i < 8; i++) id = env.write_line(KIND_NOSNOOP, lines[i], '1, 0);
    for (int i = 0; i < 200 && (env.aw_queue.size() > 0 || env.mem_aw_index < env.mem_expect.size()
                                || env.mem_w_index < env.mem_expect.size()); i++) tick();
    seq = (env.writes.size() > index) ? env.writes[index].first_seq : -1;
    `EXPECT(seq >= 0 && env.orders[seq].mem_aw_done && env.orders[seq].mem_id == 7,
           $sformatf("eighth write of an empty tracker: memory AW taken %0d, id %0d, entry 7 expected",
                     seq >= 0 && env.orders[seq].mem_aw_done, seq >= 0 ? env.orders[seq].mem_id : -1))

    // B port, read directly between edges
    answered = 1'b0;
    response = RESP_OKAY;
    env.memory_b_held = 1'b0;
    for (int t = 0; t < 400 && !answered; t++) begin
      tick();
      if (io_bvalid && io_bready && io_bid == 8'(id)) begin
        answered = 1'b1;
        response = io_bresp;
      end
    end
    `EXPECT(answered && response == code, $sformatf("memory %b in tracker entry 7: io B id %h answered %0d with resp %b",
           code, 8'(id), answered, response))
    wait_idle(400, "memory error in entry 7");
    env.memory_error.delete(lines[7]);
    if (env.trace_on) $display("TRACE %0d MEMERR %h %h", env.cycle, lines[7], RESP_OKAY);
  endtask

  // One-beat writes to the lower half of a new line each time, every W beat with or before its AW. Each costs two
  // memory beats, so the rate is one request every two cycles.
  task automatic half_line_rate(int kind);
    int total;
    int first;
    int last;
    int cycles;
    real cycles_per_request;
    string name;

    name = (kind == KIND_UNIQUE) ? "WriteUnique" : "WriteNoSnoop";
    wait_idle(400, "tracker empty");
    total = 120;
    first = env.writes.size() + 20;
    last = first + 80;
    env.aw_with_data = 1'b1;
    for (int n = 0; n < total; n++) begin
      void'(env.queue_write({env.make_line(16'hD40 + n, n % 256, n % 4), 6'd0}, 8'd0, 3'd5, BURST_INCR, 4'b0000,
                            kind == KIND_UNIQUE ? 2'b01 : 2'b00, '1, 0, 0));
      while (env.aw_queue.size() >= 3) tick();
    end
    wait_idle(600, $sformatf("one-beat %s writes", name));
    env.aw_with_data = 1'b0;

    // A steady rate of 2 puts the end handshakes exactly 160 cycles apart. One cycle more (2.01) is allowed for
    // where the window's ends fall in the two-cycle pattern.
    cycles = env.writes[last].last_w_cycle - env.writes[first].last_w_cycle;
    cycles_per_request = real'(cycles) / real'(last - first);
    $display("BENCH one-beat %s: %0.2f cycles a request", name, cycles_per_request);
    `EXPECT(cycles <= 2 * (last - first) + 1,
            $sformatf("one-beat %s writes: measured %0.2f cycles a request against 2.00", name, cycles_per_request))
  endtask

  task automatic test_bursts();
    line_t line_u;
    line_t line_n;
    bit [39:0] base;

    line_u = env.make_line(8'h41, 8'h21, 1);
    allocate_and_wait(0, line_u);
    allocate_and_wait(3, line_u);
    base = {line_u, 6'd0};

    // narrow WriteUniques inside one line
    void'(env.queue_write(base | 40'h10, 8'd3, 3'd3, BURST_INCR, 4'b0000, 2'b01, '1, 0, 0));
    void'(env.queue_write(base | 40'h21, 8'd15, 3'd0, BURST_INCR, 4'b0000, 2'b10, '1, 0, 0));
    void'(env.queue_write(base | 40'h28, 8'd7, 3'd2, BURST_WRAP, 4'b0000, 2'b01, '1, 0, 0));
    void'(env.queue_write(base | 40'h20, 8'd1, 3'd4, BURST_INCR, 4'b0000, 2'b10, '1, 0, 0));
    void'(env.queue_write(base | 40'h03, 8'd3, 3'd2, BURST_INCR, 4'b0000, 2'b01, '1, 0, 0));
    void'(env.queue_write(base, 8'd0, 3'd5, BURST_FIXED, 4'b0000, 2'b10, '1, 0, 0));
    void'(env.queue_write(base | 40'h3E, 8'd1, 3'd1, BURST_WRAP, 4'b0000, 2'b01, '1, 0, 0));
    void'(env.queue_write(base | 40'h30, 8'd15, 3'd0, BURST_WRAP, 4'b0000, 2'b10, env.random_mask64() | 64'h1 << 48, 0, 0));
    void'(env.queue_write(base | 40'h08, 8'd6, 3'd3, BURST_INCR, 4'b0000, 2'b01, env.random_mask64() | 64'h100, 0, 1));
    void'(env.queue_write(base | 40'h00, 8'd1, 3'd5, BURST_WRAP, 4'b0001, 2'b10, '1, 0, 0));
    void'(env.queue_write(base | 40'h00, 8'd1, 3'd5, BURST_INCR, 4'b0001, 2'b01, 64'h0F0F_0000_FFFF_0001, 0, 0));
    wait_idle(800, "narrow WriteUniques");

    // WriteNoSnoop across lines, split and answered once with the worst response
    line_n = env.make_line(8'h51, 8'h30, 0);
    env.memory_error[line_n + 1] = RESP_SLVERR;
    env.memory_error[line_n + 2] = RESP_DECERR;
    env.memory_error[line_n + 9] = RESP_SLVERR;
    if (env.trace_on) begin
      $display("TRACE %0d MEMERR %h %h", env.cycle, line_n + 1, RESP_SLVERR);
      $display("TRACE %0d MEMERR %h %h", env.cycle, line_n + 2, RESP_DECERR);
      $display("TRACE %0d MEMERR %h %h", env.cycle, line_n + 9, RESP_SLVERR);
    end
    void'(env.queue_write({line_n, 6'h20}, 8'd3, 3'd5, BURST_INCR, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.queue_write({line_n + 8, 6'h20}, 8'd3, 3'd5, BURST_INCR, 4'b0000, 2'b11, '1, 0, 0));
    void'(env.queue_write({line_n + 4, 6'h20}, 8'd3, 3'd5, BURST_WRAP, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.queue_write({line_n + 16, 6'h00}, 8'd15, 3'd5, BURST_INCR, 4'b0000, 2'b11, env.random_mask64(), 0, 0));
    void'(env.queue_write({line_n + 32, 6'h1C}, 8'd15, 3'd3, BURST_INCR, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.queue_write({line_n + 40, 6'h30}, 8'd7, 3'd4, BURST_WRAP, 4'b0000, 2'b11, '1, 0, 0));
    void'(env.queue_write({line_n + 48, 6'h3C}, 8'd1, 3'd2, BURST_INCR, 4'b0000, 2'b00, '1, 0, 0));
    wait_idle(800, "split WriteNoSnoop");

    // a hit whose memory write fails still updates the holders
    env.memory_error[line_u] = RESP_DECERR;
    if (env.trace_on) $display("TRACE %0d MEMERR %h %h", env.cycle, line_u, RESP_DECERR);
    void'(env.write_line(KIND_LINE_UNIQUE, line_u, '1, 0));
    wait_idle(300, "hit with memory error");
    env.memory_error.delete(line_u);
    if (env.trace_on) $display("TRACE %0d MEMERR %h %h", env.cycle, line_u, RESP_OKAY);

    // memory errors in the eighth tracker entry
    memory_error_in_eighth_entry(16'hC70, RESP_DECERR);
    memory_error_in_eighth_entry(16'hC80, RESP_SLVERR);

    // malformed and unsupported writes, between good ones
    base = {env.make_line(8'h61, 8'h40, 2), 6'd0};
    void'(env.queue_write(base, 8'd0, 3'd6, BURST_INCR, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.queue_write(base, 8'd0, 3'd7, BURST_INCR, 4'b0000, 2'b10, '1, 0, 0));
    void'(env.write_line(KIND_LINE_UNIQUE, line_u, env.random_mask64(), 0));
    void'(env.queue_write(base, 8'd1, 3'd5, 2'b11, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.queue_write(base, 8'd1, 3'd4, BURST_FIXED, 4'b0000, 2'b10, '1, 0, 0));
    void'(env.queue_write(base, 8'd2, 3'd3, BURST_WRAP, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.queue_write(base | 40'h2, 8'd3, 3'd2, BURST_WRAP, 4'b0000, 2'b10, '1, 0, 0));
    void'(env.write_line(KIND_NOSNOOP, env.make_line(8'h62, 8'h40, 2), env.random_mask64(), 0));
    void'(env.queue_write(base | 40'h20, 8'd1, 3'd5, BURST_INCR, 4'b0000, 2'b01, '1, 0, 0));
    void'(env.queue_write(base | 40'h38, 8'd1, 3'd3, BURST_INCR, 4'b0000, 2'b10, '1, 0, 0));
    void'(env.queue_write(base, 8'd0, 3'd5, BURST_INCR, 4'b0001, 2'b01, '1, 0, 0));
    void'(env.queue_write(base, 8'd3, 3'd4, BURST_INCR, 4'b0001, 2'b10, '1, 0, 0));
    void'(env.queue_write(base | 40'h20, 8'd1, 3'd5, BURST_INCR, 4'b0001, 2'b01, '1, 0, 0));
    void'(env.queue_write(base, 8'd1, 3'd5, BURST_FIXED, 4'b0001, 2'b10, '1, 0, 0));
    void'(env.queue_write(base, 8'd1, 3'd5, BURST_INCR, 4'b0010, 2'b01, '1, 0, 0));
    void'(env.queue_write(base, 8'd1, 3'd5, BURST_INCR, 4'b0001, 2'b00, '1, 0, 0));
    void'(env.queue_write(base, 8'd1, 3'd5, BURST_INCR, 4'b1000, 2'b11, '1, 0, 0));
    void'(env.queue_write(CONFIG_BASE | 40'h4, 8'd1, 3'd2, BURST_INCR, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.queue_write(CONFIG_BASE | 40'h4, 8'd0, 3'd3, BURST_INCR, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.write_line(KIND_UNIQUE, line_u, env.random_mask64(), 0));
    wait_idle(800, "malformed writes");

    // WLAST on the wrong beat: answered SLVERR, beats counted by AWLEN
    void'(env.write_line(KIND_UNIQUE, line_u, env.random_mask64() | 64'h1, 0));
    env.w_queue[env.w_queue.size() - 1].last = 1'b0;
    void'(env.queue_write({line_u, 6'd0}, 8'd3, 3'd3, BURST_INCR, 4'b0000, 2'b10, '1, 0, 0));
    env.w_queue[env.w_queue.size() - 3].last = 1'b1;
    void'(env.write_line(KIND_NOSNOOP, env.make_line(8'h63, 8'h40, 2), '1, 0));
    env.w_queue[env.w_queue.size() - 2].last = 1'b1;
    void'(env.write_line(KIND_LINE_UNIQUE, line_u, '1, 0));
    wait_idle(400, "wrong WLAST");

    // full-line writes back to back while AWREADY stalls and WREADY stays high, so the W beats of a write can all be
    // taken while the AW of the write before it still waits
    // A stall of 3 to 8 cycles starting with a 6 % chance a cycle keeps AWREADY low about a quarter of the time.
    env.w_ahead_count = 0;
    env.aw_stall_chance = 6;
    for (int n = 0; n < 240; n++) begin
      line_t line;
      line = (n % 8 == 5) ? line_u : env.make_line(16'hB00 + n, n % 64, n % 4);
      void'(env.write_line(n % 2 ? KIND_LINE_UNIQUE : KIND_NOSNOOP, line, n % 4 == 2 ? env.random_mask64() : '1, 0));
      while (env.aw_queue.size() >= 3) tick();
    end
    wait_idle(800, "memory address stalls");
    env.aw_stall_chance = 0;
    `EXPECT(env.w_ahead_count >= 8, $sformatf("W beats of a write finished ahead of the previous AW only %0d times", env.w_ahead_count))

    half_line_rate(KIND_UNIQUE);
    half_line_rate(KIND_NOSNOOP);

    // reads outside the window, and a reserved report
    env.read_request({line_u, 6'd0}, 8'd2, 3'd5, 0);
    env.read_request(40'h12_3456_7890, 8'd0, 3'd2, 0);
    void'(env.cluster_reserved(1, line_u, 0));
    void'(env.write_line(KIND_UNIQUE, line_u, env.random_mask64(), 0));
    wait_idle(300, "reads and reserved report");
    read_all_registers();
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic check_first_access(string what);
    `EXPECT(env.first_access_edge == env.release_edge + READY_EDGE,
           $sformatf("%s: first access taken %0d edges after reset, %0d stated", what, env.first_access_edge - env.release_edge, READY_EDGE))
    `EXPECT(env.last_report_cycle[1] == env.release_edge + READY_EDGE, $sformatf("%s: first report taken %0d edges after reset", what,
           env.last_report_cycle[1] - env.release_edge))
    env.expect_first_access = 1'b0;
  endtask

  task automatic test_reset_async();
    line_t lines [8];
    for (int i = 0; i < 8; i++) begin
      lines[i] = env.make_line(8'h70 + i, 8'h50 + i, i % 4);
      void'(env.cluster_allocate(i % 4, lines[i], 0));
    end
    wait_idle(400, "set-up");

    // traffic in flight when the reset comes
    for (int i = 0; i < 8; i++) void'(env.write_line(KIND_LINE_UNIQUE, lines[i], '1, 0));
    while (env.aw_queue.size() > 0 || env.w_queue.size() > 0) tick();
    tick(3);

    // every valid high, rst_n falling between edges
    env.first_access_line = env.make_line(8'h7F, 8'h5F, 0);
    env.hold_valids = 1'b1;
    env.queue_first_access();
    env.expect_first_access = 1'b1;
    env.first_access_edge = -1;
    @(posedge clk);
    #(env.period_ns * 0.35);
    rst_n = 1'b0;
    env.bench_reset();
    env.queue_first_access();
    #(env.period_ns * 0.05);
    `EXPECT(!ports_ready(), "a ready output is still high just after rst_n fell")
    repeat (4) @(posedge clk);
    #(env.period_ns * 0.6);
    env.hold_valids = 1'b0;
    rst_n = 1'b1;
    wait_unit_ready();
    tick();
    check_first_access("reset between edges");
    wait_idle(500, "first access after reset");

    // traffic after the reset
    for (int i = 0; i < 8; i++) void'(env.write_line(KIND_UNIQUE, env.first_access_line + i % 4, env.random_mask64() | 64'h1, 0));
    wait_idle(500, "traffic after reset");
    read_all_registers();
    final_checks();
  endtask

  task automatic test_reset_traffic();
    line_t kept [8];
    int dirty;

    // lines that the clusters hold into the reset, half of them dirty
    env.build_random_pool();
    for (int i = 0; i < 8; i++) begin
      kept[i] = env.make_line(16'h9C0 + i, 8'h68 + i, i % 4);
      void'(env.cluster_allocate(i % 4, kept[i], 0));
    end
    wait_idle(400, "lines kept into the reset");
    for (int i = 0; i < 8; i += 2) `EXPECT(env.cluster_upgrade(i % 4, kept[i], env.random_line(), env.random_store_mask(), 0), "bench: upgrade refused")
    wait_idle(300, "dirty lines");
    env.random_settings();
    random_traffic(500);

    // reset with requests queued and in flight on every port; the clusters write back and drop their lines
    `EXPECT(!env.bench_idle(), "reset in mid-traffic found the unit idle")
    dirty = 0;
    for (int i = 0; i < 8; i++) begin
      if (env.cluster_lines.exists(env.cluster_key(i % 4, kept[i])) && env.cluster_lines[env.cluster_key(i % 4, kept[i])].dirty != 0) dirty++;
    end
    `EXPECT(dirty > 0, "bench: no dirty line held into the reset")
    reset_unit(3, 0.45, 0.7);
    env.first_access_line = env.make_line(8'h3F, 8'h6F, 2);
    env.queue_first_access();
    env.expect_first_access = 1'b1;
    env.first_access_edge = -1;
    wait_unit_ready();
    tick();
    check_first_access("reset in mid-traffic");

    // the filter is empty, so writes to the kept lines miss, and a cluster that kept a copy would hold stale bytes
    for (int i = 0; i < 8; i++) void'(env.write_line(i % 2 ? KIND_UNIQUE : KIND_LINE_UNIQUE, kept[i], env.random_mask64() | 64'h1, 0));
    wait_idle(500, "writes to the lines kept into the reset");
    for (int i = 0; i < 4; i++) void'(env.cluster_allocate((i + 1) % 4, kept[i], 0));
    wait_idle(400, "kept lines allocated again");
    for (int i = 0; i < 8; i++) void'(env.write_line(KIND_UNIQUE, kept[i], env.random_mask64() | 64'h1, 0));
    wait_idle(500, "writes after the allocations");
    random_traffic(500);
    wait_idle(3000, "traffic after reset");
    read_all_registers();
    final_checks();
  endtask

  //--------------------------------------------------------------------------
  // Configuration and parity
  //--------------------------------------------------------------------------

  task automatic write_and_read(bit [11:0] offset, bit [31:0] value, bit [3:0] strobe);
    env.config_write(offset, value, strobe, 0);
    wait_idle(200, "register write");
    env.config_read(offset);
    wait_idle(200, "register read");
  endtask

  task automatic test_config();
    line_t line;
    int index;
    bit [11:0] undefined [6] = '{12'h030, 12'h03C, 12'h044, 12'h048, 12'h100, 12'hFFC};

    read_all_registers();

    // every register written with ones, then with zeros
    foreach (env.register_offsets[i]) write_and_read(env.register_offsets[i], 32'hFFFF_FFFF, 4'hF);
    foreach (env.register_offsets[i]) write_and_read(env.register_offsets[i], 32'h0000_0000, 4'hF);
    foreach (undefined[i]) write_and_read(undefined[i], 32'hFFFF_FFFF, 4'hF);
    write_and_read(12'h004, 32'h0000_0001, 4'h2);
    write_and_read(12'h004, 32'h0000_0001, 4'h1);
    write_and_read(12'h040, 32'h0000_0003, 4'h1);
    write_and_read(12'h040, 32'h0000_0000, 4'hE);
    write_and_read(12'h040, 32'h0000_0000, 4'h1);

    // narrow accesses
    env.config_write_sized(12'h004, 3'd0, 32'h0000_0000, 4'h1);
    wait_idle(200, "byte write");
    env.read_request(CONFIG_BASE | 40'h004, 8'd0, 3'd0, 0);
    env.read_request(CONFIG_BASE | 40'h006, 8'd0, 3'd1, 0);
    env.read_request(CONFIG_BASE | 40'h01A, 8'd0, 3'd0, 0);
    wait_idle(200, "narrow reads");
    env.config_write_sized(12'h005, 3'd0, 32'h0000_0100, 4'h2);
    env.config_write_sized(12'h004, 3'd1, 32'h0000_0001, 4'h3);
    wait_idle(200, "narrow writes");
    read_all_registers();

    // malformed configuration accesses
    void'(env.queue_write(CONFIG_BASE | 40'h004, 8'd1, 3'd2, BURST_INCR, 4'b0000, 2'b00, '1, 0, 0));
    void'(env.queue_write(CONFIG_BASE | 40'h004, 8'd0, 3'd3, BURST_INCR, 4'b0000, 2'b00, '1, 0, 0));
    env.read_request(CONFIG_BASE | 40'h004, 8'd1, 3'd2, 0);
    env.read_request(CONFIG_BASE | 40'h000, 8'd0, 3'd3, 0);
    env.read_request(CONFIG_BASE | 40'h008, 8'd3, 3'd5, 0);
    env.read_request(CONFIG_BASE - 40'h40, 8'd2, 3'd2, 0);
    env.read_request(CONFIG_BASE + 40'h1000, 8'd0, 3'd2, 0);
    wait_idle(300, "malformed accesses");
    read_all_registers();

    // WRAP of one beat into CONTROL, with zero data on its lanes
    `EXPECT(env.reg_control == 32'h1, "bench: CONTROL not 1 ahead of the WRAP write")
    index = env.writes.size() + env.aw_queue.size();
    void'(env.queue_write(CONFIG_BASE | 40'h004, 8'd0, 3'd2, BURST_WRAP, 4'b0000, 2'b00, '1, 0, 0));
    env.w_queue[env.w_queue.size() - 1].data[63:32] = '0;
    wait_idle(200, "WRAP configuration write");
    env.config_read(12'h004);
    wait_idle(200, "CONTROL after the WRAP write");
    `EXPECT(env.writes.size() > index && env.writes[index].b_resp == RESP_SLVERR,
            $sformatf("configuration write WRAP awlen 0 to CONTROL answered %b, SLVERR expected", env.writes[index].b_resp))
    `EXPECT(env.reads[env.reads.size() - 1].data[63:32] == 32'h1,
            $sformatf("CONTROL reads %h after a WRAP awlen 0 write of 0, 1 expected", env.reads[env.reads.size() - 1].data[63:32]))

    // lookups disabled: a WriteUnique to a held line behaves as WriteNoSnoop
    line = env.make_line(8'h91, 8'h31, 3);
    allocate_and_wait(2, line);
    write_and_read(12'h004, 32'h0, 4'hF);
    void'(env.write_line(KIND_UNIQUE, line, '1, 0));
    void'(env.write_line(KIND_LINE_UNIQUE, line, env.random_mask64(), 0));
    wait_idle(300, "writes without lookup");
    write_and_read(12'h004, 32'h1, 4'hF);
    void'(env.write_line(KIND_UNIQUE, line, env.random_mask64(), 0));
    wait_idle(300, "writes with lookup");
    `EXPECT(env.count_hit == 1 && env.count_update == 1, $sformatf("lookup enable: %0d hits, %0d updates", env.count_hit, env.count_update))
    read_all_registers();
    final_checks();
  endtask

  task automatic test_parity();
    line_t line_a;
    line_t line_b;
    line_t line_c;
    int bank;
    int set;

    bank = 1;
    set = 8'h44;
    line_a = env.make_line(1, set, bank);
    line_b = env.make_line(2, set, bank);
    line_c = env.make_line(3, set, bank);
    read_all_registers();
    allocate_and_wait(0, line_a);

    // inject on the allocation of line B, which then reads as invalid
    write_and_read(12'h040, 32'h1, 4'hF);
    allocate_and_wait(1, line_b);
    env.config_read(12'h040);
    wait_idle(200, "injection bit");
    `EXPECT(env.reg_filter_control == 0 && env.filter_bad[bank][set][1], "bench: injection expected on way 1")

    // lookups of the set see the error; the valid way still gets its update
    void'(env.write_line(KIND_UNIQUE, line_a, '1, 0));
    wait_idle(300, "write beside a parity error");
    read_all_registers();
    void'(env.write_line(KIND_LINE_UNIQUE, line_b, '1, 0));
    void'(env.write_line(KIND_NOSNOOP, line_a, env.random_mask64(), 0));
    wait_idle(300, "write to the corrupted way");
    write_and_read(12'h004, 32'h0, 4'hF);
    void'(env.write_line(KIND_UNIQUE, line_a, env.random_mask64(), 0));
    wait_idle(300, "write without lookup");
    write_and_read(12'h004, 32'h1, 4'hF);
    read_all_registers();

    // clear the status; the next report finds the error, logs it and clears the way
    write_and_read(12'h008, 32'h1, 4'hF);
    read_all_registers();
    allocate_and_wait(2, line_c);
    read_all_registers();
    void'(env.write_line(KIND_UNIQUE, line_a, '1, 0));
    void'(env.write_line(KIND_UNIQUE, line_c, env.random_mask64() | 64'h1, 0));
    void'(env.cluster_evict(1, line_b, 0));
    wait_idle(300, "set after the clear");
    read_all_registers();

    // inject on an evict: the cleared way is stored with bad parity
    write_and_read(12'h008, 32'h1, 4'hF);
    write_and_read(12'h040, 32'h1, 4'hF);
    void'(env.cluster_evict(0, line_a, 0));
    wait_idle(300, "evict with injection");
    void'(env.write_line(KIND_LINE_UNIQUE, line_c, '1, 0));
    wait_idle(300, "write after injection on evict");
    read_all_registers();
    `EXPECT(env.count_parity >= 4 && env.reg_status[0], $sformatf("parity errors counted %0d", env.count_parity))
    write_and_read(12'h008, 32'h1, 4'hF);
    for (int b = 0; b < 4; b++) begin
      parity_in_full_set(b, 8'hA0 + 4 * b, 7);
      parity_in_full_set(b, 8'hA1 + 4 * b, 8);
      parity_in_full_set(b, 8'hA2 + 4 * b, (4 * b + 2) % 16);
    end
    final_checks();
  endtask

  // A full set with one corrupted way: every way is written once, read back from the array and not from a
  // recent filter write, and the ways on both sides of the two macros are among the corrupted ones.
  task automatic parity_in_full_set(int bank, int set, int way);
    line_t lines [16];
    line_t extra;
    int holder;

    for (int w = 0; w < 16; w++) begin
      lines[w] = env.make_line(16'h800 + 16 * (set % 4) + w, set, bank);
      void'(env.cluster_allocate(w % 4, lines[w], 0));
      if (w % 5 == 0) void'(env.cluster_allocate((w + 1) % 4, lines[w], 0));
    end
    wait_idle(600, "full set for parity");
    for (int w = 0; w < 16; w++) lines[w] = env.line_in_way(bank, set, w);

    // free the way, then put a new line there with bad parity
    for (int c = 0; c < 4; c++) if (env.cluster_holds(c, lines[way])) void'(env.cluster_evict(c, lines[way], 0));
    wait_idle(300, "way freed");
    write_and_read(12'h040, 32'h1, 4'hF);
    extra = env.make_line(16'h8F0 + set % 4, set, bank);
    holder = (way + 1) % 4;
    allocate_and_wait(holder, extra);
    `EXPECT(env.filter_bad[bank][set][way], $sformatf("bench: injection expected in bank %0d set %h way %0d", bank, set, way))

    // every line of the set once: hits on the good ways, a miss on the bad one, all answered SLVERR
    for (int w = 0; w < 16; w++) void'(env.write_line(w % 2 ? KIND_UNIQUE : KIND_LINE_UNIQUE, w == way ? extra : lines[w], env.random_mask64() | 64'h1, 0));
    wait_idle(400, "writes to the set");
    read_all_registers();
    write_and_read(12'h008, 32'h1, 4'hF);

    // another cluster allocates the line: the report clears the bad way and takes it
    allocate_and_wait((holder + 1) % 4, extra);
    `EXPECT(env.filter_find(extra) == way, $sformatf("bench: line not back in way %0d", way))
    void'(env.write_line(KIND_LINE_UNIQUE, extra, '1, 0));
    void'(env.write_line(KIND_UNIQUE, lines[(way + 9) % 16], env.random_mask64() | 64'h1, 0));
    wait_idle(300, "writes after the clear");
    read_all_registers();
    write_and_read(12'h008, 32'h1, 4'hF);
  endtask

  //--------------------------------------------------------------------------

  // Main
  //--------------------------------------------------------------------------

  initial begin
    env = new();
    void'($value$plusargs("period_ns=%f", env.period_ns));
    void'($value$plusargs("test=%s", env.test_name));
    void'($value$plusargs("seed=%d", env.seed));
    env.trace_on = $test$plusargs("trace");
    env.random_state ^= 64'(env.seed) * 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < env.test_name.len(); i++) env.random_state = (env.random_state << 5) ^ (env.random_state >> 3) ^ 64'(env.test_name[i]);
    if (env.random_state == 0) env.random_state = 64'h1;
    for (int c = 0; c < 4; c++) begin
      env.credit_delay[c] = 1;
      env.last_report_cycle[c] = -1;
    end
    env.filter_clear();
    fork
      forever #(env.period_ns / 2.0) clk = ~clk;
    join_none
    reset_unit(4, 0.0, 0.3);
    wait_unit_ready();
    tick();
    if (!(env.test_name inside {"workload", "latency", "race_upgrade", "race_victim", "same_line", "bursts", "reset_async",
                                "reset_traffic", "config", "parity", "random"})) begin
      `EXPECT(1'b0, $sformatf("unknown test %s", env.test_name))
      finish_run();
    end
    start = 1'b1;
  end

  // one process a test keeps each of them a routine of its own in the simulator
  initial begin wait (start); if (env.test_name == "workload") begin test_workload(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "latency") begin test_latency(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "race_upgrade") begin test_race_upgrade(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "race_victim") begin test_race_victim(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "same_line") begin test_same_line(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "bursts") begin test_bursts(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "reset_async") begin test_reset_async(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "reset_traffic") begin test_reset_traffic(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "config") begin test_config(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "parity") begin test_parity(); finish_run(); end end
  initial begin wait (start); if (env.test_name == "random") begin test_random(); finish_run(); end end

endmodule
