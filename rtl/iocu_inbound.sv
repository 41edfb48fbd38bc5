// The inbound unit is the ACE5-Lite subordinate. It decodes each write address, offers it to the tracker one line
// piece at a time, and then walks the write beats in the same order: each beat is merged into its piece's merge
// buffer line and, for writes that fit the memory beats as they come, handed straight to the memory issue. Write
// responses leave in address order once every piece has completed, and reads are served from the configuration
// registers.
module iocu_inbound
  import iocu_pkg::*;
#(
  parameter int          IO_ID_WIDTH = 8,
  parameter int          INDEX_WIDTH = 4,
  parameter logic [39:0] CONFIG_BASE = 40'hF0_0000_0000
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
  input  logic [TICKET_WIDTH-1:0] ticket,
  output logic                    aw_arrival,
  input  logic                    lookup_enable,
  output logic                    head_valid,
  output logic [TICKET_WIDTH-1:0] head_ticket,
  output logic [LINE_WIDTH-1:0]   head_line,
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
  input  logic [1:0]              retire_response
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

  // write address port register
  localparam int AW_WIDTH = 40 + 8 + 3 + 2 + 4 + 2 + TICKET_WIDTH + SLOT_WIDTH;

  logic [AW_WIDTH-1:0]    aw_in;
  logic [AW_WIDTH-1:0]    aw_out;
  logic                   aw_pop;
  logic [39:0]            aw_addr;
  logic [7:0]             aw_len;
  logic [2:0]             aw_size;
  logic [1:0]             aw_burst;
  logic [3:0]             aw_snoop;
  logic [1:0]             aw_domain;
  logic [SLOT_WIDTH-1:0]  aw_slot;

  assign aw_in = {io_awaddr, io_awlen, io_awsize, io_awburst, io_awsnoop, io_awdomain, ticket, slot_write};
  assign {aw_addr, aw_len, aw_size, aw_burst, aw_snoop, aw_domain, head_ticket, aw_slot} = aw_out;

  iocu_report_intake #(
    .WIDTH (AW_WIDTH)
  ) u_aw_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .accept_enable (accept_enable && slot_room),
    .in_valid      (io_awvalid),
    .in_ready      (io_awready),
    .in_data       (aw_in),
    .out_valid     (head_valid),
    .out_ready     (aw_pop),
    .out_data      (aw_out)
  );

  assign aw_fire    = io_awvalid && io_awready;
  assign aw_arrival = aw_fire;

  // decode of the head
  logic        in_window;
  logic        noshare;
  logic        write_no_snoop;
  logic        write_unique;
  logic        write_line_unique;
  logic [5:0]  aligned_offset;
  logic [13:0] burst_bytes;
  logic [14:0] incr_end;
  logic        single_line;
  logic        wrap_length_ok;
  logic        burst_error;
  logic        line_unique_ok;
  logic        config_ok;
  logic        head_error;
  logic        head_config;

  assign in_window         = aw_addr[39:12] == CONFIG_BASE[39:12];
  assign noshare           = aw_domain == 2'b00 || aw_domain == 2'b11;
  assign write_no_snoop    = noshare && aw_snoop == 4'b0000;
  assign write_unique      = !noshare && aw_snoop == 4'b0000;
  assign write_line_unique = !noshare && aw_snoop == 4'b0001;
  assign aligned_offset    = aw_addr[5:0] & ~((6'd1 << aw_size) - 6'd1);
  assign burst_bytes       = ({6'b0, aw_len} + 14'd1) << aw_size;
  assign incr_end          = {9'b0, aligned_offset} + {1'b0, burst_bytes} - 15'd1;
  assign single_line       = (aw_burst == BURST_WRAP) ? (burst_bytes <= 14'd64) : (incr_end < 15'd64);
  assign wrap_length_ok    = aw_len == 8'd1 || aw_len == 8'd3 || aw_len == 8'd7 || aw_len == 8'd15;
  assign burst_error       = aw_size > 3'd5 || aw_burst == 2'b11
                             || (aw_burst == BURST_FIXED && aw_len != 8'd0)
                             || (aw_burst == BURST_WRAP && (!wrap_length_ok || aligned_offset != aw_addr[5:0]));
  assign line_unique_ok    = aw_len == 8'd1 && aw_size == 3'd5 && aw_addr[5:0] == 6'd0 && aw_burst != BURST_FIXED;
  assign config_ok         = aw_len == 8'd0 && aw_size <= 3'd2;
  assign head_config       = in_window && config_ok && aw_burst != 2'b11;

  always_comb begin
    if (in_window) begin
      head_error = !config_ok || aw_burst == 2'b11;
    end else begin
      head_error = burst_error || !(write_no_snoop || write_unique || write_line_unique)
                   || (write_unique && !single_line) || (write_line_unique && !line_unique_ok);
    end
  end

  assign head_write  = !in_window && !head_error;
  assign head_lookup = (write_unique || write_line_unique) && lookup_enable;
  assign head_slot   = aw_slot;

  // Memory beats can be taken as the write beats come when the burst fills halves in rising order.
  always_comb begin
    if (aw_size == 3'd5) begin
      head_direct = !(aw_burst == BURST_WRAP && aw_len == 8'd1 && aw_addr[5]);
    end else begin
      head_direct = aw_len == 8'd0;
    end
  end

  // pieces of a write, one a line
  logic [2:0]            wrap_lines_log;
  logic [LINE_WIDTH-1:0] wrap_mask;
  logic [7:0]            piece_total_minus_one;
  logic [7:0]            piece_index;
  logic [LINE_WIDTH-1:0] piece_line;
  logic                  last_piece;
  logic [LINE_WIDTH-1:0] next_line;

  assign wrap_lines_log = (burst_bytes >= 14'd512) ? 3'd3
                        : (burst_bytes >= 14'd256) ? 3'd2
                        : (burst_bytes >= 14'd128) ? 3'd1 : 3'd0;
  assign wrap_mask      = (LINE_WIDTH'(1) << wrap_lines_log) - LINE_WIDTH'(1);

  always_comb begin
    if (!head_write || aw_burst == BURST_FIXED) begin
      piece_total_minus_one = '0;
    end else if (aw_burst == BURST_WRAP) begin
      piece_total_minus_one = (8'd1 << wrap_lines_log) - ((aligned_offset == 6'd0 || wrap_lines_log == 3'd0) ? 8'd1 : 8'd0);
    end else begin
      piece_total_minus_one = 8'(incr_end >> 6);
    end
  end

  assign head_line  = (piece_index == '0) ? aw_addr[39:6] : piece_line;
  assign last_piece = piece_index == piece_total_minus_one;
  assign next_line  = (aw_burst == BURST_WRAP) ? ((head_line & ~wrap_mask) | ((head_line + 1'b1) & wrap_mask))
                                               : head_line + 1'b1;
  assign aw_pop     = head_take && last_piece;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      piece_index <= '0;
    end else if (head_take) begin
      piece_index <= last_piece ? '0 : piece_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      piece_line <= next_line;
    end
  end

  // address queue for the W beats, pushed with the first piece
  logic [ADDRESS_DEPTH-1:0][39:0]           queue_addr;
  logic [ADDRESS_DEPTH-1:0][7:0]            queue_len;
  logic [ADDRESS_DEPTH-1:0][2:0]            queue_size;
  logic [ADDRESS_DEPTH-1:0][1:0]            queue_burst;
  logic [ADDRESS_DEPTH-1:0]                 queue_write;
  logic [ADDRESS_DEPTH-1:0]                 queue_config;
  logic [ADDRESS_DEPTH-1:0]                 queue_direct;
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

  assign head_room  = (piece_index != '0 || queue_count != 4'(ADDRESS_DEPTH))
                      && (!head_write || piece_count != 4'(PIECE_DEPTH));
  assign queue_push = head_take && piece_index == '0;
  assign piece_push = head_take && head_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      piece_head  <= '0;
      piece_tail  <= '0;
      piece_count <= '0;
    end else begin
      queue_head  <= queue_head + 3'(queue_pop);
      queue_tail  <= queue_tail + 3'(queue_push);
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      piece_head  <= piece_head + 3'(piece_pop);
      piece_tail  <= piece_tail + 3'(piece_push);
      piece_count <= piece_count + 4'(piece_push) - 4'(piece_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_addr[queue_tail]   <= aw_addr;
      queue_len[queue_tail]    <= aw_len;
      queue_size[queue_tail]   <= aw_size;
      queue_burst[queue_tail]  <= aw_burst;
      queue_write[queue_tail]  <= head_write;
      queue_config[queue_tail] <= head_config;
      queue_direct[queue_tail] <= head_direct;
      queue_slot[queue_tail]   <= aw_slot;
    end
    if (piece_push) begin
      piece_entry[piece_tail]      <= allocated_entry;
      piece_merge_line[piece_tail] <= allocated_merge_line;
    end
  end

  // write data port registers
  logic [W_DEPTH-1:0][255:0] w_data;
  logic [W_DEPTH-1:0][31:0]  w_strobe;
  logic [W_DEPTH-1:0]        w_last;
  logic [1:0]                w_head;
  logic [1:0]                w_tail;
  logic [1:0]                w_count;
  logic                      w_fire;
  logic                      w_pop;

  assign io_wready = accept_enable && w_count != 2'(W_DEPTH);
  assign w_fire    = io_wvalid && io_wready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_head  <= '0;
      w_tail  <= '0;
      w_count <= '0;
    end else begin
      if (w_pop) begin
        w_head <= (w_head == 2'(W_DEPTH - 1)) ? '0 : w_head + 1'b1;
      end
      if (w_fire) begin
        w_tail <= (w_tail == 2'(W_DEPTH - 1)) ? '0 : w_tail + 1'b1;
      end
      w_count <= w_count + 2'(w_fire) - 2'(w_pop);
    end
  end

  for (genvar index = 0; index < W_DEPTH; index++) begin : g_w_port
    logic load;
    logic port_clock;

    assign load = w_fire && w_tail == 2'(index);

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    logic [255:0] data_held;
    logic [31:0]  strobe_held;
    logic         last_held;

    always_ff @(posedge port_clock) begin
      data_held   <= io_wdata;
      strobe_held <= io_wstrb;
      last_held   <= io_wlast;
    end

    assign w_data[index]   = data_held;
    assign w_strobe[index] = strobe_held;
    assign w_last[index]   = last_held;
  end

  // walk the beats of the address queue head
  logic [39:0]            walk_addr;
  logic [7:0]             walk_beat;
  logic                   walk_in_piece;
  logic [1:0]             walk_halves;
  logic                   walk_last_error;
  logic                   beat_last_error;
  logic [39:0]            beat_addr;
  logic [39:0]            beat_aligned;
  logic [39:0]            beat_next;
  logic [39:0]            wrap_bytes_mask;
  logic [13:0]            queue_bytes;
  logic                   beat_last;
  logic                   beat_piece_last;
  logic                   beat_piece_first;
  logic                   beat_ready;
  logic [255:0]           beat_data;
  logic [31:0]            beat_strobe;
  logic                   beat_wlast;
  logic [1:0]             beat_halves;
  logic [INDEX_WIDTH-1:0] beat_entry;
  logic                   queue_valid;

  assign queue_valid     = queue_count != '0;
  assign beat_addr       = (walk_beat == '0) ? queue_addr[queue_head] : walk_addr;
  assign beat_aligned    = beat_addr & ~((40'd1 << queue_size[queue_head]) - 40'd1);
  assign queue_bytes     = ({6'b0, queue_len[queue_head]} + 14'd1) << queue_size[queue_head];
  assign wrap_bytes_mask = {26'b0, queue_bytes} - 40'd1;

  always_comb begin
    unique case (queue_burst[queue_head])
      BURST_FIXED: beat_next = beat_addr;
      BURST_WRAP:  beat_next = (beat_aligned & ~wrap_bytes_mask)
                               | ((beat_aligned + (40'd1 << queue_size[queue_head])) & wrap_bytes_mask);
      default:     beat_next = beat_aligned + (40'd1 << queue_size[queue_head]);
    endcase
  end

  // The next beat leaves the line when the increment carries out of the line offset, for INCR and for a WRAP
  // whose container is larger than a line.
  logic offset_carry;
  logic line_step;

  assign offset_carry    = ({1'b0, beat_aligned[5:0]} + (7'd1 << queue_size[queue_head])) > 7'd63;
  assign line_step       = offset_carry && queue_burst[queue_head] != BURST_FIXED
                           && !(queue_burst[queue_head] == BURST_WRAP && queue_bytes <= 14'd64);
  assign beat_last       = walk_beat == queue_len[queue_head];
  assign beat_piece_last = beat_last || line_step;
  assign beat_piece_first = !walk_in_piece;
  assign beat_data        = (w_head == 2'd2) ? w_data[2] : (w_head[0] ? w_data[1] : w_data[0]);
  assign beat_strobe      = (w_head == 2'd2) ? w_strobe[2] : (w_head[0] ? w_strobe[1] : w_strobe[0]);
  assign beat_wlast       = (w_head == 2'd2) ? w_last[2] : (w_head[0] ? w_last[1] : w_last[0]);
  assign beat_entry       = piece_entry[piece_head];
  assign beat_halves      = (beat_piece_first ? 2'b00 : walk_halves) | ((|beat_strobe) ? (2'b01 << beat_addr[5]) : 2'b00);

  always_comb begin
    beat_ready = 1'b0;
    if (queue_valid && w_count != '0) begin
      if (!queue_write[queue_head]) begin
        beat_ready = 1'b1;
      end else if (piece_count != '0) begin
        if (!queue_direct[queue_head]) begin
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
  assign piece_pop = beat_ready && queue_write[queue_head] && beat_piece_last;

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
      walk_addr   <= beat_next;
      walk_halves <= beat_halves;
    end
  end

  // merge buffer and memory
  assign merge_write        = beat_ready && queue_write[queue_head];
  assign merge_write_line   = piece_merge_line[piece_head];
  assign merge_write_half   = beat_addr[5];
  assign merge_write_first  = beat_piece_first;
  assign merge_write_data   = beat_data;
  assign merge_write_strobe = beat_strobe;

  assign direct_beat  = merge_write && queue_direct[queue_head];
  assign direct_first = beat_piece_first;
  assign direct_last  = beat_piece_last;

  assign piece_done        = piece_pop;
  assign piece_done_entry  = beat_entry;
  assign piece_done_halves = beat_halves;

  // configuration writes take effect with their beat
  assign config_write        = beat_ready && queue_config[queue_head];
  assign config_write_offset = beat_addr[11:2];
  assign config_write_data   = beat_data[32*beat_addr[4:2] +: 32];
  assign config_write_strobe = beat_strobe[4*beat_addr[4:2] +: 4];

  // completion of the address in the response queue
  assign slot_mark          = queue_pop;
  assign slot_mark_index    = queue_slot[queue_head];
  assign slot_mark_response = ((queue_write[queue_head] || queue_config[queue_head]) && !beat_last_error)
                              ? RESPONSE_OKAY : RESPONSE_SLVERR;

  // write responses
  // Retired responses are merged a cycle late, and a slot with one still on its way is not answered yet.
  logic                  retire_seen;
  logic [SLOT_WIDTH-1:0] retire_seen_slot;
  logic [1:0]            retire_seen_response;
  logic                  head_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_seen <= 1'b0;
    end else begin
      retire_seen <= retire_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_response_valid) begin
      retire_seen_slot     <= retire_response_slot;
      retire_seen_response <= retire_response;
    end
  end

  assign response_head_slot = slot_read;
  assign head_done          = slot_count != '0 && slot_complete[slot_read] && !response_head_busy
                              && !(retire_seen && retire_seen_slot == slot_read);
  assign slot_pop           = head_done && (!io_bvalid || io_bready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_write    <= '0;
      slot_read     <= '0;
      slot_count    <= '0;
      slot_complete <= '0;
      io_bvalid     <= 1'b0;
    end else begin
      slot_write <= slot_write + SLOT_WIDTH'(aw_fire);
      slot_read  <= slot_read + SLOT_WIDTH'(slot_pop);
      slot_count <= slot_count + (SLOT_WIDTH+1)'(aw_fire) - (SLOT_WIDTH+1)'(slot_pop);
      if (slot_mark) begin
        slot_complete[slot_mark_index] <= 1'b1;
      end
      if (aw_fire) begin
        slot_complete[slot_write] <= 1'b0;
      end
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
    .WIDTH (AR_WIDTH)
  ) u_ar_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .accept_enable (accept_enable),
    .in_valid      (io_arvalid),
    .in_ready      (io_arready),
    .in_data       ({io_arid, io_araddr, io_arlen, io_arsize}),
    .out_valid     (ar_valid),
    .out_ready     (read_step && read_last),
    .out_data      (ar_out)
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
  assert property (@(posedge clk) disable iff (!reset_n) head_take |-> head_valid && head_room);
  assert property (@(posedge clk) disable iff (!reset_n) piece_pop |-> piece_count != '0);

endmodule
