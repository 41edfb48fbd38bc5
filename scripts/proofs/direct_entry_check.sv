// A memory head that has passed on all its write beats never shares its entry with the inbound piece at the head
module direct_entry_check
  import iocu_pkg::*;
#(
  parameter int ENTRIES = 12,
  parameter int FACT = 0,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  // tracker
  input  logic [CLUSTERS:0]                    arrivals,
  input  logic                                 merge_available,
  input  logic [5:0]                           merge_offered,
  input  logic [CLUSTERS-1:0]                  report_valid,
  input  logic [CLUSTERS-1:0][1:0]             report_op,
  input  logic [CLUSTERS-1:0][LINE_WIDTH-1:0]  report_line_next,
  input  logic [3:0]                           bank_busy,
  input  logic [3:0][2:0]                      bank_pending_valid,
  input  logic [3:0][2:0][SET_WIDTH-1:0]       bank_pending_set,
  input  logic                                 result_valid,
  input  logic [ENTRIES-1:0]                   result_entry,
  input  logic                                 result_message,
  input  logic                                 result_invalidate,
  input  logic [CLUSTERS-1:0]                  result_targets,
  input  logic                                 result_parity_error,
  input  logic                                 result_deferred,
  input  logic                                 result_held,
  input  logic                                 claim_done,
  input  logic                                 set_query_full,
  input  logic                                 victim_valid,
  input  logic [INDEX_WIDTH-1:0]               victim_report,
  input  logic [LINE_WIDTH-1:0]                victim_line,
  input  logic                                 victim_found,
  input  logic [LINE_WIDTH-1:0]                victim_found_line,
  input  logic [CLUSTERS-1:0]                  victim_holders,
  input  logic                                 job_room,
  input  logic                                 job_done,
  input  logic [INDEX_WIDTH-1:0]               job_done_entry,
  input  logic [CLUSTERS-1:0]                  inv_done_valid,
  input  logic [CLUSTERS-1:0][INDEX_WIDTH-1:0] inv_done_entry,

  // inbound pins
  input  logic                                 accept_enable,
  input  logic                                 lookup_enable,
  input  logic                                 io_awvalid,
  input  logic [7:0]                           io_awid,
  input  logic [39:0]                          io_awaddr,
  input  logic [7:0]                           io_awlen,
  input  logic [2:0]                           io_awsize,
  input  logic [1:0]                           io_awburst,
  input  logic [3:0]                           io_awsnoop,
  input  logic [1:0]                           io_awdomain,
  input  logic                                 io_wvalid,
  input  logic [255:0]                         io_wdata,
  input  logic [31:0]                          io_wstrb,
  input  logic                                 io_wlast,
  input  logic                                 io_bready,
  input  logic                                 io_arvalid,
  input  logic [7:0]                           io_arid,
  input  logic [39:0]                          io_araddr,
  input  logic [7:0]                           io_arlen,
  input  logic [2:0]                           io_arsize,
  input  logic                                 io_rready,
  input  logic [31:0]                          config_read_data,
  input  logic [CLUSTERS-1:0][4:0]             outstanding_beats,
  input  logic [CLUSTERS-1:0]                  credit_returned,

  // memory pins and merge buffer
  input  logic                                 ready_enable,
  input  logic                                 read_grant,
  input  logic [511:0]                         read_data,
  input  logic [63:0]                          read_mask,
  input  logic                                 mem_awready,
  input  logic                                 mem_wready,
  input  logic                                 mem_bvalid,
  input  logic [INDEX_WIDTH-1:0]               mem_bid,
  input  logic [1:0]                           mem_bresp
);

  // functional mode
  logic scan_en;
  logic [9:0] set_query;

  assign scan_en = 1'b0;

  // inbound head and write pieces
  logic                   head_valid;
  logic                   head_last;
  logic [LINE_WIDTH-1:0]  head_line_next;
  logic                   head_write;
  logic                   head_lookup;
  logic                   head_direct;
  logic [SLOT_WIDTH-1:0]  head_slot;
  logic                   head_room;
  logic                   head_take;
  logic [INDEX_WIDTH-1:0] allocated_entry;
  logic                   piece_done;
  logic [INDEX_WIDTH-1:0] piece_done_entry;
  logic [1:0]             piece_done_halves;
  logic                   merge_write_half;
  logic [255:0]           merge_write_data;
  logic [31:0]            merge_write_strobe;
  logic                   direct_open;
  logic [INDEX_WIDTH-1:0] direct_entry;
  logic                   direct_room_one;
  logic                   direct_room_two;
  logic                   direct_beat;
  logic                   direct_first;
  logic                   direct_last;
  logic [SLOT_WIDTH-1:0]  response_head_slot;
  logic                   response_head_busy;
  logic                   retire_response_valid;
  logic [SLOT_WIDTH-1:0]  retire_response_slot;
  logic [1:0]             retire_response;
  logic                   retire_response_updated;

  // tracker and memory issue
  logic                                  memory_push;
  logic                                  memory_aw_sent;
  logic [INDEX_WIDTH-1:0]                memory_aw_entry;
  logic                                  memory_w_sent;
  logic [INDEX_WIDTH-1:0]                memory_w_entry;
  logic                                  memory_b_valid;
  logic [INDEX_WIDTH-1:0]                memory_b_id;
  logic [ENTRIES-1:0]                    memory_b_match;
  logic [1:0]                            memory_b_response;
  logic [ENTRIES-1:0][LINE_WIDTH-1:0]    entry_line;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0]   entry_memory_id;
  logic [ENTRIES-1:0]                    entry_memory_hold;
  logic [ENTRIES-1:0]                    entry_data_done;
  logic                                  mem_awvalid;
  logic [INDEX_WIDTH-1:0]                mem_awid;
  logic                                  mem_wvalid;
  logic                                  mem_wlast;
  logic                                  mem_bready;

  // ports of the wide-share revision, left unconnected in the base
  // The configuration bit is left free.
  logic [ENTRIES-1:0]                    lookup_wait;
  logic                                  wide_share;

  iocu_tracker #(.ENTRIES(ENTRIES)) u_tracker (
    .inbound_valid (head_valid), .inbound_line_next (head_line_next), .inbound_last (head_last),
    .inbound_write (head_write), .inbound_lookup (head_lookup), .inbound_slot (head_slot),
    .inbound_room (head_room), .inbound_take (head_take),
    .merge_take (), .merge_free (), .merge_free_line (), .report_take (), .launch_valid (), .launch_set (),
    .launch_tag (), .launch_entry (), .launch_report (), .launch_op (), .launch_cluster (), .message_hold (),
    .victim_taken (), .victim_job (), .tracker_job (), .tracker_job_entry (), .tracker_job_op (),
    .tracker_job_targets (), .tracker_job_line (), .tracker_job_merge_line (), .entry_merge_line (),
    .entry_memory_sent (), .entry_halves (),
    .*
  );

  iocu_inbound #(.INDEX_WIDTH(INDEX_WIDTH)) u_inbound (
    .aw_arrival (), .io_awready (), .io_wready (), .io_bvalid (), .io_bid (), .io_bresp (), .io_arready (),
    .io_rvalid (), .io_rid (), .io_rdata (), .io_rresp (), .io_rlast (), .allocated_merge_line (merge_offered),
    .merge_write (), .merge_write_line (), .merge_write_first (), .config_write (), .config_write_offset (),
    .config_write_data (), .config_write_strobe (), .config_read_offset (),
    .*
  );

  iocu_memory_issue #(.ENTRIES(ENTRIES)) u_memory_issue (
    .push (memory_push), .push_entry (allocated_entry), .push_direct (head_direct), .push_merge_line (merge_offered),
    .direct_half (merge_write_half), .direct_data (merge_write_data), .direct_strobe (merge_write_strobe),
    .read_request (), .read_soon (), .read_lines (), .mem_awaddr (), .mem_wdata (), .mem_wstrb (),
    .aw_sent (memory_aw_sent), .aw_entry (memory_aw_entry), .w_sent (memory_w_sent), .w_entry (memory_w_entry),
    .b_valid (memory_b_valid), .b_id (memory_b_id), .b_match (memory_b_match), .b_response (memory_b_response),
    .*
  );

  logic [2:0] age = 3'd0;

  always_ff @(posedge clk) if (age != 3'd7) age <= age + 3'd1;

  always_comb if (age == 3'd0) assume (!reset_n);

  // handshakes at the memory pins
  logic aw_handshake;
  logic w_last_handshake;
  logic b_handshake;

  assign aw_handshake     = mem_awvalid && mem_awready;
  assign w_last_handshake = mem_wvalid && mem_wready && mem_wlast;
  assign b_handshake      = mem_bvalid && mem_bready;

  // Writes of each ID still unanswered, write addresses ahead of their last data beat, and the ID of the newest
  // write address, all counted at the pins. Memory is reset along with the unit.
  logic [15:0][4:0] unanswered;
  logic [3:0]       addresses_ahead;
  logic [3:0]       newest_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unanswered      <= '0;
      addresses_ahead <= '0;
    end else begin
      for (int id = 0; id < 16; id++)
        unanswered[id] <= unanswered[id] + 5'(aw_handshake && mem_awid == 4'(id))
                          - 5'(b_handshake && mem_bid == 4'(id));
      addresses_ahead <= addresses_ahead + 4'(aw_handshake) - 4'(w_last_handshake);
    end
  end

  always_ff @(posedge clk) if (aw_handshake) newest_id <= mem_awid;

  // AXI memory: a write is answered only after its address and its last data beat, and each ID answers in
  // address order. While the newest write still lacks its last beat, a response of its ID is therefore for an
  // older write.
  always_comb if (b_handshake) assume (unanswered[mem_bid] != '0);
  always_comb if (b_handshake && $signed(addresses_ahead) > 4'sd0 && mem_bid == newest_id)
    assume (unanswered[mem_bid] >= 5'd2);

  // pieces pushed, modulo 24, so that a piece sits in a fixed slot of both the memory queue and the piece queue
  logic [4:0] pushes;

  always_ff @(posedge clk) begin
    if (!reset_n) pushes <= '0;
    else if (memory_push) pushes <= (pushes == 5'd23) ? '0 : pushes + 5'd1;
  end

  // entries in the memory queue, kept by the events that push and advance it
  logic [ENTRIES-1:0] in_memory;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_memory <= '0;
    end else begin
      if (u_memory_issue.advance) in_memory[u_memory_issue.head] <= 1'b0;
      if (memory_push) in_memory[allocated_entry] <= 1'b1;
    end
  end

  // Age of each entry, as the number of valid entries allocated before it. A retire moves the younger ones up.
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] rank;
  logic [INDEX_WIDTH-1:0]              retiring_rank;
  logic [INDEX_WIDTH:0]                staying;

  always_comb begin
    retiring_rank = '0;
    for (int index = 0; index < ENTRIES; index++)
      if (u_tracker.retire_grant[index]) retiring_rank |= rank[index];
    staying = (INDEX_WIDTH+1)'($countones(u_tracker.valid & ~u_tracker.retire_grant));
  end

  always_ff @(posedge clk)
    for (int index = 0; index < ENTRIES; index++)
      if (u_tracker.allocate_any && u_tracker.free_onehot[index])
        rank[index] <= INDEX_WIDTH'(staying);
      else if (u_tracker.retire_any && u_tracker.valid[index] && rank[index] > retiring_rank)
        rank[index] <= rank[index] - 1'b1;

  // reads that give 0 past the last entry
  function automatic logic bit_at(input logic [ENTRIES-1:0] bits, input logic [INDEX_WIDTH-1:0] index);
    return index < INDEX_WIDTH'(ENTRIES) && bits[index];
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] index_at(input logic [ENTRIES-1:0][INDEX_WIDTH-1:0] values,
                                                      input logic [INDEX_WIDTH-1:0] index);
    return (index < INDEX_WIDTH'(ENTRIES)) ? values[index] : '0;
  endfunction

  // memory queue slots in use, from the head slot on
  logic [INDEX_WIDTH-1:0] head_slot_index;
  logic [ENTRIES-1:0]     memory_live;

  assign head_slot_index = (u_memory_issue.queue_next == '0) ? INDEX_WIDTH'(ENTRIES - 1)
                                                             : u_memory_issue.queue_next - 1'b1;

  always_comb
    for (int slot = 0; slot < ENTRIES; slot++) begin
      int distance;
      distance = (slot >= int'(head_slot_index)) ? slot - int'(head_slot_index)
                                                  : slot + ENTRIES - int'(head_slot_index);
      memory_live[slot] = distance < int'(u_memory_issue.queue_count);
    end

  // pieces still in the piece queue, by the residue of their push count
  logic [23:0] inbound_has;

  always_comb
    for (int residue = 0; residue < 24; residue++) begin
      int back;
      back = (int'(pushes) > residue) ? int'(pushes) - 1 - residue : int'(pushes) + 23 - residue;
      inbound_has[residue] = back < int'(u_inbound.piece_count);
    end

  // entry numbers of the memory head and of the inbound head piece
  logic [INDEX_WIDTH-1:0] memory_head;
  logic [INDEX_WIDTH-1:0] inbound_head;
  logic                   head_outstanding;

  assign memory_head      = u_memory_issue.head;
  assign inbound_head     = u_inbound.piece_head_entry;
  assign head_outstanding = u_memory_issue.head_valid && u_memory_issue.head_aw_done
                            && bit_at(u_tracker.aw_sent, memory_head);

  // writes sent and not answered, by ID
  logic [ENTRIES-1:0] outstanding;
  logic [15:0][4:0]   outstanding_count;

  assign outstanding = u_tracker.valid & u_tracker.aw_sent & ~u_tracker.memory_done;

  always_comb
    for (int id = 0; id < 16; id++) begin
      outstanding_count[id] = '0;
      for (int index = 0; index < ENTRIES; index++)
        outstanding_count[id] += 5'(outstanding[index] && u_tracker.memory_id[index] == 4'(id));
    end

  // last beats waiting in the memory beat queue
  logic [1:0] last_beats;

  assign last_beats = 2'(u_memory_issue.beat_count != '0 && u_memory_issue.beat_last[0])
                      + 2'(u_memory_issue.beat_count[1] && u_memory_issue.beat_last[1]);

  // facts, some of them one an entry, slot or ID, so that each run stays small
  localparam int FREE       = 0;
  localparam int ORDER      = 1;
  localparam int IDS        = 2;
  localparam int TAIL       = 3;
  localparam int CHAIN      = TAIL + ENTRIES;
  localparam int AGE        = CHAIN + ENTRIES;
  localparam int QUEUE      = AGE + ENTRIES;
  localparam int HEAD       = QUEUE + 1;
  localparam int BEATS      = HEAD + 1;
  localparam int SLOTS      = BEATS + 1;
  localparam int COUNT      = SLOTS + ENTRIES;
  localparam int OPEN       = COUNT + 1;
  localparam int FLIGHT     = OPEN + 1;
  localparam int SEEN       = FLIGHT + 1;
  localparam int UNANSWERED = SEEN + 1;
  localparam int WAITING    = UNANSWERED + ENTRIES;
  localparam int APART      = WAITING + ENTRIES;
  localparam int MATCH      = APART + ENTRIES;
  localparam int WRITES     = MATCH + 1;
  localparam int NEWEST     = WRITES + 1;
  localparam int HEAD_WAIT  = NEWEST + 1;
  localparam int PIECES     = HEAD_WAIT + 1;
  localparam int RESIDUES   = PIECES + 1;
  localparam int NO_DATA    = RESIDUES + 1;
  localparam int GOAL       = NO_DATA + 1;
  localparam int FACTS      = GOAL + 1;

  logic [FACTS-1:0] holds;

  always_comb begin
    holds = '1;

    // free entry and retire
    holds[FREE] = (u_tracker.free_onehot & (u_tracker.free_onehot - 1'b1)) == '0
                  && (u_tracker.free_onehot & u_tracker.valid) == '0
                  && u_tracker.room == (u_tracker.free_onehot != '0)
                  && (u_tracker.retired_grant & u_tracker.valid) == '0
                  && ((u_tracker.write_settled | u_tracker.report_settled | u_tracker.victim_settled
                       | u_tracker.report_quiet) & ~u_tracker.valid & ~u_tracker.retired_grant) == '0;
    for (int index = 0; index < ENTRIES; index++)
      if (u_tracker.valid[index]
          && (u_tracker.kind[index] == KIND_WRITE
              ? u_tracker.report_settled[index] || u_tracker.report_quiet[index] || u_tracker.victim_settled[index]
              : u_tracker.aw_sent[index]))
        holds[FREE] = 1'b0;

    // request order, one source at a time
    holds[ORDER] = (u_tracker.chosen & (u_tracker.chosen - 1'b1)) == '0;
    for (int position = 0; position < 10; position++)
      if (position < int'(u_tracker.order_count)
          && (u_tracker.order[position] & (u_tracker.order[position] - 1'b1)) != '0)
        holds[ORDER] = 1'b0;

    // Chains: a predecessor is an older valid entry of the same line and a line has one tail at most, so a new
    // entry joins one chain. Memory IDs name entries.
    for (int copy = 0; copy < 4; copy++)
      if (u_tracker.compare_copies[copy] != u_tracker.compare_line) holds[IDS] = 1'b0;
    for (int index = 0; index < ENTRIES; index++)
      if (u_tracker.valid[index]) begin
        if (u_tracker.memory_id[index] >= INDEX_WIDTH'(ENTRIES)) holds[IDS] = 1'b0;
        for (int other = index + 1; other < ENTRIES; other++)
          if (u_tracker.valid[other] && u_tracker.tail[index] && u_tracker.tail[other]
              && u_tracker.line[index] == u_tracker.line[other])
            holds[TAIL + index] = 1'b0;
        if (u_tracker.predecessor_valid[index]
            && (!bit_at(u_tracker.valid, u_tracker.predecessor[index])
                || rank[u_tracker.predecessor[index]] >= rank[index]
                || u_tracker.line[u_tracker.predecessor[index]] != u_tracker.line[index]))
          holds[CHAIN + index] = 1'b0;
      end

    // ages differ and stay below the count of valid entries, and retires are of valid entries
    for (int index = 0; index < ENTRIES; index++)
      if (u_tracker.valid[index]) begin
        if (int'(rank[index]) >= $countones(u_tracker.valid)) holds[AGE + index] = 1'b0;
        for (int other = index + 1; other < ENTRIES; other++)
          if (u_tracker.valid[other] && rank[other] == rank[index]) holds[AGE + index] = 1'b0;
      end
    if ((u_tracker.retire_grant & ~u_tracker.valid) != '0) holds[FREE] = 1'b0;

    // memory queue shape
    holds[QUEUE] = pushes < 5'd24
                   && u_memory_issue.queue_count <= (INDEX_WIDTH+1)'(ENTRIES)
                   && u_memory_issue.queue_next < INDEX_WIDTH'(ENTRIES)
                   && u_memory_issue.queue_tail < INDEX_WIDTH'(ENTRIES)
                   && int'(u_memory_issue.queue_tail)
                      == (int'(head_slot_index) + int'(u_memory_issue.queue_count)) % ENTRIES
                   && int'(u_memory_issue.queue_tail) == int'(pushes) % ENTRIES
                   && u_memory_issue.queued_behind == (u_memory_issue.queue_count > 1)
                   && (!u_memory_issue.head_valid || memory_head == u_memory_issue.queue[head_slot_index]);

    // memory head progress
    holds[HEAD] = !(u_memory_issue.head_aw_done && u_memory_issue.head_w_done)
                  && (!(u_memory_issue.head_aw_done || u_memory_issue.head_w_done) || u_memory_issue.head_valid)
                  && (!u_memory_issue.head_aw_done || u_memory_issue.aw_entry == memory_head)
                  && (!u_memory_issue.read_pending
                      || (u_memory_issue.head_valid && !u_memory_issue.head_direct && !u_memory_issue.head_w_done
                          && u_memory_issue.beat_count == '0));

    // beat queue
    holds[BEATS] = u_memory_issue.beats_two == u_memory_issue.beat_count[1]
                   && u_memory_issue.beats_three == (u_memory_issue.beat_count == 2'd3)
                   && mem_wvalid == (u_memory_issue.beat_count != '0);

    // memory queue entries differ and are counted
    for (int slot = 0; slot < ENTRIES; slot++)
      if (memory_live[slot]) begin
        if (!bit_at(in_memory, u_memory_issue.queue[slot])) holds[SLOTS + slot] = 1'b0;
        for (int other = slot + 1; other < ENTRIES; other++)
          if (memory_live[other] && u_memory_issue.queue[slot] == u_memory_issue.queue[other])
            holds[SLOTS + slot] = 1'b0;
      end
    holds[COUNT] = $countones(in_memory) == int'(u_memory_issue.queue_count);

    // Entries in the memory queue are open writes without a response. Only the head can have sent its address.
    for (int index = 0; index < ENTRIES; index++)
      if (in_memory[index]) begin
        if (!u_tracker.valid[index] || u_tracker.kind[index] != KIND_WRITE || u_tracker.memory_done[index])
          holds[OPEN] = 1'b0;
        if ((INDEX_WIDTH'(index) != memory_head || !u_memory_issue.head_aw_done)
            && (u_tracker.aw_sent[index] || (u_tracker.aw_seen && u_tracker.aw_seen_entry == INDEX_WIDTH'(index))
                || (mem_awvalid && u_memory_issue.aw_entry == INDEX_WIDTH'(index))))
          holds[OPEN] = 1'b0;
      end

    // write addresses on their way to the tracker
    holds[FLIGHT] = (!mem_awvalid
                     || (bit_at(u_tracker.valid, u_memory_issue.aw_entry)
                         && u_tracker.kind[u_memory_issue.aw_entry] == KIND_WRITE
                         && !u_tracker.aw_sent[u_memory_issue.aw_entry]
                         && !u_tracker.memory_done[u_memory_issue.aw_entry]
                         && mem_awid == u_tracker.memory_id[u_memory_issue.aw_entry]
                         && !(u_tracker.aw_seen && u_tracker.aw_seen_entry == u_memory_issue.aw_entry)
                         && (u_memory_issue.head_aw_done || !in_memory[u_memory_issue.aw_entry])))
                    && (!u_tracker.aw_seen
                        || (bit_at(u_tracker.valid, u_tracker.aw_seen_entry)
                            && u_tracker.kind[u_tracker.aw_seen_entry] == KIND_WRITE
                            && !u_tracker.aw_sent[u_tracker.aw_seen_entry]
                            && !u_tracker.memory_done[u_tracker.aw_seen_entry]
                            && u_tracker.aw_seen_id == u_tracker.memory_id[u_tracker.aw_seen_entry]
                            && (!in_memory[u_tracker.aw_seen_entry]
                                || (u_tracker.aw_seen_entry == memory_head && u_memory_issue.head_aw_done
                                    && !mem_awvalid))));

    // Write responses by ID: the tracker's counts are the unanswered writes at the pins, less those on their way,
    // and each unanswered write has an outstanding entry.
    for (int id = 0; id < 16; id++) begin
      logic [5:0] seen;
      seen = 6'(unanswered[id]) - 6'(u_tracker.aw_seen && u_tracker.aw_seen_id == 4'(id))
             + 6'(memory_b_valid && memory_b_id == 4'(id));
      if (id < ENTRIES ? seen != 6'(u_tracker.id_count[id]) : unanswered[id] != '0) holds[SEEN] = 1'b0;
    end
    if (memory_b_valid && index_at(u_tracker.id_count, memory_b_id) == '0) holds[SEEN] = 1'b0;
    for (int id = 0; id < ENTRIES; id++)
      if (6'(unanswered[id]) + 6'(memory_b_valid && memory_b_id == 4'(id))
          > 6'(outstanding_count[id]) + 6'(u_tracker.aw_seen && u_tracker.aw_seen_id == 4'(id)))
        holds[UNANSWERED + id] = 1'b0;

    // Each outstanding entry waits for fewer responses than its ID has outstanding, and no two of one ID wait
    // for the same number. The response match at the pins agrees with the entries' IDs.
    for (int id = 0; id < ENTRIES; id++)
      for (int index = 0; index < ENTRIES; index++)
        if (outstanding[index] && u_tracker.memory_id[index] == 4'(id)) begin
          if (u_tracker.responses_ahead[index] >= u_tracker.id_count[id]) holds[WAITING + id] = 1'b0;
          for (int other = index + 1; other < ENTRIES; other++)
            if (outstanding[other] && u_tracker.memory_id[other] == 4'(id)
                && u_tracker.responses_ahead[other] == u_tracker.responses_ahead[index])
              holds[APART + id] = 1'b0;
        end
    for (int index = 0; index < ENTRIES; index++)
      if (memory_b_valid && u_tracker.valid[index] && u_tracker.aw_sent[index]
          && memory_b_match[index] != (u_tracker.memory_id[index] == memory_b_id))
        holds[MATCH] = 1'b0;

    // The head's write is the newest. Its last beat is still to come, so it waits for all others of its ID.
    holds[WRITES] = int'($signed(addresses_ahead))
                    == int'(last_beats) - int'(u_memory_issue.head_valid && u_memory_issue.head_w_done)
                       - int'(mem_awvalid && !u_memory_issue.head_aw_done)
                       + int'(u_memory_issue.head_valid && u_memory_issue.head_aw_done && !mem_awvalid);
    holds[NEWEST] = !(u_memory_issue.head_valid && u_memory_issue.head_aw_done && !mem_awvalid)
                    || newest_id == u_tracker.memory_id[memory_head];
    holds[HEAD_WAIT] = !head_outstanding
                       || (!u_tracker.aw_seen
                           && u_tracker.responses_ahead[memory_head] + 1'b1
                              == index_at(u_tracker.id_count, u_tracker.memory_id[memory_head])
                           && !(memory_b_valid && memory_b_id == u_tracker.memory_id[memory_head]
                                && u_tracker.responses_ahead[memory_head] == '0));

    // piece queue shape, and its pieces are the last ones of the memory queue
    holds[PIECES] = u_inbound.piece_count <= 4'd8
                    && u_inbound.piece_tail == u_inbound.piece_head + 3'(u_inbound.piece_count)
                    && int'(u_inbound.piece_tail) == int'(pushes) % 8
                    && u_inbound.piece_full == (u_inbound.piece_count == 4'd8)
                    && u_inbound.pieces_behind == (u_inbound.piece_count > 4'd1)
                    && (u_inbound.piece_count == '0 || inbound_head == u_inbound.piece_entry[u_inbound.piece_head])
                    && 5'(u_inbound.piece_count) <= u_memory_issue.queue_count
                    && (!(u_memory_issue.head_w_done || u_memory_issue.read_pending)
                        || 5'(u_inbound.piece_count) < u_memory_issue.queue_count);
    for (int residue = 0; residue < 24; residue++)
      if (inbound_has[residue] && u_inbound.piece_entry[residue % 8] != u_memory_issue.queue[residue % ENTRIES])
        holds[RESIDUES] = 1'b0;

    // pieces still in the piece queue have no data
    for (int residue = 0; residue < 24; residue++)
      if (inbound_has[residue]
          && (bit_at(u_tracker.data_done, u_memory_issue.queue[residue % ENTRIES])
              || (piece_done && piece_done_entry == u_memory_issue.queue[residue % ENTRIES])))
        holds[NO_DATA] = 1'b0;

    // the memory head that has passed on its last beat is not the inbound head piece
    holds[GOAL] = !(u_memory_issue.head_valid && u_memory_issue.head_w_done && u_inbound.piece_count != '0
                    && inbound_head == memory_head);
  end

  // Each run proves one fact from the facts it rests on in the cycle before, which leaves the solver only
  // their logic. FACT below 0 asserts them all.
  function automatic logic [FACTS-1:0] facts_from(input int first, input int count);
    logic [FACTS-1:0] facts;
    facts = '0;
    for (int fact = first; fact < first + count; fact++) facts[fact] = 1'b1;
    return facts;
  endfunction

  localparam logic [FACTS-1:0] CHAINS    = facts_from(FREE, 1) | facts_from(IDS, 1 + 3 * ENTRIES);
  localparam logic [FACTS-1:0] QUEUED    = facts_from(FREE, 2) | facts_from(QUEUE, 1) | facts_from(SLOTS, ENTRIES + 2);
  localparam logic [FACTS-1:0] ISSUE     = QUEUED | facts_from(HEAD, 1) | facts_from(IDS, 1)
                                           | facts_from(FLIGHT, 1);
  localparam logic [FACTS-1:0] RESPONSES = facts_from(FREE, 1) | facts_from(IDS, 1)
                                           | facts_from(FLIGHT, MATCH + 1 - FLIGHT);
  localparam logic [FACTS-1:0] INBOUND   = QUEUED | facts_from(HEAD, 1) | facts_from(PIECES, 3);

  function automatic logic [FACTS-1:0] rests_on(input int fact);
    if (fact == FREE) return facts_from(FREE, 1) | facts_from(FLIGHT, 1);
    if (fact == ORDER) return facts_from(ORDER, 1);
    if (fact < AGE) return CHAINS;
    if (fact < QUEUE) return facts_from(FREE, 1) | facts_from(AGE, ENTRIES);
    if (fact == HEAD) return facts_from(QUEUE, 3);
    if (fact == BEATS) return facts_from(HEAD, 2);
    if (fact < OPEN || fact == QUEUE) return QUEUED;
    if (fact == OPEN) return ISSUE | facts_from(MATCH, 1) | facts_from(HEAD_WAIT, 1);
    if (fact == FLIGHT) return ISSUE;
    if (fact >= UNANSWERED && fact < MATCH)
      return facts_from(FREE, 1) | facts_from(IDS, 1) | facts_from(FLIGHT, 2) | facts_from(MATCH, 1)
             | facts_from(UNANSWERED + (fact - UNANSWERED) % ENTRIES, 1)
             | facts_from(WAITING + (fact - UNANSWERED) % ENTRIES, 1)
             | facts_from(APART + (fact - UNANSWERED) % ENTRIES, 1);
    if (fact <= MATCH) return RESPONSES;
    if (fact == WRITES) return facts_from(QUEUE, 3) | facts_from(WRITES, 1);
    if (fact == NEWEST) return ISSUE | facts_from(NEWEST, 1);
    if (fact == HEAD_WAIT) return ISSUE | RESPONSES | facts_from(WRITES, 3);
    if (fact == GOAL) return QUEUED | facts_from(HEAD, 1) | facts_from(PIECES, 2);
    return INBOUND;
  endfunction

  logic [FACTS-1:0] held;

  always_ff @(posedge clk) held <= holds;

  always_comb if (FACT >= 0 && age >= 3'd2) assume (&(held | ~rests_on(FACT)));
  always_comb if (age != 3'd0) assert (FACT < 0 ? &holds : holds[FACT]);

endmodule
