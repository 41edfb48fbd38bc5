// Filter control closes a claim only while the tracker has one open, from any state after a reset
module claims_open_check
  import iocu_pkg::*;
#(
  parameter int ENTRIES = 12,
  parameter int FACT = 0,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [CLUSTERS:0]                    arrivals,
  input  logic                                 inbound_valid,
  input  logic [LINE_WIDTH-1:0]                inbound_line_next,
  input  logic                                 inbound_last,
  input  logic                                 inbound_write,
  input  logic                                 inbound_lookup,
  input  logic [SLOT_WIDTH-1:0]                inbound_slot,
  input  logic                                 inbound_room,
  input  logic                                 merge_available,
  input  logic [5:0]                           merge_offered,
  input  logic [CLUSTERS-1:0]                  report_valid,
  input  logic [CLUSTERS-1:0][1:0]             report_op,
  input  logic [CLUSTERS-1:0][LINE_WIDTH-1:0]  report_line_next,
  input  logic                                 piece_done,
  input  logic [INDEX_WIDTH-1:0]               piece_done_entry,
  input  logic [1:0]                           piece_done_halves,
  input  logic                                 memory_aw_sent,
  input  logic [INDEX_WIDTH-1:0]               memory_aw_entry,
  input  logic                                 memory_w_sent,
  input  logic [INDEX_WIDTH-1:0]               memory_w_entry,
  input  logic                                 memory_b_valid,
  input  logic [INDEX_WIDTH-1:0]               memory_b_id,
  input  logic [ENTRIES-1:0]                   memory_b_match,
  input  logic [1:0]                           memory_b_response,
  input  logic                                 job_room,
  input  logic                                 job_done,
  input  logic [INDEX_WIDTH-1:0]               job_done_entry,
  input  logic [CLUSTERS-1:0]                  inv_done_valid,
  input  logic [CLUSTERS-1:0][INDEX_WIDTH-1:0] inv_done_entry,
  input  logic [SLOT_WIDTH-1:0]                response_head_slot,
  input  logic                                 config_write,
  input  logic [9:0]                           config_offset,
  input  logic [31:0]                          config_data,
  input  logic [3:0]                           config_strobe
);

  // functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  // tracker
  logic [3:0]                      bank_busy;
  logic [3:0][2:0]                 bank_pending_valid;
  logic [3:0][2:0][SET_WIDTH-1:0]  bank_pending_set;
  logic [3:0]                      launch_valid;
  logic [SET_WIDTH-1:0]            launch_set;
  logic [TAG_WIDTH-1:0]            launch_tag;
  logic [INDEX_WIDTH-1:0]          launch_entry;
  logic                            launch_report;
  logic [1:0]                      launch_op;
  logic [1:0]                      launch_cluster;
  logic                            result_valid;
  logic [ENTRIES-1:0]              result_entry;
  logic                            result_message;
  logic                            result_invalidate;
  logic [CLUSTERS-1:0]             result_targets;
  logic                            result_parity_error;
  logic                            result_deferred;
  logic                            result_held;
  logic [ENTRIES-1:0]              message_hold;
  logic                            claim_done;
  logic [9:0]                      set_query;
  logic                            set_query_full;
  logic                            victim_valid;
  logic [INDEX_WIDTH-1:0]          victim_report;
  logic                            victim_taken;
  logic [LINE_WIDTH-1:0]           victim_line;
  logic [CLUSTERS-1:0]             victim_holders;
  logic                            victim_found;
  logic [LINE_WIDTH-1:0]           victim_found_line;

  // ports of the wide-share revision, left unconnected in the base
  // The configuration bit is left free.
  logic [ENTRIES-1:0]              lookup_wait;
  logic                            wide_share;
  logic                            decode_job_report;

  iocu_tracker #(.ENTRIES(ENTRIES)) u_tracker (
    .inbound_take (), .allocated_entry (), .merge_take (), .merge_free (), .merge_free_line (), .report_take (),
    .memory_push (), .victim_job (), .tracker_job (), .tracker_job_entry (), .tracker_job_op (),
    .tracker_job_targets (), .tracker_job_line (), .tracker_job_merge_line (), .entry_line (),
    .entry_memory_id (), .entry_merge_line (), .entry_memory_hold (), .entry_data_done (), .entry_memory_sent (),
    .entry_halves (), .response_head_busy (), .retire_response_valid (), .retire_response_slot (),
    .retire_response (), .retire_response_updated (),
    .*
  );

  // filter banks and control
  logic [3:0]                      compare_valid;
  logic [3:0][SET_WIDTH-1:0]       compare_set;
  logic [3:0][TAG_WIDTH-1:0]       compare_tag;
  logic [3:0][INDEX_WIDTH-1:0]     compare_entry;
  logic [3:0]                      compare_report;
  logic [3:0][1:0]                 compare_op;
  logic [3:0][1:0]                 compare_cluster;
  logic [3:0][WAYS-1:0]            compare_match;
  logic [3:0][WAYS-1:0]            compare_usable;
  logic [3:0][WAYS-1:0]            compare_parity_bad;
  logic [3:0]                      compare_hit;
  logic [3:0][CLUSTERS-1:0]        compare_presence;
  logic [3:0][3:0]                 compare_victim_way;
  logic [3:0][TAG_WIDTH-1:0]       compare_victim_tag;
  logic [3:0][CLUSTERS-1:0]        compare_victim_presence;
  logic [3:0]                      write_valid;
  logic [WAYS-1:0]                 write_way;
  logic [31:0]                     write_value;
  logic [3:0]                      victim_advance;
  logic                            clear_valid;
  logic [SET_WIDTH-1:0]            clear_set;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    iocu_filter_bank #(.INDEX_WIDTH(INDEX_WIDTH)) u_bank (
      .clk                     (clk),
      .reset_n                 (reset_n),
      .scan_en                 (scan_en),
      .launch_valid            (launch_valid[bank]),
      .launch_set              (launch_set),
      .launch_tag              (launch_tag),
      .launch_entry            (launch_entry),
      .launch_report           (launch_report),
      .launch_op               (launch_op),
      .launch_cluster          (launch_cluster),
      .write_valid             (write_valid[bank]),
      .write_way               (write_way),
      .write_value             (write_value),
      .victim_advance          (victim_advance[bank]),
      .clear_valid             (clear_valid),
      .clear_set               (clear_set),
      .busy                    (bank_busy[bank]),
      .pending_valid           (bank_pending_valid[bank]),
      .pending_set             (bank_pending_set[bank]),
      .compare_valid           (compare_valid[bank]),
      .compare_set             (compare_set[bank]),
      .compare_tag             (compare_tag[bank]),
      .compare_entry           (compare_entry[bank]),
      .compare_report          (compare_report[bank]),
      .compare_op              (compare_op[bank]),
      .compare_cluster         (compare_cluster[bank]),
      .compare_match           (compare_match[bank]),
      .compare_usable          (compare_usable[bank]),
      .compare_parity_bad      (compare_parity_bad[bank]),
      .compare_hit             (compare_hit[bank]),
      .compare_presence        (compare_presence[bank]),
      .compare_victim_way      (compare_victim_way[bank]),
      .compare_victim_tag      (compare_victim_tag[bank]),
      .compare_victim_presence (compare_victim_presence[bank])
    );
  end

  iocu_filter_ctrl #(.ENTRIES(ENTRIES)) u_filter_ctrl (
    .clear_done (), .decode_job (), .decode_job_entry (), .decode_job_invalidate (), .decode_job_targets (),
    .decode_job_line (), .filter_control (), .event_hit (), .event_miss (), .event_back_invalidate (),
    .event_parity (), .event_parity_bank (), .event_parity_set (), .event_parity_way (),
    .*
  );

  // slot a number of places on, in the ring of ENTRIES slots
  function automatic logic [INDEX_WIDTH-1:0] wrap(input logic [INDEX_WIDTH-1:0] slot,
                                                  input logic [INDEX_WIDTH:0]   places);
    logic [INDEX_WIDTH+1:0] sum;
    sum = (INDEX_WIDTH+2)'(slot) + (INDEX_WIDTH+2)'(places);
    if (sum >= (INDEX_WIDTH+2)'(ENTRIES)) sum = sum - (INDEX_WIDTH+2)'(ENTRIES);
    return INDEX_WIDTH'(sum);
  endfunction

  // The lookup queue is looked at slot by slot: the head sits in registers of its own, and the entries behind it
  // in the slots from lookup_next on.
  logic [ENTRIES-1:0] behind;
  logic               head_waits;

  always_comb begin
    head_waits = u_tracker.lookup_count != '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      logic [INDEX_WIDTH:0] distance;
      distance = (slot >= int'(u_tracker.lookup_next))
                 ? (INDEX_WIDTH+1)'(slot) - (INDEX_WIDTH+1)'(u_tracker.lookup_next)
                 : (INDEX_WIDTH+1)'(slot + ENTRIES) - (INDEX_WIDTH+1)'(u_tracker.lookup_next);
      behind[slot] = head_waits && distance < u_tracker.lookup_count - 1'b1;
    end
  end

  // lookups under way: four stages of each bank, then the result and a victim
  localparam int FLIGHT = 18;

  logic [FLIGHT-1:0]                  flying;
  logic [FLIGHT-1:0][INDEX_WIDTH-1:0] flight_entry;
  logic [FLIGHT-1:0]                  flight_report;
  logic [FLIGHT-1:0][1:0]             flight_op;

  for (genvar bank = 0; bank < 4; bank++) begin : g_flight
    assign flying[4*bank]          = g_bank[bank].u_bank.access_read;
    assign flight_entry[4*bank]    = g_bank[bank].u_bank.access_entry;
    assign flight_report[4*bank]   = g_bank[bank].u_bank.access_report;
    assign flight_op[4*bank]       = g_bank[bank].u_bank.access_op;
    assign flying[4*bank+1]        = g_bank[bank].u_bank.macro_valid;
    assign flight_entry[4*bank+1]  = g_bank[bank].u_bank.macro_entry;
    assign flight_report[4*bank+1] = g_bank[bank].u_bank.macro_report;
    assign flight_op[4*bank+1]     = g_bank[bank].u_bank.macro_op;
    assign flying[4*bank+2]        = g_bank[bank].u_bank.read_valid;
    assign flight_entry[4*bank+2]  = g_bank[bank].u_bank.read_entry;
    assign flight_report[4*bank+2] = g_bank[bank].u_bank.read_report;
    assign flight_op[4*bank+2]     = g_bank[bank].u_bank.read_op;
    assign flying[4*bank+3]        = g_bank[bank].u_bank.compare_valid;
    assign flight_entry[4*bank+3]  = g_bank[bank].u_bank.compare_entry;
    assign flight_report[4*bank+3] = g_bank[bank].u_bank.compare_report;
    assign flight_op[4*bank+3]     = g_bank[bank].u_bank.compare_op;
  end

  logic [INDEX_WIDTH-1:0] result_index;

  always_comb begin
    result_index = '0;
    for (int index = 0; index < ENTRIES; index++)
      if (result_entry[index]) result_index |= INDEX_WIDTH'(index);
  end

  assign flying[16]        = result_valid && !result_deferred;
  assign flight_entry[16]  = result_index;
  assign flight_report[16] = 1'b0;
  assign flight_op[16]     = '0;
  assign flying[17]        = victim_valid;
  assign flight_entry[17]  = victim_report;
  assign flight_report[17] = 1'b0;
  assign flight_op[17]     = '0;

  function automatic logic claims(input logic report, input logic [1:0] op);
    return report && (op == REPORT_ALLOCATE || op == REPORT_UPGRADE);
  endfunction

  logic [ENTRIES-1:0]  entry_claims;
  logic [FLIGHT-1:0]   flight_claims;
  logic                claims_single;
  logic                entries_agree;
  logic                stages_single;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++)
      entry_claims[index] = claims(u_tracker.kind[index] == KIND_REPORT, u_tracker.operation[index]);
    for (int slot = 0; slot < 16; slot++)
      flight_claims[slot] = flying[slot] && claims(flight_report[slot], flight_op[slot]);
    flight_claims[16] = claim_done;
    flight_claims[17] = victim_valid;


    claims_single = 1'b1;
    for (int slot = 0; slot < FLIGHT; slot++)
      for (int other = slot + 1; other < FLIGHT; other++)
        if (flight_claims[slot] && flight_claims[other]) claims_single = 1'b0;

    // Every entry waiting or under way is open, appears once and has not looked up. The queue head also
    // shows its entry's kind and operation, which stay put while the entry is open.
    entries_agree = 1'b1;
    if (head_waits && (u_tracker.head_report != (u_tracker.kind[u_tracker.head_entry] == KIND_REPORT)
                       || (u_tracker.head_report && u_tracker.head_op != u_tracker.operation[u_tracker.head_entry])))
      entries_agree = 1'b0;
    if (head_waits && u_tracker.head_entry >= INDEX_WIDTH'(ENTRIES)) entries_agree = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++)
      if (behind[slot] && u_tracker.lookup_queue[slot] >= INDEX_WIDTH'(ENTRIES)) entries_agree = 1'b0;
    for (int slot = 0; slot < FLIGHT; slot++)
      if (flying[slot]) begin
        if (flight_entry[slot] >= INDEX_WIDTH'(ENTRIES)) entries_agree = 1'b0;
      end
    for (int index = 0; index < ENTRIES; index++) begin
      logic seen;
      logic twice;
      seen  = head_waits && u_tracker.head_entry == INDEX_WIDTH'(index);
      twice = 1'b0;
      for (int slot = 0; slot < ENTRIES; slot++)
        if (behind[slot] && u_tracker.lookup_queue[slot] == INDEX_WIDTH'(index)) begin
          twice = twice || seen;
          seen  = 1'b1;
        end
      for (int slot = 0; slot < FLIGHT; slot++)
        if (flying[slot] && flight_entry[slot] == INDEX_WIDTH'(index)) begin
          twice = twice || seen;
          seen  = 1'b1;
        end
      if (twice || (seen && (!u_tracker.valid[index] || u_tracker.lookup_done[index]))) entries_agree = 1'b0;
    end

    // one lookup a cycle enters the banks, so each stage holds one at most
    stages_single = 1'b1;
    for (int stage = 0; stage < 4; stage++)
      for (int bank = 0; bank < 4; bank++)
        for (int other = bank + 1; other < 4; other++)
          if (flying[4*bank+stage] && flying[4*other+stage]) stages_single = 1'b0;
  end

  logic [2:0] age = 3'd0;

  always_ff @(posedge clk) if (age != 3'd7) age <= age + 3'd1;

  always_comb if (age == 3'd0) assume (!reset_n);

  // entries waiting for their lookup, kept by the events that queue and launch them
  logic [ENTRIES-1:0] waiting_entries;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_entries <= '0;
    end else begin
      if (u_tracker.launch_any && !u_tracker.lookup_queue_empty)
        waiting_entries[u_tracker.head_entry] <= 1'b0;
      if (u_tracker.allocate_lookup && !(u_tracker.launch_any && u_tracker.lookup_queue_empty))
        waiting_entries[u_tracker.free_index] <= 1'b1;
    end
  end

  logic [ENTRIES-1:0] queued;
  logic [4:0]         waiting_count;
  logic [4:0]         claims_waiting;

  always_comb begin
    waiting_count  = '0;
    claims_waiting = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      queued[index] = head_waits && u_tracker.head_entry == INDEX_WIDTH'(index);
      for (int slot = 0; slot < ENTRIES; slot++)
        if (behind[slot] && u_tracker.lookup_queue[slot] == INDEX_WIDTH'(index)) queued[index] = 1'b1;
      waiting_count += 5'(waiting_entries[index]);
      claims_waiting += 5'(waiting_entries[index] && entry_claims[index]);
    end
  end

  localparam int FACTS = 22;

  logic [FACTS-1:0] holds;

  always_comb begin
    holds = '1;

    // free entries
    holds[0] = (u_tracker.free_onehot & (u_tracker.free_onehot - 1'b1)) == '0;
    holds[1] = (u_tracker.free_onehot & u_tracker.valid) == '0;
    holds[2] = u_tracker.room == (u_tracker.free_onehot != '0);

    // entries
    holds[3] = (u_tracker.retired_grant & u_tracker.valid) == '0;
    holds[4] = ((u_tracker.write_settled | u_tracker.report_settled | u_tracker.victim_settled | u_tracker.report_quiet)
                & ~u_tracker.valid & ~u_tracker.retired_grant) == '0;
    for (int index = 0; index < ENTRIES; index++)
      if (u_tracker.valid[index]) begin
        if (u_tracker.kind[index] == 2'd3) holds[5] = 1'b0;
        if ((u_tracker.kind[index] == KIND_VICTIM || u_tracker.write_settled[index] || u_tracker.report_settled[index]
             || u_tracker.victim_settled[index]) && !u_tracker.lookup_done[index])
          holds[6] = 1'b0;
      end

    // results
    holds[7] = !(result_valid && result_deferred) || (victim_valid && result_index == victim_report);
    holds[8] = !result_valid || (result_entry != '0 && (result_entry & (result_entry - 1'b1)) == '0);

    // lookup queue
    holds[9]  = u_tracker.lookup_count <= (INDEX_WIDTH+1)'(ENTRIES);
    holds[10] = u_tracker.lookup_next < INDEX_WIDTH'(ENTRIES) && u_tracker.lookup_tail < INDEX_WIDTH'(ENTRIES);
    holds[11] = u_tracker.lookup_tail
                == wrap(wrap(u_tracker.lookup_next, u_tracker.lookup_count), (INDEX_WIDTH+1)'(ENTRIES - 1));
    holds[12] = u_tracker.lookups_behind == (u_tracker.lookup_count > 1);
    holds[13] = entries_agree;
    holds[14] = stages_single;

    // claims
    holds[15] = claims_single && (flight_claims != '0) == u_tracker.claim_busy;
    holds[16] = 5'(u_tracker.claim_count) == claims_waiting + 5'(u_tracker.claim_busy);
    holds[17] = !claim_done || u_tracker.claim_count != '0;
    holds[18] = !victim_valid || u_tracker.claim_count != '0;

    // The count of waiting entries is kept apart from the queue, so that a full queue with no free entry needs no
    // matching of 12 entries against 12 places.
    holds[19] = 5'(u_tracker.lookup_count) == waiting_count;
    holds[20] = waiting_entries == queued;
    holds[21] = (waiting_entries & ~u_tracker.valid) == '0;
  end

  // Each run proves one fact from all of them in the cycle before, which is the same induction step as for
  // all facts at once and much quicker for the solver. FACT below 0 asserts them all.
  logic [FACTS-1:0] held;

  always_ff @(posedge clk) held <= holds;

  always_comb if (FACT >= 0 && age >= 3'd2) assume (&held);
  always_comb if (age != 3'd0) assert (FACT < 0 ? &holds : holds[FACT]);

endmodule
