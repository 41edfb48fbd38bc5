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

  // handshakes of the inbound port and the report channels, in tie order
  input  logic [CLUSTERS:0]                      arrivals,

  // inbound head
  input  logic                                   inbound_valid,
  input  logic [LINE_WIDTH-1:0]                  inbound_line_next,
  input  logic                                   inbound_last,
  input  logic                                   inbound_write,
  input  logic                                   inbound_lookup,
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
  input  logic [CLUSTERS-1:0][1:0]               report_op,
  input  logic [CLUSTERS-1:0][LINE_WIDTH-1:0]    report_line_next,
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
  input  logic [ENTRIES-1:0]                     result_entry,
  input  logic                                   result_message,
  input  logic                                   result_invalidate,
  input  logic [CLUSTERS-1:0]                    result_targets,
  input  logic                                   result_parity_error,
  input  logic                                   result_deferred,
  input  logic                                   result_held,
  output logic [ENTRIES-1:0]                     message_hold,
  input  logic                                   claim_done,
  output logic [9:0]                             set_query,
  input  logic                                   set_query_full,
  input  logic                                   victim_valid,
  input  logic [INDEX_WIDTH-1:0]                 victim_report,
  output logic                                   victim_taken,
  input  logic [LINE_WIDTH-1:0]                  victim_line,
  input  logic                                   victim_found,
  input  logic [LINE_WIDTH-1:0]                  victim_found_line,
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
  input  logic [ENTRIES-1:0]                     memory_b_match,
  input  logic [1:0]                             memory_b_response,

  // update issue
  output logic                                   victim_job,
  output logic                                   tracker_job,
  output logic [INDEX_WIDTH-1:0]                 tracker_job_entry,
  output logic [1:0]                             tracker_job_op,
  output logic [CLUSTERS-1:0]                    tracker_job_targets,
  output logic [LINE_WIDTH-1:0]                  tracker_job_line,
  output logic [5:0]                             tracker_job_merge_line,
  input  logic                                   job_room,
  input  logic                                   job_done,
  input  logic [INDEX_WIDTH-1:0]                 job_done_entry,
  input  logic [CLUSTERS-1:0]                    inv_done_valid,
  input  logic [CLUSTERS-1:0][INDEX_WIDTH-1:0]   inv_done_entry,

  // entry contents for the issue units
  output logic [ENTRIES-1:0][LINE_WIDTH-1:0]     entry_line,
  output logic [ENTRIES-1:0][INDEX_WIDTH-1:0]    entry_memory_id,
  output logic [ENTRIES-1:0][5:0]                entry_merge_line,
  output logic [ENTRIES-1:0]                     entry_memory_hold,
  output logic [ENTRIES-1:0]                     entry_data_done,
  output logic [ENTRIES-1:0]                     entry_memory_sent,
  output logic [ENTRIES-1:0][1:0]                entry_halves,

  // write responses
  input  logic [SLOT_WIDTH-1:0]                  response_head_slot,
  output logic                                   response_head_busy,
  output logic                                   retire_response_valid,
  output logic [SLOT_WIDTH-1:0]                  retire_response_slot,
  output logic [1:0]                             retire_response,
  output logic                                   retire_response_updated
);

  localparam int SOURCES = 1 + CLUSTERS;
  localparam int SPAN    = 1 << INDEX_WIDTH;

  // Reads of entry arrays at a computed index; an index past the last entry reads zero.
  function automatic logic pick_bit(input logic [ENTRIES-1:0] bits, input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0] span;
    span = SPAN'(bits);
    return span[index];
  endfunction

  function automatic logic [1:0] pick_pair(input logic [ENTRIES-1:0][1:0] pairs, input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0][1:0] span;
    span = (SPAN*2)'(pairs);
    return span[index];
  endfunction

  function automatic logic [7:0] pick_number(input logic [ENTRIES-1:0][7:0] numbers,
                                              input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0][7:0] span;
    span = (SPAN*8)'(numbers);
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
  logic [ENTRIES-1:0]                  tail;
  logic [ENTRIES-1:0]                  predecessor_valid;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] predecessor;
  logic [ENTRIES-1:0]                  lookup_done;
  logic [ENTRIES-1:0]                  data_done;
  logic [ENTRIES-1:0][1:0]             halves;
  logic [ENTRIES-1:0]                  aw_sent;
  logic [ENTRIES-1:0]                  w_sent;
  logic [ENTRIES-1:0]                  memory_done;
  logic [ENTRIES-1:0][1:0]             response;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] responses_ahead;
  logic [ENTRIES-1:0]                  message_pending;
  logic [ENTRIES-1:0]                  updated;
  logic [ENTRIES-1:0][CLUSTERS-1:0]    inv_pending;
  logic [ENTRIES-1:0]                  victim_blocked;
  logic [ENTRIES-1:0]                  victim_waiting;
  logic [ENTRIES-1:0]                  victim_after;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] blocked_by;
  logic [ENTRIES-1:0]                  chain_blocked;
  logic [ENTRIES-1:0]                  chain_undecided;
  logic [ENTRIES-1:0]                  claim_wait;
  logic [ENTRIES-1:0]                  set_wait;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] claim_until;
  logic [ENTRIES-1:0]                  parity_seen;
  logic                                retire_any;
  logic [ENTRIES-1:0]                  retire_grant;
  logic [ENTRIES-1:0]                  retired_grant;
  logic [INDEX_WIDTH:0]                held_count;
  logic [ENTRIES-1:0][INDEX_WIDTH:0]   held_before;
  logic                                allocate_victim;
  logic                                allocate_any;
  logic                                retire_tail;
  logic                                retire_predecessor_valid;
  logic [INDEX_WIDTH-1:0]              retire_predecessor;
  logic [ENTRIES-1:0]                  holding;
  logic [ENTRIES-1:0]                  undecided;

  // Entries that hold their line against later requests: a victim, and an evict until its cluster has answered
  // the invalidate of its line. Before its lookup an evict is undecided, and holds the line too.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      holding[index]   = kind[index] == KIND_VICTIM
                         || (kind[index] == KIND_REPORT && (message_pending[index] || inv_pending[index] != '0));
      undecided[index] = kind[index] == KIND_REPORT && operation[index] == REPORT_EVICT && !lookup_done[index];
    end
  end

  // An entry is blocked while an entry ahead in its chain holds the line. The flags pass down the chain one entry
  // a cycle, so every hold must start when its entry is allocated. An evict's hold starts undecided and turns into
  // a hold on its invalidate in the cycle of its result, and the two flags pass down side by side, so an entry
  // behind it is blocked without a break. A victim ignores the undecided flag, because its claim was ordered
  // before any evict that has not yet looked up, and such an evict's lookup may wait for the victim to retire.
  logic [ENTRIES-1:0] chain_next;
  logic [ENTRIES-1:0] undecided_next;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      chain_next[index]     = predecessor_valid[index]
                              && ((pick_bit(holding, predecessor[index]) && pick_bit(valid, predecessor[index]))
                                  || pick_bit(chain_blocked, predecessor[index]));
      undecided_next[index] = predecessor_valid[index]
                              && ((pick_bit(undecided, predecessor[index]) && pick_bit(valid, predecessor[index]))
                                  || pick_bit(chain_undecided, predecessor[index]));
    end
  end

  // order of the waiting requests
  // Each handshake pushes its source, a cycle later and in tie order. The oldest waiting request is registered
  // too: the next head of the queue, or the first of this cycle's handshakes when the queue runs empty.
  localparam int ORDER_DEPTH = 2 * SOURCES;

  logic [SOURCES-1:0]                  arrived;
  logic [ORDER_DEPTH-1:0][SOURCES-1:0] order;
  logic [$clog2(ORDER_DEPTH+1)-1:0]    order_count;
  logic                                order_empty;
  logic                                order_pop;
  logic [SOURCES-1:0][SOURCES-1:0]     arrived_item;
  logic [2:0]                          arrived_total;
  logic [ORDER_DEPTH:0][SOURCES-1:0]   order_joined;
  logic [SOURCES-1:0]                  chosen;
  logic [SOURCES-1:0]                  chosen_next;
  logic                                chosen_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= '0;
    end else begin
      arrived <= arrivals;
    end
  end

  // the arrivals one-hot, first to last
  always_comb begin
    logic [SOURCES-1:0] rest;
    rest          = arrived;
    arrived_total = '0;
    for (int item = 0; item < SOURCES; item++) begin
      arrived_item[item] = rest & ~(rest - 1'b1);
      rest               = rest & ~arrived_item[item];
      arrived_total      = arrived_total + 3'(arrived[item]);
    end
  end

  assign order_empty = order_count == '0;

  logic [SOURCES-1:0] arrivals_first;
  logic               order_any;
  logic               order_several;
  logic               order_left;

  assign arrivals_first = arrivals & ~(arrivals - 1'b1);
  assign order_any      = !order_empty || arrived != '0;
  // at least two requests waiting, without adding up the arrivals
  logic arrived_two;

  always_comb begin
    arrived_two = 1'b0;
    for (int first = 0; first < SOURCES; first++) begin
      for (int second = first + 1; second < SOURCES; second++) begin
        arrived_two = arrived_two | (arrived[first] & arrived[second]);
      end
    end
  end

  assign order_several  = order_count > ($clog2(ORDER_DEPTH+1))'(1) || (order_count == ($clog2(ORDER_DEPTH+1))'(1) && arrived != '0)
                          || arrived_two;
  assign order_left     = order_pop ? order_several : order_any;

  assign chosen_next = order_left ? (order_pop ? order_joined[1] : order_joined[0]) : arrivals_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen_valid <= 1'b0;
      chosen       <= '0;
    end else begin
      chosen_valid <= order_left || arrivals != '0;
      chosen       <= chosen_next;
    end
  end

  // line to compare, registered
  // The compare register takes the line of the next cycle's request: the waiting victim, or else the head of
  // the source chosen next, as that head will be after this cycle. So the compare starts from a register.
  logic [SOURCES-1:0][LINE_WIDTH-1:0] source_line_next;
  logic [LINE_WIDTH-1:0]              compare_line_next;
  logic [LINE_WIDTH-1:0]              compare_line;
  logic [3:0][LINE_WIDTH-1:0]         compare_copies;

  assign source_line_next[0] = inbound_line_next;

  for (genvar channel = 0; channel < CLUSTERS; channel++) begin : g_source
    assign source_line_next[channel+1] = report_line_next[channel];
  end

  always_comb begin
    compare_line_next = '0;
    for (int source = 0; source < SOURCES; source++) begin
      compare_line_next = compare_line_next | (source_line_next[source] & {LINE_WIDTH{chosen_next[source]}});
    end
    if (victim_found) begin
      compare_line_next = victim_found_line;
    end else if (victim_valid && !allocate_victim) begin
      compare_line_next = victim_line;
    end
  end

  // Each quarter of the entries compares against a copy of its own.
  always_ff @(posedge clk) begin
    compare_line   <= compare_line_next;
    compare_copies <= {4{compare_line_next}};
  end

  // the queue with the arrivals appended, then shifted by one on a pop
  always_comb begin
    for (int position = 0; position <= ORDER_DEPTH; position++) begin
      order_joined[position] = '0;
      for (int item = 0; item < SOURCES; item++) begin
        if (position == int'(order_count) + item) begin
          order_joined[position] = arrived_item[item];
        end
      end
      if (position < ORDER_DEPTH && position < int'(order_count)) begin
        order_joined[position] = order[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_count <= '0;
    end else begin
      order_count <= ($clog2(ORDER_DEPTH+1))'(step_count(8'(order_count) + 8'(arrived_total), 1'b0, order_pop));
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < ORDER_DEPTH; position++) begin
      order[position] <= order_pop ? order_joined[position+1] : order_joined[position];
    end
  end

  logic                  chosen_report;
  logic [1:0]            chosen_cluster;
  logic [1:0]            chosen_op;

  always_comb begin
    chosen_report  = 1'b0;
    chosen_cluster = '0;
    chosen_op      = '0;
    for (int channel = 0; channel < CLUSTERS; channel++) begin
      if (chosen[channel+1]) begin
        chosen_report  = 1'b1;
        chosen_cluster = 2'(channel);
        chosen_op      = report_op[channel];
      end
    end
  end

  // free entries
  logic [INDEX_WIDTH-1:0] free_index;
  logic [ENTRIES-1:0]     free_onehot;
  logic                   room;

  // The lowest free entry is registered, as it will be after this cycle's allocation and retire: the lowest
  // free entry now or the one above it, unless the retiring entry lies lower still.
  logic [ENTRIES-1:0] free_second;
  logic [ENTRIES-1:0] free_after_allocate;
  logic [ENTRIES-1:0] free_above;
  logic               retire_lower;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      logic free_below;
      logic after_above;
      free_below  = 1'b0;
      after_above = 1'b0;
      for (int lower = 0; lower < index; lower++) begin
        free_below = free_below | (!valid[lower] && !free_onehot[lower]);
      end
      for (int upper = index + 1; upper < ENTRIES; upper++) begin
        after_above = after_above | free_after_allocate[upper];
      end
      free_second[index] = !valid[index] && !free_onehot[index] && !free_below;
      free_above[index]  = after_above || free_after_allocate == '0;
    end
  end

  assign free_after_allocate = allocate_any ? free_second : free_onehot;
  assign retire_lower        = (retire_grant & free_above) != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_onehot <= ENTRIES'(1);
      room        <= 1'b1;
    end else begin
      free_onehot <= retire_lower ? retire_grant : free_after_allocate;
      room        <= retire_any || free_after_allocate != '0;
    end
  end

  always_comb begin
    free_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (free_onehot[index]) begin
        free_index = free_index | INDEX_WIDTH'(index);
      end
    end
  end


  // Allocates and upgrades still to be decided, oldest first, by allocation number
  // A victim needs a free entry while lookups are stopped. Entries older than the oldest such claim retire
  // without it, so at most ENTRIES - 2 requests are let in behind that claim, and one entry is always either free
  // or on its way out.
  logic [7:0]                  allocation_number;
  logic [ENTRIES-1:0][7:0]     claim_numbers;
  logic [INDEX_WIDTH-1:0]      claim_head;
  logic [INDEX_WIDTH-1:0]      claim_tail;
  logic [INDEX_WIDTH:0]        claim_count;
  logic                        claim_push;
  logic                        claim_pop;
  logic [7:0]                  behind_claim;
  logic                        claim_limit;

  // The limit is taken from the previous cycle, one allocation early, so that it starts from registers.
  assign behind_claim = allocation_number - pick_number(claim_numbers, claim_head);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_limit <= 1'b0;
    end else begin
      claim_limit <= claim_count != '0 && behind_claim >= 8'(ENTRIES - 2);
    end
  end

  // request decision
  logic chosen_can_go;
  logic take_any;
  logic allocate_source;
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

  assign take_any        = chosen_valid && chosen_can_go && !victim_valid && !claim_limit;
  assign allocate_report = take_any && chosen_report;
  assign allocate_write  = take_any && chosen[0] && inbound_write;
  assign allocate_source = allocate_report || allocate_write;
  // A victim waits in filter control until an entry frees and its line is clear (victim order below), and takes
  // the entry ahead of every request.
  logic victim_clear;

  assign allocate_victim = victim_valid && room && victim_clear;
  assign victim_taken    = allocate_victim;
  assign allocate_any    = allocate_source || allocate_victim;
  // Every report looks up, a reserved one for its place in order alone.
  assign allocate_lookup = allocate_report || (allocate_write && inbound_lookup);

  assign inbound_take    = take_any && chosen[0];
  assign order_pop       = take_any && (!chosen[0] || inbound_last);
  assign report_take     = take_any ? chosen[SOURCES-1:1] : '0;
  assign allocated_entry = free_index;
  assign merge_take      = allocate_write;
  assign memory_push     = allocate_write;

  // compare against every entry
  logic [ENTRIES-1:0]     chained;
  logic [ENTRIES-1:0]     match;
  logic [ENTRIES-1:0]     youngest;
  logic                   new_predecessor_valid;

  assign chained      = valid;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      match[index] = chained[index] && (line[index] == compare_copies[index%4]);
    end
  end

  assign youngest              = match & tail;
  assign new_predecessor_valid = |youngest;

  // Predecessors are kept as entry numbers. A youngest entry that retires in this very cycle hands its own
  // predecessor to the new entry.
  logic                   joined_retiring;
  logic                   final_predecessor_valid;
  logic [INDEX_WIDTH-1:0] youngest_index;
  logic [INDEX_WIDTH-1:0] final_predecessor;

  always_comb begin
    youngest_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (youngest[index]) begin
        youngest_index = youngest_index | INDEX_WIDTH'(index);
      end
    end
  end

  assign joined_retiring         = |(youngest & retire_grant);
  assign final_predecessor_valid = joined_retiring ? retire_predecessor_valid : new_predecessor_valid;
  assign final_predecessor       = joined_retiring ? retire_predecessor : youngest_index;

  logic [INDEX_WIDTH-1:0] new_memory_id;
  logic                   new_chain_blocked;
  logic                   new_chain_undecided;

  // fields of the youngest entry, selected one-hot
  always_comb begin
    new_memory_id = new_predecessor_valid ? '0 : free_index;
    for (int index = 0; index < ENTRIES; index++) begin
      if (youngest[index]) begin
        new_memory_id = new_memory_id | memory_id[index];
      end
    end
  end

  // A new entry is blocked by any entry of its line that holds it, wherever that entry stands in the chain.
  assign new_chain_blocked   = (match & (holding | chain_blocked)) != '0;
  assign new_chain_undecided = (match & (undecided | chain_undecided)) != '0;

  // A write that finds an allocate or upgrade of its set still undecided holds its memory write until that report
  // has decided and any victim holds its entry, because the report may pick the write's line as its victim. Claims
  // are decided in allocation order, so the write waits until the claim queue's head reaches the tail that it saw.
  // Only a full set has a victim. While the write's set is not full, one claim of the set cannot need one, and
  // the write waits only when a second claim of the set could find it filled by the first.
  logic [ENTRIES-1:0] set_claim_pending;
  logic [ENTRIES-1:0] set_claim_earlier;
  logic               set_claims_two;
  logic               new_claim_wait;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      set_claim_pending[index] = valid[index] && kind[index] == KIND_REPORT && !lookup_done[index]
                                 && (operation[index] == REPORT_ALLOCATE || operation[index] == REPORT_UPGRADE)
                                 && line[index][9:0] == compare_copies[index%4][9:0];
    end
    set_claim_earlier[0] = 1'b0;
    for (int index = 1; index < ENTRIES; index++) begin
      set_claim_earlier[index] = set_claim_earlier[index-1] || set_claim_pending[index-1];
    end
  end

  assign set_claims_two = (set_claim_pending & set_claim_earlier) != '0;
  assign set_query      = compare_line[9:0];
  assign new_claim_wait = set_claims_two || (set_claim_pending != '0 && set_query_full);

  // A write that finds an evict of its line still before its lookup holds its memory write until its own lookup,
  // which follows the evict's, because the evict may invalidate the line.
  logic [ENTRIES-1:0] line_evict_pending;
  logic               new_set_wait;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      line_evict_pending[index] = match[index] && kind[index] == KIND_REPORT && operation[index] == REPORT_EVICT
                                  && !lookup_done[index];
    end
  end

  assign new_set_wait = |line_evict_pending;

  // filter queue
  // Lookups launch in allocation order, so lookup results and their messages come out in tracker order. The entry
  // at the head of the queue is also held in registers of its own, loaded a cycle ahead.
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] lookup_queue;
  logic [INDEX_WIDTH-1:0]              lookup_next;
  logic [INDEX_WIDTH-1:0]              lookup_tail;
  logic [INDEX_WIDTH:0]                lookup_count;
  logic                                lookups_behind;
  logic                                lookup_queue_empty;
  logic [INDEX_WIDTH-1:0]              head_entry;
  logic [LINE_WIDTH-1:0]               head_line;
  logic                                head_report;
  logic [1:0]                          head_op;
  logic [1:0]                          head_cluster;
  logic                                head_free;
  logic                                bypass_free;
  logic [LINE_WIDTH-1:0]               candidate_line;
  logic                                candidate_valid;
  logic                                candidate_free;
  logic                                launch_any;

  assign lookup_queue_empty = lookup_count == '0;
  assign candidate_line     = lookup_queue_empty ? compare_line : head_line;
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
  assign bypass_free    = bank_free(compare_line[9:0], bank_busy, bank_pending_valid, bank_pending_set);
  assign candidate_free = lookup_queue_empty ? bypass_free : head_free;

  // Only one allocate or upgrade is in the filter pipeline at a time, and no lookup starts while a victim waits for
  // an entry, so a victim never meets a second one.
  logic candidate_claims;
  logic claim_busy;

  assign candidate_claims = launch_report && (launch_op == REPORT_ALLOCATE || launch_op == REPORT_UPGRADE);

  // An evict whose invalidate would be held behind an earlier report done on its line waits here instead, and later
  // lookups wait with it. A held invalidate could fall behind the update of a later write whose memory write waits
  // for that invalidate's inv_done. The wait of a new evict is known only a cycle after its allocation, so an evict
  // never looks up in that cycle. Only an evict sets evict_hold, so the head's kind is not decoded here, which
  // keeps the launch path as it is when the wide-share fallback sets the hold for writes too.
  logic [ENTRIES-1:0] evict_hold;
  logic               evict_waits;
  logic               write_wait;

  assign evict_waits = lookup_queue_empty ? launch_report && launch_op == REPORT_EVICT || !launch_report && write_wait
                                          : pick_bit(evict_hold, head_entry);

  assign launch_any  = candidate_valid && candidate_free && !victim_valid && !(candidate_claims && claim_busy)
                       && !evict_waits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_busy <= 1'b0;
    end else if (launch_any && candidate_claims) begin
      claim_busy <= 1'b1;
    end else if (claim_done || allocate_victim) begin
      claim_busy <= 1'b0;
    end
  end

  always_comb begin
    launch_valid = '0;
    if (launch_any) begin
      launch_valid[candidate_line[1:0]] = 1'b1;
    end
  end

  assign launch_set     = candidate_line[9:2];
  assign launch_tag     = candidate_line[33:10];
  assign launch_entry   = lookup_queue_empty ? free_index : head_entry;
  assign launch_report  = lookup_queue_empty ? chosen_report : head_report;
  assign launch_op      = lookup_queue_empty ? chosen_op : head_op;
  assign launch_cluster = lookup_queue_empty ? chosen_cluster : head_cluster;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_next  <= INDEX_WIDTH'(1);
      lookup_tail  <= '0;
      lookup_count <= '0;
      lookups_behind <= 1'b0;
    end else begin
      if (launch_any) begin
        lookup_next <= (lookup_next == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : lookup_next + 1'b1;
      end
      if (allocate_lookup) begin
        lookup_tail <= (lookup_tail == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : lookup_tail + 1'b1;
      end
      lookup_count <= (INDEX_WIDTH+1)'(step_count(8'(lookup_count), allocate_lookup, launch_any));
      lookups_behind <= step_count(8'(lookup_count), allocate_lookup, launch_any) > 8'd1;
    end
  end

  // Every lookup is queued, and one launched straight away leaves the queue in the same cycle, so the queue's
  // writes do not wait for the launch.
  always_ff @(posedge clk) begin
    if (allocate_lookup) begin
      lookup_queue[lookup_tail] <= free_index;
    end
  end

  // The head loads whenever it leaves or the queue is empty, from the queue when an entry behind it is already
  // queued, otherwise from the new request.
  logic head_clock;

  iocu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (lookup_queue_empty || launch_any),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (lookups_behind) begin
      head_entry   <= pick_index(lookup_queue, lookup_next);
      head_line    <= pick_line(line, pick_index(lookup_queue, lookup_next));
      head_report  <= pick_pair(kind, pick_index(lookup_queue, lookup_next)) == KIND_REPORT;
      head_op      <= pick_pair(operation, pick_index(lookup_queue, lookup_next));
      head_cluster <= pick_pair(cluster, pick_index(lookup_queue, lookup_next));
    end else begin
      head_entry   <= free_index;
      head_line    <= compare_line;
      head_report  <= chosen_report;
      head_op      <= chosen_op;
      head_cluster <= chosen_cluster;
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
      same_id[index]      = outstanding[index] && memory_b_match[index];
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
      aw_seen_id    <= pick_index(memory_id, memory_aw_entry);
    end
  end

  assign ahead_count = pick_index(id_count, aw_seen_id) - INDEX_WIDTH'(memory_b_valid && memory_b_id == aw_seen_id);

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
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] retire_upper;
  logic [ENTRIES-1:0] ready_upper;
  logic [ENTRIES-1:0] grant_upper;
  logic [ENTRIES-1:0] grant_any;

  // The conditions that only wait for the entry's own state are registered a cycle ahead, so an entry that
  // meets them last retires a cycle later. The memory response, the lookup result and the job room count at once.
  // A retired entry is kept out until its register has seen it go.
  logic [ENTRIES-1:0] write_settled;
  logic [ENTRIES-1:0] report_quiet;
  logic [ENTRIES-1:0] report_settled;
  logic [ENTRIES-1:0] victim_settled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_settled  <= '0;
      report_quiet   <= '0;
      report_settled <= '0;
      victim_settled <= '0;
    end else begin
      // messages and invalidates that end in this cycle, and a lookup result that sends nothing, count already
      for (int index = 0; index < ENTRIES; index++) begin
        logic                message_left;
        logic [CLUSTERS-1:0] invalidates_left;
        logic                result_here;
        logic                quiet;
        logic                looked_up;
        message_left     = message_pending[index] && !(job_done && job_done_entry == INDEX_WIDTH'(index));
        invalidates_left = inv_pending[index];
        for (int port = 0; port < CLUSTERS; port++) begin
          if (inv_done_valid[port] && inv_done_entry[port] == INDEX_WIDTH'(index)) begin
            invalidates_left[port] = 1'b0;
          end
        end
        result_here = result_valid && result_entry[index];
        quiet       = valid[index] && !message_left && invalidates_left == '0
                      && !(result_here && result_message && result_targets != '0);
        looked_up   = lookup_done[index] || (result_here && !result_deferred);
        write_settled[index]  <= quiet && kind[index] == KIND_WRITE && looked_up && !predecessor_valid[index];
        report_quiet[index]   <= quiet && kind[index] == KIND_REPORT && !predecessor_valid[index]
                                 && !victim_blocked[index] && !chain_blocked[index] && !victim_waiting[index]
                                 && !(victim_valid && match[index] && !lookup_done[index]);
        report_settled[index] <= quiet && kind[index] == KIND_REPORT && !predecessor_valid[index]
                                 && !victim_blocked[index] && !chain_blocked[index] && !victim_waiting[index]
                                 && !victim_after[index]
                                 && (lookup_done[index] || (result_here && !result_deferred && !victim_valid))
                                 && (result_here ? held_count == '0 : held_before[index] == '0);
        victim_settled[index] <= quiet && kind[index] == KIND_VICTIM && !chain_next[index];
      end
    end
  end

  // A report may also retire with its lookup result, when the result sends nothing and no victim is waiting.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      logic result_now;
      result_now   = result_valid && !result_deferred && !result_message && !victim_valid && held_count == '0
                     && result_entry[index];
      ready[index] = !retired_grant[index]
                     && ((write_settled[index] && (memory_done[index] || response_now[index]))
                         || ((report_settled[index] || (report_quiet[index] && result_now)) && job_room)
                         || victim_settled[index]);
    end
  end

  // the lowest ready entry at or above the pointer, else the lowest of all
  assign ready_upper = ready & retire_upper;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      logic upper_below;
      logic any_below;
      upper_below = 1'b0;
      any_below   = 1'b0;
      for (int lower = 0; lower < index; lower++) begin
        upper_below = upper_below | ready_upper[lower];
        any_below   = any_below | ready[lower];
      end
      grant_upper[index] = ready_upper[index] && !upper_below;
      grant_any[index]   = ready[index] && !any_below;
    end
  end

  assign retire_grant = (ready_upper != '0) ? grant_upper : grant_any;
  assign retire_any   = ready != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_upper <= '1;
    end else if (retire_any) begin
      for (int index = 0; index < ENTRIES; index++) begin
        logic granted_below;
        granted_below = 1'b0;
        for (int lower = 0; lower < index; lower++) begin
          granted_below = granted_below | retire_grant[lower];
        end
        retire_upper[index] <= granted_below;
      end
    end
  end

  // chain of the retiring entry, needed in the same cycle
  always_comb begin
    retire_tail              = 1'b0;
    retire_predecessor_valid = 1'b0;
    retire_predecessor       = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (retire_grant[index]) begin
        retire_tail              = retire_tail | tail[index];
        retire_predecessor_valid = retire_predecessor_valid | predecessor_valid[index];
        retire_predecessor       = retire_predecessor | predecessor[index];
      end
    end
  end

  // fields of the retired entry, a cycle later
  // A retired entry keeps its contents for the cycle after its retire, because it cannot be allocated again
  // before then, so its response, merge line and report done are taken from the registered grant.
  logic                   retired;
  logic [INDEX_WIDTH-1:0] retired_index;
  logic [1:0]             retired_kind;
  logic                   retired_has_slot;
  logic [SLOT_WIDTH-1:0]  retired_slot;
  logic [1:0]             retired_response;
  logic                   retired_updated;
  logic                   retired_parity;
  logic [5:0]             retired_merge_line;
  logic [1:0]             retired_cluster;
  logic [LINE_WIDTH-1:0]  retired_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retired       <= 1'b0;
      retired_grant <= '0;
    end else begin
      retired       <= retire_any;
      retired_grant <= retire_grant;
    end
  end

  always_comb begin
    retired_index      = '0;
    retired_kind       = '0;
    retired_has_slot   = 1'b0;
    retired_slot       = '0;
    retired_response   = '0;
    retired_updated    = 1'b0;
    retired_parity     = 1'b0;
    retired_merge_line = '0;
    retired_cluster    = '0;
    retired_line       = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (retired_grant[index]) begin
        retired_index      = retired_index | INDEX_WIDTH'(index);
        retired_kind       = retired_kind | kind[index];
        retired_has_slot   = retired_has_slot | has_slot[index];
        retired_slot       = retired_slot | slot[index];
        retired_response   = retired_response | response[index];
        retired_updated    = retired_updated | updated[index];
        retired_parity     = retired_parity | parity_seen[index];
        retired_merge_line = retired_merge_line | merge_line[index];
        retired_cluster    = retired_cluster | cluster[index];
        retired_line       = retired_line | line[index];
      end
    end
  end

  assign retire_response_valid   = retired && retired_kind == KIND_WRITE && retired_has_slot;
  assign retire_response_slot    = retired_slot;
  assign retire_response         = worst_response(retired_response, retired_parity ? RESPONSE_SLVERR : RESPONSE_OKAY);
  assign retire_response_updated = retired_updated;

  // the merge line goes back to the free list a cycle after its write retires
  assign merge_free      = retired && retired_kind == KIND_WRITE;
  assign merge_free_line = retired_merge_line;

  // messages held behind a report done
  // The messages of a request may not go out ahead of the report done of an earlier report on its line, so a
  // request with such a report ahead of it in its chain, or a held message, keeps its message here until the way
  // is clear. Held messages go out in the order they were held, and a report that looked up after a message was
  // held waits for that message before its own report done. The report done and the held messages share one push
  // into the job queue, the report done first.
  logic [ENTRIES-1:0]                report_entries;
  logic [ENTRIES-1:0]                report_ahead;
  logic [ENTRIES-1:0]                held_ahead;
  logic [ENTRIES-1:0]                message_held;
  logic [ENTRIES-1:0][CLUSTERS-1:0]  held_targets;
  logic [ENTRIES-1:0]                held_invalidate;
  logic [ENTRIES-1:0]                release_ready;
  logic [ENTRIES-1:0]                hold_seen;
  logic [ENTRIES-1:0]                release_grant;
  logic                              release_any;
  logic                              report_done_now;
  logic                              release_now;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      report_entries[index] = valid[index] && kind[index] == KIND_REPORT;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      message_hold[index] = report_ahead[index] || held_ahead[index]
                            || (predecessor_valid[index]
                                && (pick_bit(report_entries, predecessor[index])
                                    || pick_bit(message_held, predecessor[index])
                                    || pick_bit(held_ahead, predecessor[index])));
      release_ready[index] = message_held[index] && !hold_seen[index];
    end
  end

  // order of the held messages
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] held_order;
  logic [INDEX_WIDTH-1:0]              held_head;
  logic [INDEX_WIDTH-1:0]              held_tail;
  logic                                held_push;
  logic [INDEX_WIDTH-1:0]              result_index;

  always_comb begin
    result_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (result_entry[index]) begin
        result_index = result_index | INDEX_WIDTH'(index);
      end
    end
  end

  // The oldest held message is also kept one-hot in a register of its own, so the release reads no queue.
  logic [ENTRIES-1:0]     held_first;
  logic [INDEX_WIDTH-1:0] held_head_plus;
  logic [ENTRIES-1:0]     held_first_released;
  logic [ENTRIES-1:0]     held_first_kept;

  assign held_push     = result_valid && result_held && result_message && result_targets != '0;
  assign release_grant = held_first & release_ready;

  assign held_head_plus      = (held_head == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : held_head + 1'b1;
  assign held_first_released = (held_count > (INDEX_WIDTH+1)'(1))
                               ? ENTRIES'(1) << pick_index(held_order, held_head_plus)
                               : (held_push ? result_entry : '0);
  assign held_first_kept     = (held_count == '0) ? (held_push ? result_entry : '0) : held_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_first <= '0;
    end else begin
      held_first <= release_now ? held_first_released : held_first_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_head  <= '0;
      held_tail  <= '0;
      held_count <= '0;
    end else begin
      if (release_now) begin
        held_head <= held_head_plus;
      end
      if (held_push) begin
        held_tail <= (held_tail == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : held_tail + 1'b1;
      end
      held_count <= (INDEX_WIDTH+1)'(step_count(8'(held_count), held_push, release_now));
    end
  end

  always_ff @(posedge clk) begin
    if (held_push) begin
      held_order[held_tail] <= result_index;
    end
  end

  // held messages still ahead of each report
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_before <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (result_valid && result_entry[index]) begin
          held_before[index] <= (INDEX_WIDTH+1)'(step_count(8'(held_count), 1'b0, release_now));
        end else if (release_now && held_before[index] != '0) begin
          held_before[index] <= held_before[index] - 1'b1;
        end
      end
    end
  end

  // A held message goes a cycle after its hold has gone, from a register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_seen <= '0;
    end else begin
      hold_seen <= message_hold;
    end
  end

  assign release_any     = release_grant != '0;
  assign report_done_now = retired && retired_kind == KIND_REPORT;
  assign release_now     = release_any && !report_done_now;

  // fields of the released message
  logic [INDEX_WIDTH-1:0] release_index;
  logic [CLUSTERS-1:0]    release_targets;
  logic                   release_invalidate;
  logic [LINE_WIDTH-1:0]  release_line;
  logic [5:0]             release_merge_line;

  always_comb begin
    release_index      = '0;
    release_targets    = '0;
    release_invalidate = 1'b0;
    release_line       = '0;
    release_merge_line = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (release_grant[index]) begin
        release_index      = release_index | INDEX_WIDTH'(index);
        release_targets    = release_targets | held_targets[index];
        release_invalidate = release_invalidate | held_invalidate[index];
        release_line       = release_line | line[index];
        release_merge_line = release_merge_line | merge_line[index];
      end
    end
  end

  // A report done is pushed a cycle after its retire, to keep the memory response match off the job queue.
  assign tracker_job         = report_done_now || release_any;
  assign tracker_job_entry   = report_done_now ? retired_index : release_index;
  assign tracker_job_op      = report_done_now ? MESSAGE_REPORT_DONE
                                               : (release_invalidate ? MESSAGE_INVALIDATE : MESSAGE_UPDATE);
  assign tracker_job_targets = report_done_now ? CLUSTERS'(1) << retired_cluster : release_targets;
  assign tracker_job_line    = report_done_now ? retired_line : release_line;
  assign tracker_job_merge_line = release_merge_line;

  assign victim_job         = allocate_victim && victim_holders != '0;

  // victim order
  // A victim's invalidates take the place of its report in tracker order. The victim is therefore taken only a
  // cycle after no earlier entry of its line owes one of its holders a report done or a held message, because its
  // push goes ahead of the tracker's in the same cycle. Reports that look up while it waits are ordered after it,
  // so they retire only once it holds an entry.
  logic [ENTRIES-1:0] victim_behind;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      victim_behind[index] = match[index] && lookup_done[index] && !victim_waiting[index]
                             && ((kind[index] == KIND_REPORT && victim_holders[cluster[index]])
                                 || (message_held[index] && (held_targets[index] & victim_holders) != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_clear <= 1'b0;
      victim_after <= '0;
    end else begin
      victim_clear <= victim_valid && victim_behind == '0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (allocate_victim) begin
          victim_after[index] <= 1'b0;
        end else if (result_valid && result_entry[index] && victim_valid && !result_deferred) begin
          victim_after[index] <= 1'b1;
        end
      end
    end
  end

  assign claim_push = allocate_report && (chosen_op == REPORT_ALLOCATE || chosen_op == REPORT_UPGRADE);
  assign claim_pop  = claim_done || allocate_victim;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocation_number <= '0;
      claim_head        <= '0;
      claim_tail        <= '0;
      claim_count       <= '0;
    end else begin
      allocation_number <= step_count(allocation_number, allocate_any, 1'b0);
      if (claim_pop) begin
        claim_head <= (claim_head == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : claim_head + 1'b1;
      end
      if (claim_push) begin
        claim_tail <= (claim_tail == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : claim_tail + 1'b1;
      end
      claim_count <= (INDEX_WIDTH+1)'(step_count(8'(claim_count), claim_push, claim_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (claim_push) begin
      claim_numbers[claim_tail] <= allocation_number;
    end
  end

  // entry contents, loaded at allocation through one clock gate an entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic load;
    logic entry_clock;

    assign load = allocate_any && free_onehot[index];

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
    logic [1:0]             operation_held;
    logic [1:0]             cluster_held;
    logic [INDEX_WIDTH-1:0] claim_until_held;

    always_ff @(posedge entry_clock) begin
      claim_until_held <= claim_tail;
      line_held       <= compare_line;
      memory_id_held  <= new_memory_id;
      merge_line_held <= merge_offered;
      slot_held       <= inbound_slot;
      operation_held  <= chosen_op;
      cluster_held    <= chosen_cluster;
    end

    assign line[index]       = line_held;
    assign memory_id[index]  = memory_id_held;
    assign merge_line[index] = merge_line_held;
    assign slot[index]       = slot_held;
    assign operation[index]  = operation_held;
    assign cluster[index]    = cluster_held;
    assign claim_until[index] = claim_until_held;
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
      updated            <= '0;
      inv_pending        <= '0;
      victim_blocked     <= '0;
      victim_waiting     <= '0;
      blocked_by         <= '0;
      chain_blocked      <= '0;
      chain_undecided    <= '0;
      claim_wait         <= '0;
      set_wait           <= '0;
      parity_seen        <= '0;
      report_ahead       <= '0;
      held_ahead         <= '0;
      message_held       <= '0;
      evict_hold         <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin

        // chain order follows the predecessor
        chain_blocked[index]   <= chain_next[index];
        chain_undecided[index] <= undecided_next[index];
        report_ahead[index]  <= predecessor_valid[index]
                                && (pick_bit(report_entries, predecessor[index])
                                    || pick_bit(report_ahead, predecessor[index]));
        held_ahead[index]    <= predecessor_valid[index]
                                && (pick_bit(message_held, predecessor[index])
                                    || pick_bit(held_ahead, predecessor[index]));
        evict_hold[index]    <= kind[index] == KIND_REPORT && operation[index] == REPORT_EVICT && message_hold[index];

        // lookup result; a report that evicted a victim is done once the victim holds an entry
        if (result_valid && result_entry[index]) begin
          lookup_done[index]        <= !result_deferred;
          parity_seen[index]        <= result_parity_error;
          if (result_message && result_targets != '0) begin
            message_pending[index]    <= 1'b1;
            updated[index]            <= kind[index] == KIND_WRITE;
            inv_pending[index]        <= result_invalidate ? result_targets : '0;
            message_held[index]       <= result_held;
          end
        end

        if (allocate_victim && victim_report == INDEX_WIDTH'(index)) begin
          lookup_done[index] <= 1'b1;
        end
        if (claim_head == claim_until[index]) begin
          claim_wait[index] <= 1'b0;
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
        if (release_now && release_grant[index]) begin
          message_held[index] <= 1'b0;
        end
        if (job_done && job_done_entry == INDEX_WIDTH'(index)) begin
          message_pending[index] <= 1'b0;
        end
        for (int port = 0; port < CLUSTERS; port++) begin
          if (inv_done_valid[port] && inv_done_entry[port] == INDEX_WIDTH'(index)) begin
            inv_pending[index][port] <= 1'b0;
          end
        end

        // retire: successors take over the retiring entry's place in its chain
        if (retire_grant[index]) begin
          tail[index]  <= 1'b0;
          valid[index] <= 1'b0;
        end
        if (predecessor_valid[index] && pick_bit(retire_grant, predecessor[index])) begin
          predecessor_valid[index] <= retire_predecessor_valid;
          predecessor[index]       <= retire_predecessor;
        end
        if (retire_any && retire_tail && !(allocate_any && joined_retiring) && retire_predecessor_valid
            && retire_predecessor == INDEX_WIDTH'(index)) begin
          tail[index] <= 1'b1;
        end
        // released a cycle after the victim retires, from its valid bit
        if (!pick_bit(valid, blocked_by[index])) begin
          victim_blocked[index] <= 1'b0;
        end

        // A victim blocks the requests to its line that had not looked up when it was found. While it waits for an
        // entry, lookups that were already launched come back, so those requests are held until then.
        if (victim_valid && match[index] && !lookup_done[index]) begin
          victim_waiting[index] <= 1'b1;
        end
        if (allocate_victim) begin
          victim_waiting[index] <= 1'b0;
        end
        if (allocate_victim && match[index] && (!lookup_done[index] || victim_waiting[index])) begin
          victim_blocked[index] <= 1'b1;
          blocked_by[index]     <= free_index;
        end

        // the youngest of the line hands its tail to the new entry
        if (allocate_any && youngest[index]) begin
          tail[index] <= 1'b0;
        end

        // allocation
        if (allocate_any && free_onehot[index]) begin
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
          updated[index]            <= 1'b0;
          inv_pending[index]        <= allocate_victim ? victim_holders : '0;
          victim_blocked[index]     <= 1'b0;
          victim_waiting[index]     <= 1'b0;
          chain_blocked[index]      <= new_chain_blocked;
          chain_undecided[index]    <= new_chain_undecided;
          report_ahead[index]       <= (youngest & (report_entries | report_ahead)) != '0;
          held_ahead[index]         <= (youngest & (message_held | held_ahead)) != '0;
          evict_hold[index]         <= allocate_report && chosen_op == REPORT_EVICT && new_predecessor_valid;
          message_held[index]       <= 1'b0;
          claim_wait[index]         <= allocate_write && inbound_lookup && new_claim_wait;
          set_wait[index]           <= allocate_write && inbound_lookup && new_set_wait;
          parity_seen[index]        <= 1'b0;
        end
      end
    end
  end

  // targets of a held message
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (result_valid && result_entry[index]) begin
        held_targets[index]    <= result_targets;
        held_invalidate[index] <= result_invalidate;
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
  // A write that sent invalidates of its own keeps its memory write until every holder has answered. Only the ECO
  // revision's wide-share fallback sends them. The term stays in the base so that the fallback changes no logic
  // past the presence decode.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_memory_hold[index] = victim_blocked[index] || victim_waiting[index] || chain_blocked[index]
                                 || chain_undecided[index] || claim_wait[index]
                                 || (set_wait[index] && (!lookup_done[index] || inv_pending[index] != '0));
      entry_memory_sent[index] = aw_sent[index] && w_sent[index];
    end
  end

  // A new write that meets an empty lookup queue waits at the launch while write_wait is set. The base holds it
  // at 0. Only the ECO revision's wide-share fallback gives it an input, and its synthesis then builds the
  // register anew with a reset, which the ECO stage puts in place of this one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_wait <= 1'b0;
    end else begin
      write_wait <= 1'b0;
    end
  end

  assign entry_line       = line;
  assign entry_memory_id  = memory_id;
  assign entry_merge_line = merge_line;
  assign entry_data_done  = data_done;
  assign entry_halves     = halves;

  // invariants
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(youngest));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) chosen_valid |-> (chosen & {report_valid, inbound_valid}) != '0);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) allocate_any |-> !valid[free_index]);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) free_onehot == (~valid & (valid + 1'b1)));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) memory_b_valid |-> (|response_now));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                  held_push |-> pick_pair(kind, result_index) != KIND_REPORT);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                  !lookup_queue_empty && pick_bit(evict_hold, head_entry) |-> head_report && head_op == REPORT_EVICT);

endmodule
