// Scoreboard, memory and cluster models and drivers of the iocu testbench

`define CHECK(condition, message) \
  begin \
    checks++; \
    if (!(condition)) fail(message); \
  end

package iocu_tb_pkg;

  // design defaults, never overridden
  localparam int          TRACKER_ENTRIES = 12;
  localparam int          IO_ID_WIDTH     = 8;
  localparam int          UPDATE_CREDITS  = 16;
  localparam logic [39:0] CONFIG_BASE     = 40'hF0_0000_0000;
  localparam int          MEM_ID_WIDTH    = $clog2(TRACKER_ENTRIES);
  localparam int          MEMORY_LATENCY  = 2 * TRACKER_ENTRIES - 8;

  // first edge with a handshake, counted from the first edge with rst_n high
  localparam int          READY_EDGE      = 259;
  localparam bit [31:0]   UNIT_ID         = 32'h10C0_0100;

  // cluster line states
  localparam int CL_VALID   = 1;
  localparam int CL_FILL    = 2;
  localparam int CL_UPGRADE = 3;
  localparam int CL_EVICT   = 4;

  typedef bit [33:0] line_t;

  // inbound write kinds, as decoded from AWSNOOP and AWDOMAIN
  localparam int KIND_NOSNOOP     = 0;
  localparam int KIND_UNIQUE      = 1;
  localparam int KIND_LINE_UNIQUE = 2;
  localparam int KIND_UNSUPPORTED = 3;

  localparam bit [1:0] BURST_FIXED = 2'b00;
  localparam bit [1:0] BURST_INCR  = 2'b01;
  localparam bit [1:0] BURST_WRAP  = 2'b10;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  localparam bit [1:0] OP_UPDATE     = 2'b00;
  localparam bit [1:0] OP_INVALIDATE = 2'b01;
  localparam bit [1:0] OP_REPORT_DONE = 2'b10;

  localparam bit [1:0] REPORT_ALLOCATE = 2'b00;
  localparam bit [1:0] REPORT_EVICT    = 2'b01;
  localparam bit [1:0] REPORT_UPGRADE  = 2'b10;
  localparam bit [1:0] REPORT_RESERVED = 2'b11;

  // items waiting in the bench drivers
  typedef struct {
    bit [7:0]  id;
    bit [39:0] addr;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit [3:0]  snoop;
    bit [1:0]  domain;
    int        not_before;
    int        first_beat;
  } address_item_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strobe;
    bit         last;
    int         not_before;
  } data_item_t;

  typedef struct {
    line_t     line;
    bit [1:0]  op;
    int        not_before;
  } report_item_t;

  // port values at a rising edge
  typedef struct {
    bit             rst_n;
    bit             io_awvalid;
    bit             io_awready;
    bit [7:0]       io_awid;
    bit [39:0]      io_awaddr;
    bit [7:0]       io_awlen;
    bit [2:0]       io_awsize;
    bit [1:0]       io_awburst;
    bit [3:0]       io_awsnoop;
    bit [1:0]       io_awdomain;
    bit             io_wvalid;
    bit             io_wready;
    bit [255:0]     io_wdata;
    bit [31:0]      io_wstrb;
    bit             io_wlast;
    bit             io_bvalid;
    bit             io_bready;
    bit [7:0]       io_bid;
    bit [1:0]       io_bresp;
    bit             io_arvalid;
    bit             io_arready;
    bit [7:0]       io_arid;
    bit [39:0]      io_araddr;
    bit [7:0]       io_arlen;
    bit [2:0]       io_arsize;
    bit             io_rvalid;
    bit             io_rready;
    bit [7:0]       io_rid;
    bit [255:0]     io_rdata;
    bit [1:0]       io_rresp;
    bit             io_rlast;
    bit             mem_awvalid;
    bit             mem_awready;
    bit [MEM_ID_WIDTH-1:0] mem_awid;
    bit [33:0]      mem_awaddr;
    bit             mem_wvalid;
    bit             mem_wready;
    bit [255:0]     mem_wdata;
    bit [31:0]      mem_wstrb;
    bit             mem_wlast;
    bit             mem_bvalid;
    bit             mem_bready;
    bit [3:0]       upd_valid;
    bit [3:0][1:0]  upd_op;
    bit [3:0][34:0] upd_addr;
    bit [3:0][255:0] upd_data;
    bit [3:0][31:0] upd_mask;
    bit [3:0]       upd_last;
    bit [3:0]       upd_credit;
    bit [3:0]       upd_inv_done;
    bit [3:0]       rpt_valid;
    bit [3:0]       rpt_ready;
    bit [3:0][1:0]  rpt_op;
    bit [3:0][33:0] rpt_addr;
  } sample_t;

  // bench outputs for the next cycle
  typedef struct {
    bit             awvalid;
    address_item_t  aw;
    bit             wvalid;
    data_item_t     w;
    bit             arvalid;
    address_item_t  ar;
    bit             bready;
    bit             rready;
    bit [3:0]       rpt_valid;
    bit [3:0][1:0]  rpt_op;
    bit [3:0][33:0] rpt_line;
    bit             mem_awready;
    bit             mem_wready;
    bit             mem_bvalid;
    int             mem_bid;
    bit [1:0]       mem_bresp;
    bit [3:0]       credit;
    bit [3:0]       inv_done;
  } drive_t;

  // worse of two responses: DECERR over SLVERR over OKAY
  function automatic bit [1:0] worse_response(bit [1:0] a, bit [1:0] b);
    if (a == RESP_DECERR || b == RESP_DECERR) return RESP_DECERR;
    if (a == RESP_SLVERR || b == RESP_SLVERR) return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic int write_kind(bit [3:0] snoop, bit [1:0] domain);
    if (domain == 2'b00 || domain == 2'b11) return (snoop == 4'b0000) ? KIND_NOSNOOP : KIND_UNSUPPORTED;
    if (snoop == 4'b0000) return KIND_UNIQUE;
    if (snoop == 4'b0001) return KIND_LINE_UNIQUE;
    return KIND_UNSUPPORTED;
  endfunction

  // Address of beat n of a burst, following the AXI rules for FIXED, INCR and WRAP.
  function automatic bit [39:0] beat_address(bit [39:0] addr, bit [2:0] size, bit [7:0] len, bit [1:0] burst, int n);
    bit [39:0] bytes;
    bit [39:0] aligned;
    bit [39:0] total;
    bit [39:0] boundary;
    bit [39:0] next;
    bytes = 40'd1 << size;
    aligned = addr & ~(bytes - 1);
    if (burst == BURST_FIXED || n == 0) return addr;
    if (burst == BURST_INCR) return aligned + 40'(n) * bytes;
    total = bytes * (40'(len) + 1);
    boundary = addr - (addr % total);
    next = aligned + 40'(n) * bytes;
    if (next >= boundary + total) next = next - total;
    return next;
  endfunction

  // byte lanes of a 32-byte beat that carry data at the given beat address
  function automatic bit [31:0] beat_lanes(bit [39:0] beat_addr, bit [2:0] size);
    int bytes;
    int lower;
    int upper;
    bit [31:0] lanes;
    bytes = 1 << size;
    lower = int'(beat_addr[4:0]);
    upper = int'((beat_addr & ~40'(bytes - 1)) % 32) + bytes - 1;
    lanes = '0;
    for (int lane = lower; lane <= upper && lane < 32; lane++) lanes[lane] = 1'b1;
    return lanes;
  endfunction

  // byte mask of a 512-bit line
  function automatic bit [511:0] byte_mask_bits(bit [63:0] mask);
    bit [511:0] bits;
    for (int i = 0; i < 64; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic bit [255:0] strobe_bits(bit [31:0] strobe);
    bit [255:0] bits;
    for (int i = 0; i < 32; i++) bits[8*i +: 8] = {8{strobe[i]}};
    return bits;
  endfunction

  class iocu_tb_env;

    sample_t s;

    //--------------------------------------------------------------------------
    // Run control, checks and random numbers
    //--------------------------------------------------------------------------

    real   period_ns = 1.0;
    string test_name = "workload";
    int    seed = 1;
    bit    trace_on = 1'b0;
    int    cycle = 0;
    int    watchdog_cycles = 20000;
    int    checks = 0;
    int    failures = 0;
    bit    finished = 1'b0;
    bit [63:0] random_state = 64'h0123_4567_89AB_CDEF;

    function automatic void fail(string message);
      failures++;
      if (failures <= 30) $display("MISMATCH cycle %0d: %s", cycle, message);
    endfunction

    function automatic int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random32() % unsigned'(high - low + 1));
    endfunction

    function automatic bit random_percent(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    function automatic bit [255:0] random_beat();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
      return value;
    endfunction

    function automatic bit [511:0] random_line();
      return {random_beat(), random_beat()};
    endfunction

    function automatic bit [63:0] random_mask64();
      return {random32(), random32()};
    endfunction

    //--------------------------------------------------------------------------
    // Memory contents
    //--------------------------------------------------------------------------

    bit [511:0] memory_data [line_t];
    bit [1:0]   memory_error [line_t];
    bit [511:0] gold_data [line_t];

    // Lines never written hold a pattern made from their address, the same one the reference model uses.
    function automatic bit [511:0] initial_line(line_t line);
      bit [63:0] state;
      bit [511:0] value;
      state = {30'd0, line} ^ 64'h9E37_79B9_7F4A_7C15;
      for (int i = 0; i < 8; i++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        value[64*i +: 64] = state;
      end
      return value;
    endfunction

    function automatic bit [511:0] memory_read(line_t line);
      if (memory_data.exists(line)) return memory_data[line];
      return initial_line(line);
    endfunction

    function automatic bit [511:0] merge_bytes(bit [511:0] old_data, bit [511:0] new_data, bit [63:0] mask);
      bit [511:0] bits;
      bits = byte_mask_bits(mask);
      return (old_data & ~bits) | (new_data & bits);
    endfunction

    function automatic void memory_write(line_t line, bit [511:0] data, bit [63:0] mask);
      memory_data[line] = merge_bytes(memory_read(line), data, mask);
    endfunction

    function automatic bit [511:0] gold_read(line_t line);
      if (gold_data.exists(line)) return gold_data[line];
      return initial_line(line);
    endfunction

    //--------------------------------------------------------------------------
    // Scoreboard state
    //--------------------------------------------------------------------------

    // one record for every write piece and every report, indexed by tracker order
    typedef struct {
      bit         is_report;
      int         cycle;
      line_t      line;
      int         write_index;
      int         first_beat;
      int         last_beat;
      bit         lookup;
      bit [511:0] data;
      bit [63:0]  mask;
      bit         data_done;
      bit [3:0]   targets;
      bit         parity_error;
      int         cluster;
      bit [1:0]   op;
      bit [511:0] store_data;
      bit [63:0]  store_mask;
      bit         mem_aw_done;
      bit         mem_w_done;
      int         mem_issue_cycle;
      bit         mem_done;
      int         mem_id;
      bit [3:0]   sent;
      bit [3:0]   applied;
      bit         updates_out;
      bit [3:0][31:0] beats_before;
      int         first_update_cycle;
      bit         report_done;
      bit         behind_report;
    } order_t;

    typedef struct {
      bit [7:0]  id;
      bit [39:0] addr;
      bit [7:0]  len;
      bit [2:0]  size;
      bit [1:0]  burst;
      int        kind;
      bit        is_config;
      bit        malformed;
      int        cycle;
      int        beats_in;
      int        first_seq;
      int        pieces;
      bit [31:0] config_data;
      bit [3:0]  config_strobe;
      int        last_w_cycle;
      bit        wlast_error;
      bit        answered;
      int        b_cycle;
      bit [1:0]  b_resp;
    } write_t;

    typedef struct {
      bit [7:0]  id;
      bit [39:0] addr;
      bit [7:0]  len;
      bit [2:0]  size;
      int        cycle;
      bit [255:0] data;
    } read_t;

    typedef struct {
      line_t     line;
      int        seq;
      bit [3:0]  pending;
      int        release_cycle;
    } hold_t;

    typedef struct {
      bit        invalidate;
      int        seq;
      int        hold;
    } expect_t;

    typedef struct {
      bit [255:0] data;
      bit [31:0]  strobe;
      bit         last;
    } beat_t;

    order_t   orders [$];
    write_t   writes [$];
    read_t    reads [$];
    hold_t    holds [$];
    beat_t    w_beats [$];
    int       line_history [line_t][$];
    int       w_fill = 0;
    int       b_index = 0;
    int       b_resp_seen [4];
    int       r_index = 0;
    int       r_beat = 0;
    int       gold_next = 0;

    // update ports
    expect_t  port_queue [4][$];
    expect_t  inv_expect [4][$];
    int       rd_pending [4][$];
    int       inv_waiting [4][$];
    int       port_beat_index [4];
    int       port_message_seq [4] = '{-1, -1, -1, -1};
    int       messages_ended [$];
    int       beats_received [4];
    int       credits_returned [4];

    // filter model
    bit [23:0] filter_tag [4][256][16];
    bit [3:0]  filter_presence [4][256][16];
    bit        filter_valid [4][256][16];
    bit        filter_bad [4][256][16];
    int        victim_pointer [4];

    // registers and counters
    bit [31:0]   reg_control = 32'h1;
    bit [31:0]   reg_status = '0;
    bit [31:0]   reg_info = '0;
    bit [31:0]   reg_filter_control = '0;
    int unsigned count_write = 0;
    int unsigned count_hit = 0;
    int unsigned count_miss = 0;
    int unsigned count_update = 0;
    int unsigned count_invalidate = 0;
    int unsigned count_back_invalidate = 0;
    int unsigned count_report = 0;
    int unsigned count_parity = 0;

    // memory port
    typedef struct {
      int    id;
      line_t line;
      int    cycle;
      int    seq;
    } memory_address_t;

    typedef struct {
      bit [255:0] data;
      bit [31:0]  strobe;
      int         cycle;
    } memory_beat_t;

    typedef struct {
      int       id;
      bit [1:0] resp;
      int       due;
      int       seq;
    } memory_response_t;

    int               mem_expect [$];
    int               mem_aw_index = 0;
    int               mem_w_index = 0;
    int               mem_w_beat = 0;
    memory_address_t  mem_aw_pending [$];
    memory_beat_t     mem_w_pending [$];
    memory_response_t mem_b_queue [$];
    int               line_last_mem_seq [line_t];
    int               id_last_due [int];
    int               memory_latency_low = MEMORY_LATENCY;
    int               memory_latency_high = MEMORY_LATENCY;
    int               memory_ready_percent = 100;
    bit               memory_b_held = 1'b0;
    int               aw_stall_chance = 0;
    int               aw_stall_until = -1;
    int               w_ahead_count = 0;

    // cluster models
    typedef struct {
      int         state;
      bit [511:0] data;
      bit [63:0]  dirty;
      bit [511:0] pending_data;
      bit [63:0]  pending_mask;
      bit [511:0] store_data;
      bit [63:0]  store_mask;
      bit         dropped;
      int         fill_cycle;
      int         report_seq;
      int         since_seq;
    } cluster_line_t;

    // a beat in the cluster's update input queue, with what it means to the cluster once applied
    typedef struct {
      bit [1:0]   op;
      line_t      line;
      bit         half;
      bit [255:0] data;
      bit [31:0]  mask;
      int         seq;
      bit         message_end;
      int         cycle;
    } input_beat_t;

    typedef struct {
      line_t      line;
      bit         write_back;
      bit [511:0] data;
      int         write_back_cycle;
      int         done_cycle;
      bit         written;
      int         seq;
    } inv_work_t;

    cluster_line_t cluster_lines [bit [35:0]];
    bit [35:0]     fills [$];
    int            fill_delay_low = 1;
    int            fill_delay_high = 1;
    int            inv_done_delay = 0;
    int            inv_done_wait [4];
    bit            stale [bit [35:0]];
    // Reports that leave the cluster's copy as it is wait here for their report done: reserved ones, an allocate
    // of a line that the cluster holds and an evict of a line that it does not hold.
    int            reserved_pending [bit [35:0]];
    inv_work_t     inv_work [4][$];
    input_beat_t   input_queue [4][$];
    int            credit_hold_until [4];
    int            credit_percent = 100;
    int            credit_delay [4];
    int            last_write_back_cycle [line_t];
    int            write_back_delay_low = 2;
    int            write_back_delay_high = 2;

    // drivers
    address_item_t aw_queue [$];
    data_item_t    w_queue [$];
    address_item_t ar_queue [$];
    report_item_t  report_queue [4][$];
    int            bready_percent = 100;
    int            rready_percent = 100;
    bit            hold_valids = 1'b0;
    bit            aw_with_data = 1'b0;
    int            w_queued = 0;
    int            w_taken = 0;
    int            next_awid = 0;

    // reset tracking
    bit  in_reset = 1'b1;
    int  reset_fall_edge = 0;
    int  release_edge = -1;
    bit  unit_ready = 1'b0;
    bit  expect_first_access = 1'b0;
    int  first_access_edge = -1;

    bit [11:0] register_offsets [13] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
                                           12'h024, 12'h028, 12'h02C, 12'h040};

    // handshake bookkeeping for the tests
    int  last_aw_cycle [int];
    int  last_report_cycle [4];

    //--------------------------------------------------------------------------
    // Registers
    //--------------------------------------------------------------------------

    function automatic bit [31:0] register_value(bit [11:0] offset);
      case (offset & 12'hFFC)
        12'h000: return UNIT_ID;
        12'h004: return reg_control;
        12'h008: return reg_status;
        12'h00C: return reg_info;
        12'h010: return count_write;
        12'h014: return count_hit;
        12'h018: return count_miss;
        12'h01C: return count_update;
        12'h020: return count_invalidate;
        12'h024: return count_back_invalidate;
        12'h028: return count_report;
        12'h02C: return count_parity;
        12'h040: return reg_filter_control;
        default: return 32'h0;
      endcase
    endfunction

    function automatic void register_write(bit [11:0] offset, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] bits;
      for (int i = 0; i < 4; i++) bits[8*i +: 8] = {8{strobe[i]}};
      case (offset & 12'hFFC)
        12'h004: reg_control = ((reg_control & ~bits) | (data & bits)) & 32'h1;
        12'h008: begin
          if (strobe[0] && data[0] && reg_status[0]) begin
            reg_status[0] = 1'b0;
            reg_info = '0;
          end
        end
        12'h040: reg_filter_control = ((reg_filter_control & ~bits) | (data & bits)) & 32'h1;
        default: ;
      endcase
    endfunction

    function automatic void log_parity(int bank, int set, int way);
      if (!reg_status[0]) reg_info = 32'h8000_0000 | (32'(way) << 10) | (32'(bank) << 8) | 32'(set);
      reg_status[0] = 1'b1;
      count_parity++;
    endfunction

    //--------------------------------------------------------------------------
    // Filter model
    //--------------------------------------------------------------------------

    function automatic void filter_clear();
      for (int b = 0; b < 4; b++) begin
        victim_pointer[b] = 0;
        for (int s = 0; s < 256; s++) begin
          for (int w = 0; w < 16; w++) begin
            filter_tag[b][s][w] = '0;
            filter_presence[b][s][w] = '0;
            filter_valid[b][s][w] = 1'b0;
            filter_bad[b][s][w] = 1'b0;
          end
        end
      end
    endfunction

    function automatic int filter_find(line_t line);
      for (int w = 0; w < 16; w++) begin
        if (filter_valid[line[1:0]][line[9:2]][w] && filter_tag[line[1:0]][line[9:2]][w] == line[33:10]) return w;
      end
      return -1;
    endfunction

    function automatic line_t line_in_way(int bank, int set, int way);
      return {filter_tag[bank][set][way], 8'(set), 2'(bank)};
    endfunction

    function automatic int first_holder(line_t line);
      int way;
      way = filter_find(line);
      if (way < 0) return -1;
      for (int c = 0; c < 4; c++) begin
        if (filter_presence[line[1:0]][line[9:2]][way][c]) return c;
      end
      return -1;
    endfunction

    function automatic int lowest_bad_way(line_t line);
      for (int w = 0; w < 16; w++) begin
        if (filter_bad[line[1:0]][line[9:2]][w]) return w;
      end
      return -1;
    endfunction

    function automatic expect_t make_expect(bit invalidate, int seq, int hold);
      expect_t e;
      e.invalidate = invalidate;
      e.seq = seq;
      e.hold = hold;
      return e;
    endfunction

    // Holders that a write does not update keep an old copy: those of a write without lookup, and those of a way
    // that reads as invalid after a parity error.
    function automatic void mark_stale_holders(line_t line, bit lookup);
      for (int w = 0; w < 16; w++) begin
        if (filter_tag[line[1:0]][line[9:2]][w] == line[33:10] && (filter_bad[line[1:0]][line[9:2]][w] || (!lookup && filter_valid[line[1:0]][line[9:2]][w]))) begin
          for (int c = 0; c < 4; c++) begin
            if (filter_presence[line[1:0]][line[9:2]][w][c]) stale[cluster_key(c, line)] = 1'b1;
          end
        end
      end
    endfunction

    // filter lookup of a WriteUnique or WriteLineUnique piece
    function automatic void filter_lookup(int seq);
      line_t line;
      int way;
      int bad;
      line = orders[seq].line;
      bad = lowest_bad_way(line);
      if (bad >= 0) begin
        orders[seq].parity_error = 1'b1;
        log_parity(int'(line[1:0]), int'(line[9:2]), bad);
      end
      way = filter_find(line);
      if (way >= 0) begin
        orders[seq].targets = filter_presence[line[1:0]][line[9:2]][way];
        count_hit++;
      end else begin
        count_miss++;
      end
      for (int c = 0; c < 4; c++) begin
        if (orders[seq].targets[c]) port_queue[c].push_back(make_expect(1'b0, seq, -1));
      end
    endfunction

    function automatic void filter_report(int seq);
      line_t line;
      int bank;
      int set;
      int way;
      int written;
      int bad;
      int c;
      bit [1:0] op;
      line = orders[seq].line;
      c = orders[seq].cluster;
      op = orders[seq].op;
      bank = int'(line[1:0]);
      set = int'(line[9:2]);
      written = -1;

      // parity errors found by the report are logged and written back as 0
      bad = lowest_bad_way(line);
      if (bad >= 0) begin
        log_parity(bank, set, bad);
        for (int w = 0; w < 16; w++) begin
          if (filter_bad[bank][set][w]) begin
            filter_bad[bank][set][w] = 1'b0;
            filter_valid[bank][set][w] = 1'b0;
            filter_tag[bank][set][w] = '0;
            filter_presence[bank][set][w] = '0;
          end
        end
      end

      way = filter_find(line);
      if (op == REPORT_ALLOCATE || op == REPORT_UPGRADE) begin
        if (way >= 0) begin
          filter_presence[bank][set][way][c] = 1'b1;
          written = way;
        end else begin
          for (int w = 15; w >= 0; w--) begin
            if (!filter_valid[bank][set][w]) written = w;
          end
          if (written < 0) begin
            hold_t hold;
            written = victim_pointer[bank];
            victim_pointer[bank] = (victim_pointer[bank] + 1) % 16;
            hold.line = {filter_tag[bank][set][written], line[9:0]};
            hold.seq = seq;
            hold.pending = filter_presence[bank][set][written];
            hold.release_cycle = -1;
            holds.push_back(hold);
            line_history[hold.line].push_back(seq);
            count_back_invalidate++;
            for (int k = 0; k < 4; k++) begin
              if (hold.pending[k]) inv_expect[k].push_back(make_expect(1'b1, seq, holds.size() - 1));
            end
          end
          filter_tag[bank][set][written] = line[33:10];
          filter_presence[bank][set][written] = 4'b1 << c;
          filter_valid[bank][set][written] = 1'b1;
        end
      end else if (op == REPORT_EVICT) begin
        if (way >= 0 && filter_presence[bank][set][way][c]) begin
          hold_t hold;
          hold.line = line;
          hold.seq = seq;
          hold.pending = 4'b1 << c;
          hold.release_cycle = -1;
          holds.push_back(hold);
          inv_expect[c].push_back(make_expect(1'b1, seq, holds.size() - 1));
        end
        if (way >= 0) begin
          filter_presence[bank][set][way][c] = 1'b0;
          if (filter_presence[bank][set][way] == 4'b0) begin
            filter_valid[bank][set][way] = 1'b0;
            filter_tag[bank][set][way] = '0;
          end
          written = way;
        end
      end

      // error injection marks the written way, which then reads as invalid
      if (reg_filter_control[0]) begin
        reg_filter_control[0] = 1'b0;
        if (written >= 0) begin
          filter_bad[bank][set][written] = 1'b1;
          filter_valid[bank][set][written] = 1'b0;
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Ordering of inbound writes and reports
    //--------------------------------------------------------------------------

    function automatic order_t empty_order();
      order_t o;
      o.is_report = 1'b0;
      o.cycle = cycle;
      o.line = '0;
      o.write_index = -1;
      o.first_beat = 0;
      o.last_beat = 0;
      o.lookup = 1'b0;
      o.data = '0;
      o.mask = '0;
      o.data_done = 1'b0;
      o.targets = '0;
      o.parity_error = 1'b0;
      o.cluster = -1;
      o.op = '0;
      o.store_data = '0;
      o.store_mask = '0;
      o.mem_aw_done = 1'b0;
      o.mem_w_done = 1'b0;
      o.mem_issue_cycle = -1;
      o.mem_done = 1'b0;
      o.mem_id = -1;
      o.sent = '0;
      o.applied = '0;
      o.updates_out = 1'b0;
      o.beats_before = '0;
      o.first_update_cycle = -1;
      o.report_done = 1'b0;
      o.behind_report = 1'b0;
      return o;
    endfunction

    // burst rules that hold inside and outside the configuration window
    function automatic bit burst_malformed(bit [39:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst);
      if (size > 3'd5 || burst == 2'b11) return 1'b1;
      if (burst == BURST_FIXED && len != 0) return 1'b1;
      if (burst == BURST_WRAP) begin
        if (!(len == 1 || len == 3 || len == 7 || len == 15)) return 1'b1;
        if ((addr & ((40'd1 << size) - 1)) != 0) return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic bit write_malformed(bit [39:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst, int kind);
      bit [39:0] first_line;
      if (kind == KIND_UNSUPPORTED) return 1'b1;
      if (burst_malformed(addr, len, size, burst)) return 1'b1;
      if (kind == KIND_LINE_UNIQUE) begin
        if (len != 1 || size != 3'd5 || addr[5:0] != 0 || burst == BURST_FIXED) return 1'b1;
      end
      if (kind == KIND_UNIQUE) begin
        first_line = addr >> 6;
        for (int n = 0; n <= int'(len); n++) begin
          bit [39:0] beat;
          bit [31:0] lanes;
          beat = beat_address(addr, size, len, burst, n);
          lanes = beat_lanes(beat, size);
          for (int lane = 0; lane < 32; lane++) begin
            if (lanes[lane] && ((((beat & ~40'd31) + 40'(lane)) >> 6) != first_line)) return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function automatic void accept_write(bit [7:0] id, bit [39:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst,
                                         bit [3:0] snoop, bit [1:0] domain);
      write_t w;
      line_t previous;
      w.id = id;
      w.addr = addr;
      w.len = len;
      w.size = size;
      w.burst = burst;
      w.cycle = cycle;
      w.beats_in = 0;
      w.first_seq = orders.size();
      w.pieces = 0;
      w.config_data = '0;
      w.config_strobe = '0;
      w.last_w_cycle = -1;
      w.wlast_error = 1'b0;
      w.answered = 1'b0;
      w.b_cycle = -1;
      w.b_resp = RESP_OKAY;
      w.is_config = (addr[39:12] == CONFIG_BASE[39:12]);
      w.kind = write_kind(snoop, domain);
      if (w.is_config) w.malformed = (len != 0 || size > 3'd2 || burst_malformed(addr, len, size, burst));
      else w.malformed = write_malformed(addr, len, size, burst, w.kind);
      last_aw_cycle[int'(id)] = cycle;

      // pieces, one for each run of beats in one line
      if (!w.is_config && !w.malformed) begin
        for (int n = 0; n <= int'(len); n++) begin
          line_t line;
          line = line_t'(beat_address(addr, size, len, burst, n) >> 6);
          if (n == 0 || line != previous) begin
            order_t o;
            o = empty_order();
            o.line = line;
            o.write_index = writes.size();
            o.first_beat = n;
            o.last_beat = n;
            o.lookup = (w.kind != KIND_NOSNOOP) && reg_control[0];
            o.behind_report = report_open_before(line, orders.size());
            orders.push_back(o);
            line_history[line].push_back(orders.size() - 1);
            mem_expect.push_back(orders.size() - 1);
            w.pieces++;
            mark_stale_holders(line, o.lookup);
            if (o.lookup) filter_lookup(orders.size() - 1);
          end else begin
            orders[orders.size() - 1].last_beat = n;
          end
          previous = line;
        end
      end
      writes.push_back(w);
      apply_w_beats();
    endfunction

    function automatic void apply_w_beats();
      while (w_beats.size() > 0 && w_fill < writes.size()) begin
        beat_t beat;
        int n;
        beat = w_beats.pop_front();
        n = writes[w_fill].beats_in;
        if (beat.last != (n == int'(writes[w_fill].len))) writes[w_fill].wlast_error = 1'b1;
        if (writes[w_fill].is_config) begin
          if (n == 0) begin
            int lane;
            lane = int'(writes[w_fill].addr[4:2]);
            writes[w_fill].config_data = beat.data[32*lane +: 32];
            writes[w_fill].config_strobe = beat.strobe[4*lane +: 4];
          end
        end else if (!writes[w_fill].malformed) begin
          bit [39:0] address;
          bit [31:0] lanes;
          int seq;
          address = beat_address(writes[w_fill].addr, writes[w_fill].size, writes[w_fill].len, writes[w_fill].burst, n);
          lanes = beat_lanes(address, writes[w_fill].size) & beat.strobe;
          seq = writes[w_fill].first_seq;
          while (orders[seq].last_beat < n) seq++;
          for (int lane = 0; lane < 32; lane++) begin
            if (lanes[lane]) begin
              int offset;
              offset = (address[5] ? 32 : 0) + lane;
              orders[seq].data[8*offset +: 8] = beat.data[8*lane +: 8];
              orders[seq].mask[offset] = 1'b1;
            end
          end
          if (n == orders[seq].last_beat) orders[seq].data_done = 1'b1;
        end
        writes[w_fill].beats_in++;
        writes[w_fill].last_w_cycle = cycle;
        if (writes[w_fill].beats_in == int'(writes[w_fill].len) + 1) w_fill++;
      end
      advance_gold();
    endfunction

    function automatic void order_report(int c, bit [1:0] op, line_t line);
      order_t o;
      bit [35:0] key;
      int seq;
      seq = orders.size();
      key = {2'(c), line};
      o = empty_order();
      o.is_report = 1'b1;
      o.line = line;
      o.cluster = c;
      o.op = op;
      if (op == REPORT_RESERVED || (reserved_pending.exists(key) && reserved_pending[key] < 0)) begin
        `CHECK(reserved_pending.exists(key) && reserved_pending[key] < 0, $sformatf("bench: reserved report of cluster %0d not pending", c))
        reserved_pending[key] = seq;
      end else begin
        `CHECK(cluster_lines.exists(key) && cluster_lines[key].report_seq < 0, $sformatf("bench: report of cluster %0d line %h not pending", c, line))
        if (cluster_lines.exists(key)) begin
          cluster_lines[key].report_seq = seq;
          if (op == REPORT_ALLOCATE) cluster_lines[key].since_seq = seq;
          // the store counts only if the cluster still holds the line here, else the invalidate reaches it first
          if (op == REPORT_UPGRADE && filter_find(line) >= 0 && filter_presence[line[1:0]][line[9:2]][filter_find(line)][c]) begin
            o.store_data = cluster_lines[key].store_data;
            o.store_mask = cluster_lines[key].store_mask;
          end
        end
      end
      orders.push_back(o);
      line_history[line].push_back(seq);
      count_report++;
      last_report_cycle[c] = cycle;
      filter_report(seq);
      rd_pending[c].push_back(seq);
      advance_gold();
    endfunction

    // gold memory, applied in tracker order as data becomes known
    function automatic void advance_gold();
      while (gold_next < orders.size()) begin
        if (orders[gold_next].is_report) begin
          if (orders[gold_next].store_mask != 0)
            gold_data[orders[gold_next].line] = merge_bytes(gold_read(orders[gold_next].line), orders[gold_next].store_data, orders[gold_next].store_mask);
        end else begin
          if (!orders[gold_next].data_done) break;
          gold_data[orders[gold_next].line] = merge_bytes(gold_read(orders[gold_next].line), orders[gold_next].data, orders[gold_next].mask);
        end
        gold_next++;
      end
    endfunction

    function automatic bit [1:0] expected_response(int index);
      bit [1:0] resp;
      if (writes[index].malformed || writes[index].wlast_error) return RESP_SLVERR;
      if (writes[index].is_config) return RESP_OKAY;
      resp = RESP_OKAY;
      for (int p = 0; p < writes[index].pieces; p++) begin
        int seq;
        seq = writes[index].first_seq + p;
        if (memory_error.exists(orders[seq].line)) resp = worse_response(resp, memory_error[orders[seq].line]);
        if (orders[seq].parity_error) resp = worse_response(resp, RESP_SLVERR);
      end
      return resp;
    endfunction

    // every hold on the line ordered before seq has had all its inv_done pulses before this edge
    function automatic bit holds_clear(line_t line, int seq);
      for (int h = 0; h < holds.size(); h++) begin
        if (holds[h].line == line && holds[h].seq < seq) begin
          if (holds[h].pending != 0 || holds[h].release_cycle >= cycle) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function automatic bit piece_complete(int seq);
      return orders[seq].mem_done && ((orders[seq].sent & orders[seq].targets) == orders[seq].targets);
    endfunction

    // When a write is answered, every beat sent on any port up to the piece's last update beat has had its credit
    // back, every cluster that holds its line in the reference state has applied its bytes, and no cluster keeps a copy
    // that was already there at the lookup but did not get the update.
    function automatic void check_copies(int index, int seq);
      line_t line;
      line = orders[seq].line;
      for (int c = 0; c < 4; c++) begin
        bit [35:0] key;
        key = cluster_key(c, line);
        if (orders[seq].updates_out) begin
          `CHECK(credits_returned[c] + int'(s.upd_credit[c]) >= int'(orders[seq].beats_before[c]),
                 $sformatf("io B of id %h with %0d beats on port %0d sent up to the last update of line %h (order %0d) not credited",
                           writes[index].id, int'(orders[seq].beats_before[c]) - credits_returned[c] - int'(s.upd_credit[c]), c, line, seq))
        end
        if (orders[seq].targets[c]) begin
          `CHECK(orders[seq].applied[c] || orders[seq].mask == 0,
                 $sformatf("io B of id %h before cluster %0d applied the update of line %h (order %0d): %0d beats queued there",
                           writes[index].id, c, line, seq, input_queue[c].size()))
        end else if (cluster_lines.exists(key) && !cluster_lines[key].dropped && !stale.exists(key)) begin
          `CHECK(!(cluster_lines[key].state inside {CL_VALID, CL_UPGRADE} && cluster_lines[key].since_seq < seq),
                 $sformatf("io B of id %h while cluster %0d holds line %h (allocated at order %0d) without the write (order %0d)",
                           writes[index].id, c, line, cluster_lines[key].since_seq, seq))
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Inbound responses
    //--------------------------------------------------------------------------

    bit        previous_bvalid = 1'b0;
    bit        previous_bready = 1'b0;
    bit [7:0]  previous_bid;
    bit [1:0]  previous_bresp;
    bit        previous_rvalid = 1'b0;
    int        last_r_cycle = -10;
    bit        previous_rready = 1'b0;
    bit [7:0]  previous_rid;
    bit [255:0] previous_rdata;
    bit [1:0]  previous_rresp;
    bit        previous_rlast;

    function automatic void monitor_b();
      if (previous_bvalid && !previous_bready) begin
        `CHECK(s.io_bvalid && s.io_bid == previous_bid && s.io_bresp == previous_bresp, "io B changed before its handshake")
      end
      if (s.io_bvalid) begin
        if (b_index >= writes.size()) begin
          `CHECK(1'b0, $sformatf("io B (id %h) with no write waiting for it", s.io_bid))
        end else if (!writes[b_index].answered) begin
          writes[b_index].answered = 1'b1;
          writes[b_index].b_cycle = cycle;
          `CHECK(writes[b_index].beats_in == int'(writes[b_index].len) + 1, $sformatf("io B of id %h before all its W beats", writes[b_index].id))
          for (int c = 0; c < 4; c++) skip_empty_messages(c);
          for (int p = 0; p < writes[b_index].pieces; p++) begin
            int seq;
            seq = writes[b_index].first_seq + p;
            `CHECK(piece_complete(seq), $sformatf("io B of id %h before piece %0d (line %h) completed: memory B %0d, sent %b of %b",
                   writes[b_index].id, p, orders[seq].line, orders[seq].mem_done, orders[seq].sent, orders[seq].targets))
            if (orders[seq].lookup) check_copies(b_index, seq);
          end
          if (writes[b_index].is_config && !writes[b_index].malformed)
            register_write(writes[b_index].addr[11:0], writes[b_index].config_data, writes[b_index].config_strobe);
        end
        if (s.io_bready && b_index < writes.size()) begin
          if (trace_on) $display("TRACE %0d B %h %h", cycle, s.io_bid, s.io_bresp);
          `CHECK(s.io_bid == writes[b_index].id, $sformatf("io B id %h, expected %h", s.io_bid, writes[b_index].id))
          `CHECK(s.io_bresp == expected_response(b_index), $sformatf("io B id %h resp %b, expected %b", s.io_bid, s.io_bresp, expected_response(b_index)))
          writes[b_index].b_resp = s.io_bresp;
          b_resp_seen[s.io_bresp]++;
          b_index++;
        end
      end
      previous_bvalid = s.io_bvalid;
      previous_bready = s.io_bready;
      previous_bid = s.io_bid;
      previous_bresp = s.io_bresp;
    endfunction

    function automatic void monitor_r();
      if (previous_rvalid && !previous_rready) begin
        `CHECK(s.io_rvalid && s.io_rid == previous_rid && s.io_rdata == previous_rdata && s.io_rresp == previous_rresp && s.io_rlast == previous_rlast,
               "io R changed before its handshake")
      end
      if (s.io_rvalid && s.io_rready) begin
        `CHECK(cycle != last_r_cycle + 1, "two R beats in consecutive cycles")
        last_r_cycle = cycle;
        if (trace_on) $display("TRACE %0d R %h %h %h %0d", cycle, s.io_rid, s.io_rdata, s.io_rresp, s.io_rlast);
        if (r_index >= reads.size()) begin
          `CHECK(1'b0, $sformatf("io R (id %h) with no read waiting for it", s.io_rid))
        end else begin
          read_t r;
          bit [255:0] data;
          bit [1:0] resp;
          r = reads[r_index];
          data = '0;
          if (r.addr[39:12] != CONFIG_BASE[39:12]) resp = RESP_DECERR;
          else if (r.len != 0 || r.size > 3'd2) resp = RESP_SLVERR;
          else begin
            bit [255:0] word;
            int first;
            int last;
            resp = RESP_OKAY;
            word = '0;
            word[32*r.addr[4:2] +: 32] = register_value(r.addr[11:0]);
            first = int'(r.addr[4:0]);
            last = int'(r.addr[4:0] & ~5'((1 << r.size) - 1)) + (1 << r.size) - 1;
            for (int lane = first; lane <= last; lane++) data[8*lane +: 8] = word[8*lane +: 8];
          end
          reads[r_index].data = s.io_rdata;
          `CHECK(s.io_rid == r.id, $sformatf("io R id %h, expected %h", s.io_rid, r.id))
          `CHECK(s.io_rresp == resp, $sformatf("io R id %h resp %b, expected %b (address %h)", s.io_rid, s.io_rresp, resp, r.addr))
          `CHECK(s.io_rdata == data, $sformatf("io R id %h address %h data %h, expected %h", s.io_rid, r.addr, s.io_rdata, data))
          `CHECK(s.io_rlast == (r_beat == int'(r.len)), $sformatf("io R id %h last %0d at beat %0d of %0d", s.io_rid, s.io_rlast, r_beat, r.len + 1))
          r_beat++;
          if (r_beat > int'(r.len)) begin
            r_beat = 0;
            r_index++;
          end
        end
      end
      previous_rvalid = s.io_rvalid;
      previous_rready = s.io_rready;
      previous_rid = s.io_rid;
      previous_rdata = s.io_rdata;
      previous_rresp = s.io_rresp;
      previous_rlast = s.io_rlast;
    endfunction

    //--------------------------------------------------------------------------
    // Memory model
    //--------------------------------------------------------------------------

    bit                    previous_mem_awvalid = 1'b0;
    bit                    previous_mem_awready = 1'b0;
    bit [MEM_ID_WIDTH-1:0] previous_mem_awid;
    bit [39:6]             previous_mem_awaddr;
    bit                    previous_mem_wvalid = 1'b0;
    bit                    previous_mem_wready = 1'b0;
    bit [255:0]            previous_mem_wdata;
    bit [31:0]             previous_mem_wstrb;
    bit                    previous_mem_wlast;

    function automatic void memory_aw(int id, line_t line);
      memory_address_t entry;
      int seq;
      if (trace_on) $display("TRACE %0d MAW %h %h", cycle, id, line);
      entry.id = id;
      entry.line = line;
      entry.cycle = cycle;
      entry.seq = -1;
      count_write++;
      if (mem_aw_index >= mem_expect.size()) begin
        `CHECK(1'b0, $sformatf("memory AW line %h with no write piece waiting for it", line))
      end else begin
        seq = mem_expect[mem_aw_index];
        mem_aw_index++;
        entry.seq = seq;
        `CHECK(line == orders[seq].line, $sformatf("memory AW line %h, expected %h (tracker order)", line, orders[seq].line))
        `CHECK(holds_clear(orders[seq].line, seq), $sformatf("memory AW line %h before inv_done of its back-invalidation", line))
        if (line_last_mem_seq.exists(line)) begin
          int earlier;
          earlier = line_last_mem_seq[line];
          if (!orders[earlier].mem_done) begin
            `CHECK(id == orders[earlier].mem_id, $sformatf("memory AW line %h id %0d while an earlier write of the line is outstanding with id %0d",
                   line, id, orders[earlier].mem_id))
          end
        end
        line_last_mem_seq[line] = seq;
        orders[seq].mem_aw_done = 1'b1;
        orders[seq].mem_id = id;
      end
      mem_aw_pending.push_back(entry);
      memory_pair();
    endfunction

    function automatic void memory_w(bit [255:0] data, bit [31:0] strobe, bit last);
      memory_beat_t beat;
      if (trace_on) $display("TRACE %0d MW %h %h %0d", cycle, data, strobe, last);
      beat.data = data;
      beat.strobe = strobe;
      beat.cycle = cycle;
      mem_w_pending.push_back(beat);
      `CHECK(last == (mem_w_beat == 1), $sformatf("memory W last %0d on beat %0d", last, mem_w_beat))
      if (mem_w_index >= mem_expect.size()) begin
        `CHECK(1'b0, "memory W beat with no write piece waiting for it")
      end else begin
        int seq;
        bit [31:0] mask;
        bit [255:0] expected;
        seq = mem_expect[mem_w_index];
        mask = orders[seq].mask[32*mem_w_beat +: 32];
        expected = orders[seq].data[256*mem_w_beat +: 256];
        `CHECK(orders[seq].data_done, $sformatf("memory W for line %h before its data was complete", orders[seq].line))
        `CHECK(strobe == mask, $sformatf("memory W line %h beat %0d strobe %h, expected %h", orders[seq].line, mem_w_beat, strobe, mask))
        `CHECK((data & strobe_bits(strobe)) == (expected & strobe_bits(strobe)),
               $sformatf("memory W line %h beat %0d data differs under its strobes", orders[seq].line, mem_w_beat))
        if (mem_w_beat == 0) begin
          `CHECK(holds_clear(orders[seq].line, seq), $sformatf("memory W line %h before inv_done of its back-invalidation", orders[seq].line))
        end
        if (mem_w_beat == 1) orders[seq].mem_w_done = 1'b1;
      end
      mem_w_beat = (mem_w_beat == 1) ? 0 : 1;
      if (mem_w_beat == 0) mem_w_index++;

      // both beats of a write taken while the AW of the write before it still waits
      if (mem_w_beat == 0 && mem_w_index - mem_aw_index >= 2) w_ahead_count++;
      memory_pair();
    endfunction

    // a write reaches memory once its address and both beats are taken
    function automatic void memory_pair();
      while (mem_aw_pending.size() > 0 && mem_w_pending.size() >= 2) begin
        memory_address_t entry;
        memory_beat_t beat0;
        memory_beat_t beat1;
        memory_response_t response;
        int issued;
        int position;
        entry = mem_aw_pending.pop_front();
        beat0 = mem_w_pending.pop_front();
        beat1 = mem_w_pending.pop_front();
        memory_write(entry.line, {beat1.data, beat0.data}, {beat1.strobe, beat0.strobe});
        issued = (beat1.cycle > entry.cycle) ? beat1.cycle : entry.cycle;
        if (entry.seq >= 0) orders[entry.seq].mem_issue_cycle = issued;
        response.id = entry.id;
        response.resp = RESP_OKAY;
        if (memory_error.exists(entry.line)) response.resp = memory_error[entry.line];
        response.seq = entry.seq;
        response.due = issued + random_range(memory_latency_low, memory_latency_high);
        if (id_last_due.exists(entry.id) && id_last_due[entry.id] >= response.due) response.due = id_last_due[entry.id] + 1;
        id_last_due[entry.id] = response.due;
        position = mem_b_queue.size();
        while (position > 0 && mem_b_queue[position - 1].due > response.due) position--;
        mem_b_queue.insert(position, response);
      end
    endfunction

    function automatic void memory_b_taken();
      memory_response_t response;
      response = mem_b_queue.pop_front();
      if (trace_on) $display("TRACE %0d MB %h %h", cycle, response.id, response.resp);
      if (response.seq >= 0) orders[response.seq].mem_done = 1'b1;
    endfunction

    function automatic void monitor_memory();
      if (previous_mem_awvalid && !previous_mem_awready) begin
        `CHECK(s.mem_awvalid && s.mem_awid == previous_mem_awid && s.mem_awaddr == previous_mem_awaddr, "memory AW changed before its handshake")
      end
      if (previous_mem_wvalid && !previous_mem_wready) begin
        `CHECK(s.mem_wvalid && s.mem_wdata == previous_mem_wdata && s.mem_wstrb == previous_mem_wstrb && s.mem_wlast == previous_mem_wlast,
               "memory W changed before its handshake")
      end
      if (unit_ready) begin
        `CHECK(s.mem_bready, "mem_bready low while the unit is out of reset")
      end
      if (s.mem_awvalid && s.mem_awready) memory_aw(int'(s.mem_awid), s.mem_awaddr);
      if (s.mem_wvalid && s.mem_wready) memory_w(s.mem_wdata, s.mem_wstrb, s.mem_wlast);
      if (s.mem_bvalid && s.mem_bready && !hold_valids) memory_b_taken();
      previous_mem_awvalid = s.mem_awvalid;
      previous_mem_awready = s.mem_awready;
      previous_mem_awid = s.mem_awid;
      previous_mem_awaddr = s.mem_awaddr;
      previous_mem_wvalid = s.mem_wvalid;
      previous_mem_wready = s.mem_wready;
      previous_mem_wdata = s.mem_wdata;
      previous_mem_wstrb = s.mem_wstrb;
      previous_mem_wlast = s.mem_wlast;
    endfunction

    //--------------------------------------------------------------------------
    // Cluster models
    //--------------------------------------------------------------------------

    function automatic bit [35:0] cluster_key(int c, line_t line);
      return {2'(c), line};
    endfunction

    function automatic bit cluster_busy(int c, line_t line);
      bit [35:0] key;
      key = cluster_key(c, line);
      if (reserved_pending.exists(key)) return 1'b1;
      if (cluster_lines.exists(key) && cluster_lines[key].state != CL_VALID) return 1'b1;
      return 1'b0;
    endfunction

    function automatic bit cluster_holds(int c, line_t line);
      bit [35:0] key;
      key = cluster_key(c, line);
      return cluster_lines.exists(key) && cluster_lines[key].state == CL_VALID;
    endfunction

    function automatic void push_report(int c, line_t line, bit [1:0] op, int not_before);
      report_item_t item;
      item.line = line;
      item.op = op;
      item.not_before = not_before;
      report_queue[c].push_back(item);
    endfunction

    // Stores exist only in a line that one cluster holds alone, because data moving between clusters is outside
    // the unit. A line stored by one cluster is not allocated by another, and a line held by two clusters is not
    // upgraded, unless relaxed_sharing is set.
    bit relaxed_sharing = 1'b0;

    function automatic bit other_holder(int c, line_t line, bit dirty_only);
      for (int k = 0; k < 4; k++) begin
        bit [35:0] key;
        key = cluster_key(k, line);
        if (k != c && cluster_lines.exists(key)) begin
          if (!dirty_only) return 1'b1;
          if (cluster_lines[key].dirty != 0 || cluster_lines[key].state == CL_UPGRADE) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic bit cluster_allocate(int c, line_t line, int not_before);
      cluster_line_t entry;
      bit [35:0] key;
      key = cluster_key(c, line);
      if (cluster_lines.exists(key) || reserved_pending.exists(key)) return 1'b0;
      if (!relaxed_sharing && other_holder(c, line, 1'b1)) return 1'b0;
      entry.state = CL_FILL;
      entry.data = '0;
      entry.dirty = '0;
      entry.pending_data = '0;
      entry.pending_mask = '0;
      entry.store_data = '0;
      entry.store_mask = '0;
      entry.dropped = 1'b0;
      entry.fill_cycle = -1;
      entry.report_seq = -1;
      entry.since_seq = -1;
      cluster_lines[key] = entry;
      push_report(c, line, REPORT_ALLOCATE, not_before);
      return 1'b1;
    endfunction

    // the line moves to the write-back buffer, which takes updates until the line's invalidate
    function automatic bit cluster_evict(int c, line_t line, int not_before);
      bit [35:0] key;
      key = cluster_key(c, line);
      if (!cluster_holds(c, line) || reserved_pending.exists(key)) return 1'b0;
      cluster_lines[key].state = CL_EVICT;
      cluster_lines[key].report_seq = -1;
      push_report(c, line, REPORT_EVICT, not_before);
      return 1'b1;
    endfunction

    // the store waits for the upgrade's report done
    function automatic bit cluster_upgrade(int c, line_t line, bit [511:0] store_data, bit [63:0] store_mask, int not_before);
      bit [35:0] key;
      key = cluster_key(c, line);
      if (!cluster_holds(c, line) || reserved_pending.exists(key) || (!relaxed_sharing && other_holder(c, line, 1'b0))) return 1'b0;
      cluster_lines[key].state = CL_UPGRADE;
      cluster_lines[key].store_data = store_data;
      cluster_lines[key].store_mask = store_mask;
      cluster_lines[key].report_seq = -1;
      push_report(c, line, REPORT_UPGRADE, not_before);
      return 1'b1;
    endfunction

    // an allocate of a line that the cluster already holds, or an evict of a line that it does not hold
    function automatic bit cluster_repeat_report(int c, line_t line, bit [1:0] op, int not_before);
      bit [35:0] key;
      key = cluster_key(c, line);
      if (reserved_pending.exists(key)) return 1'b0;
      if (op == REPORT_ALLOCATE && !cluster_holds(c, line)) return 1'b0;
      if (op == REPORT_EVICT && cluster_lines.exists(key)) return 1'b0;
      reserved_pending[key] = -1;
      push_report(c, line, op, not_before);
      return 1'b1;
    endfunction

    function automatic bit cluster_reserved(int c, line_t line, int not_before);
      bit [35:0] key;
      key = cluster_key(c, line);
      if (cluster_busy(c, line)) return 1'b0;
      reserved_pending[key] = -1;
      push_report(c, line, REPORT_RESERVED, not_before);
      return 1'b1;
    endfunction

    // the trace names the tracker order that the write-back answers, or end for the final flush
    function automatic void cluster_write_back(int c, line_t line, bit [511:0] data, int seq);
      if (trace_on) $display("TRACE %0d WB %0d %h %h %s", cycle, c, line, data, seq < 0 ? "end" : $sformatf("%0d", seq));
      memory_write(line, data, '1);
      last_write_back_cycle[line] = cycle;
    endfunction

    // A dirty copy is written back first, and inv_done follows the write-back's response.
    function automatic void answer_invalidate(int c, line_t line, bit write_back, bit [511:0] data, int seq);
      inv_work_t work;
      work.seq = seq;
      work.line = line;
      work.write_back = write_back;
      work.data = data;
      work.written = 1'b0;
      work.write_back_cycle = cycle + (write_back ? random_range(write_back_delay_low, write_back_delay_high) : 0);
      work.done_cycle = work.write_back_cycle + (write_back ? 1 : 0) + random_range(0, inv_done_delay) + inv_done_wait[c];
      inv_work[c].push_back(work);
    endfunction

    // Updates of a line that the cluster does not hold are dropped, as after a failed upgrade.
    function automatic void cluster_update(int c, line_t line, bit [511:0] data, bit [63:0] mask);
      bit [35:0] key;
      key = cluster_key(c, line);
      if (!cluster_lines.exists(key) || cluster_lines[key].dropped) return;
      if (cluster_lines[key].state == CL_FILL) begin
        if (cluster_lines[key].fill_cycle >= 0) begin
          cluster_lines[key].pending_data = merge_bytes(cluster_lines[key].pending_data, data, mask);
          cluster_lines[key].pending_mask |= mask;
        end
      end else begin
        cluster_lines[key].data = merge_bytes(cluster_lines[key].data, data, mask);
      end
    endfunction

    // The cluster drops the line, a pending fill included; an upgrade that meets its invalidate first has failed.
    function automatic void cluster_invalidate(int c, line_t line, int seq);
      bit [35:0] key;
      cluster_line_t entry;
      key = cluster_key(c, line);
      if (!cluster_lines.exists(key) || cluster_lines[key].dropped) begin
        answer_invalidate(c, line, 1'b0, '0, seq);
        return;
      end
      entry = cluster_lines[key];
      case (entry.state)
        CL_VALID: begin
          answer_invalidate(c, line, entry.dirty != 0, entry.data, seq);
          cluster_lines.delete(key);
          stale.delete(key);
        end
        CL_FILL: begin
          answer_invalidate(c, line, 1'b0, '0, seq);
          if (entry.fill_cycle >= 0) begin
            cluster_lines.delete(key);
            stale.delete(key);
          end else begin
            cluster_lines[key].dropped = 1'b1;
          end
        end
        default: begin
          answer_invalidate(c, line, entry.dirty != 0, entry.data, seq);
          cluster_lines[key].dropped = 1'b1;
        end
      endcase
    endfunction

    function automatic void cluster_report_done(int c, line_t line, int seq);
      bit [35:0] key;
      cluster_line_t entry;
      key = cluster_key(c, line);
      if (reserved_pending.exists(key) && reserved_pending[key] == seq) begin
        reserved_pending.delete(key);
        return;
      end
      if (!cluster_lines.exists(key) || cluster_lines[key].report_seq != seq) begin
        `CHECK(1'b0, $sformatf("cluster %0d got a report done of line %h that does not match its pending report", c, line))
        return;
      end
      entry = cluster_lines[key];
      cluster_lines[key].report_seq = -1;
      if (entry.dropped) begin
        cluster_lines.delete(key);
        stale.delete(key);
        return;
      end
      case (entry.state)
        CL_FILL: begin
          cluster_lines[key].fill_cycle = cycle + random_range(fill_delay_low, fill_delay_high);
          fills.push_back(key);
        end
        CL_UPGRADE: begin
          cluster_lines[key].data = merge_bytes(entry.data, entry.store_data, entry.store_mask);
          cluster_lines[key].dirty = entry.dirty | entry.store_mask;
          cluster_lines[key].state = CL_VALID;
        end
        CL_EVICT: begin
          // no invalidate came, because the filter did not hold the line for this cluster
          if (entry.dirty != 0) cluster_write_back(c, line, entry.data, seq);
          cluster_lines.delete(key);
          stale.delete(key);
        end
        default: ;
      endcase
    endfunction

    // fill data returns, with every update since the report done merged over it
    function automatic void cluster_fills();
      for (int i = 0; i < fills.size(); i++) begin
        bit [35:0] key;
        key = fills[i];
        if (!cluster_lines.exists(key) || cluster_lines[key].state != CL_FILL || cluster_lines[key].fill_cycle < 0) begin
          fills.delete(i);
          i--;
        end else if (cycle >= cluster_lines[key].fill_cycle) begin
          cluster_lines[key].data = merge_bytes(memory_read(key[33:0]), cluster_lines[key].pending_data, cluster_lines[key].pending_mask);
          cluster_lines[key].dirty = '0;
          cluster_lines[key].pending_data = '0;
          cluster_lines[key].pending_mask = '0;
          cluster_lines[key].fill_cycle = -1;
          cluster_lines[key].state = CL_VALID;
          stale.delete(key);
          fills.delete(i);
          i--;
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Update ports
    //--------------------------------------------------------------------------

    // updates whose merged mask is empty have no beats
    function automatic void skip_empty_messages(int c);
      for (int i = 0; i < port_queue[c].size(); i++) begin
        if (orders[port_queue[c][i].seq].data_done && orders[port_queue[c][i].seq].mask == '0 && port_queue[c][i].seq != port_message_seq[c]) begin
          orders[port_queue[c][i].seq].sent[c] = 1'b1;
          port_queue[c].delete(i);
          i--;
        end
      end
    endfunction

    // The update that a beat starting a message belongs to: the oldest on the port, or a younger one of another line
    // while every update ahead of it was ordered behind an open report on its own line. Such an update may follow
    // messages of later requests on other lines even after that report done has gone out.
    function automatic int update_slot(int c, line_t line);
      for (int i = 0; i < port_queue[c].size(); i++) begin
        int queued;
        queued = port_queue[c][i].seq;
        if (orders[queued].line == line) return i;
        if (!orders[queued].behind_report) return 0;
      end
      return 0;
    endfunction

    // On one port, the report done of a report precedes every message of younger requests of its line.
    function automatic bit earlier_reports_done(int c, line_t line, int seq);
      for (int i = 0; i < line_history[line].size(); i++) begin
        int earlier;
        earlier = line_history[line][i];
        if (earlier < seq && orders[earlier].is_report && orders[earlier].cluster == c && orders[earlier].line == line &&
            !orders[earlier].report_done) return 1'b0;
      end
      return 1'b1;
    endfunction

    // any report on the line ordered before seq whose report done has not been sent
    function automatic bit report_open_before(line_t line, int seq);
      for (int i = 0; i < line_history[line].size(); i++) begin
        int earlier;
        earlier = line_history[line][i];
        if (earlier < seq && orders[earlier].is_report && orders[earlier].line == line && !orders[earlier].report_done) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Position on the port of the first update ordered before seq that a message of the given line must follow, or -1.
    // An update ordered behind an open report on its own line may follow messages of other lines.
    function automatic int update_owed(int c, int seq, line_t line);
      skip_empty_messages(c);
      for (int i = 0; i < port_queue[c].size() && port_queue[c][i].seq < seq; i++) begin
        int earlier;
        earlier = port_queue[c][i].seq;
        if (orders[earlier].line == line || !orders[earlier].behind_report) return i;
      end
      return -1;
    endfunction

    function automatic bit updates_sent_before(int c, int seq, line_t line);
      return update_owed(c, seq, line) < 0;
    endfunction

    function automatic string next_update(int c, int seq, line_t line);
      int i;
      i = update_owed(c, seq, line);
      if (i < 0) return "nothing";
      return $sformatf("update of line %h (order %0d, cycle %0d)", orders[port_queue[c][i].seq].line, port_queue[c][i].seq,
                       orders[port_queue[c][i].seq].cycle);
    endfunction

    function automatic void report_done_beat(int c, bit [39:5] addr, bit [255:0] data, bit [31:0] mask, bit last);
      int seq;
      int slot;
      line_t line;
      line = addr[39:6];
      `CHECK(port_beat_index[c] == 0, $sformatf("port %0d report done inside an update message", c))
      `CHECK(addr[5] == 1'b0 && data == '0 && mask == '0 && last, $sformatf("port %0d report done of line %h with wrong fields", c, line))
      slot = -1;
      for (int i = 0; i < rd_pending[c].size(); i++) begin
        if (slot < 0 && orders[rd_pending[c][i]].line == line) slot = i;
      end
      if (slot < 0) begin
        `CHECK(1'b0, $sformatf("port %0d report done of line %h with no report waiting for it", c, line))
        return;
      end
      seq = rd_pending[c][slot];
      rd_pending[c].delete(slot);

      // behind every message ordered before the report, and behind every older request of its line
      `CHECK(updates_sent_before(c, seq, line), $sformatf("port %0d report done of line %h (order %0d, op %0d, cycle %0d) ahead of the %s",
             c, line, seq, orders[seq].op, orders[seq].cycle, next_update(c, seq, line)))
      foreach (inv_expect[c][i]) begin
        `CHECK(inv_expect[c][i].seq >= seq, $sformatf("port %0d report done of line %h (order %0d, op %0d) ahead of the invalidate of line %h (order %0d)",
               c, line, seq, orders[seq].op, holds[inv_expect[c][i].hold].line, inv_expect[c][i].seq))
      end
      for (int i = 0; i < line_history[line].size(); i++) begin
        int earlier;
        earlier = line_history[line][i];
        if (earlier < seq) begin
          if (orders[earlier].is_report) begin
            if (orders[earlier].line == line) begin
              `CHECK(orders[earlier].report_done, $sformatf("port %0d report done of line %h before an earlier report of the line completed", c, line))
            end
          end else begin
            `CHECK(piece_complete(earlier), $sformatf("port %0d report done of line %h before an earlier write of the line completed", c, line))
          end
        end
      end
      `CHECK(holds_clear(line, seq + 1), $sformatf("port %0d report done of line %h before the inv_done of its invalidate", c, line))
      orders[seq].report_done = 1'b1;
      input_queue[c][input_queue[c].size() - 1].seq = seq;
    endfunction

    function automatic void invalidate_beat(int c, bit [39:5] addr, bit [255:0] data, bit [31:0] mask, bit last);
      expect_t entry;
      int slot;
      line_t line;
      line = addr[39:6];
      `CHECK(port_beat_index[c] == 0, $sformatf("port %0d invalidate inside an update message", c))
      `CHECK(addr[5] == 1'b0 && data == '0 && mask == '0 && last, $sformatf("port %0d invalidate of line %h with wrong fields", c, line))
      slot = -1;
      for (int i = 0; i < inv_expect[c].size(); i++) begin
        if (slot < 0 && holds[inv_expect[c][i].hold].line == line) slot = i;
      end
      if (slot < 0) begin
        `CHECK(1'b0, $sformatf("port %0d invalidate of line %h with no invalidate expected", c, line))
        return;
      end
      entry = inv_expect[c][slot];
      inv_expect[c].delete(slot);
      `CHECK(updates_sent_before(c, entry.seq, line), $sformatf("port %0d invalidate of line %h (order %0d) ahead of the %s", c, line, entry.seq,
             next_update(c, entry.seq, line)))
      `CHECK(earlier_reports_done(c, line, entry.seq), $sformatf("port %0d invalidate of line %h (order %0d) ahead of the report done of an earlier report on the line",
             c, line, entry.seq))
      count_invalidate++;
      inv_waiting[c].push_back(entry.hold);
      input_queue[c][input_queue[c].size() - 1].seq = entry.seq;
    endfunction

    function automatic void update_beat(int c, bit [39:5] addr, bit [255:0] data, bit [31:0] mask, bit last);
      int seq;
      bit [63:0] full_mask;
      bit [31:0] expected_mask;
      bit [255:0] expected_data;
      int half;
      int beats;
      if (port_beat_index[c] == 0) begin
        port_message_seq[c] = -1;
        skip_empty_messages(c);
        if (port_queue[c].size() == 0) begin
          `CHECK(1'b0, $sformatf("port %0d update beat for line %h with no update expected", c, addr[39:6]))
          return;
        end
        port_message_seq[c] = port_queue[c][update_slot(c, addr[39:6])].seq;
      end
      seq = port_message_seq[c];
      full_mask = orders[seq].mask;
      beats = (full_mask[31:0] != 0 ? 1 : 0) + (full_mask[63:32] != 0 ? 1 : 0);
      half = (port_beat_index[c] == 1 || full_mask[31:0] == 0) ? 1 : 0;
      expected_mask = full_mask[32*half +: 32];
      expected_data = orders[seq].data[256*half +: 256];
      `CHECK(orders[seq].data_done, $sformatf("port %0d update of line %h before its write data was complete", c, orders[seq].line))
      `CHECK(addr == {orders[seq].line, half[0]}, $sformatf("port %0d update address %h, expected %h (order %0d)", c, addr, {orders[seq].line, half[0]}, seq))
      `CHECK(mask == expected_mask, $sformatf("port %0d update of line %h half %0d mask %h, expected %h", c, orders[seq].line, half, mask, expected_mask))
      `CHECK((data & strobe_bits(mask)) == (expected_data & strobe_bits(mask)), $sformatf("port %0d update of line %h half %0d data differs", c, orders[seq].line, half))
      `CHECK(last == (port_beat_index[c] == beats - 1), $sformatf("port %0d update of line %h last %0d on beat %0d of %0d", c, orders[seq].line, last, port_beat_index[c], beats))
      if (port_beat_index[c] == 0) begin
        `CHECK(orders[seq].mem_aw_done && orders[seq].mem_w_done && orders[seq].mem_issue_cycle < cycle,
               $sformatf("port %0d update of line %h before its memory write was issued", c, orders[seq].line))
        `CHECK(earlier_reports_done(c, orders[seq].line, seq),
               $sformatf("port %0d update of line %h (order %0d) ahead of the report done of an earlier report on the line", c, orders[seq].line, seq))
        if (orders[seq].first_update_cycle < 0) orders[seq].first_update_cycle = cycle;
      end
      input_queue[c][input_queue[c].size() - 1].seq = seq;
      port_beat_index[c]++;
      if (last || port_beat_index[c] >= beats) begin
        for (int i = 0; i < port_queue[c].size(); i++) begin
          if (port_queue[c][i].seq == seq) begin
            port_queue[c].delete(i);
            break;
          end
        end
        port_beat_index[c] = 0;
        port_message_seq[c] = -1;
        orders[seq].sent[c] = 1'b1;
        count_update++;
        input_queue[c][input_queue[c].size() - 1].message_end = 1'b1;
        messages_ended.push_back(seq);
      end
    endfunction

    // Every beat enters the cluster's input queue, and the checks below fill in what it means to the cluster.
    function automatic void monitor_port(int c);
      input_beat_t beat;
      if (!s.upd_valid[c]) return;
      if (trace_on) $display("TRACE %0d UPD %0d %h %h %h %h %0d", cycle, c, s.upd_op[c], s.upd_addr[c], s.upd_data[c], s.upd_mask[c], s.upd_last[c]);
      beats_received[c]++;
      `CHECK(beats_received[c] <= UPDATE_CREDITS + credits_returned[c],
             $sformatf("port %0d beat without a credit: %0d beats against %0d credits", c, beats_received[c], UPDATE_CREDITS + credits_returned[c]))
      beat.op = s.upd_op[c];
      beat.line = s.upd_addr[c][34:1];
      beat.half = s.upd_addr[c][0];
      beat.data = s.upd_data[c];
      beat.mask = s.upd_mask[c];
      beat.seq = -1;
      beat.message_end = 1'b0;
      beat.cycle = cycle;
      input_queue[c].push_back(beat);
      case (s.upd_op[c])
        OP_UPDATE:      update_beat(c, s.upd_addr[c], s.upd_data[c], s.upd_mask[c], s.upd_last[c]);
        OP_INVALIDATE:  invalidate_beat(c, s.upd_addr[c], s.upd_data[c], s.upd_mask[c], s.upd_last[c]);
        OP_REPORT_DONE: report_done_beat(c, s.upd_addr[c], s.upd_data[c], s.upd_mask[c], s.upd_last[c]);
        default: `CHECK(1'b0, $sformatf("port %0d reserved op 11", c))
      endcase
    endfunction

    // The cluster takes the oldest beat of its queue, and its credit goes back in the same cycle.
    function automatic void apply_input(int c);
      input_beat_t beat;
      beat = input_queue[c].pop_front();
      if (beat.seq < 0) return;
      case (beat.op)
        OP_UPDATE: begin
          cluster_update(c, beat.line, beat.half ? {beat.data, 256'b0} : {256'b0, beat.data}, beat.half ? {beat.mask, 32'b0} : {32'b0, beat.mask});
          if (beat.message_end) orders[beat.seq].applied[c] = 1'b1;
        end
        OP_INVALIDATE:  cluster_invalidate(c, beat.line, beat.seq);
        OP_REPORT_DONE: cluster_report_done(c, beat.line, beat.seq);
        default: ;
      endcase
    endfunction

    function automatic void monitor_cluster_inputs(int c);
      if (s.upd_inv_done[c]) begin
        if (trace_on) $display("TRACE %0d INVDONE %0d", cycle, c);
        if (inv_waiting[c].size() > 0) begin
          int h;
          h = inv_waiting[c].pop_front();
          holds[h].pending[c] = 1'b0;
          if (holds[h].pending == 0) holds[h].release_cycle = cycle;
        end
      end
      if (s.upd_credit[c]) credits_returned[c]++;

      // write-backs due this cycle
      for (int i = 0; i < inv_work[c].size(); i++) begin
        if (!inv_work[c][i].written && cycle >= inv_work[c][i].write_back_cycle) begin
          if (inv_work[c][i].write_back) cluster_write_back(c, inv_work[c][i].line, inv_work[c][i].data, inv_work[c][i].seq);
          inv_work[c][i].written = 1'b1;
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Reset checks
    //--------------------------------------------------------------------------

    function automatic bit any_ready();
      return s.io_awready || s.io_wready || s.io_arready || (s.rpt_ready != 0) || s.mem_bready;
    endfunction

    function automatic bit any_valid_output();
      return s.io_bvalid || s.io_rvalid || s.mem_awvalid || s.mem_wvalid || (s.upd_valid != 0);
    endfunction

    function automatic void monitor_reset();
      if (!s.rst_n) begin
        if (!in_reset) begin
          in_reset = 1'b1;
          reset_fall_edge = cycle;
        end
        unit_ready = 1'b0;
        release_edge = -1;
        previous_bvalid = 1'b0;
        previous_rvalid = 1'b0;
        previous_mem_awvalid = 1'b0;
        previous_mem_wvalid = 1'b0;
        `CHECK(!any_ready(), $sformatf("a ready output is high during reset (aw %0d w %0d ar %0d rpt %b mem_b %0d)",
               s.io_awready, s.io_wready, s.io_arready, s.rpt_ready, s.mem_bready))
        if (cycle >= reset_fall_edge + 2) begin
          `CHECK(!any_valid_output(), $sformatf("a valid output is high during reset (b %0d r %0d mem aw %0d w %0d update %b)",
                 s.io_bvalid, s.io_rvalid, s.mem_awvalid, s.mem_wvalid, s.upd_valid))
        end
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = cycle;
      end
      if (!unit_ready) begin
        if (cycle < release_edge + READY_EDGE) begin
          `CHECK(!any_ready(), $sformatf("a ready output is high %0d edges after reset, before the filter clear is done", cycle - release_edge))
          `CHECK(!any_valid_output(), $sformatf("a valid output is high %0d edges after reset, before the filter clear is done", cycle - release_edge))
        end else if (cycle == release_edge + READY_EDGE && expect_first_access) begin
          `CHECK(s.io_awready && s.io_arready && s.rpt_ready == 4'hF && s.mem_bready,
                 $sformatf("ready outputs at edge %0d after reset: aw %0d w %0d ar %0d rpt %b mem_b %0d", READY_EDGE, s.io_awready, s.io_wready,
                           s.io_arready, s.rpt_ready, s.mem_bready))
          unit_ready = s.io_awready && s.io_arready && s.rpt_ready == 4'hF && s.mem_bready;
        end else if (s.io_awready && s.io_arready && s.rpt_ready == 4'hF && s.mem_bready) begin
          if (expect_first_access) $display("BENCH note: ready outputs rose %0d edges after the first edge with rst_n high", cycle - release_edge);
          unit_ready = 1'b1;
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Clocked monitor and drivers
    //--------------------------------------------------------------------------

    function automatic void monitor_edge();
      monitor_reset();
      if (in_reset) return;

      // inbound requests, then reports in tie order
      if (s.io_awvalid && s.io_awready) begin
        if (trace_on) $display("TRACE %0d AW %h %h %h %h %h %h %h", cycle, s.io_awid, s.io_awaddr, s.io_awlen, s.io_awsize, s.io_awburst, s.io_awsnoop, s.io_awdomain);
        if (expect_first_access && first_access_edge < 0) first_access_edge = cycle;
        accept_write(s.io_awid, s.io_awaddr, s.io_awlen, s.io_awsize, s.io_awburst, s.io_awsnoop, s.io_awdomain);
        void'(aw_queue.pop_front());
      end
      if (s.io_wvalid && s.io_wready) begin
        beat_t beat;
        if (trace_on) $display("TRACE %0d W %h %h %0d", cycle, s.io_wdata, s.io_wstrb, s.io_wlast);
        beat.data = s.io_wdata;
        beat.strobe = s.io_wstrb;
        beat.last = s.io_wlast;
        w_beats.push_back(beat);
        void'(w_queue.pop_front());
        w_taken++;
        apply_w_beats();
      end
      if (s.io_arvalid && s.io_arready) begin
        read_t r;
        if (trace_on) $display("TRACE %0d AR %h %h %h %h", cycle, s.io_arid, s.io_araddr, s.io_arlen, s.io_arsize);
        r.id = s.io_arid;
        r.addr = s.io_araddr;
        r.len = s.io_arlen;
        r.size = s.io_arsize;
        r.cycle = cycle;
        r.data = '0;
        reads.push_back(r);
        void'(ar_queue.pop_front());
      end
      for (int c = 0; c < 4; c++) begin
        if (s.rpt_valid[c] && s.rpt_ready[c]) begin
          if (trace_on) $display("TRACE %0d RPT %0d %h %h", cycle, c, s.rpt_op[c], s.rpt_addr[c]);
          order_report(c, s.rpt_op[c], s.rpt_addr[c]);
          void'(report_queue[c].pop_front());
        end
      end

      monitor_b();
      monitor_r();
      monitor_memory();
      for (int c = 0; c < 4; c++) monitor_port(c);
      foreach (messages_ended[i]) begin
        orders[messages_ended[i]].updates_out = 1'b1;
        for (int c = 0; c < 4; c++) orders[messages_ended[i]].beats_before[c] = 32'(beats_received[c]);
      end
      messages_ended.delete();
      for (int c = 0; c < 4; c++) monitor_cluster_inputs(c);
      cluster_fills();
    endfunction

    drive_t d;

    function automatic bit due(int not_before);
      return hold_valids || not_before <= cycle + 1;
    endfunction

    function automatic void compute_drive();
      d.awvalid = aw_queue.size() > 0 && due(aw_queue[0].not_before) && (!aw_with_data || w_taken >= aw_queue[0].first_beat);
      if (d.awvalid) d.aw = aw_queue[0];
      d.wvalid = w_queue.size() > 0 && due(w_queue[0].not_before);
      if (d.wvalid) d.w = w_queue[0];
      d.arvalid = ar_queue.size() > 0 && due(ar_queue[0].not_before);
      if (d.arvalid) d.ar = ar_queue[0];
      for (int c = 0; c < 4; c++) begin
        d.rpt_valid[c] = report_queue[c].size() > 0 && due(report_queue[c][0].not_before);
        if (d.rpt_valid[c]) begin
          d.rpt_op[c] = report_queue[c][0].op;
          d.rpt_line[c] = report_queue[c][0].line;
        end
      end

      // memory B, earliest due first
      d.mem_bvalid = (hold_valids && !s.rst_n) || (!memory_b_held && mem_b_queue.size() > 0 && mem_b_queue[0].due <= cycle + 1);
      d.mem_bid = mem_b_queue.size() > 0 ? mem_b_queue[0].id : 0;
      d.mem_bresp = mem_b_queue.size() > 0 ? mem_b_queue[0].resp : RESP_OKAY;

      // ready outputs of the bench
      d.bready = hold_valids || random_percent(bready_percent);
      d.rready = hold_valids || random_percent(rready_percent);
      d.mem_awready = random_percent(memory_ready_percent);
      d.mem_wready = random_percent(memory_ready_percent);

      // AWREADY stalls of 3 to 8 cycles
      if (aw_stall_chance > 0) begin
        if (cycle + 1 > aw_stall_until && random_percent(aw_stall_chance)) aw_stall_until = cycle + random_range(3, 8);
        if (cycle + 1 <= aw_stall_until) d.mem_awready = 1'b0;
      end

      // credits and inv_done pulses
      for (int c = 0; c < 4; c++) begin
        d.credit[c] = 1'b0;
        if (input_queue[c].size() > 0 && cycle + 1 >= credit_hold_until[c] && cycle + 1 > input_queue[c][0].cycle + credit_delay[c] &&
            random_percent(credit_percent)) begin
          d.credit[c] = 1'b1;
          apply_input(c);
        end
        d.inv_done[c] = 1'b0;
        if (!s.upd_inv_done[c] && inv_work[c].size() > 0 && inv_work[c][0].written && cycle + 1 >= inv_work[c][0].done_cycle) begin
          d.inv_done[c] = 1'b1;
          void'(inv_work[c].pop_front());
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Bench reset and idle state
    //--------------------------------------------------------------------------

    // A reset of the unit is part of a reset of the coherent domain, so before rst_n is released every cluster writes
    // back its dirty lines, those in write-back buffers and those still owed to an invalidate included, and drops them all.
    function automatic void flush_clusters();
      foreach (cluster_lines[key]) begin
        if (!cluster_lines[key].dropped && cluster_lines[key].dirty != 0)
          cluster_write_back(int'(key[35:34]), key[33:0], cluster_lines[key].data, -1);
      end
      for (int c = 0; c < 4; c++) begin
        foreach (inv_work[c][i]) begin
          if (inv_work[c][i].write_back && !inv_work[c][i].written) cluster_write_back(c, inv_work[c][i].line, inv_work[c][i].data, -1);
        end
      end
    endfunction

    function automatic void bench_reset();
      flush_clusters();
      aw_queue.delete();
      w_queue.delete();
      w_queued = 0;
      w_taken = 0;
      ar_queue.delete();
      writes.delete();
      reads.delete();
      orders.delete();
      holds.delete();
      w_beats.delete();
      line_history.delete();
      w_fill = 0;
      b_index = 0;
      r_index = 0;
      r_beat = 0;
      gold_next = 0;
      mem_expect.delete();
      mem_aw_index = 0;
      mem_w_index = 0;
      mem_w_beat = 0;
      mem_aw_pending.delete();
      mem_w_pending.delete();
      mem_b_queue.delete();
      line_last_mem_seq.delete();
      id_last_due.delete();
      cluster_lines.delete();
      fills.delete();
      stale.delete();
      reserved_pending.delete();
      for (int c = 0; c < 4; c++) begin
        report_queue[c].delete();
        port_queue[c].delete();
        inv_expect[c].delete();
        rd_pending[c].delete();
        inv_waiting[c].delete();
        inv_work[c].delete();
        input_queue[c].delete();
        port_beat_index[c] = 0;
        port_message_seq[c] = -1;
        beats_received[c] = 0;
        credits_returned[c] = 0;
        credit_hold_until[c] = 0;
      end
      filter_clear();
      reg_control = 32'h1;
      reg_status = '0;
      reg_info = '0;
      reg_filter_control = '0;
      count_write = 0;
      count_hit = 0;
      count_miss = 0;
      count_update = 0;
      count_invalidate = 0;
      count_back_invalidate = 0;
      count_report = 0;
      count_parity = 0;

      // the scoreboard starts from whatever memory holds now
      gold_data = memory_data;
      if (trace_on) $display("TRACE %0d RESET", cycle);
    endfunction

    function automatic bit bench_idle();
      if (aw_queue.size() != 0 || w_queue.size() != 0 || ar_queue.size() != 0) return 1'b0;
      if (b_index != writes.size() || r_index != reads.size() || w_beats.size() != 0) return 1'b0;
      if (mem_aw_index != mem_expect.size() || mem_w_index != mem_expect.size() || mem_b_queue.size() != 0) return 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (report_queue[c].size() != 0 || port_queue[c].size() != 0 || rd_pending[c].size() != 0 || inv_expect[c].size() != 0) return 1'b0;
        if (inv_work[c].size() != 0 || input_queue[c].size() != 0 || s.upd_credit[c] || s.upd_inv_done[c]) return 1'b0;
      end
      foreach (holds[h]) if (holds[h].pending != 0) return 1'b0;
      if (fills.size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    function automatic void expect_idle(string what, int limit);
      `CHECK(bench_idle(), $sformatf("%s: not done after %0d cycles: %s", what, limit, outstanding()))
    endfunction

    function automatic string outstanding();
      string text;
      text = $sformatf("aw %0d w %0d ar %0d, B %0d of %0d, R %0d of %0d, memory AW %0d W %0d of %0d, memory B %0d",
                       aw_queue.size(), w_queue.size(), ar_queue.size(), b_index, writes.size(), r_index, reads.size(),
                       mem_aw_index, mem_w_index, mem_expect.size(), mem_b_queue.size());
      for (int c = 0; c < 4; c++) begin
        text = {text, $sformatf("; port %0d: reports %0d updates %0d invalidates %0d report done %0d inv_done %0d queued beats %0d", c,
                                report_queue[c].size(), port_queue[c].size(), inv_expect[c].size(), rd_pending[c].size(), inv_work[c].size(),
                                input_queue[c].size())};
        if (port_queue[c].size() > 0) text = {text, $sformatf(" (next order %0d)", port_queue[c][0].seq)};
      end
      return text;
    endfunction

    //--------------------------------------------------------------------------
    // Request helpers
    //--------------------------------------------------------------------------

    // Queue one inbound write. Byte strobes follow the AXI lanes of each beat, limited by line_mask (by byte of the line).
    function automatic int queue_write(bit [39:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst, bit [3:0] snoop,
                                       bit [1:0] domain, bit [63:0] line_mask, int not_before, int w_offset);
      address_item_t aw;
      int id;
      id = next_awid;
      next_awid = (next_awid + 1) % 256;
      aw.id = 8'(id);
      aw.addr = addr;
      aw.len = len;
      aw.size = size;
      aw.burst = burst;
      aw.snoop = snoop;
      aw.domain = domain;
      aw.not_before = not_before;
      aw.first_beat = w_queued;
      w_queued += int'(aw.len) + 1;
      aw_queue.push_back(aw);
      for (int n = 0; n <= int'(len); n++) begin
        data_item_t w;
        bit [39:0] beat;
        bit [31:0] lanes;
        beat = (size <= 3'd5) ? beat_address(addr, size, len, burst, n) : addr;
        lanes = (size <= 3'd5) ? beat_lanes(beat, size) : '1;
        w.data = random_beat();
        w.strobe = '0;
        for (int lane = 0; lane < 32; lane++) w.strobe[lane] = lanes[lane] && line_mask[{beat[5], 5'(lane)}];
        w.last = (n == int'(len));
        w.not_before = not_before + w_offset + n;
        w_queue.push_back(w);
      end
      return id;
    endfunction

    function automatic int write_line(int kind, line_t line, bit [63:0] mask, int not_before);
      case (kind)
        KIND_NOSNOOP:     return queue_write({line, 6'd0}, 8'd1, 3'd5, BURST_INCR, 4'b0000, 2'b00, mask, not_before, 0);
        KIND_UNIQUE:      return queue_write({line, 6'd0}, 8'd1, 3'd5, BURST_INCR, 4'b0000, 2'b10, mask, not_before, 0);
        default:          return queue_write({line, 6'd0}, 8'd1, 3'd5, BURST_INCR, 4'b0001, 2'b01, mask, not_before, 0);
      endcase
    endfunction

    function automatic void config_write(bit [11:0] offset, bit [31:0] value, bit [3:0] strobe, int not_before);
      address_item_t aw;
      data_item_t w;
      aw.id = 8'(next_awid);
      next_awid = (next_awid + 1) % 256;
      aw.addr = CONFIG_BASE | 40'(offset);
      aw.len = 0;
      aw.size = 3'd2;
      aw.burst = BURST_INCR;
      aw.snoop = 4'b0000;
      aw.domain = 2'b00;
      aw.not_before = not_before;
      aw.first_beat = w_queued;
      w_queued += int'(aw.len) + 1;
      aw_queue.push_back(aw);
      w.data = random_beat();
      w.strobe = '0;
      w.data[32*offset[4:2] +: 32] = value;
      w.strobe[4*offset[4:2] +: 4] = strobe;
      w.last = 1'b1;
      w.not_before = not_before;
      w_queue.push_back(w);
    endfunction

    function automatic void read_request(bit [39:0] addr, bit [7:0] len, bit [2:0] size, int not_before);
      address_item_t ar;
      ar.id = 8'(random32());
      ar.addr = addr;
      ar.len = len;
      ar.size = size;
      ar.burst = BURST_INCR;
      ar.snoop = '0;
      ar.domain = '0;
      ar.not_before = not_before;
      ar.first_beat = 0;
      ar_queue.push_back(ar);
    endfunction

    function automatic void config_read(bit [11:0] offset);
      read_request(CONFIG_BASE | 40'(offset), 8'd0, 3'd2, 0);
    endfunction

    function automatic line_t make_line(int tag, int set, int bank);
      return {24'(tag), 8'(set), 2'(bank)};
    endfunction

    //--------------------------------------------------------------------------
    line_t first_access_line;

    int    hot_set = 8'h5A;

    int    hot_bank = 1;

    line_t random_pool [$];

    function automatic void build_random_pool();
      random_pool.delete();
      for (int t = 1; t <= 24; t++) random_pool.push_back(make_line(t, hot_set, hot_bank));
      for (int i = 0; i < 20; i++) random_pool.push_back(make_line(random_range(1, 3), random_range(0, 255), random_range(0, 3)));
    endfunction

    function automatic line_t pick_nosnoop_line();
      if (random_percent(60)) return make_line(600 + random_range(0, 7), 8'h77, random_range(0, 3));
      return make_line(random_range(1000, 5000), random_range(0, 255), random_range(0, 3));
    endfunction

    function automatic line_t pick_line();
      int choice;
      choice = random_range(0, 99);
      if (choice < 85) return random_pool[random_range(0, random_pool.size() - 1)];
      return make_line(random_range(1000, 5000), random_range(0, 255), random_range(0, 3));
    endfunction

    function automatic bit [63:0] random_store_mask();
      bit [63:0] mask;
      mask = random_mask64() & random_mask64();
      if (mask == 0) mask = 64'h1 << random_range(0, 63);
      return mask;
    endfunction

    function automatic void random_unique(line_t line, int not_before);
      int size;
      int bytes;
      int beats;
      int offset;
      int burst_choice;
      bit [1:0] burst;
      bit [39:0] addr;
      size = random_range(0, 5);
      bytes = 1 << size;
      burst_choice = random_range(0, 9);
      if (burst_choice < 2) begin
        burst = BURST_FIXED;
        beats = 1;
        offset = random_range(0, 64 / bytes - 1) * bytes;
      end else if (burst_choice < 5 && size < 5) begin
        burst = BURST_WRAP;
        beats = 2 << random_range(0, 3);
        while (beats * bytes > 64) beats = beats / 2;
        if (beats < 2) beats = 2;
        offset = random_range(0, 64 / bytes - 1) * bytes;
      end else begin
        burst = BURST_INCR;
        beats = random_range(1, 64 / bytes);
        offset = random_range(0, 64 / bytes - beats) * bytes;
        if (random_percent(30)) offset += random_range(0, bytes - 1);
      end
      addr = {line, 6'(offset)};
      void'(queue_write(addr, 8'(beats - 1), 3'(size), burst, 4'b0000, random_percent(50) ? 2'b01 : 2'b10,
                        random_mask64() | (64'h1 << offset), not_before, random_range(-1, 2)));
    endfunction

    function automatic void random_nosnoop(line_t line, int not_before);
      int size;
      int bytes;
      int beats;
      int offset;
      bit [1:0] burst;
      bit [39:0] addr;
      size = random_range(2, 5);
      bytes = 1 << size;
      if (random_percent(25)) begin
        burst = BURST_WRAP;
        beats = 2 << random_range(0, 2);
        offset = random_range(0, 64 / bytes - 1) * bytes;
      end else begin
        burst = BURST_INCR;
        beats = random_range(1, 8);
        offset = random_range(0, 63);
      end
      addr = {line, 6'(offset)};

      // keep INCR bursts inside their 4 KB page
      if (burst == BURST_INCR && int'(addr[11:0]) + beats * bytes > 4096) addr[11:0] = 12'd0;
      void'(queue_write(addr, 8'(beats - 1), 3'(size), burst, 4'b0000, random_percent(50) ? 2'b00 : 2'b11,
                        random_mask64() | random_mask64(), not_before, random_range(-1, 2)));
    endfunction

    function automatic void random_illegal(line_t line, int not_before);
      bit [39:0] base;
      base = {line, 6'd0};
      case (random_range(0, 9))
        0: void'(queue_write(base, 8'd0, 3'd6, BURST_INCR, 4'b0000, 2'b00, '1, not_before, 0));
        1: void'(queue_write(base, 8'd1, 3'd5, 2'b11, 4'b0000, 2'b00, '1, not_before, 0));
        2: void'(queue_write(base, 8'd1, 3'd4, BURST_FIXED, 4'b0000, 2'b10, '1, not_before, 0));
        3: void'(queue_write(base, 8'd2, 3'd3, BURST_WRAP, 4'b0000, 2'b00, '1, not_before, 0));
        4: void'(queue_write(base | 40'h2, 8'd3, 3'd2, BURST_WRAP, 4'b0000, 2'b10, '1, not_before, 0));
        5: void'(queue_write(base | 40'h20, 8'd1, 3'd5, BURST_INCR, 4'b0000, 2'b01, '1, not_before, 0));
        6: void'(queue_write(base, 8'd0, 3'd5, BURST_INCR, 4'b0001, 2'b01, '1, not_before, 0));
        7: void'(queue_write(base | 40'h20, 8'd1, 3'd5, BURST_INCR, 4'b0001, 2'b10, '1, not_before, 0));
        8: void'(queue_write(base, 8'd1, 3'd5, BURST_INCR, 4'b0010, 2'b01, '1, not_before, 0));
        default: void'(queue_write(base, 8'd1, 3'd5, BURST_INCR, 4'b0001, 2'b00, '1, not_before, 0));
      endcase
    endfunction

    function automatic void queue_random_write();
      int choice;
      line_t line;
      choice = random_range(0, 99);
      line = pick_line();
      if (choice < 30) begin
        bit [63:0] mask;
        mask = random_percent(70) ? '1 : (random_mask64() | 64'h1);
        if (random_percent(20)) void'(queue_write({line, 6'd0}, 8'd1, 3'd5, BURST_WRAP, 4'b0001, 2'b10, mask, 0, random_range(-1, 1)));
        else void'(write_line(KIND_LINE_UNIQUE, line, mask, 0));
      end else if (choice < 60) random_unique(line, 0);
      else if (choice < 92) random_nosnoop(pick_nosnoop_line(), 0);
      else random_illegal(line, 0);
    endfunction

    function automatic void random_report(int c);
      int choice;
      bit [35:0] candidates [$];
      choice = random_range(0, 99);
      if (choice < 55) begin
        line_t line;
        line = random_pool[random_percent(60) ? random_range(0, 23) : random_range(24, random_pool.size() - 1)];
        void'(cluster_allocate(c, line, 0));
        return;
      end
      if (choice >= 97) begin
        void'(cluster_reserved(c, pick_line(), 0));
        return;
      end
      foreach (cluster_lines[key]) begin
        if (int'(key[35:34]) == c && cluster_lines[key].state == CL_VALID && !reserved_pending.exists(key)) begin
          candidates.push_back(key);
        end
      end
      if (candidates.size() == 0) return;
      begin
        bit [35:0] key;
        key = candidates[random_range(0, candidates.size() - 1)];
        if (choice < 75) void'(cluster_evict(c, key[33:0], 0));
        else void'(cluster_upgrade(c, key[33:0], random_line(), random_store_mask(), 0));
      end
    endfunction

    function automatic void set_memory_error(line_t line, bit [1:0] resp);
      memory_error[line] = resp;
      if (trace_on) $display("TRACE %0d MEMERR %h %h", cycle, line, resp);
    endfunction

    // error responses on a share of the lines that random traffic uses, so that they reach every tracker entry
    function automatic void spread_memory_errors(int percent);
      line_t lines [$];
      lines = random_pool;
      for (int bank = 0; bank < 4; bank++) begin
        for (int tag = 600; tag < 608; tag++) lines.push_back(make_line(tag, 8'h77, bank));
      end
      foreach (lines[i]) begin
        if (!memory_error.exists(lines[i]) && random_percent(percent))
          set_memory_error(lines[i], random_percent(50) ? RESP_DECERR : RESP_SLVERR);
      end

      // Only memory answers DECERR, while illegal writes and parity errors add SLVERR, so the draw above alone can
      // leave a seed short of the DECERR that the random test asks for. Four NoSnoop lines of each bank always
      // answer DECERR, set after the draws so that every seed keeps its traffic.
      for (int bank = 0; bank < 4; bank++) begin
        for (int tag = 600; tag < 604; tag++) begin
          if (!memory_error.exists(make_line(tag, 8'h77, bank))) set_memory_error(make_line(tag, 8'h77, bank), RESP_DECERR);
        end
      end
    endfunction

    function automatic void random_settings();
      credit_percent = 70;
      for (int c = 0; c < 4; c++) credit_delay[c] = random_range(1, 4);
      write_back_delay_low = 1;
      write_back_delay_high = 10;
      memory_ready_percent = 85;
      bready_percent = 85;
      rready_percent = 85;
      if (seed % 2 == 0) memory_latency_low = 1;
    endfunction

    // requests that wait at the ports through a reset
    function automatic void queue_first_access();
      address_item_t aw;
      data_item_t w;
      aw.id = 8'hA5;
      aw.addr = {first_access_line, 6'd0};
      aw.len = 8'd1;
      aw.size = 3'd5;
      aw.burst = BURST_INCR;
      aw.snoop = 4'b0001;
      aw.domain = 2'b01;
      aw.not_before = 0;
      aw.first_beat = w_queued;
      w_queued += int'(aw.len) + 1;
      aw_queue.push_back(aw);
      for (int n = 0; n < 2; n++) begin
        w.data = {8{32'h5A5A_0000 + 32'(n)}};
        w.strobe = '1;
        w.last = (n == 1);
        w.not_before = 0;
        w_queue.push_back(w);
      end
      void'(cluster_allocate(1, first_access_line, 0));
      void'(cluster_allocate(0, first_access_line + 1, 0));
      void'(cluster_allocate(2, first_access_line + 2, 0));
      void'(cluster_allocate(3, first_access_line + 3, 0));
      read_request(CONFIG_BASE, 8'd0, 3'd2, 0);
    endfunction

    function automatic void config_write_sized(bit [11:0] offset, bit [2:0] size, bit [31:0] value, bit [3:0] strobe);
      address_item_t aw;
      data_item_t w;
      aw.id = 8'(next_awid);
      next_awid = (next_awid + 1) % 256;
      aw.addr = CONFIG_BASE | 40'(offset);
      aw.len = 0;
      aw.size = size;
      aw.burst = BURST_INCR;
      aw.snoop = 4'b0000;
      aw.domain = 2'b00;
      aw.not_before = 0;
      aw.first_beat = w_queued;
      w_queued += int'(aw.len) + 1;
      aw_queue.push_back(aw);
      w.data = random_beat();
      w.strobe = '0;
      w.data[32*offset[4:2] +: 32] = value;
      w.strobe[4*offset[4:2] +: 4] = strobe;
      w.last = 1'b1;
      w.not_before = 0;
      w_queue.push_back(w);
    endfunction

    // clusters write back their dirty lines, then memory and every clean copy must match the reference order
    function automatic void final_compare();
      bit [35:0] keys [$];
      foreach (cluster_lines[key]) keys.push_back(key);
      foreach (keys[i]) begin
        if (cluster_lines[keys[i]].state == CL_VALID && cluster_lines[keys[i]].dirty != 0)
          cluster_write_back(int'(keys[i][35:34]), keys[i][33:0], cluster_lines[keys[i]].data, -1);
      end
      foreach (gold_data[line]) begin
        `CHECK(memory_read(line) == gold_data[line], $sformatf("memory line %h ends differing from the reference order", line))
      end
      foreach (memory_data[line]) begin
        if (!gold_data.exists(line)) `CHECK(memory_data[line] == initial_line(line), $sformatf("memory line %h written by no request", line))
        if (trace_on) $display("TRACE %0d MEM %h %h", cycle, line, memory_data[line]);
      end
      foreach (keys[i]) begin
        if (cluster_lines[keys[i]].state == CL_VALID && !stale.exists(keys[i]))
          `CHECK(cluster_lines[keys[i]].data == gold_read(keys[i][33:0]),
                 $sformatf("cluster %0d ends with line %h differing from the reference order", keys[i][35:34], keys[i][33:0]))
      end
    endfunction

    function automatic void clock_edge(sample_t sample);
      s = sample;
      if (finished) return;
      monitor_edge();
      compute_drive();
      cycle++;
    endfunction

  endclass

endpackage
