// The memory issue sends every write piece to memory as one whole line, in tracker order. A piece whose beats fill
// the line halves in rising order takes its data from the inbound beats as they pass, padding a missing half with
// zero strobes; any other piece waits until its last beat is merged and reads its line back from the merge buffer.
// Pieces of one line share an AXI ID, so memory keeps their order.
module iocu_memory_issue
  import iocu_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   ready_enable,
  input  logic                                   scan_en,

  // pieces in tracker order
  input  logic                                   push,
  input  logic [INDEX_WIDTH-1:0]                 push_entry,
  input  logic                                   push_direct,
  input  logic [5:0]                             push_merge_line,
  input  logic [ENTRIES-1:0][LINE_WIDTH-1:0]     entry_line,
  input  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]    entry_memory_id,
  input  logic [ENTRIES-1:0]                     entry_memory_hold,
  input  logic [ENTRIES-1:0]                     entry_data_done,

  // beats passed on by the inbound unit
  output logic                                   direct_open,
  output logic [INDEX_WIDTH-1:0]                 direct_entry,
  output logic                                   direct_room_one,
  output logic                                   direct_room_two,
  input  logic                                   direct_beat,
  input  logic                                   direct_first,
  input  logic                                   direct_last,
  input  logic                                   direct_half,
  input  logic [255:0]                           direct_data,
  input  logic [31:0]                            direct_strobe,

  // merge buffer read-back
  output logic                                   read_request,
  output logic                                   read_soon,
  output logic [8:0][5:0]                        read_lines,
  input  logic                                   read_grant,
  input  logic [511:0]                           read_data,
  input  logic [63:0]                            read_mask,

  // memory pins
  output logic                                   mem_awvalid,
  input  logic                                   mem_awready,
  output logic [INDEX_WIDTH-1:0]                 mem_awid,
  output logic [39:6]                            mem_awaddr,
  output logic                                   mem_wvalid,
  input  logic                                   mem_wready,
  output logic [255:0]                           mem_wdata,
  output logic [31:0]                            mem_wstrb,
  output logic                                   mem_wlast,
  input  logic                                   mem_bvalid,
  output logic                                   mem_bready,
  input  logic [INDEX_WIDTH-1:0]                 mem_bid,
  input  logic [1:0]                             mem_bresp,

  // progress for the tracker
  output logic                                   aw_sent,
  output logic [INDEX_WIDTH-1:0]                 aw_entry,
  output logic                                   w_sent,
  output logic [INDEX_WIDTH-1:0]                 w_entry,
  output logic                                   b_valid,
  output logic [INDEX_WIDTH-1:0]                 b_id,
  output logic [ENTRIES-1:0]                     b_match,
  output logic [1:0]                             b_response
);

  localparam int SPAN = 1 << INDEX_WIDTH;

  // Reads of entry arrays at a computed index; an index past the last entry reads zero.
  function automatic logic pick_bit(input logic [ENTRIES-1:0] bits, input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0] span;
    span = SPAN'(bits);
    return span[index];
  endfunction

  function automatic logic [5:0] pick_merge(input logic [ENTRIES-1:0][5:0] lines, input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0][5:0] span;
    span = (SPAN*6)'(lines);
    return span[index];
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] pick_index(input logic [ENTRIES-1:0][INDEX_WIDTH-1:0] indexes,
                                                         input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0][INDEX_WIDTH-1:0] span;
    span = (SPAN*INDEX_WIDTH)'(indexes);
    return span[index];
  endfunction

  function automatic logic [LINE_WIDTH-1:0] pick_line(input logic [ENTRIES-1:0][LINE_WIDTH-1:0] lines,
                                                       input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0][LINE_WIDTH-1:0] span;
    span = (SPAN*LINE_WIDTH)'(lines);
    return span[index];
  endfunction

  // pieces waiting for memory
  // The piece at the head of the queue is also held in registers of its own, loaded a cycle ahead.
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] queue;
  logic [ENTRIES-1:0]                  queue_direct;
  logic [ENTRIES-1:0][5:0]             queue_merge_line;
  logic [INDEX_WIDTH-1:0]              queue_next;
  logic [INDEX_WIDTH-1:0]              queue_tail;
  logic [INDEX_WIDTH:0]                queue_count;
  logic                                head_valid;
  logic [INDEX_WIDTH-1:0]              head;
  logic                                head_direct;
  logic                                head_hold;
  logic                                head_aw_done;
  logic                                head_w_done;
  logic                                head_load;
  logic                                head_clock;
  logic                                advance;
  logic                                queued_behind;

  assign head_valid = queue_count != '0;
  assign head_hold  = pick_bit(entry_memory_hold, head);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_next  <= INDEX_WIDTH'(1);
      queue_tail  <= '0;
      queue_count <= '0;
      queued_behind <= 1'b0;
    end else begin
      if (advance) begin
        queue_next <= (queue_next == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : queue_next + 1'b1;
      end
      if (push) begin
        queue_tail <= (queue_tail == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : queue_tail + 1'b1;
      end
      queue_count <= (INDEX_WIDTH+1)'(step_count(8'(queue_count), push, advance));
      queued_behind <= step_count(8'(queue_count), push, advance) > 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail]            <= push_entry;
      queue_direct[queue_tail]     <= push_direct;
      queue_merge_line[queue_tail] <= push_merge_line;
    end
  end

  // The head loads whenever it leaves or is empty, from the queue if a piece is queued behind it and from the
  // push otherwise, so the advance reaches only the clock gate.
  assign head_load = advance || !head_valid;

  iocu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (queued_behind) begin
      head        <= pick_index(queue, queue_next);
      head_direct <= pick_bit(queue_direct, queue_next);
      for (int macro_index = 0; macro_index < 9; macro_index++) begin
        read_lines[macro_index] <= pick_merge(queue_merge_line, queue_next);
      end
    end else begin
      head        <= push_entry;
      head_direct <= push_direct;
      for (int macro_index = 0; macro_index < 9; macro_index++) begin
        read_lines[macro_index] <= push_merge_line;
      end
    end
  end

  // a read-back piece at the head in the next cycle
  always_comb begin
    if (head_load) begin
      if (queued_behind) begin
        read_soon = !pick_bit(queue_direct, queue_next);
      end else begin
        read_soon = push && !push_direct;
      end
    end else begin
      read_soon = head_valid && !head_direct;
    end
  end

  // write address
  logic aw_load;
  logic aw_clock;

  assign aw_load = head_valid && !head_aw_done && !head_hold && (!mem_awvalid || mem_awready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_awvalid <= 1'b0;
    end else if (aw_load) begin
      mem_awvalid <= 1'b1;
    end else if (mem_awready) begin
      mem_awvalid <= 1'b0;
    end
  end

  iocu_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clock)
  );

  always_ff @(posedge aw_clock) begin
    mem_awid   <= pick_index(entry_memory_id, head);
    mem_awaddr <= pick_line(entry_line, head);
    aw_entry   <= head;
  end

  assign aw_sent = mem_awvalid && mem_awready;

  // write beat queue, the first register drives the pins
  // Each register loads through its own clock gate and picks its data by the count alone, so the memory's ready
  // reaches only the gates. The queue holds three beats on two data registers. A one-beat piece sends its data
  // twice, so its first beat can wait behind the pins with only its strobes in pair_strobe, sharing data and entry
  // with its second beat in the second register.
  logic [1:0]                  beat_count;
  logic [1:0][255:0]           beat_data;
  logic [1:0][31:0]            beat_strobe;
  logic [1:0]                  beat_last;
  logic [1:0][INDEX_WIDTH-1:0] beat_entry;
  logic [31:0]                 pair_strobe;
  logic                        beat_pop;
  logic [1:0]                  push_count;
  logic [1:0][255:0]           push_data;
  logic [1:0][31:0]            push_strobe;
  logic [1:0]                  push_last;

  assign beat_pop        = beat_count != '0 && mem_wready;

  // A one-beat piece fits wherever a single beat does.
  assign direct_room_one = !beat_count[1];
  assign direct_room_two = !beat_count[1];

  // read-back of the whole line
  logic read_pending;

  assign read_request = head_valid && !head_direct && !head_hold && !head_w_done && pick_bit(entry_data_done, head)
                        && beat_count == '0 && !read_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request && read_grant;
    end
  end

  // beats to push this cycle
  // A direct beat is offered to both registers. Data bytes under a low strobe carry no meaning, so only the
  // strobes of the missing half are cleared, and the data is chosen by the read-back alone. A lone beat is
  // offered the same on both sides, so either register can take it.
  logic direct_single;

  assign direct_single = direct_first && direct_last;

  always_comb begin
    push_count = '0;
    push_last  = '0;
    if (read_pending) begin
      push_count = 2'd2;
      push_last  = 2'b10;
    end else if (direct_beat) begin
      push_count = direct_single ? 2'd2 : 2'd1;
      push_last  = direct_single ? 2'b10 : {2{direct_last}};
    end
  end

  assign push_data[0]   = read_pending ? read_data[255:0] : direct_data;
  assign push_data[1]   = read_pending ? read_data[511:256] : direct_data;
  assign push_strobe[0] = read_pending ? read_mask[31:0] : ((direct_single && direct_half) ? '0 : direct_strobe);
  assign push_strobe[1] = read_pending ? read_mask[63:32] : ((direct_single && !direct_half) ? '0 : direct_strobe);

  // beat queue update
  // The first register takes the waiting first beat of a one-beat piece when three beats are queued, the second
  // register when two are, and the first push otherwise. The second register always takes the second side of the
  // push. It loads only for a push of two or for a lone beat that queues second, and only a read-back, which finds
  // the queue empty, pushes two different data halves.
  logic [1:0] kept;
  logic       first_load;
  logic       second_load;
  logic       pair_load;
  logic       first_clock;
  logic       second_clock;
  logic       pair_clock;

  assign kept        = beat_count - 2'(beat_pop);
  assign first_load  = (beat_count == 2'd0 && push_count != '0) || (beat_pop && (beat_count[1] || push_count != '0));
  assign second_load = push_count == 2'd2 || (push_count != '0 && kept == 2'd1);
  assign pair_load   = push_count == 2'd2 && beat_count != '0;

  // The data selects have registers of their own, apart from the count that the control reads.
  logic beats_two;
  logic beats_three;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count  <= '0;
      mem_wvalid  <= 1'b0;
      beats_two   <= 1'b0;
      beats_three <= 1'b0;
    end else begin
      beat_count  <= kept + push_count;
      mem_wvalid  <= kept + push_count != '0;
      beats_two   <= kept + push_count >= 2'd2;
      beats_three <= kept + push_count == 2'd3;
    end
  end

  iocu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  iocu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  iocu_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge first_clock) begin
    if (beats_two) begin
      beat_data[0]   <= beat_data[1];
      beat_strobe[0] <= beats_three ? pair_strobe : beat_strobe[1];
      beat_last[0]   <= beat_last[1] && !beats_three;
      beat_entry[0]  <= beat_entry[1];
    end else begin
      beat_data[0]   <= push_data[0];
      beat_strobe[0] <= push_strobe[0];
      beat_last[0]   <= push_last[0];
      beat_entry[0]  <= head;
    end
  end

  always_ff @(posedge second_clock) begin
    beat_data[1]   <= push_data[1];
    beat_strobe[1] <= push_strobe[1];
    beat_last[1]   <= push_last[1];
    beat_entry[1]  <= head;
  end

  always_ff @(posedge pair_clock) begin
    pair_strobe <= push_strobe[0];
  end

  assign mem_wdata  = beat_data[0];
  assign mem_wstrb  = beat_strobe[0];
  assign mem_wlast  = beat_last[0];
  assign w_sent     = beat_pop && beat_last[0];
  assign w_entry    = beat_entry[0];

  // progress of the head
  logic head_w_finish;

  assign direct_open   = head_valid && head_direct && !head_hold && !head_w_done;
  assign direct_entry  = head;
  assign head_w_finish = read_pending || (direct_beat && direct_last);
  assign advance       = head_valid && (head_aw_done || aw_load) && (head_w_done || head_w_finish);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_aw_done <= 1'b0;
      head_w_done  <= 1'b0;
    end else if (advance) begin
      head_aw_done <= 1'b0;
      head_w_done  <= 1'b0;
    end else begin
      if (aw_load) begin
        head_aw_done <= 1'b1;
      end
      if (head_w_finish) begin
        head_w_done <= 1'b1;
      end
    end
  end

  // write responses, registered at the pins
  // The response is matched to the entries of its ID at the pins already.
  assign mem_bready = ready_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= mem_bvalid && mem_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_bvalid) begin
      b_id       <= mem_bid;
      b_response <= mem_bresp;
      for (int index = 0; index < ENTRIES; index++) begin
        b_match[index] <= entry_memory_id[index] == mem_bid;
      end
    end
  end

  // direct beats belong to the head and fit the queue
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) direct_beat |-> direct_open);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(read_pending && direct_beat));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) {1'b0, kept} + {1'b0, push_count} <= 3'd3);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   push_count == 2'd2 && kept != '0 |-> direct_single && kept == 2'd1);

endmodule
