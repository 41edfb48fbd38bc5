// The tracker orders every write piece and report of the unit and holds it until it has completed. Each cycle it
// takes the oldest waiting request of the inbound port and the four report channels, compares its line against every
// entry and allocates an entry, all in one cycle; a request whose line is already held joins the back of that line's
// chain and waits there, so other lines pass it. Entries of one chain look up the filter, send their messages and
// retire in allocation order, and a back-invalidated victim line holds an entry of its own until every holder has
// answered its invalidate, which keeps later requests to that line from completing.
module iocu_tracker
  import iocu_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // arrival order
  input  logic                                   arrival,
  output logic [TICKET_WIDTH-1:0]                ticket,

  // inbound head
  input  logic                                   inbound_valid,
  input  logic [TICKET_WIDTH-1:0]                inbound_ticket,
  input  logic [LINE_WIDTH-1:0]                  inbound_line,
  input  logic                                   inbound_write,
  input  logic                                   inbound_lookup,
  input  logic                                   inbound_direct,
  input  logic [SLOT_WIDTH-1:0]                  inbound_slot,
  input  logic                                   inbound_room,
  output logic                                   inbound_take,
  output logic [INDEX_WIDTH-1:0]                 allocated_entry,

  // merge buffer lines
  input  logic                                   merge_available,
  input  logic [5:0]                             merge_offered,
  output logic                                   merge_take,
  output logic                                   merge_free,
  output logic [5:0]                             merge_free_line,

  // report channel heads
  input  logic [CLUSTERS-1:0]                    report_valid,
  input  logic [CLUSTERS-1:0][TICKET_WIDTH-1:0]  report_ticket,
  input  logic [CLUSTERS-1:0][1:0]               report_op,
  input  logic [CLUSTERS-1:0][LINE_WIDTH-1:0]    report_line,
  output logic [CLUSTERS-1:0]                    report_take,

  // filter launch, one bank a cycle
  input  logic [3:0]                             bank_busy,
  input  logic [3:0][2:0]                        bank_pending_valid,
  input  logic [3:0][2:0][SET_WIDTH-1:0]         bank_pending_set,
  output logic [3:0]                             launch_valid,
  output logic [SET_WIDTH-1:0]                   launch_set,
  output logic [TAG_WIDTH-1:0]                   launch_tag,
  output logic [INDEX_WIDTH-1:0]                 launch_entry,
  output logic                                   launch_report,
  output logic [1:0]                             launch_op,
  output logic [1:0]                             launch_cluster,

  // lookup results and victims from filter control
  input  logic                                   result_valid,
  input  logic [INDEX_WIDTH-1:0]                 result_entry,
  input  logic                                   result_message,
  input  logic                                   result_invalidate,
  input  logic [CLUSTERS-1:0]                    result_targets,
  input  logic                                   result_parity_error,
  input  logic                                   result_deferred,
  input  logic                                   claim_done,
  input  logic                                   victim_valid,
  input  logic [INDEX_WIDTH-1:0]                 victim_report,
  output logic                                   victim_taken,
  input  logic [LINE_WIDTH-1:0]                  victim_line,
  input  logic [CLUSTERS-1:0]                    victim_holders,

  // write data arrived
  input  logic                                   piece_done,
  input  logic [INDEX_WIDTH-1:0]                 piece_done_entry,
  input  logic [1:0]                             piece_done_halves,

  // memory issue
  output logic                                   memory_push,
  input  logic                                   memory_aw_sent,
  input  logic [INDEX_WIDTH-1:0]                 memory_aw_entry,
  input  logic                                   memory_w_sent,
  input  logic [INDEX_WIDTH-1:0]                 memory_w_entry,
  input  logic                                   memory_b_valid,
  input  logic [INDEX_WIDTH-1:0]                 memory_b_id,
  input  logic [1:0]                             memory_b_response,

  // update issue
  output logic                                   victim_job,
  output logic                                   report_job,
  output logic [INDEX_WIDTH-1:0]                 report_job_entry,
  output logic [1:0]                             report_job_cluster,
  output logic [LINE_WIDTH-1:0]                  report_job_line,
  input  logic                                   job_room,
  input  logic                                   job_done,
  input  logic [INDEX_WIDTH-1:0]                 job_done_entry,
  input  logic [CLUSTERS-1:0]                    inv_done_valid,
  input  logic [CLUSTERS-1:0][INDEX_WIDTH-1:0]   inv_done_entry,

  // entry contents for the issue units
  output logic [ENTRIES-1:0][LINE_WIDTH-1:0]     entry_line,
  output logic [ENTRIES-1:0][INDEX_WIDTH-1:0]    entry_memory_id,
  output logic [ENTRIES-1:0][5:0]                entry_merge_line,
  output logic [ENTRIES-1:0]                     entry_direct,
  output logic [ENTRIES-1:0]                     entry_memory_hold,
  output logic [ENTRIES-1:0]                     entry_data_done,
  output logic [ENTRIES-1:0]                     entry_memory_sent,
  output logic [ENTRIES-1:0][1:0]                entry_halves,

  // write responses
  input  logic [SLOT_WIDTH-1:0]                  response_head_slot,
  output logic                                   response_head_busy,
  output logic                                   retire_response_valid,
  output logic [SLOT_WIDTH-1:0]                  retire_response_slot,
  output logic [1:0]                             retire_response
);

  localparam int SOURCES = 1 + CLUSTERS;

  // entry state
  logic [ENTRIES-1:0]                  valid;
  logic [ENTRIES-1:0][1:0]             kind;
  logic [ENTRIES-1:0][1:0]             operation;
  logic [ENTRIES-1:0][1:0]             cluster;
  logic [ENTRIES-1:0][LINE_WIDTH-1:0]  line;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] memory_id;
  logic [ENTRIES-1:0][5:0]             merge_line;
  logic [ENTRIES-1:0][SLOT_WIDTH-1:0]  slot;
  logic [ENTRIES-1:0]                  has_slot;
  logic [ENTRIES-1:0]                  direct;
  logic [ENTRIES-1:0]                  tail;
  logic [ENTRIES-1:0]                  predecessor_valid;
  logic [ENTRIES-1:0][ENTRIES-1:0]     predecessor;
  logic [ENTRIES-1:0]                  lookup_done;
  logic [ENTRIES-1:0]                  data_done;
  logic [ENTRIES-1:0][1:0]             halves;
  logic [ENTRIES-1:0]                  aw_sent;
  logic [ENTRIES-1:0]                  w_sent;
  logic [ENTRIES-1:0]                  memory_done;
  logic [ENTRIES-1:0][1:0]             response;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] responses_ahead;
  logic [ENTRIES-1:0]                  message_pending;
  logic [ENTRIES-1:0][CLUSTERS-1:0]    inv_pending;
  logic [ENTRIES-1:0]                  victim_blocked;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] blocked_by;
  logic [ENTRIES-1:0]                  chain_blocked;
  logic [ENTRIES-1:0]                  set_wait;
  logic [ENTRIES-1:0]                  parity_seen;
  logic                                retire_any;
  logic [INDEX_WIDTH-1:0]              retire_index;
  logic [ENTRIES-1:0]                  victim_entries;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      victim_entries[index] = kind[index] == KIND_VICTIM;
    end
  end

  // arrival tickets
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ticket <= '0;
    end else if (arrival) begin
      ticket <= ticket + 1'b1;
    end
  end

  // oldest of five by ticket, ties to the lower source
  logic [SOURCES-1:0]                   source_valid;
  logic [SOURCES-1:0][TICKET_WIDTH-1:0] source_ticket;
  logic [SOURCES-1:0][LINE_WIDTH-1:0]   source_line;
  logic [SOURCES-1:0]                   chosen;

  assign source_valid[0]  = inbound_valid;
  assign source_ticket[0] = inbound_ticket;
  assign source_line[0]   = inbound_line;

  for (genvar channel = 0; channel < CLUSTERS; channel++) begin : g_source
    assign source_valid[channel+1]  = report_valid[channel];
    assign source_ticket[channel+1] = report_ticket[channel];
    assign source_line[channel+1]   = report_line[channel];
  end

  always_comb begin
    for (int first = 0; first < SOURCES; first++) begin
      chosen[first] = source_valid[first];
      for (int second = 0; second < SOURCES; second++) begin
        if (second != first) begin
          logic [TICKET_WIDTH-1:0] distance;
          logic                    first_older;
          distance    = source_ticket[second] - source_ticket[first];
          first_older = (distance == '0) ? (first < second) : !distance[TICKET_WIDTH-1];
          if (source_valid[second] && !first_older) begin
            chosen[first] = 1'b0;
          end
        end
      end
    end
  end

  logic                  chosen_report;
  logic [1:0]            chosen_cluster;
  logic [1:0]            chosen_op;
  logic [LINE_WIDTH-1:0] chosen_line;

  always_comb begin
    chosen_report  = 1'b0;
    chosen_cluster = '0;
    chosen_op      = '0;
    chosen_line    = '0;
    for (int source = 0; source < SOURCES; source++) begin
      chosen_line = chosen_line | (source_line[source] & {LINE_WIDTH{chosen[source]}});
    end
    for (int channel = 0; channel < CLUSTERS; channel++) begin
      if (chosen[channel+1]) begin
        chosen_report  = 1'b1;
        chosen_cluster = 2'(channel);
        chosen_op      = report_op[channel];
      end
    end
  end

  // free entries
  logic [INDEX_WIDTH:0]   free_count;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   room;

  always_comb begin
    free_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!valid[index]) begin
        free_index = INDEX_WIDTH'(index);
      end
    end
  end

  assign room = free_count != '0;

  // request decision
  logic chosen_can_go;
  logic take_any;
  logic allocate_source;
  logic allocate_victim;
  logic allocate_any;
  logic allocate_write;
  logic allocate_report;
  logic allocate_lookup;

  always_comb begin
    if (chosen_report) begin
      chosen_can_go = room;
    end else if (inbound_write) begin
      chosen_can_go = inbound_room && room && merge_available;
    end else begin
      chosen_can_go = inbound_room;
    end
  end

  assign take_any        = (|source_valid) && chosen_can_go && !victim_valid;
  assign allocate_report = take_any && chosen_report;
  assign allocate_write  = take_any && chosen[0] && inbound_write;
  assign allocate_source = allocate_report || allocate_write;
  // A victim waits in filter control until an entry frees, and takes it ahead of every request.
  assign allocate_victim = victim_valid && room;
  assign victim_taken    = allocate_victim;
  assign allocate_any    = allocate_source || allocate_victim;
  assign allocate_lookup = allocate_report ? (chosen_op != 2'b11) : (allocate_write && inbound_lookup);

  assign inbound_take    = take_any && chosen[0];
  assign report_take     = take_any ? chosen[SOURCES-1:1] : '0;
  assign allocated_entry = free_index;
  assign merge_take      = allocate_write;
  assign memory_push     = allocate_write;

  // compare against every entry
  logic [LINE_WIDTH-1:0]  compare_line;
  logic [ENTRIES-1:0]     chained;
  logic [ENTRIES-1:0]     match;
  logic [ENTRIES-1:0]     youngest;
  logic                   new_predecessor_valid;

  assign compare_line = victim_valid ? victim_line : chosen_line;
  assign chained      = valid;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      match[index] = chained[index] && (line[index] == compare_line);
    end
  end

  assign youngest              = match & tail;
  assign new_predecessor_valid = |youngest;

  // Predecessors are kept one-hot. A youngest entry that retires in this very cycle hands its own predecessor to
  // the new entry.
  logic [ENTRIES-1:0] retire_onehot;
  logic               joined_retiring;
  logic               final_predecessor_valid;
  logic [ENTRIES-1:0] final_predecessor;

  assign retire_onehot           = retire_any ? (ENTRIES'(1) << retire_index) : '0;
  assign joined_retiring         = |(youngest & retire_onehot);
  assign final_predecessor_valid = joined_retiring ? predecessor_valid[retire_index] : new_predecessor_valid;
  assign final_predecessor       = joined_retiring ? predecessor[retire_index] : youngest;

  logic [INDEX_WIDTH-1:0] new_memory_id;
  logic                   new_chain_blocked;

  // fields of the youngest entry, selected one-hot
  always_comb begin
    new_memory_id     = new_predecessor_valid ? '0 : free_index;
    new_chain_blocked = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (youngest[index]) begin
        new_memory_id     = new_memory_id | memory_id[index];
        new_chain_blocked = new_chain_blocked || kind[index] == KIND_VICTIM || chain_blocked[index];
      end
    end
  end

  // A write that finds an allocate or upgrade to its set still before its lookup holds its memory write until its
  // own lookup, because that report may back-invalidate the write's line.
  logic [ENTRIES-1:0] set_report_pending;
  logic               new_set_wait;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      set_report_pending[index] = valid[index] && kind[index] == KIND_REPORT && !lookup_done[index]
                                  && (operation[index] == REPORT_ALLOCATE || operation[index] == REPORT_UPGRADE)
                                  && line[index][9:0] == chosen_line[9:0];
    end
  end

  assign new_set_wait = |set_report_pending;

  // filter queue
  // Lookups launch in allocation order, so lookup results and their messages come out in tracker order.
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] lookup_queue;
  logic [INDEX_WIDTH-1:0]              lookup_head;
  logic [INDEX_WIDTH-1:0]              lookup_tail;
  logic [INDEX_WIDTH:0]                lookup_count;
  logic                                lookup_queue_empty;
  logic [INDEX_WIDTH-1:0]              head_entry;
  logic [LINE_WIDTH-1:0]               head_line;
  logic                                head_free;
  logic                                bypass_free;
  logic [LINE_WIDTH-1:0]               candidate_line;
  logic                                candidate_valid;
  logic                                candidate_free;
  logic                                launch_any;
  logic                                launch_bypass;
  logic                                launch_head;
  logic                                lookup_push;

  assign lookup_queue_empty = lookup_count == '0;
  assign head_entry         = lookup_queue[lookup_head];
  assign head_line          = line[head_entry];
  assign candidate_line     = lookup_queue_empty ? chosen_line : head_line;
  assign candidate_valid    = lookup_queue_empty ? allocate_lookup : 1'b1;

  // The queue head and the new request are checked against the banks side by side.
  function automatic logic bank_free(input logic [9:0] address,
                                     input logic [3:0] busy,
                                     input logic [3:0][2:0] pending_valid,
                                     input logic [3:0][2:0][SET_WIDTH-1:0] pending_set);
    logic free;
    free = !busy[address[1:0]];
    for (int stage = 0; stage < 3; stage++) begin
      if (pending_valid[address[1:0]][stage] && pending_set[address[1:0]][stage] == address[9:2]) begin
        free = 1'b0;
      end
    end
    return free;
  endfunction

  assign head_free      = bank_free(head_line[9:0], bank_busy, bank_pending_valid, bank_pending_set);
  assign bypass_free    = bank_free(chosen_line[9:0], bank_busy, bank_pending_valid, bank_pending_set);
  assign candidate_free = lookup_queue_empty ? bypass_free : head_free;

  // Only one allocate or upgrade is in the filter pipeline at a time, and no lookup starts while a victim waits for
  // an entry, so a victim never meets a second one and no request to its line looks up before it is held.
  logic candidate_claims;
  logic claim_busy;

  assign candidate_claims = launch_report && (launch_op == REPORT_ALLOCATE || launch_op == REPORT_UPGRADE);
  assign launch_any       = candidate_valid && candidate_free && !victim_valid && !(candidate_claims && claim_busy);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_busy <= 1'b0;
    end else if (launch_any && candidate_claims) begin
      claim_busy <= 1'b1;
    end else if (claim_done || allocate_victim) begin
      claim_busy <= 1'b0;
    end
  end
  assign launch_bypass = launch_any && lookup_queue_empty;
  assign launch_head   = launch_any && !lookup_queue_empty;
  assign lookup_push   = allocate_lookup && !launch_bypass;

  always_comb begin
    launch_valid = '0;
    if (launch_any) begin
      launch_valid[candidate_line[1:0]] = 1'b1;
    end
  end

  assign launch_set     = candidate_line[9:2];
  assign launch_tag     = candidate_line[33:10];
  assign launch_entry   = lookup_queue_empty ? free_index : head_entry;
  assign launch_report  = lookup_queue_empty ? chosen_report : (kind[head_entry] == KIND_REPORT);
  assign launch_op      = lookup_queue_empty ? chosen_op : operation[head_entry];
  assign launch_cluster = lookup_queue_empty ? chosen_cluster : cluster[head_entry];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_head  <= '0;
      lookup_tail  <= '0;
      lookup_count <= '0;
    end else begin
      if (launch_head) begin
        lookup_head <= (lookup_head == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : lookup_head + 1'b1;
      end
      if (lookup_push) begin
        lookup_tail <= (lookup_tail == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : lookup_tail + 1'b1;
      end
      lookup_count <= lookup_count + (INDEX_WIDTH+1)'(lookup_push) - (INDEX_WIDTH+1)'(launch_head);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_push) begin
      lookup_queue[lookup_tail] <= free_index;
    end
  end

  // memory responses
  // A B is matched to the oldest write issued under its ID that has no response yet.
  // Each ID counts its writes in flight; a new write under an ID has that many responses ahead of it. The AW
  // handshake is taken a cycle late, which is safe because the B port is registered too.
  logic [ENTRIES-1:0]                  outstanding;
  logic [ENTRIES-1:0]                  same_id;
  logic [ENTRIES-1:0]                  response_now;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] id_count;
  logic                                aw_seen;
  logic [INDEX_WIDTH-1:0]              aw_seen_entry;
  logic [INDEX_WIDTH-1:0]              aw_seen_id;
  logic [INDEX_WIDTH-1:0]              ahead_count;

  assign outstanding = valid & aw_sent & ~memory_done;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      same_id[index]      = outstanding[index] && memory_id[index] == memory_b_id;
      response_now[index] = memory_b_valid && same_id[index] && responses_ahead[index] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_seen <= 1'b0;
    end else begin
      aw_seen <= memory_aw_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_aw_sent) begin
      aw_seen_entry <= memory_aw_entry;
      aw_seen_id    <= memory_id[memory_aw_entry];
    end
  end

  assign ahead_count = id_count[aw_seen_id] - INDEX_WIDTH'(memory_b_valid && memory_b_id == aw_seen_id);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      id_count <= '0;
    end else begin
      for (int id = 0; id < ENTRIES; id++) begin
        id_count[id] <= id_count[id] + INDEX_WIDTH'(aw_seen && aw_seen_id == INDEX_WIDTH'(id))
                        - INDEX_WIDTH'(memory_b_valid && memory_b_id == INDEX_WIDTH'(id));
      end
    end
  end

  // retire, one entry a cycle, round robin
  logic [ENTRIES-1:0]     ready;
  logic [ENTRIES-1:0]     ready_upper;
  logic [INDEX_WIDTH-1:0] retire_pointer;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      logic unblocked;
      unblocked = !victim_blocked[index] && !chain_blocked[index];
      unique case (kind[index])
        KIND_WRITE:  ready[index] = valid[index] && lookup_done[index] && (memory_done[index] || response_now[index])
                                    && !message_pending[index] && inv_pending[index] == '0
                                    && !predecessor_valid[index];
        KIND_REPORT: ready[index] = valid[index]
                                    && (lookup_done[index] || (result_valid && !result_deferred
                                                               && result_entry == INDEX_WIDTH'(index)))
                                    && !predecessor_valid[index] && unblocked && job_room;
        default:     ready[index] = valid[index] && !message_pending[index] && inv_pending[index] == '0
                                    && !chain_blocked[index];
      endcase
      ready_upper[index] = ready[index] && INDEX_WIDTH'(index) >= retire_pointer;
    end
  end

  always_comb begin
    retire_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (ready[index]) begin
        retire_index = INDEX_WIDTH'(index);
      end
    end
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (ready_upper[index]) begin
        retire_index = INDEX_WIDTH'(index);
      end
    end
  end

  assign retire_any = |ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_pointer <= '0;
    end else if (retire_any) begin
      retire_pointer <= (retire_index == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : retire_index + 1'b1;
    end
  end

  logic retire_report;

  assign retire_report = retire_any && kind[retire_index] == KIND_REPORT;

  assign retire_response_valid = retire_any && kind[retire_index] == KIND_WRITE && has_slot[retire_index];
  assign retire_response_slot  = slot[retire_index];
  assign retire_response       = worst_response(response_now[retire_index] ? memory_b_response
                                                                            : response[retire_index],
                                                parity_seen[retire_index] ? RESPONSE_SLVERR : RESPONSE_OKAY);

  // the merge line goes back to the free list a cycle after its write retires
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_free <= 1'b0;
    end else begin
      merge_free <= retire_any && kind[retire_index] == KIND_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_any) begin
      merge_free_line <= merge_line[retire_index];
    end
  end

  // The report done job is pushed a cycle after the retire, to keep the memory response match off the job queue.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_job <= 1'b0;
    end else begin
      report_job <= retire_report;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_report) begin
      report_job_entry   <= retire_index;
      report_job_cluster <= cluster[retire_index];
      report_job_line    <= line[retire_index];
    end
  end
  assign victim_job         = allocate_victim && victim_holders != '0;

  // free count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_count <= (INDEX_WIDTH+1)'(ENTRIES);
    end else begin
      free_count <= free_count - (INDEX_WIDTH+1)'(allocate_any) + (INDEX_WIDTH+1)'(retire_any);
    end
  end

  // entry contents, loaded at allocation through one clock gate an entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic load;
    logic entry_clock;

    assign load = allocate_any && free_index == INDEX_WIDTH'(index);

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [LINE_WIDTH-1:0]  line_held;
    logic [INDEX_WIDTH-1:0] memory_id_held;
    logic [5:0]             merge_line_held;
    logic [SLOT_WIDTH-1:0]  slot_held;
    logic                   direct_held;
    logic [1:0]             operation_held;
    logic [1:0]             cluster_held;

    always_ff @(posedge entry_clock) begin
      line_held       <= compare_line;
      memory_id_held  <= new_memory_id;
      merge_line_held <= merge_offered;
      slot_held       <= inbound_slot;
      direct_held     <= inbound_direct;
      operation_held  <= chosen_op;
      cluster_held    <= chosen_cluster;
    end

    assign line[index]       = line_held;
    assign memory_id[index]  = memory_id_held;
    assign merge_line[index] = merge_line_held;
    assign slot[index]       = slot_held;
    assign direct[index]     = direct_held;
    assign operation[index]  = operation_held;
    assign cluster[index]    = cluster_held;
  end

  // entry control state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid              <= '0;
      kind               <= '0;
      has_slot           <= '0;
      tail               <= '0;
      predecessor_valid  <= '0;
      predecessor        <= '0;
      lookup_done        <= '0;
      data_done          <= '0;
      halves             <= '0;
      aw_sent            <= '0;
      w_sent             <= '0;
      memory_done        <= '0;
      response           <= '0;
      responses_ahead    <= '0;
      message_pending    <= '0;
      inv_pending        <= '0;
      victim_blocked     <= '0;
      blocked_by         <= '0;
      chain_blocked      <= '0;
      set_wait           <= '0;
      parity_seen        <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin

        // chain order follows the predecessor
        chain_blocked[index] <= predecessor_valid[index]
                                && (|(predecessor[index] & ((victim_entries & valid) | chain_blocked)));

        // lookup result; a report that evicted a victim is done once the victim holds an entry
        if (result_valid && result_entry == INDEX_WIDTH'(index)) begin
          lookup_done[index]        <= !result_deferred;
          parity_seen[index]        <= result_parity_error;
          if (result_message && result_targets != '0) begin
            message_pending[index]    <= 1'b1;
            inv_pending[index]        <= result_invalidate ? result_targets : '0;
          end
        end

        if (allocate_victim && victim_report == INDEX_WIDTH'(index)) begin
          lookup_done[index] <= 1'b1;
        end

        // write data
        if (piece_done && piece_done_entry == INDEX_WIDTH'(index)) begin
          data_done[index] <= 1'b1;
          halves[index]    <= piece_done_halves;
        end

        // memory
        if (aw_seen && aw_seen_entry == INDEX_WIDTH'(index)) begin
          aw_sent[index]         <= 1'b1;
          responses_ahead[index] <= ahead_count;
        end
        if (memory_w_sent && memory_w_entry == INDEX_WIDTH'(index)) begin
          w_sent[index] <= 1'b1;
        end
        if (response_now[index]) begin
          memory_done[index] <= 1'b1;
          response[index]    <= memory_b_response;
        end else if (memory_b_valid && same_id[index]) begin
          responses_ahead[index] <= responses_ahead[index] - 1'b1;
        end

        // messages
        if (job_done && job_done_entry == INDEX_WIDTH'(index)) begin
          message_pending[index] <= 1'b0;
        end
        for (int port = 0; port < CLUSTERS; port++) begin
          if (inv_done_valid[port] && inv_done_entry[port] == INDEX_WIDTH'(index)) begin
            inv_pending[index][port] <= 1'b0;
          end
        end

        // retire: successors take over the retiring entry's place in its chain
        if (retire_any) begin
          if (retire_index == INDEX_WIDTH'(index)) begin
            tail[index]  <= 1'b0;
            valid[index] <= 1'b0;
          end
          if (predecessor_valid[index] && predecessor[index][retire_index]) begin
            predecessor_valid[index] <= predecessor_valid[retire_index];
            predecessor[index]       <= predecessor[retire_index];
          end
          if (tail[retire_index] && !(allocate_any && youngest[retire_index]) && predecessor_valid[retire_index]
              && predecessor[retire_index][index]) begin
            tail[index] <= 1'b1;
          end
          if (victim_blocked[index] && blocked_by[index] == retire_index) begin
            victim_blocked[index] <= 1'b0;
          end
        end

        // a victim blocks the requests to its line that have not looked up yet
        if (allocate_victim && match[index] && !lookup_done[index]) begin
          victim_blocked[index] <= 1'b1;
          blocked_by[index]     <= free_index;
        end

        // the youngest of the line hands its tail to the new entry
        if (allocate_any && youngest[index]) begin
          tail[index] <= 1'b0;
        end

        // allocation
        if (allocate_any && free_index == INDEX_WIDTH'(index)) begin
          valid[index]              <= 1'b1;
          kind[index]               <= allocate_victim ? KIND_VICTIM : (allocate_report ? KIND_REPORT : KIND_WRITE);
          has_slot[index]           <= allocate_write;
          tail[index]               <= 1'b1;
          predecessor_valid[index]  <= final_predecessor_valid;
          predecessor[index]        <= final_predecessor;
          lookup_done[index]        <= !allocate_lookup;
          data_done[index]          <= !allocate_write;
          halves[index]             <= '0;
          aw_sent[index]            <= 1'b0;
          w_sent[index]             <= 1'b0;
          memory_done[index]        <= 1'b0;
          response[index]           <= RESPONSE_OKAY;
          message_pending[index]    <= allocate_victim && victim_holders != '0;
          inv_pending[index]        <= allocate_victim ? victim_holders : '0;
          victim_blocked[index]     <= 1'b0;
          chain_blocked[index]      <= new_chain_blocked;
          set_wait[index]           <= allocate_write && inbound_lookup && new_set_wait;
          parity_seen[index]        <= 1'b0;
        end
      end
    end
  end

  // response queue head
  always_comb begin
    response_head_busy = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (valid[index] && has_slot[index] && slot[index] == response_head_slot) begin
        response_head_busy = 1'b1;
      end
    end
  end

  // contents for the issue units
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_memory_hold[index] = victim_blocked[index] || chain_blocked[index]
                                 || (set_wait[index] && !lookup_done[index]);
      entry_memory_sent[index] = aw_sent[index] && w_sent[index];
    end
  end

  assign entry_line       = line;
  assign entry_memory_id  = memory_id;
  assign entry_merge_line = merge_line;
  assign entry_direct     = direct;
  assign entry_data_done  = data_done;
  assign entry_halves     = halves;

  // invariants
  assert property (@(posedge clk) disable iff (!reset_n) $onehot0(youngest));
  assert property (@(posedge clk) disable iff (!reset_n) allocate_any |-> !valid[free_index]);
  assert property (@(posedge clk) disable iff (!reset_n) memory_b_valid |-> (|response_now));

endmodule
