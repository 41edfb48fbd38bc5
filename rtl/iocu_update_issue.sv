// The update issue sends the messages of the tracker to the four update ports in one order: updates of write hits,
// invalidates of victims and report done. A message leaves only when every port it goes to has a credit for each
// of its beats, and an update reads its merge buffer line once for all of its ports. Invalidates are remembered per
// port, so that each inv_done pulse is matched to the oldest invalidate on its port.
module iocu_update_issue
  import iocu_pkg::*;
#(
  parameter int ENTRIES        = 16,
  parameter int UPDATE_CREDITS = 16,
  localparam int INDEX_WIDTH   = $clog2(ENTRIES),
  localparam int JOB_DEPTH     = 2 * ENTRIES,
  localparam int JOB_WIDTH     = INDEX_WIDTH + 1,
  localparam int CREDIT_WIDTH  = $clog2(UPDATE_CREDITS + 1)
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // jobs in the order they became due
  input  logic                                  victim_job,
  input  logic [INDEX_WIDTH-1:0]                victim_job_entry,
  input  logic [CLUSTERS-1:0]                   victim_job_targets,
  input  logic [LINE_WIDTH-1:0]                 victim_job_line,
  input  logic                                  decode_job,
  input  logic [INDEX_WIDTH-1:0]                decode_job_entry,
  input  logic                                  decode_job_invalidate,
  input  logic [CLUSTERS-1:0]                   decode_job_targets,
  input  logic [LINE_WIDTH-1:0]                 decode_job_line,
  input  logic                                  tracker_job,
  input  logic [INDEX_WIDTH-1:0]                tracker_job_entry,
  input  logic [1:0]                            tracker_job_op,
  input  logic [CLUSTERS-1:0]                   tracker_job_targets,
  input  logic [LINE_WIDTH-1:0]                 tracker_job_line,
  input  logic [5:0]                            tracker_job_merge_line,

  // entry contents
  input  logic [ENTRIES-1:0][1:0]               entry_halves,
  input  logic [ENTRIES-1:0][5:0]               entry_merge_line,
  input  logic [ENTRIES-1:0]                    entry_data_done,
  input  logic [ENTRIES-1:0]                    entry_memory_sent,

  // merge buffer read
  output logic                                  read_valid,
  output logic                                  read_soon,
  output logic [8:0][5:0]                       read_lines,
  input  logic [511:0]                          read_data,
  input  logic [63:0]                           read_mask,

  // completion for the tracker
  output logic                                  job_room,
  output logic                                  job_done,
  output logic [INDEX_WIDTH-1:0]                job_done_entry,
  output logic [CLUSTERS-1:0]                   inv_done_valid,
  output logic [CLUSTERS-1:0][INDEX_WIDTH-1:0]  inv_done_entry,

  // cluster inputs
  input  logic [CLUSTERS-1:0]                   credit,
  input  logic [CLUSTERS-1:0]                   inv_done,

  // beats still without a credit, for the write responses
  output logic [CLUSTERS-1:0][CREDIT_WIDTH-1:0] outstanding_beats,
  output logic [CLUSTERS-1:0]                   credit_returned,

  // update ports
  output logic [CLUSTERS-1:0]                   port_valid,
  output logic [CLUSTERS-1:0][1:0]              port_op,
  output logic [CLUSTERS-1:0][LINE_WIDTH:0]     port_addr,
  output logic [CLUSTERS-1:0][255:0]            port_data,
  output logic [CLUSTERS-1:0][31:0]             port_mask,
  output logic [CLUSTERS-1:0]                   port_last,

  // events for the status registers
  output logic [2:0]                            event_updates,
  output logic [2:0]                            event_invalidates
);

  // job queue, up to three pushes a cycle
  // Every entry has at most one job queued and report done jobs stop at ENTRIES - 2 queued, so 2 * ENTRIES never
  // overflows. The job at the head is also held in registers of its own, loaded a cycle ahead, so the pick and
  // the merge buffer read address start from registers.
  logic [JOB_DEPTH-1:0][INDEX_WIDTH-1:0] jobs;
  logic [JOB_DEPTH-1:0][1:0]             job_op;
  logic [JOB_DEPTH-1:0][CLUSTERS-1:0]    job_targets;
  logic [JOB_DEPTH-1:0][LINE_WIDTH-1:0]  job_line;
  logic [JOB_DEPTH-1:0][5:0]             job_merge_line;
  logic [JOB_DEPTH-1:0]                  job_next;
  logic [JOB_WIDTH:0]                    job_count;
  logic                                  jobs_behind;
  localparam int SPAN = 1 << INDEX_WIDTH;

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

  function automatic logic [INDEX_WIDTH-1:0] pick_index(input logic [ENTRIES-1:0][INDEX_WIDTH-1:0] indexes,
                                                         input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0][INDEX_WIDTH-1:0] span;
    span = (SPAN*INDEX_WIDTH)'(indexes);
    return span[index];
  endfunction

  function automatic logic [5:0] pick_merge(input logic [ENTRIES-1:0][5:0] lines, input logic [INDEX_WIDTH-1:0] index);
    logic [SPAN-1:0][5:0] span;
    span = (SPAN*6)'(lines);
    return span[index];
  endfunction

  logic [2:0][INDEX_WIDTH-1:0]         push_entry;
  logic [2:0][1:0]                     push_op;
  logic [2:0][CLUSTERS-1:0]            push_targets;
  logic [2:0][LINE_WIDTH-1:0]          push_line;
  logic [2:0][5:0]                     push_merge_line;
  logic [1:0]                          push_total;
  logic                                pick;

  assign push_entry      = {tracker_job_entry, decode_job_entry, victim_job_entry};
  assign push_op         = {tracker_job_op, decode_job_invalidate ? MESSAGE_INVALIDATE : MESSAGE_UPDATE,
                            MESSAGE_INVALIDATE};
  assign push_targets    = {tracker_job_targets, decode_job_targets, victim_job_targets};
  assign push_line       = {tracker_job_line, decode_job_line, victim_job_line};
  assign push_total      = 2'(victim_job) + 2'(decode_job) + 2'(tracker_job);
  // only updates read the merge buffer: those of the decode, and those the tracker held back
  assign push_merge_line = {tracker_job_merge_line, {2{pick_merge(entry_merge_line, decode_job_entry)}}};

  function automatic logic [INDEX_WIDTH-1:0] wrap_add(input logic [INDEX_WIDTH-1:0] base, input logic [1:0] step);
    logic [INDEX_WIDTH:0] sum;
    sum = (INDEX_WIDTH+1)'(base) + (INDEX_WIDTH+1)'(step);
    if (sum >= (INDEX_WIDTH+1)'(ENTRIES)) begin
      sum = sum - (INDEX_WIDTH+1)'(ENTRIES);
    end
    return sum[INDEX_WIDTH-1:0];
  endfunction

  // The tail is kept one-hot, so each slot sees directly which of the pushes, if any, lands on it.
  logic [JOB_DEPTH-1:0] job_tail;

  // The count moves by -1 to +3 a cycle. Every outcome and its room is worked out from the register, and the
  // pushes and the pick only choose among them.
  logic [4:0][JOB_WIDTH:0] count_outcome;
  logic [4:0]              room_outcome;
  logic [2:0]              outcome;

  always_comb begin
    for (int step = 0; step < 5; step++) begin
      count_outcome[step] = job_count + (JOB_WIDTH+1)'(step) - (JOB_WIDTH+1)'(1);
      room_outcome[step]  = job_count + (JOB_WIDTH+1)'(step) < (JOB_WIDTH+1)'(ENTRIES - 1);
    end
  end

  assign outcome = 3'(victim_job) + 3'(tracker_job) + 3'(decode_job) + 3'(!pick);

  logic [JOB_WIDTH:0] count_chosen;
  logic               room_chosen;

  always_comb begin
    count_chosen = '0;
    room_chosen  = 1'b0;
    for (int step = 0; step < 5; step++) begin
      if (outcome == 3'(step)) begin
        count_chosen = count_outcome[step];
        room_chosen  = room_outcome[step];
      end
    end
  end

  // Report done jobs stop at ENTRIES - 2 queued, registered for the tracker's retire.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_room <= 1'b1;
    end else begin
      job_room <= room_chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_next  <= JOB_DEPTH'(2);
      job_tail  <= JOB_DEPTH'(1);
      job_count <= '0;
      jobs_behind <= 1'b0;
    end else begin
      if (pick) begin
        job_next <= {job_next[JOB_DEPTH-2:0], job_next[JOB_DEPTH-1]};
      end
      unique case (push_total)
        2'd0:    job_tail <= job_tail;
        2'd1:    job_tail <= {job_tail[JOB_DEPTH-2:0], job_tail[JOB_DEPTH-1]};
        2'd2:    job_tail <= {job_tail[JOB_DEPTH-3:0], job_tail[JOB_DEPTH-1 -: 2]};
        default: job_tail <= {job_tail[JOB_DEPTH-4:0], job_tail[JOB_DEPTH-1 -: 3]};
      endcase
      job_count <= count_chosen;
      jobs_behind <= count_chosen > (JOB_WIDTH+1)'(1);
    end
  end

  // Pushes wait a cycle in registers of their own before they are written into the queue, so the decode reaches
  // only those registers and the head. A job still in them is read from there.
  logic [2:0]                  pushed_valid;
  logic [2:0][INDEX_WIDTH-1:0] pushed_entry;
  logic [2:0][1:0]             pushed_op;
  logic [2:0][CLUSTERS-1:0]    pushed_targets;
  logic [2:0][LINE_WIDTH-1:0]  pushed_line;
  logic [2:0][5:0]             pushed_merge_line;
  logic [JOB_DEPTH-1:0]        pushed_tail;
  logic [2:0][JOB_DEPTH-1:0]   pushed_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pushed_valid <= '0;
    end else begin
      pushed_valid <= {tracker_job, decode_job, victim_job};
    end
  end

  logic pushed_clock;

  iocu_clock_gate u_pushed_gate (
    .clk         (clk),
    .enable      (victim_job || decode_job || tracker_job),
    .test_enable (scan_en),
    .gated_clk   (pushed_clock)
  );

  always_ff @(posedge pushed_clock) begin
    pushed_entry      <= push_entry;
    pushed_op         <= push_op;
    pushed_targets    <= push_targets;
    pushed_line       <= push_line;
    pushed_merge_line <= push_merge_line;
    pushed_tail       <= job_tail;
  end

  // slot of each push, one-hot
  always_comb begin
    pushed_slot[0] = pushed_tail;
    pushed_slot[1] = pushed_valid[0] ? {pushed_tail[JOB_DEPTH-2:0], pushed_tail[JOB_DEPTH-1]} : pushed_tail;
    unique case (2'(pushed_valid[0]) + 2'(pushed_valid[1]))
      2'd0:    pushed_slot[2] = pushed_tail;
      2'd1:    pushed_slot[2] = {pushed_tail[JOB_DEPTH-2:0], pushed_tail[JOB_DEPTH-1]};
      default: pushed_slot[2] = {pushed_tail[JOB_DEPTH-3:0], pushed_tail[JOB_DEPTH-1 -: 2]};
    endcase
  end

  // Each slot loads through a clock gate of its own, from the push that lands on it.
  for (genvar slot = 0; slot < JOB_DEPTH; slot++) begin : g_slot
    logic [2:0]             lands;
    logic                   slot_clock;
    logic [INDEX_WIDTH-1:0] entry_held;
    logic [1:0]             op_held;
    logic [CLUSTERS-1:0]    targets_held;
    logic [LINE_WIDTH-1:0]  line_held;
    logic [5:0]             merge_line_held;

    for (genvar source = 0; source < 3; source++) begin : g_source
      assign lands[source] = pushed_valid[source] && pushed_slot[source][slot];
    end

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lands != '0),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry_held      <= lands[0] ? pushed_entry[0] : (lands[1] ? pushed_entry[1] : pushed_entry[2]);
      op_held         <= lands[0] ? pushed_op[0] : (lands[1] ? pushed_op[1] : pushed_op[2]);
      targets_held    <= lands[0] ? pushed_targets[0] : (lands[1] ? pushed_targets[1] : pushed_targets[2]);
      line_held       <= lands[0] ? pushed_line[0] : (lands[1] ? pushed_line[1] : pushed_line[2]);
      merge_line_held <= lands[2] ? pushed_merge_line[2] : pushed_merge_line[1];
    end

    assign jobs[slot]           = entry_held;
    assign job_op[slot]         = op_held;
    assign job_targets[slot]    = targets_held;
    assign job_line[slot]       = line_held;
    assign job_merge_line[slot] = merge_line_held;
  end

  // the job behind the head, from the queue or from the pushes of the previous cycle
  logic [INDEX_WIDTH-1:0] queued_entry;
  logic [1:0]             queued_op;
  logic [CLUSTERS-1:0]    queued_targets;
  logic [LINE_WIDTH-1:0]  queued_line;
  logic [5:0]             queued_merge_line;

  always_comb begin
    queued_entry      = '0;
    queued_op         = '0;
    queued_targets    = '0;
    queued_line       = '0;
    queued_merge_line = '0;
    for (int slot = 0; slot < JOB_DEPTH; slot++) begin
      if (job_next[slot]) begin
        queued_entry      = queued_entry | jobs[slot];
        queued_op         = queued_op | job_op[slot];
        queued_targets    = queued_targets | job_targets[slot];
        queued_line       = queued_line | job_line[slot];
        queued_merge_line = queued_merge_line | job_merge_line[slot];
      end
    end
    for (int source = 0; source < 3; source++) begin
      if (pushed_valid[source] && (pushed_slot[source] & job_next) != '0) begin
        queued_entry      = pushed_entry[source];
        queued_op         = pushed_op[source];
        queued_targets    = pushed_targets[source];
        queued_line       = pushed_line[source];
        queued_merge_line = pushed_merge_line[source];
      end
    end
  end

  // head registers
  // The head loads whenever it leaves or is empty, from the queue if a job is queued behind it and from the first
  // push otherwise, so the pick reaches only the clock gate. The merge line is held once for every macro.
  logic                   head_valid;
  logic [INDEX_WIDTH-1:0] head;
  logic [1:0]             head_op;
  logic [CLUSTERS-1:0]    head_targets;
  logic [LINE_WIDTH-1:0]  head_line;
  logic [2:0]             first_push;
  logic [INDEX_WIDTH-1:0] first_entry;
  logic [1:0]             first_op;
  logic [CLUSTERS-1:0]    first_targets;
  logic [LINE_WIDTH-1:0]  first_line;
  logic [5:0]             first_merge_line;
  logic                   head_clock;

  // the first push, one-hot
  assign first_push = {!victim_job && !decode_job, !victim_job && decode_job, victim_job};

  always_comb begin
    first_entry      = '0;
    first_op         = '0;
    first_targets    = '0;
    first_line       = '0;
    first_merge_line = '0;
    for (int source = 0; source < 3; source++) begin
      if (first_push[source]) begin
        first_entry      = first_entry | push_entry[source];
        first_op         = first_op | push_op[source];
        first_targets    = first_targets | push_targets[source];
        first_line       = first_line | push_line[source];
        first_merge_line = first_merge_line | push_merge_line[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (pick || !head_valid) begin
      head_valid <= job_count > (JOB_WIDTH+1)'(1) || push_total != '0;
    end
  end

  // an update at the head in the next cycle, which may read the merge buffer then
  always_comb begin
    if (pick || !head_valid) begin
      if (jobs_behind) begin
        read_soon = queued_op == MESSAGE_UPDATE;
      end else begin
        read_soon = push_total != '0 && first_op == MESSAGE_UPDATE;
      end
    end else begin
      read_soon = head_op == MESSAGE_UPDATE;
    end
  end

  iocu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pick || !head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (jobs_behind) begin
      head         <= queued_entry;
      head_op      <= queued_op;
      head_targets <= queued_targets;
      head_line    <= queued_line;
      for (int macro_index = 0; macro_index < 9; macro_index++) begin
        read_lines[macro_index] <= queued_merge_line;
      end
    end else begin
      head         <= first_entry;
      head_op      <= first_op;
      head_targets <= first_targets;
      head_line    <= first_line;
      for (int macro_index = 0; macro_index < 9; macro_index++) begin
        read_lines[macro_index] <= first_merge_line;
      end
    end
  end

  // head job
  logic [1:0]             head_halves;
  logic [1:0]             head_beats;
  logic                   head_ready;
  logic                   spacing;

  logic [CLUSTERS-1:0][CREDIT_WIDTH-1:0] credits;

  assign head_halves = (head_op == MESSAGE_UPDATE) ? pick_pair(entry_halves, head) : 2'b01;
  assign head_beats  = 2'(head_halves[0]) + 2'(head_halves[1]);

  // A two-beat message holds the line register one cycle more, so the next pick waits a cycle.
  always_comb begin
    head_ready = head_valid && !spacing;
    if (head_op == MESSAGE_UPDATE && !(pick_bit(entry_data_done, head) && pick_bit(entry_memory_sent, head))) begin
      head_ready = 1'b0;
    end
    for (int port = 0; port < CLUSTERS; port++) begin
      if (head_targets[port] && credits[port] < CREDIT_WIDTH'(head_beats)) begin
        head_ready = 1'b0;
      end
    end
  end

  assign pick       = head_ready;
  assign read_valid = pick && head_op == MESSAGE_UPDATE && head_beats != '0;

  // credits
  logic [CLUSTERS-1:0] credit_seen;
  logic [CLUSTERS-1:0] inv_done_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_seen   <= '0;
      inv_done_seen <= '0;
      spacing       <= 1'b0;
    end else begin
      credit_seen   <= credit;
      inv_done_seen <= inv_done;
      spacing       <= pick && head_beats == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= {CLUSTERS{CREDIT_WIDTH'(UPDATE_CREDITS)}};
    end else begin
      // The outcomes -2 to +1 come from the register, the pick only chooses.
      for (int port = 0; port < CLUSTERS; port++) begin
        logic [1:0] taken;
        taken = (pick && head_targets[port]) ? head_beats : 2'd0;
        unique case ({credit_seen[port], taken})
          3'b000:  credits[port] <= credits[port];
          3'b001:  credits[port] <= credits[port] - CREDIT_WIDTH'(1);
          3'b010:  credits[port] <= credits[port] - CREDIT_WIDTH'(2);
          3'b100:  credits[port] <= credits[port] + CREDIT_WIDTH'(1);
          3'b101:  credits[port] <= credits[port];
          3'b110:  credits[port] <= credits[port] - CREDIT_WIDTH'(1);
          default: credits[port] <= credits[port];
        endcase
      end
    end
  end

  // Beats still out on each port once this cycle's credit is counted, and the credits coming back, registered
  // before the long way to the response queue. The queue counts from this view, a cycle later, for both.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_beats <= '0;
      credit_returned   <= '0;
    end else begin
      for (int port = 0; port < CLUSTERS; port++) begin
        outstanding_beats[port] <= CREDIT_WIDTH'(UPDATE_CREDITS) - credits[port] - CREDIT_WIDTH'(credit_seen[port]);
      end
      credit_returned <= credit_seen;
    end
  end

  // stage 1: merge buffer read
  logic                   stage_one_valid;
  logic [INDEX_WIDTH-1:0] stage_one_entry;
  logic [1:0]             stage_one_op;
  logic [CLUSTERS-1:0]    stage_one_targets;
  logic [1:0]             stage_one_halves;
  logic [LINE_WIDTH-1:0]  stage_one_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_one_valid <= 1'b0;
    end else begin
      stage_one_valid <= pick;
    end
  end

  logic stage_one_clock;

  iocu_clock_gate u_stage_one_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (stage_one_clock)
  );

  always_ff @(posedge stage_one_clock) begin
    stage_one_entry   <= head;
    stage_one_op      <= head_op;
    stage_one_targets <= head_targets;
    stage_one_halves  <= head_halves;
    stage_one_line    <= head_line;
  end

  // stage 2: line register beside the macros
  logic                   stage_two_valid;
  logic [INDEX_WIDTH-1:0] stage_two_entry;
  logic [1:0]             stage_two_op;
  logic [CLUSTERS-1:0]    stage_two_targets;
  logic [1:0]             stage_two_halves;
  logic [LINE_WIDTH-1:0]  stage_two_line;
  logic [511:0]           line_data;
  logic [63:0]            line_mask;
  logic                   line_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_two_valid <= 1'b0;
    end else begin
      stage_two_valid <= stage_one_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_one_valid) begin
      stage_two_entry   <= stage_one_entry;
      stage_two_op      <= stage_one_op;
      stage_two_targets <= stage_one_targets;
      stage_two_halves  <= stage_one_halves;
      stage_two_line    <= stage_one_line;
    end
  end

  iocu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (stage_one_valid && stage_one_op == MESSAGE_UPDATE),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= read_data;
    line_mask <= read_mask;
  end

  // stage 3: second beat of a two-beat update
  logic                   second_valid;
  logic [INDEX_WIDTH-1:0] second_entry;
  logic [CLUSTERS-1:0]    second_targets;
  logic [LINE_WIDTH-1:0]  second_line;
  logic                   first_beat;
  logic                   first_upper;
  logic                   first_last;

  assign first_beat  = stage_two_valid && stage_two_halves != '0;
  assign first_upper = stage_two_halves == 2'b10;
  assign first_last  = stage_two_halves != 2'b11;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= stage_two_valid && stage_two_halves == 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_two_valid) begin
      second_entry   <= stage_two_entry;
      second_targets <= stage_two_targets;
      second_line    <= stage_two_line;
    end
  end

  // port registers
  logic [CLUSTERS-1:0] port_load;
  logic [1:0]          load_op;
  logic [LINE_WIDTH:0] load_addr;
  logic [255:0]        load_data;
  logic [31:0]         load_mask;
  logic                load_last;

  always_comb begin
    if (second_valid) begin
      port_load = second_targets;
      load_op   = MESSAGE_UPDATE;
      load_addr = {second_line, 1'b1};
      load_data = line_data[511:256];
      load_mask = line_mask[63:32];
      load_last = 1'b1;
    end else begin
      port_load = first_beat ? stage_two_targets : '0;
      load_op   = stage_two_op;
      load_addr = {stage_two_line, first_upper && stage_two_op == MESSAGE_UPDATE};
      load_last = first_last || stage_two_op != MESSAGE_UPDATE;
      if (stage_two_op != MESSAGE_UPDATE) begin
        load_data = '0;
        load_mask = '0;
      end else if (first_upper) begin
        load_data = line_data[511:256];
        load_mask = line_mask[63:32];
      end else begin
        load_data = line_data[255:0];
        load_mask = line_mask[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= port_load;
    end
  end

  for (genvar port = 0; port < CLUSTERS; port++) begin : g_port
    logic port_clock;

    iocu_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_load[port]),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    logic [1:0]          op_held;
    logic [LINE_WIDTH:0] addr_held;
    logic [255:0]        data_held;
    logic [31:0]         mask_held;
    logic                last_held;

    always_ff @(posedge port_clock) begin
      op_held   <= load_op;
      addr_held <= load_addr;
      data_held <= load_data;
      mask_held <= load_mask;
      last_held <= load_last;
    end

    assign port_op[port]   = op_held;
    assign port_addr[port] = addr_held;
    assign port_data[port] = data_held;
    assign port_mask[port] = mask_held;
    assign port_last[port] = last_held;
  end

  // completion of updates and invalidates: the last beat is in the port registers
  logic first_only;

  assign first_only     = stage_two_valid && stage_two_halves != 2'b11 && stage_two_op != MESSAGE_REPORT_DONE;
  assign job_done       = second_valid || first_only;
  assign job_done_entry = second_valid ? second_entry : stage_two_entry;

  // events
  logic [CLUSTERS-1:0] message_start;

  assign message_start     = first_beat ? stage_two_targets : '0;
  assign event_updates     = (stage_two_op == MESSAGE_UPDATE) ? count_ones(message_start) : '0;
  assign event_invalidates = (stage_two_op == MESSAGE_INVALIDATE) ? count_ones(message_start) : '0;

  // invalidates waiting for inv_done, per port
  for (genvar port = 0; port < CLUSTERS; port++) begin : g_invalidate
    logic [ENTRIES-1:0][INDEX_WIDTH-1:0] waiting;
    logic [INDEX_WIDTH-1:0]              waiting_head;
    logic [INDEX_WIDTH-1:0]              waiting_tail;
    logic                                waiting_push;

    assign waiting_push = first_beat && stage_two_op == MESSAGE_INVALIDATE && stage_two_targets[port];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        waiting_head <= '0;
        waiting_tail <= '0;
      end else begin
        if (inv_done_seen[port]) begin
          waiting_head <= wrap_add(waiting_head, 2'd1);
        end
        if (waiting_push) begin
          waiting_tail <= wrap_add(waiting_tail, 2'd1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (waiting_push) begin
        waiting[waiting_tail] <= stage_two_entry;
      end
    end

    assign inv_done_valid[port] = inv_done_seen[port];
    assign inv_done_entry[port] = pick_index(waiting, waiting_head);
  end

  // credits never exceed their reset value and the queue never overflows
  for (genvar port = 0; port < CLUSTERS; port++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) credits[port] <= CREDIT_WIDTH'(UPDATE_CREDITS));
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) credit_seen[port] |-> credits[port] != CREDIT_WIDTH'(UPDATE_CREDITS));
  end
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) job_count <= (JOB_WIDTH+1)'(JOB_DEPTH));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_valid == (job_count != '0));

endmodule
