// Filter control takes the lookup in the compare stage of whichever bank holds one, decides what the lookup means
// and tells the tracker. A write that hits gets an update for every holder; a report rewrites its set, taking the
// lowest free way for a new line or, in a full set, the way under the bank's victim pointer, whose holders are then
// back-invalidated. It also clears the filter after reset and holds the filter control register.
module iocu_filter_ctrl
  import iocu_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // compare stage of the four banks
  input  logic [3:0]                            compare_valid,
  input  logic [3:0][SET_WIDTH-1:0]             compare_set,
  input  logic [3:0][TAG_WIDTH-1:0]             compare_tag,
  input  logic [3:0][INDEX_WIDTH-1:0]           compare_entry,
  input  logic [3:0]                            compare_report,
  input  logic [3:0][1:0]                       compare_op,
  input  logic [3:0][1:0]                       compare_cluster,
  input  logic [3:0][WAYS-1:0]                  compare_match,
  input  logic [3:0][WAYS-1:0]                  compare_usable,
  input  logic [3:0][WAYS-1:0]                  compare_parity_bad,
  input  logic [3:0]                            compare_hit,
  input  logic [3:0][CLUSTERS-1:0]              compare_presence,
  input  logic [3:0][3:0]                       compare_victim_way,
  input  logic [3:0][TAG_WIDTH-1:0]             compare_victim_tag,
  input  logic [3:0][CLUSTERS-1:0]              compare_victim_presence,

  // write-back to the banks
  output logic [3:0]                            write_valid,
  output logic [WAYS-1:0]                       write_way,
  output logic [31:0]                           write_value,
  output logic [3:0]                            victim_advance,

  // clear after reset
  output logic                                  clear_valid,
  output logic [SET_WIDTH-1:0]                  clear_set,
  output logic                                  clear_done,

  // results for the tracker
  output logic                                  result_valid,
  output logic [ENTRIES-1:0]                    result_entry,
  output logic                                  result_message,
  output logic                                  result_invalidate,
  output logic [CLUSTERS-1:0]                   result_targets,
  output logic                                  result_parity_error,
  output logic                                  result_deferred,
  output logic                                  result_held,
  input  logic [ENTRIES-1:0]                    message_hold,
  output logic                                  claim_done,
  input  logic [9:0]                            set_query,
  output logic                                  set_query_full,
  output logic                                  victim_valid,
  output logic [INDEX_WIDTH-1:0]                victim_report,
  input  logic                                  victim_taken,
  output logic [LINE_WIDTH-1:0]                 victim_line,
  output logic [CLUSTERS-1:0]                   victim_holders,
  output logic                                  victim_found,
  output logic [LINE_WIDTH-1:0]                 victim_found_line,

  // message of a write, straight into the job queue of the update issue
  output logic                                  decode_job,
  output logic [INDEX_WIDTH-1:0]                decode_job_entry,
  output logic                                  decode_job_invalidate,
  output logic [CLUSTERS-1:0]                   decode_job_targets,
  output logic [LINE_WIDTH-1:0]                 decode_job_line,

  // configuration
  input  logic                                  config_write,
  input  logic [9:0]                            config_offset,
  // the register holds bit 0 alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                           config_data,
  input  logic [3:0]                            config_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                           filter_control,

  // events for the status registers
  output logic                                  event_hit,
  output logic                                  event_miss,
  output logic                                  event_back_invalidate,
  output logic                                  event_parity,
  output logic [1:0]                            event_parity_bank,
  output logic [SET_WIDTH-1:0]                  event_parity_set,
  output logic [3:0]                            event_parity_way
);

  localparam logic [9:0] FILTER_CONTROL_OFFSET = 10'h010;
  localparam int         SPAN                  = 1 << INDEX_WIDTH;

  // a bit of an entry vector at a computed index; an index past the last entry reads zero
  function automatic logic pick_bit(input logic [ENTRIES-1:0] bits, input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0] span;
    span = SPAN'(bits);
    return span[index];
  endfunction

  // the bank in its compare stage
  logic                   lookup_valid;
  logic [1:0]             bank;
  logic [SET_WIDTH-1:0]   set;
  logic [TAG_WIDTH-1:0]   tag;
  logic [INDEX_WIDTH-1:0] entry;
  logic                   report;
  logic [1:0]             op;
  logic [1:0]             cluster;
  logic                   full;
  logic                   one_free;
  logic [WAYS-1:0]        hit_way;
  logic [WAYS-1:0]        free_way;
  logic [WAYS-1:0]        victim_onehot;
  logic [WAYS-1:0]        parity_bad;
  logic                   hit;
  logic [CLUSTERS-1:0]    presence;
  logic [TAG_WIDTH-1:0]   victim_tag;
  logic [CLUSTERS-1:0]    victim_presence;

  assign lookup_valid = |compare_valid;

  // ways of each bank, found before the bank is selected
  logic [3:0]            bank_full;
  logic [3:0]            bank_one_free;
  logic [3:0][WAYS-1:0]  bank_hit_way;
  logic [3:0][WAYS-1:0]  bank_free_way;
  logic [3:0][WAYS-1:0]  bank_victim;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      bank_full[index]     = &compare_usable[index];
      bank_hit_way[index]  = '0;
      bank_free_way[index] = '0;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (compare_match[index][way]) begin
          bank_hit_way[index] = WAYS'(1) << way;
        end
        if (!compare_usable[index][way]) begin
          bank_free_way[index] = WAYS'(1) << way;
        end
      end
      bank_victim[index]   = WAYS'(1) << compare_victim_way[index];
      bank_one_free[index] = &(compare_usable[index] | bank_free_way[index]);
    end
  end

  always_comb begin
    bank            = '0;
    set             = '0;
    tag             = '0;
    entry           = '0;
    report          = 1'b0;
    op              = '0;
    cluster         = '0;
    full            = 1'b0;
    one_free        = 1'b0;
    hit_way         = '0;
    free_way        = '0;
    victim_onehot   = '0;
    parity_bad      = '0;
    hit             = 1'b0;
    presence        = '0;
    victim_tag      = '0;
    victim_presence = '0;
    for (int index = 0; index < 4; index++) begin
      if (compare_valid[index]) begin
        bank            = bank | 2'(index);
        set             = set | compare_set[index];
        tag             = tag | compare_tag[index];
        entry           = entry | compare_entry[index];
        report          = report | compare_report[index];
        op              = op | compare_op[index];
        cluster         = cluster | compare_cluster[index];
        full            = full | bank_full[index];
        one_free        = one_free | bank_one_free[index];
        hit_way         = hit_way | bank_hit_way[index];
        free_way        = free_way | bank_free_way[index];
        victim_onehot   = victim_onehot | bank_victim[index];
        parity_bad      = parity_bad | compare_parity_bad[index];
        hit             = hit | compare_hit[index];
        presence        = presence | compare_presence[index];
        victim_tag      = victim_tag | compare_victim_tag[index];
        victim_presence = victim_presence | compare_victim_presence[index];
      end
    end
  end

  logic parity_error;

  assign parity_error = |parity_bad;

  // presence decode
  // The messages a write sends follow from the holders of its line alone, kept apart from the report logic.
  logic                write_message;
  logic                write_invalidate;
  logic [CLUSTERS-1:0] write_targets;

  always_comb begin
    write_message    = hit;
    write_invalidate = 1'b0;
    write_targets    = presence;
  end

  // report decode
  logic [CLUSTERS-1:0] cluster_bit;
  logic                claims;
  logic                evict_invalidate;
  logic                back_invalidate;
  logic [CLUSTERS-1:0] new_presence;
  logic [1:0]          new_state;
  logic [WAYS-1:0]     report_way;
  logic                inject;

  assign cluster_bit   = CLUSTERS'(1) << cluster;
  assign claims        = op == REPORT_ALLOCATE || op == REPORT_UPGRADE;

  // An evict of a line that the filter holds for the cluster invalidates it in that cluster, so that a dirty copy
  // is written back before any later write to the line goes to memory.
  assign evict_invalidate = op == REPORT_EVICT && hit && (presence & cluster_bit) != '0;

  always_comb begin
    back_invalidate = 1'b0;
    if (claims) begin
      new_presence = hit ? (presence | cluster_bit) : cluster_bit;
      if (hit) begin
        report_way = hit_way;
      end else if (!full) begin
        report_way = free_way;
      end else begin
        report_way      = victim_onehot;
        back_invalidate = 1'b1;
      end
    end else begin
      new_presence = presence & ~cluster_bit;
      report_way   = hit ? hit_way : '0;
    end
  end

  always_comb begin
    unique case (count_ones(new_presence))
      3'd0:    new_state = STATE_INVALID;
      3'd1:    new_state = STATE_UNIQUE;
      default: new_state = STATE_SHARED;
    endcase
  end

  // write-back of reports
  // A reserved report passes through the bank for its place in order alone: it changes nothing, sends nothing
  // and logs nothing.
  logic report_lookup;
  logic order_only;
  logic filter_write;

  assign report_lookup = lookup_valid && report;
  assign order_only    = report && op == 2'b11;
  assign filter_write  = report_lookup && !order_only;

  always_comb begin
    write_valid = '0;
    if (filter_write) begin
      write_valid[bank] = 1'b1;
    end
  end

  // A way that becomes invalid is written as zero, with the parity bit set when the injection asks for it.
  assign write_way   = report_way;
  assign write_value = (new_state == STATE_INVALID) ? {inject, 31'b0} : filter_entry(tag, new_presence, new_state, inject);

  // full sets
  // Each set of each bank has a flag that is set while its 16 ways are all valid. Only a claim of a full set can
  // take a victim, so the tracker asks for the flag of a write's set. The change of a write-back is registered
  // first and written a cycle later, and the query meets the registered change too, so that a set filled in the
  // decode cycle reads full from the next cycle on. A parity error can leave a flagged set less than full, so a
  // flag may read high, which only makes writes wait, but never low. The flags are kept in 32 groups of 32, each
  // behind a clock gate that opens only for a change of its group and during reset.
  localparam int FULL_GROUPS = 32;

  logic       full_change;
  logic [9:0] full_change_set;
  logic       full_after;
  logic       full_after_next;
  logic [FULL_GROUPS-1:0][31:0] set_full;

  always_comb begin
    if (claims) begin
      full_after_next = (hit || full) ? full && !inject : one_free && !inject;
    end else begin
      full_after_next = hit ? full && new_state != STATE_INVALID && !inject : full;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_change <= 1'b0;
    end else begin
      full_change <= filter_write;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_write) begin
      full_change_set <= {set, bank};
      full_after      <= full_after_next;
    end
  end

  for (genvar group = 0; group < FULL_GROUPS; group++) begin : g_full
    logic        group_clock;
    logic [31:0] flags;

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n || (full_change && full_change_set[9:5] == 5'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int member = 0; member < 32; member++) begin
        if (!reset_n) begin
          flags[member] <= 1'b0;
        end else if (full_change && full_change_set == {5'(group), 5'(member)}) begin
          flags[member] <= full_after;
        end
      end
    end

    assign set_full[group] = flags;
  end

  assign set_query_full = (full_change && full_change_set == set_query) ? full_after
                                                                         : set_full[set_query[9:5]][set_query[4:0]];

  always_comb begin
    victim_advance = '0;
    if (report_lookup && back_invalidate) begin
      victim_advance[bank] = 1'b1;
    end
  end

  // results, registered for the tracker
  // The victim is held until the tracker has an entry for it.
  assign victim_found      = report_lookup && back_invalidate;
  assign victim_found_line = {victim_tag, set, bank};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      claim_done   <= 1'b0;
      victim_valid <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
      claim_done   <= report_lookup && claims && !back_invalidate;
      if (victim_found) begin
        victim_valid <= 1'b1;
      end else if (victim_taken) begin
        victim_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      result_entry        <= ENTRIES'(1) << entry;
      result_message      <= report ? evict_invalidate : write_message;
      result_invalidate   <= report || write_invalidate;
      result_targets      <= report ? cluster_bit : write_targets;
      result_parity_error <= parity_error && !order_only;
      result_deferred     <= victim_found;
      result_held         <= pick_bit(message_hold, entry);
    end
    if (victim_found) begin
      victim_line    <= victim_found_line;
      victim_holders <= victim_presence;
      victim_report  <= entry;
    end
  end

  // The job queue register takes the message in the decode cycle, so the update issue can pick it one cycle later.
  // A message that must follow the report done of an earlier report on its line is held in the tracker instead.
  assign decode_job            = lookup_valid && !pick_bit(message_hold, entry)
                                 && (report ? evict_invalidate : (write_message && write_targets != '0));
  assign decode_job_entry      = entry;
  assign decode_job_invalidate = report || write_invalidate;
  assign decode_job_targets    = report ? cluster_bit : write_targets;
  assign decode_job_line       = {tag, set, bank};

  // events
  assign event_hit             = lookup_valid && !report && hit;
  assign event_miss            = lookup_valid && !report && !hit;
  assign event_back_invalidate = report_lookup && back_invalidate;
  assign event_parity          = lookup_valid && !order_only && parity_error;
  assign event_parity_bank     = bank;
  assign event_parity_set      = set;

  always_comb begin
    event_parity_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (parity_bad[way]) begin
        event_parity_way = 4'(way);
      end
    end
  end

  // filter control register
  // Bit 1 is held for a later enable and reads 0.
  logic control_hit;

  assign control_hit = config_write && config_offset == FILTER_CONTROL_OFFSET && config_strobe[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject <= 1'b0;
    end else if (control_hit) begin
      inject <= config_data[0];
    end else if (filter_write) begin
      inject <= 1'b0;
    end
  end

  assign filter_control = {30'b0, 1'b0, inject};

  // clear after reset, one set in every bank a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_set  <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_set  <= clear_set + 1'b1;
      clear_done <= clear_set == '1;
    end
  end

  assign clear_valid = !clear_done;

  // one lookup at a time reaches filter control, and reserved reports never look up
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $onehot0(compare_valid));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) filter_write |-> claims || op == REPORT_EVICT);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) victim_found |-> !victim_valid);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                  victim_found |-> (full_change && full_change_set == {set, bank}) ? full_after
                                                                                   : set_full[set[7:3]][{set[2:0], bank}]);

endmodule
