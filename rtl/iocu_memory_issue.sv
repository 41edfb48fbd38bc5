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
  input  logic [ENTRIES-1:0][LINE_WIDTH-1:0]     entry_line,
  input  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]    entry_memory_id,
  input  logic [ENTRIES-1:0][5:0]                entry_merge_line,
  input  logic [ENTRIES-1:0]                     entry_direct,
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
  output logic [5:0]                             read_line,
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
  output logic [1:0]                             b_response
);

  // pieces waiting for memory
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] queue;
  logic [INDEX_WIDTH-1:0]              queue_head;
  logic [INDEX_WIDTH-1:0]              queue_tail;
  logic [INDEX_WIDTH:0]                queue_count;
  logic                                head_valid;
  logic [INDEX_WIDTH-1:0]              head;
  logic                                head_hold;
  logic                                head_direct;
  logic                                head_aw_done;
  logic                                head_w_done;
  logic                                advance;

  assign head_valid  = queue_count != '0;
  assign head        = queue[queue_head];
  assign head_hold   = entry_memory_hold[head];
  assign head_direct = entry_direct[head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (advance) begin
        queue_head <= (queue_head == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : queue_head + 1'b1;
      end
      if (push) begin
        queue_tail <= (queue_tail == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : queue_tail + 1'b1;
      end
      queue_count <= queue_count + (INDEX_WIDTH+1)'(push) - (INDEX_WIDTH+1)'(advance);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_entry;
    end
  end

  // write address
  logic aw_load;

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

  always_ff @(posedge clk) begin
    if (aw_load) begin
      mem_awid   <= entry_memory_id[head];
      mem_awaddr <= entry_line[head];
      aw_entry   <= head;
    end
  end

  assign aw_sent = mem_awvalid && mem_awready;

  // write beat queue, two deep, the first drives the pins
  logic [1:0]         beat_count;
  logic [1:0][255:0]  beat_data;
  logic [1:0][31:0]   beat_strobe;
  logic [1:0]         beat_last;
  logic [1:0][INDEX_WIDTH-1:0] beat_entry;
  logic               beat_pop;
  logic [1:0]         push_count;
  logic [1:0][255:0]  push_data;
  logic [1:0][31:0]   push_strobe;
  logic [1:0]         push_last;

  assign beat_pop        = beat_count != '0 && mem_wready;
  assign direct_room_one = beat_count != 2'd2;
  assign direct_room_two = beat_count == 2'd0;

  // read-back of the whole line
  logic read_pending;

  assign read_request = head_valid && !head_direct && !head_hold && !head_w_done && entry_data_done[head]
                        && beat_count == '0 && !read_pending;
  assign read_line    = entry_merge_line[head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request && read_grant;
    end
  end

  // beats to push this cycle
  always_comb begin
    push_count  = '0;
    push_data   = '0;
    push_strobe = '0;
    push_last   = '0;
    if (read_pending) begin
      push_count     = 2'd2;
      push_data[0]   = read_data[255:0];
      push_strobe[0] = read_mask[31:0];
      push_data[1]   = read_data[511:256];
      push_strobe[1] = read_mask[63:32];
      push_last      = 2'b10;
    end else if (direct_beat) begin
      if (direct_first && direct_last) begin
        push_count = 2'd2;
        push_last  = 2'b10;
        if (direct_half) begin
          push_data[1]   = direct_data;
          push_strobe[1] = direct_strobe;
        end else begin
          push_data[0]   = direct_data;
          push_strobe[0] = direct_strobe;
        end
      end else begin
        push_count     = 2'd1;
        push_data[0]   = direct_data;
        push_strobe[0] = direct_strobe;
        push_last[0]   = direct_last;
      end
    end
  end

  // beat queue update
  logic [1:0] kept;

  assign kept = beat_count - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= kept + push_count;
    end
  end

  logic beat_clock;

  iocu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_pop || push_count != '0),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (kept == 2'd0) begin
      beat_data[0]   <= push_data[0];
      beat_strobe[0] <= push_strobe[0];
      beat_last[0]   <= push_last[0];
      beat_entry[0]  <= head;
      beat_data[1]   <= push_data[1];
      beat_strobe[1] <= push_strobe[1];
      beat_last[1]   <= push_last[1];
      beat_entry[1]  <= head;
    end else begin
      if (beat_pop) begin
        beat_data[0]   <= beat_data[1];
        beat_strobe[0] <= beat_strobe[1];
        beat_last[0]   <= beat_last[1];
        beat_entry[0]  <= beat_entry[1];
      end
      if (push_count != '0) begin
        beat_data[1]   <= push_data[0];
        beat_strobe[1] <= push_strobe[0];
        beat_last[1]   <= push_last[0];
        beat_entry[1]  <= head;
      end
    end
  end

  assign mem_wvalid = beat_count != '0;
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
    end
  end

  // direct beats belong to the head and fit the queue
  assert property (@(posedge clk) disable iff (!reset_n) direct_beat |-> direct_open);
  assert property (@(posedge clk) disable iff (!reset_n) !(read_pending && direct_beat));
  assert property (@(posedge clk) disable iff (!reset_n) kept + push_count <= 2'd2);

endmodule
