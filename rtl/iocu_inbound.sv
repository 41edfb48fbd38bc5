// The inbound unit is the ACE5-Lite subordinate. It decodes each write address, offers it to the tracker one line
// piece at a time, and then walks the write beats in the same order: each beat is merged into its piece's merge
// buffer line and, for writes that fit the memory beats as they come, handed straight to the memory issue. Write
// responses leave in address order once every piece has completed, and reads are served from the configuration
// registers.
module iocu_inbound
  import iocu_pkg::*;
#(
  parameter int          IO_ID_WIDTH    = 8,
  parameter int          INDEX_WIDTH    = 4,
  parameter int          UPDATE_CREDITS = 16,
  parameter logic [39:0] CONFIG_BASE    = 40'hF0_0000_0000,
  localparam int         CREDIT_WIDTH   = $clog2(UPDATE_CREDITS + 1)
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    accept_enable,
  input  logic                    scan_en,

  // ACE5-Lite pins
  input  logic                    io_awvalid,
  output logic                    io_awready,
  input  logic [IO_ID_WIDTH-1:0]  io_awid,
  input  logic [39:0]             io_awaddr,
  input  logic [7:0]              io_awlen,
  input  logic [2:0]              io_awsize,
  input  logic [1:0]              io_awburst,
  input  logic [3:0]              io_awsnoop,
  input  logic [1:0]              io_awdomain,
  input  logic                    io_wvalid,
  output logic                    io_wready,
  input  logic [255:0]            io_wdata,
  input  logic [31:0]             io_wstrb,
  input  logic                    io_wlast,
  output logic                    io_bvalid,
  input  logic                    io_bready,
  output logic [IO_ID_WIDTH-1:0]  io_bid,
  output logic [1:0]              io_bresp,
  input  logic                    io_arvalid,
  output logic                    io_arready,
  input  logic [IO_ID_WIDTH-1:0]  io_arid,
  input  logic [39:0]             io_araddr,
  input  logic [7:0]              io_arlen,
  input  logic [2:0]              io_arsize,
  output logic                    io_rvalid,
  input  logic                    io_rready,
  output logic [IO_ID_WIDTH-1:0]  io_rid,
  output logic [255:0]            io_rdata,
  output logic [1:0]              io_rresp,
  output logic                    io_rlast,

  // tracker
  output logic                    aw_arrival,
  input  logic                    lookup_enable,
  output logic                    head_valid,
  output logic                    head_last,
  output logic [LINE_WIDTH-1:0]   head_line_next,
  output logic                    head_write,
  output logic                    head_lookup,
  output logic                    head_direct,
  output logic [SLOT_WIDTH-1:0]   head_slot,
  output logic                    head_room,
  input  logic                    head_take,
  input  logic [INDEX_WIDTH-1:0]  allocated_entry,
  input  logic [5:0]              allocated_merge_line,
  output logic                    piece_done,
  output logic [INDEX_WIDTH-1:0]  piece_done_entry,
  output logic [1:0]              piece_done_halves,

  // merge buffer writes
  output logic                    merge_write,
  output logic [5:0]              merge_write_line,
  output logic                    merge_write_half,
  output logic                    merge_write_first,
  output logic [255:0]            merge_write_data,
  output logic [31:0]             merge_write_strobe,

  // beats handed to the memory issue
  input  logic                    direct_open,
  input  logic [INDEX_WIDTH-1:0]  direct_entry,
  input  logic                    direct_room_one,
  input  logic                    direct_room_two,
  output logic                    direct_beat,
  output logic                    direct_first,
  output logic                    direct_last,

  // configuration registers
  output logic                    config_write,
  output logic [9:0]              config_write_offset,
  output logic [31:0]             config_write_data,
  output logic [3:0]              config_write_strobe,
  output logic [9:0]              config_read_offset,
  input  logic [31:0]             config_read_data,

  // write responses
  output logic [SLOT_WIDTH-1:0]   response_head_slot,
  input  logic                    response_head_busy,
  input  logic                    retire_response_valid,
  input  logic [SLOT_WIDTH-1:0]   retire_response_slot,
  input  logic [1:0]              retire_response,
  input  logic                    retire_response_updated,

  // update port credits
  input  logic [CLUSTERS-1:0][CREDIT_WIDTH-1:0] outstanding_beats,
  input  logic [CLUSTERS-1:0]                   credit_returned
);

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_WRAP  = 2'b10;
  localparam int PIECE_DEPTH   = 8;
  localparam int ADDRESS_DEPTH = 8;
  localparam int W_DEPTH       = 3;

  // response queue, one slot per write address in handshake order
  logic [SLOTS-1:0][IO_ID_WIDTH-1:0] slot_id;
  logic [SLOTS-1:0][1:0]             slot_response;
  logic [SLOTS-1:0]                  slot_complete;
  logic [SLOT_WIDTH-1:0]             slot_write;
  logic [SLOT_WIDTH-1:0]             slot_read;
  logic [SLOT_WIDTH:0]               slot_count;
  logic                              slot_room;
  logic                              slot_pop;
  logic                              aw_fire;
  logic                              slot_mark;
  logic [SLOT_WIDTH-1:0]             slot_mark_index;
  logic [1:0]                        slot_mark_response;

  assign slot_room = slot_count != (SLOT_WIDTH+1)'(SLOTS);

  // decode of the write address, at the pins
  // The request is decoded before the port register, so the tracker's decision starts from registered bits. The
  // decode is kept shallow: whether the burst stays in one line is found per beat size, without adders, and the
  // number of pieces of a longer burst is worked out later from the port register.
  logic        in_window;
  logic        noshare;
  logic        write_no_snoop;
  logic        write_unique;
  logic        write_line_unique;
  logic        offset_aligned;
  logic        incr_single;
  logic        wrap_single;
  logic        in_single;
  logic        wrap_length_ok;
  logic        burst_error;
  logic        line_unique_ok;
  logic        config_ok;
  logic        in_error;
  logic        in_config;
  logic        in_write;
  logic        in_unique;
  logic        in_direct;

  assign in_window         = io_awaddr[39:12] == CONFIG_BASE[39:12];
  assign noshare           = io_awdomain == 2'b00 || io_awdomain == 2'b11;
  assign write_no_snoop    = noshare && io_awsnoop == 4'b0000;
  assign write_unique      = !noshare && io_awsnoop == 4'b0000;
  assign write_line_unique = !noshare && io_awsnoop == 4'b0001;

  // beats that fit between the aligned start address and the end of its line
  logic [6:0] beats_left;

  always_comb begin
    unique case (io_awsize)
      3'd0:    beats_left = 7'd64 - {1'b0, io_awaddr[5:0]};
      3'd1:    beats_left = 7'd32 - {2'b0, io_awaddr[5:1]};
      3'd2:    beats_left = 7'd16 - {3'b0, io_awaddr[5:2]};
      3'd3:    beats_left = 7'd8 - {4'b0, io_awaddr[5:3]};
      3'd4:    beats_left = 7'd4 - {5'b0, io_awaddr[5:4]};
      default: beats_left = 7'd2 - {6'b0, io_awaddr[5]};
    endcase
  end

  assign offset_aligned = (io_awaddr[5:0] & ~(6'h3F << io_awsize)) == '0;
  assign incr_single    = {1'b0, io_awlen} < {2'b0, beats_left};
  assign wrap_single    = {1'b0, io_awlen} < (9'd64 >> io_awsize);
  assign wrap_length_ok = io_awlen == 8'd1 || io_awlen == 8'd3 || io_awlen == 8'd7 || io_awlen == 8'd15;
  assign burst_error    = io_awsize > 3'd5 || io_awburst == 2'b11
                          || (io_awburst == BURST_FIXED && io_awlen != 8'd0)
                          || (io_awburst == BURST_WRAP && (!wrap_length_ok || !offset_aligned));
  assign line_unique_ok = io_awlen == 8'd1 && io_awsize == 3'd5 && io_awaddr[5:0] == 6'd0
                          && io_awburst != BURST_FIXED;
  assign config_ok      = io_awlen == 8'd0 && io_awsize <= 3'd2;
  assign in_config      = in_window && config_ok && !burst_error;
  assign in_unique      = write_unique || write_line_unique;

  always_comb begin
    unique case (io_awburst)
      BURST_FIXED: in_single = 1'b1;
      BURST_WRAP:  in_single = wrap_single;
      default:     in_single = incr_single;
    endcase
  end

  always_comb begin
    if (in_window) begin
      in_error = !config_ok || burst_error;
    end else begin
      in_error = burst_error || !(write_no_snoop || write_unique || write_line_unique)
                 || (write_unique && !in_single) || (write_line_unique && !line_unique_ok);
    end
  end

  assign in_write = !in_window && !in_error;

  // Memory beats can be taken as the write beats come when the burst fills halves in rising order.
  always_comb begin
    if (io_awsize == 3'd5) begin
      in_direct = !(io_awburst == BURST_WRAP && io_awlen == 8'd1 && io_awaddr[5]);
    end else begin
      in_direct = io_awlen == 8'd0;
    end
  end

  // write address port register
  localparam int AW_WIDTH = 40 + 8 + 3 + 2 + SLOT_WIDTH + 5 + LINE_WIDTH;

  logic [AW_WIDTH-1:0]    aw_in;
  logic [AW_WIDTH-1:0]    aw_out;
  logic [LINE_WIDTH-1:0]  aw_next_line;
  logic                   aw_pop;
  logic [39:0]            aw_addr;
  logic [7:0]             aw_len;
  logic [2:0]             aw_size;
  logic [1:0]             aw_burst;
  logic [SLOT_WIDTH-1:0]  aw_slot;
  logic                   aw_write;
  logic                   aw_config;
  logic                   aw_unique;
  logic                   aw_direct;
  logic                   aw_single;
  logic [13:0]            aw_bytes;
  logic [LINE_WIDTH-1:0]  aw_line_plus;
  logic [LINE_WIDTH-1:0]  in_line_plus;

  // The line after the start is worked out at the pins too, off the decode.
  assign in_line_plus = LINE_WIDTH'(add_small(64'(io_awaddr[39:6]), 3'd1));
  assign aw_bytes     = ({6'b0, aw_len} + 14'd1) << aw_size;

  assign aw_in = {io_awaddr, io_awlen, io_awsize, io_awburst, slot_write, in_write, in_config, in_unique, in_direct,
                  in_single || !in_write, in_line_plus};
  assign {aw_addr, aw_len, aw_size, aw_burst, aw_slot, aw_write, aw_config, aw_unique, aw_direct,
          aw_single, aw_line_plus} = aw_out;

  iocu_report_intake #(
    .WIDTH      (AW_WIDTH),
    .NEXT_WIDTH (LINE_WIDTH)
  ) u_aw_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable && slot_room),
    .in_valid      (io_awvalid),
    .in_ready      (io_awready),
    .in_data       (aw_in),
    .out_valid     (head_valid),
    .out_ready     (aw_pop),
    .out_data      (aw_out),
    .next_data     (aw_next_line)
  );

  assign aw_fire    = io_awvalid && io_awready;
  assign aw_arrival = aw_fire;

  assign head_write  = aw_write;
  assign head_lookup = aw_unique && lookup_enable;
  assign head_slot   = aw_slot;
  assign head_direct = aw_direct;

  // pieces of the head, one a line
  // A burst of several lines learns its number of pieces from the port register as its first piece is taken.
  logic [LINE_WIDTH-1:0] head_line;
  logic [5:0]            aligned_offset;
  logic [13:0]           burst_bytes;
  logic [6:0]            span_low;
  logic [7:0]            incr_last;
  logic [2:0]            wrap_lines_log;
  logic [LINE_WIDTH-1:0] wrap_mask;
  logic [7:0]            piece_total_minus_one;
  logic [7:0]            piece_last;
  logic [7:0]            piece_index;
  logic                  piece_first;
  logic [LINE_WIDTH-1:0] piece_line;
  logic                  last_piece;
  logic [LINE_WIDTH-1:0] next_line;

  assign aligned_offset = aw_addr[5:0] & ~((6'd1 << aw_size) - 6'd1);
  assign burst_bytes    = aw_bytes;

  // An INCR burst ends in the line of its start plus its whole lines, one more when the rest of its bytes runs
  // past the end of a line, and one less when it ends exactly on a line boundary.
  assign span_low = {1'b0, aligned_offset} + {1'b0, burst_bytes[5:0]};

  always_comb begin
    if (span_low > 7'd64) begin
      incr_last = burst_bytes[13:6] + 8'd1;
    end else if (span_low == '0) begin
      incr_last = burst_bytes[13:6] - 8'd1;
    end else begin
      incr_last = burst_bytes[13:6];
    end
  end

  assign wrap_lines_log = (burst_bytes >= 14'd512) ? 3'd3
                        : (burst_bytes >= 14'd256) ? 3'd2
                        : (burst_bytes >= 14'd128) ? 3'd1 : 3'd0;
  assign wrap_mask      = (LINE_WIDTH'(1) << wrap_lines_log) - LINE_WIDTH'(1);

  always_comb begin
    if (aw_single) begin
      piece_total_minus_one = '0;
    end else if (aw_burst == BURST_WRAP) begin
      piece_total_minus_one = (8'd1 << wrap_lines_log) - ((aligned_offset == 6'd0 || wrap_lines_log == 3'd0) ? 8'd1 : 8'd0);
    end else begin
      piece_total_minus_one = incr_last;
    end
  end

  assign head_line  = piece_first ? aw_addr[39:6] : piece_line;

  // The line after the head comes from registers: the port register's line plus one for the first piece, and a
  // register that runs one piece ahead for the others. WRAP keeps the bits above its container.
  logic [LINE_WIDTH-1:0] piece_line_plus;
  logic [LINE_WIDTH-1:0] line_plus_one;
  logic [LINE_WIDTH-1:0] following_plus_one;
  assign last_piece = piece_first ? aw_single : piece_index == piece_last;
  assign line_plus_one      = piece_first ? aw_line_plus : piece_line_plus;
  assign next_line          = (aw_burst == BURST_WRAP) ? ((head_line & ~wrap_mask) | (line_plus_one & wrap_mask))
                                                       : line_plus_one;
  assign following_plus_one = LINE_WIDTH'(add_small(64'(next_line), 3'd1));
  assign aw_pop     = head_take && last_piece;
  assign head_last  = last_piece;

  always_ff @(posedge clk) begin
    if (head_take && piece_first) begin
      piece_last <= piece_total_minus_one;
    end
  end

  // the line of the head in the next cycle, for the tracker's compare register
  always_comb begin
    if (head_take) begin
      head_line_next = last_piece ? aw_next_line : next_line;
    end else begin
      head_line_next = piece_first ? aw_next_line : piece_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      piece_index <= '0;
      piece_first <= 1'b1;
    end else if (head_take) begin
      piece_index <= last_piece ? '0 : piece_index + 1'b1;
      piece_first <= last_piece;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      piece_line      <= next_line;
      piece_line_plus <= following_plus_one;
    end
  end

  // beat addresses of a burst
  function automatic logic [39:0] step_address(input logic [39:0] address, input logic [2:0] size,
                                               input logic [1:0] burst, input logic [13:0] bytes);
    logic [39:0] aligned;
    logic [39:0] container;
    logic [39:0] result;
    aligned   = address & ~((40'd1 << size) - 40'd1);
    container = {26'b0, bytes} - 40'd1;
    unique case (burst)
      BURST_FIXED: result = address;
      BURST_WRAP:  result = (aligned & ~container) | ((aligned + (40'd1 << size)) & container);
      default:     result = aligned + (40'd1 << size);
    endcase
    return result;
  endfunction

  // The next beat leaves the line when the increment carries out of the line offset, for INCR and for a WRAP
  // whose container is larger than a line.
  function automatic logic leaves_line(input logic [5:0] offset, input logic [2:0] size, input logic [1:0] burst,
                                       input logic [13:0] bytes);
    logic [5:0] aligned;
    logic       carry;
    aligned = offset & ~((6'd1 << size) - 6'd1);
    carry   = ({1'b0, aligned} + (7'd1 << size)) > 7'd63;
    return carry && burst != BURST_FIXED && !(burst == BURST_WRAP && bytes <= 14'd64);
  endfunction

  function automatic logic [13:0] burst_length(input logic [7:0] len, input logic [2:0] size);
    return ({6'b0, len} + 14'd1) << size;
  endfunction

  // address queue for the W beats, pushed with the first piece
  // The first beat's line step is worked out as the burst is queued.
  logic head_step;

  assign head_step = leaves_line(aw_addr[5:0], aw_size, aw_burst, aw_bytes);

  logic [ADDRESS_DEPTH-1:0][39:0]           queue_addr;
  logic [ADDRESS_DEPTH-1:0][7:0]            queue_len;
  logic [ADDRESS_DEPTH-1:0][2:0]            queue_size;
  logic [ADDRESS_DEPTH-1:0][1:0]            queue_burst;
  logic [ADDRESS_DEPTH-1:0]                 queue_write;
  logic [ADDRESS_DEPTH-1:0]                 queue_config;
  logic [ADDRESS_DEPTH-1:0]                 queue_direct;
  logic [ADDRESS_DEPTH-1:0]                 queue_step;
  logic [ADDRESS_DEPTH-1:0][SLOT_WIDTH-1:0] queue_slot;
  logic [2:0]                               queue_head;
  logic [2:0]                               queue_tail;
  logic [3:0]                               queue_count;
  logic                                     queue_push;
  logic                                     queue_pop;

  // allocated pieces for the W beats
  logic [PIECE_DEPTH-1:0][INDEX_WIDTH-1:0]  piece_entry;
  logic [PIECE_DEPTH-1:0][5:0]              piece_merge_line;
  logic [2:0]                               piece_head;
  logic [2:0]                               piece_tail;
  logic [3:0]                               piece_count;
  logic                                     piece_push;
  logic                                     piece_pop;

  // the two queues full, registered
  logic queue_full;
  logic piece_full;

  assign head_room  = (!piece_first || !queue_full) && (!head_write || !piece_full);
  assign queue_push = head_take && piece_first;
  assign piece_push = head_take && head_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      queue_full  <= 1'b0;
      piece_head  <= '0;
      piece_tail  <= '0;
      piece_count <= '0;
      piece_full  <= 1'b0;
    end else begin
      queue_full  <= step_count(8'(queue_count), queue_push, queue_pop) == 8'(ADDRESS_DEPTH);
      piece_full  <= step_count(8'(piece_count), piece_push, piece_pop) == 8'(PIECE_DEPTH);
      queue_head  <= queue_head + 3'(queue_pop);
      queue_tail  <= queue_tail + 3'(queue_push);
      queue_count <= 4'(step_count(8'(queue_count), queue_push, queue_pop));
      piece_head  <= piece_head + 3'(piece_pop);
      piece_tail  <= piece_tail + 3'(piece_push);
      piece_count <= 4'(step_count(8'(piece_count), piece_push, piece_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (piece_push) begin
      piece_entry[piece_tail]      <= allocated_entry;
      piece_merge_line[piece_tail] <= allocated_merge_line;
    end
  end

  // Each address slot loads through a clock gate of its own, so the take reaches only the gates.
  for (genvar slot = 0; slot < ADDRESS_DEPTH; slot++) begin : g_queue
    logic slot_clock;

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [39:0]           addr_held;
    logic [7:0]            len_held;
    logic [2:0]            size_held;
    logic [1:0]            burst_held;
    logic                  write_held;
    logic                  config_held;
    logic                  direct_held;
    logic                  step_held;
    logic [SLOT_WIDTH-1:0] slot_held;

    always_ff @(posedge slot_clock) begin
      addr_held   <= aw_addr;
      len_held    <= aw_len;
      size_held   <= aw_size;
      burst_held  <= aw_burst;
      write_held  <= head_write;
      config_held <= aw_config;
      direct_held <= head_direct;
      step_held   <= head_step;
      slot_held   <= aw_slot;
    end

    assign queue_addr[slot]   = addr_held;
    assign queue_len[slot]    = len_held;
    assign queue_size[slot]   = size_held;
    assign queue_burst[slot]  = burst_held;
    assign queue_write[slot]  = write_held;
    assign queue_config[slot] = config_held;
    assign queue_direct[slot] = direct_held;
    assign queue_step[slot]   = step_held;
    assign queue_slot[slot]   = slot_held;
  end

  // piece at the head, held in registers of its own
  // It loads whenever a piece leaves or the queue is empty: the piece behind it, or else the one allocated now.
  logic                   pieces_behind;
  logic                   piece_clock;
  logic [INDEX_WIDTH-1:0] piece_head_entry;
  logic [5:0]             piece_head_merge_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pieces_behind <= 1'b0;
    end else begin
      pieces_behind <= step_count(8'(piece_count), piece_push, piece_pop) > 8'd1;
    end
  end

  iocu_clock_gate u_piece_gate (
    .clk         (clk),
    .enable      (piece_pop || piece_count == '0),
    .test_enable (scan_en),
    .gated_clk   (piece_clock)
  );

  always_ff @(posedge piece_clock) begin
    if (pieces_behind) begin
      piece_head_entry      <= piece_entry[piece_head + 3'd1];
      piece_head_merge_line <= piece_merge_line[piece_head + 3'd1];
    end else begin
      piece_head_entry      <= allocated_entry;
      piece_head_merge_line <= allocated_merge_line;
    end
  end

  // write data port registers
  // The beats queue up in place, so the oldest one always sits in the first registers. Each register loads
  // through its own clock gate and picks its data by the count alone, so the handshakes reach only the gates.
  logic [W_DEPTH-1:0][255:0] w_data;
  logic [W_DEPTH-1:0][31:0]  w_strobe;
  logic [W_DEPTH-1:0]        w_last;
  logic [1:0]                w_count;
  logic [1:0]                w_target;
  logic                      w_fire;
  logic                      w_pop;

  assign io_wready = accept_enable && w_count != 2'(W_DEPTH);
  assign w_fire    = io_wvalid && io_wready;
  assign w_target  = w_count - 2'(w_pop);

  // The data selects have registers of their own, apart from the count.
  logic [W_DEPTH-2:0] w_behind;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_count  <= '0;
      w_behind <= '0;
    end else begin
      w_count <= 2'(step_count(8'(w_count), w_fire, w_pop));
      for (int index = 0; index < W_DEPTH - 1; index++) begin
        w_behind[index] <= step_count(8'(w_count), w_fire, w_pop) > 8'(index + 1);
      end
    end
  end

  for (genvar index = 0; index < W_DEPTH; index++) begin : g_w_port
    logic load;
    logic port_clock;

    assign load = (w_pop && w_count > 2'(index)) || (w_fire && w_target == 2'(index));

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    logic [255:0] data_held;
    logic [31:0]  strobe_held;
    logic         last_held;

    if (index == W_DEPTH - 1) begin : g_last
      always_ff @(posedge port_clock) begin
        data_held   <= io_wdata;
        strobe_held <= io_wstrb;
        last_held   <= io_wlast;
      end
    end else begin : g_inner
      always_ff @(posedge port_clock) begin
        data_held   <= w_behind[index] ? w_data[index+1] : io_wdata;
        strobe_held <= w_behind[index] ? w_strobe[index+1] : io_wstrb;
        last_held   <= w_behind[index] ? w_last[index+1] : io_wlast;
      end
    end

    assign w_data[index]   = data_held;
    assign w_strobe[index] = strobe_held;
    assign w_last[index]   = last_held;
  end

  // walk the beats of the address queue head
  // The burst at the head of the queue and its present beat are held in registers: the beat's address, whether it
  // is the burst's last, and whether the next beat leaves its line. Each beat works out the next one's, so the
  // decision to take a beat starts from registers alone.
  logic                   walk_load;
  logic                   walk_clock;
  logic                   walk_next_burst;
  logic [39:0]            next_addr;
  logic [7:0]             next_len;
  logic [2:0]             next_size;
  logic [1:0]             next_burst;
  logic [13:0]            next_bytes;
  logic                   next_write;
  logic                   next_config;
  logic                   next_direct;
  logic                   next_step;
  logic [SLOT_WIDTH-1:0]  next_slot;
  logic [39:0]            stepped_addr;
  logic [39:0]            beat_addr;
  logic [7:0]             burst_len;
  logic [2:0]             burst_size;
  logic [1:0]             burst_type;
  logic [13:0]            burst_bytes_held;
  logic                   burst_write;
  logic                   burst_config;
  logic                   burst_direct;
  logic [SLOT_WIDTH-1:0]  burst_slot;
  logic [7:0]             walk_beat;
  logic                   walk_in_piece;
  logic [1:0]             walk_halves;
  logic                   walk_last_error;
  logic                   beat_last_error;
  logic                   beat_last;
  logic                   line_step;
  logic                   beat_piece_last;
  logic                   beat_piece_first;
  logic                   beat_ready;
  logic [255:0]           beat_data;
  logic [31:0]            beat_strobe;
  logic                   beat_wlast;
  logic [1:0]             beat_halves;
  logic [INDEX_WIDTH-1:0] beat_entry;
  logic                   queue_valid;
  logic [2:0]             queue_next;

  assign queue_valid = queue_count != '0;
  assign queue_next  = queue_head + 3'd1;

  // The data selects of the walk have registers of their own: a burst queued behind the head, and a new burst
  // to load in the next cycle.
  logic bursts_behind;
  logic walk_select;
  logic beat_last_next;

  always_comb begin
    if (!walk_load) begin
      beat_last_next = beat_last;
    end else if (walk_next_burst) begin
      beat_last_next = next_len == '0;
    end else begin
      beat_last_next = walk_beat + 8'd1 == burst_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bursts_behind <= 1'b0;
      walk_select   <= 1'b1;
    end else begin
      bursts_behind <= step_count(8'(queue_count), queue_push, queue_pop) > 8'd1;
      walk_select   <= step_count(8'(queue_count), queue_push, queue_pop) == '0 || beat_last_next;
    end
  end

  // the burst that follows: the one queued behind the head, or else the one pushed now
  always_comb begin
    if (bursts_behind) begin
      next_addr   = queue_addr[queue_next];
      next_len    = queue_len[queue_next];
      next_size   = queue_size[queue_next];
      next_burst  = queue_burst[queue_next];
      next_write  = queue_write[queue_next];
      next_config = queue_config[queue_next];
      next_direct = queue_direct[queue_next];
      next_step   = queue_step[queue_next];
      next_slot   = queue_slot[queue_next];
    end else begin
      next_addr   = aw_addr;
      next_len    = aw_len;
      next_size   = aw_size;
      next_burst  = aw_burst;
      next_write  = head_write;
      next_config = aw_config;
      next_direct = head_direct;
      next_step   = head_step;
      next_slot   = aw_slot;
    end
  end

  assign next_bytes   = burst_length(next_len, next_size);
  assign stepped_addr = step_address(beat_addr, burst_size, burst_type, burst_bytes_held);

  // The registers load on every beat taken and while the queue is empty, so the take reaches only the gate.
  assign walk_next_burst = !queue_valid || beat_last;
  assign walk_load       = !queue_valid || beat_ready;

  iocu_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    beat_last <= beat_last_next;
    if (walk_select) begin
      beat_addr        <= next_addr;
      line_step        <= next_step;
      burst_len        <= next_len;
      burst_size       <= next_size;
      burst_type       <= next_burst;
      burst_bytes_held <= next_bytes;
      burst_write      <= next_write;
      burst_config     <= next_config;
      burst_direct     <= next_direct;
      burst_slot       <= next_slot;
    end else begin
      beat_addr <= stepped_addr;
      line_step <= leaves_line(stepped_addr[5:0], burst_size, burst_type, burst_bytes_held);
    end
  end

  assign beat_piece_last  = beat_last || line_step;
  assign beat_piece_first = !walk_in_piece;
  assign beat_data        = w_data[0];
  assign beat_strobe      = w_strobe[0];
  assign beat_wlast       = w_last[0];
  assign beat_entry       = piece_head_entry;
  assign beat_halves      = (beat_piece_first ? 2'b00 : walk_halves) | ((|beat_strobe) ? (2'b01 << beat_addr[5]) : 2'b00);

  always_comb begin
    beat_ready = 1'b0;
    if (queue_valid && w_count != '0) begin
      if (!burst_write) begin
        beat_ready = 1'b1;
      end else if (piece_count != '0) begin
        if (!burst_direct) begin
          beat_ready = 1'b1;
        end else begin
          beat_ready = direct_open && direct_entry == beat_entry
                       && ((beat_piece_first && beat_piece_last) ? direct_room_two : direct_room_one);
        end
      end
    end
  end

  assign w_pop     = beat_ready;
  assign queue_pop = beat_ready && beat_last;
  assign piece_pop = beat_ready && burst_write && beat_piece_last;

  // WLAST must agree with the beat count of AWLEN
  assign beat_last_error = (walk_beat != '0 && walk_last_error) || (beat_wlast != beat_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_beat       <= '0;
      walk_in_piece   <= 1'b0;
      walk_last_error <= 1'b0;
    end else if (beat_ready) begin
      walk_beat       <= beat_last ? '0 : walk_beat + 1'b1;
      walk_in_piece   <= !beat_piece_last;
      walk_last_error <= beat_last_error;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      walk_halves <= beat_halves;
    end
  end

  // merge buffer and memory
  assign merge_write        = beat_ready && burst_write;
  assign merge_write_line   = piece_head_merge_line;
  assign merge_write_half   = beat_addr[5];
  assign merge_write_first  = beat_piece_first;
  assign merge_write_data   = beat_data;
  assign merge_write_strobe = beat_strobe;

  assign direct_beat  = merge_write && burst_direct;
  assign direct_first = beat_piece_first;
  assign direct_last  = beat_piece_last;

  // A piece is reported done a cycle late, once its last beat is in the merge buffer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      piece_done <= 1'b0;
    end else begin
      piece_done <= piece_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (piece_pop) begin
      piece_done_entry  <= beat_entry;
      piece_done_halves <= beat_halves;
    end
  end

  // configuration writes, registered on the way to the registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= beat_ready && burst_config;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready && burst_config) begin
      config_write_offset <= beat_addr[11:2];
      config_write_data   <= beat_data[32*beat_addr[4:2] +: 32];
      config_write_strobe <= beat_strobe[4*beat_addr[4:2] +: 4];
    end
  end

  // completion of the address in the response queue
  assign slot_mark          = queue_pop;
  assign slot_mark_index    = burst_slot;
  assign slot_mark_response = ((burst_write || burst_config) && !beat_last_error)
                              ? RESPONSE_OKAY : RESPONSE_SLVERR;

  // write responses
  // Retired responses arrive a cycle after the retire, and a slot with one still on its way is not answered yet.
  logic                  retire_seen;
  logic [SLOT_WIDTH-1:0] retire_seen_slot;
  logic [1:0]            retire_seen_response;
  logic                  head_done;

  assign retire_seen          = retire_response_valid;
  assign retire_seen_slot     = retire_response_slot;
  assign retire_seen_response = retire_response;

  // credit wait of the responses
  // A write that sent updates is answered only when every beat sent before its retire has its credit back, so the
  // beats still out at its retire are counted down in a wait record. Credits return in beat order, so a later
  // snapshot never needs less than an earlier one, and the newest record takes a snapshot over when none is free.
  localparam int RECORDS      = 4;
  localparam int RECORD_WIDTH = $clog2(RECORDS);

  logic [CLUSTERS-1:0][CREDIT_WIDTH-1:0]              snapshot;
  logic [CLUSTERS-1:0]                                credit_seen;
  logic                                               wait_request;
  logic [SLOT_WIDTH-1:0]                              wait_slot;
  logic                                               snapshot_take;
  logic [RECORDS-1:0][CLUSTERS-1:0][CREDIT_WIDTH-1:0] record_count;
  logic [RECORDS-1:0]                                 record_free;
  logic [RECORDS-1:0]                                 record_free_next;
  logic [RECORD_WIDTH-1:0]                            record_newest;
  logic [RECORD_WIDTH-1:0]                            record_chosen;
  logic [SLOTS-1:0]                                   slot_wait;
  logic [SLOTS-1:0]                                   slot_wait_next;
  logic [SLOTS-1:0][RECORD_WIDTH-1:0]                 slot_record;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot     <= '0;
      credit_seen  <= '0;
      wait_request <= 1'b0;
    end else begin
      snapshot     <= outstanding_beats;
      credit_seen  <= credit_returned;
      wait_request <= retire_seen && retire_response_updated;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_seen) begin
      wait_slot <= retire_seen_slot;
    end
  end

  assign snapshot_take = wait_request && snapshot != '0;

  // the lowest free record, or the newest when none is free
  always_comb begin
    record_chosen = record_newest;
    for (int record = RECORDS - 1; record >= 0; record--) begin
      if (record_free[record]) begin
        record_chosen = RECORD_WIDTH'(record);
      end
    end
  end

  // Whether a record is free is kept in a register of its own, worked out a cycle ahead, so that the record choice
  // and the slots start from registers.
  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      logic emptying;
      emptying = 1'b1;
      for (int port = 0; port < CLUSTERS; port++) begin
        if (record_count[record][port] > CREDIT_WIDTH'(credit_seen[port])) begin
          emptying = 1'b0;
        end
      end
      record_free_next[record] = emptying && !(snapshot_take && record_chosen == RECORD_WIDTH'(record));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_count  <= '0;
      record_free   <= '1;
      record_newest <= '0;
    end else begin
      record_free <= record_free_next;
      for (int record = 0; record < RECORDS; record++) begin
        for (int port = 0; port < CLUSTERS; port++) begin
          if (snapshot_take && record_chosen == RECORD_WIDTH'(record)) begin
            record_count[record][port] <= snapshot[port];
          end else if (credit_seen[port] && record_count[record][port] != '0) begin
            record_count[record][port] <= record_count[record][port] - 1'b1;
          end
        end
      end
      if (snapshot_take) begin
        record_newest <= record_chosen;
      end
    end
  end

  // A slot waits from its retire on. It stops a cycle later if nothing was out, and otherwise once its record has
  // counted down to zero.
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      if (retire_seen && retire_response_updated && retire_seen_slot == SLOT_WIDTH'(index)) begin
        slot_wait_next[index] = 1'b1;
      end else if (wait_request && wait_slot == SLOT_WIDTH'(index)) begin
        slot_wait_next[index] = snapshot != '0;
      end else begin
        slot_wait_next[index] = slot_wait[index] && !record_free[slot_record[index]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_wait <= '0;
    end else begin
      slot_wait <= slot_wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      slot_record[wait_slot] <= record_chosen;
    end
  end

  // A slot can be answered when all its pieces are in and it waits for no credits. Both are kept in one register
  // a slot, so the head's choice reads no more than before.
  logic [SLOTS-1:0] slot_complete_next;
  logic [SLOTS-1:0] slot_answerable;

  always_comb begin
    slot_complete_next = slot_complete;
    if (slot_mark) begin
      slot_complete_next[slot_mark_index] = 1'b1;
    end
    if (aw_fire) begin
      slot_complete_next[slot_write] = 1'b0;
    end
  end

  assign response_head_slot = slot_read;
  assign head_done          = slot_count != '0 && slot_answerable[slot_read] && !response_head_busy
                              && !(retire_seen && retire_seen_slot == slot_read);
  assign slot_pop           = head_done && (!io_bvalid || io_bready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_write      <= '0;
      slot_read       <= '0;
      slot_count      <= '0;
      slot_complete   <= '0;
      slot_answerable <= '0;
      io_bvalid       <= 1'b0;
    end else begin
      slot_write      <= slot_write + SLOT_WIDTH'(aw_fire);
      slot_read       <= slot_read + SLOT_WIDTH'(slot_pop);
      slot_count      <= (SLOT_WIDTH+1)'(step_count(8'(slot_count), aw_fire, slot_pop));
      slot_complete   <= slot_complete_next;
      slot_answerable <= slot_complete_next & ~slot_wait_next;
      if (slot_pop) begin
        io_bvalid <= 1'b1;
      end else if (io_bready) begin
        io_bvalid <= 1'b0;
      end
    end
  end

  logic [SLOTS-1:0][1:0] slot_merged;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      slot_merged[index] = slot_response[index];
      if (retire_seen && retire_seen_slot == SLOT_WIDTH'(index)) begin
        slot_merged[index] = worst_response(slot_merged[index], retire_seen_response);
      end
      if (slot_mark && slot_mark_index == SLOT_WIDTH'(index)) begin
        slot_merged[index] = worst_response(slot_merged[index], slot_mark_response);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (aw_fire && slot_write == SLOT_WIDTH'(index)) begin
        slot_id[index]       <= io_awid;
        slot_response[index] <= RESPONSE_OKAY;
      end else begin
        slot_response[index] <= slot_merged[index];
      end
    end
    if (slot_pop) begin
      io_bid   <= slot_id[slot_read];
      io_bresp <= slot_response[slot_read];
    end
  end

  // reads, answered from the configuration registers
  localparam int AR_WIDTH = IO_ID_WIDTH + 40 + 8 + 3;

  logic                   ar_valid;
  logic [AR_WIDTH-1:0]    ar_out;
  logic [IO_ID_WIDTH-1:0] ar_id;
  logic [39:0]            ar_addr;
  logic [7:0]             ar_len;
  logic [2:0]             ar_size;
  logic [7:0]             read_beat;
  logic                   read_step;
  logic                   read_last;
  logic                   read_in_window;
  logic                   read_ok;
  logic [1:0]             read_low;
  logic [1:0]             read_high;
  logic [31:0]            read_bytes;

  iocu_report_intake #(
    .WIDTH      (AR_WIDTH),
    .NEXT_WIDTH (1)
  ) u_ar_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .in_valid      (io_arvalid),
    .in_ready      (io_arready),
    .in_data       ({io_arid, io_araddr, io_arlen, io_arsize}),
    .out_valid     (ar_valid),
    .out_ready     (read_step && read_last),
    .out_data      (ar_out),
    /* verilator lint_off PINCONNECTEMPTY */
    .next_data     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign {ar_id, ar_addr, ar_len, ar_size} = ar_out;
  assign read_in_window     = ar_addr[39:12] == CONFIG_BASE[39:12];
  assign read_ok            = read_in_window && ar_len == 8'd0 && ar_size <= 3'd2;
  assign read_last          = read_beat == ar_len;
  // A beat is loaded only into an empty read port, so RREADY reaches no wide enable.
  assign read_step          = ar_valid && !io_rvalid;
  assign config_read_offset = ar_addr[11:2];

  // only the bytes of the transfer are returned
  assign read_low  = ar_addr[1:0];
  assign read_high = (ar_addr[1:0] & ~((2'd1 << ar_size[1:0]) - 2'd1)) + ((2'd1 << ar_size[1:0]) - 2'd1);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_bytes[8*index +: 8] = (2'(index) >= read_low && 2'(index) <= read_high) ? config_read_data[8*index +: 8] : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_beat <= '0;
      io_rvalid <= 1'b0;
    end else begin
      if (read_step) begin
        read_beat <= read_last ? '0 : read_beat + 1'b1;
      end
      if (read_step) begin
        io_rvalid <= 1'b1;
      end else if (io_rready) begin
        io_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_step) begin
      io_rid   <= ar_id;
      io_rlast <= read_last;
      io_rresp <= read_ok ? RESPONSE_OKAY : (read_in_window ? RESPONSE_SLVERR : RESPONSE_DECERR);
      io_rdata <= read_ok ? (256'(read_bytes) << (32 * ar_addr[4:2])) : '0;
    end
  end

  // usage checks
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_take |-> head_valid && head_room);
  for (genvar record = 0; record < RECORDS; record++) begin : g_record_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) record_free[record] == (record_count[record] == '0));
  end
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) piece_pop |-> piece_count != '0);

endmodule
