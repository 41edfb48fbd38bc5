--- a/rtl/iocu.sv
+++ b/rtl/iocu.sv
@@ -406,6 +406,7 @@
   logic                                  decode_job;
   logic [INDEX_WIDTH-1:0]                decode_job_entry;
   logic                                  decode_job_invalidate;
+  logic                                  decode_job_report;
   logic [CLUSTERS-1:0]                   decode_job_targets;
   logic [LINE_WIDTH-1:0]                 decode_job_line;
   logic                                  job_room;
@@ -417,6 +418,8 @@
   logic [TRACKER_ENTRIES-1:0][INDEX_WIDTH-1:0] entry_memory_id;
   logic [TRACKER_ENTRIES-1:0][5:0]             entry_merge_line;
   logic [TRACKER_ENTRIES-1:0]                  entry_memory_hold;
+  logic [TRACKER_ENTRIES-1:0]                  lookup_wait;
+  logic                                        wide_share;
   logic [TRACKER_ENTRIES-1:0]                  entry_data_done;
   logic [TRACKER_ENTRIES-1:0]                  entry_memory_sent;
   logic [TRACKER_ENTRIES-1:0][1:0]             entry_halves;
@@ -465,6 +468,8 @@
     .result_deferred       (result_deferred),
     .result_held           (result_held),
     .message_hold          (message_hold),
+    .lookup_wait           (lookup_wait),
+    .wide_share            (wide_share),
     .claim_done            (claim_done),
     .set_query             (set_query),
     .set_query_full        (set_query_full),
@@ -625,6 +630,7 @@
     .result_deferred         (result_deferred),
     .result_held             (result_held),
     .message_hold            (message_hold),
+    .lookup_wait             (lookup_wait),
     .claim_done              (claim_done),
     .set_query               (set_query),
     .set_query_full          (set_query_full),
@@ -638,6 +644,7 @@
     .decode_job              (decode_job),
     .decode_job_entry        (decode_job_entry),
     .decode_job_invalidate   (decode_job_invalidate),
+    .decode_job_report       (decode_job_report),
     .decode_job_targets      (decode_job_targets),
     .decode_job_line         (decode_job_line),
     .config_write            (config_write),
@@ -654,6 +661,8 @@
     .event_parity_way        (event_parity_way)
   );
 
+  assign wide_share = filter_control[1];
+
   // merge buffer, one read port for update and memory issue
   logic           update_read;
   logic           update_soon;
@@ -764,6 +773,7 @@
     .decode_job            (decode_job),
     .decode_job_entry      (decode_job_entry),
     .decode_job_invalidate (decode_job_invalidate),
+    .decode_job_report     (decode_job_report),
     .decode_job_targets    (decode_job_targets),
     .decode_job_line       (decode_job_line),
     .tracker_job           (tracker_job),
--- a/rtl/iocu_filter_ctrl.sv
+++ b/rtl/iocu_filter_ctrl.sv
@@ -1,6 +1,7 @@
 // Filter control takes the lookup in the compare stage of whichever bank holds one, decides what the lookup means
-// and tells the tracker. A write that hits gets an update for every holder; a report rewrites its set, taking the
-// lowest free way for a new line or, in a full set, the way under the bank's victim pointer, whose holders are then
+// and tells the tracker. A write that hits gets an update for every holder, or with the wide-share fallback on and
+// three or more holders an invalidate for each; a report rewrites its set, taking the lowest
+// free way for a new line or, in a full set, the way under the bank's victim pointer, whose holders are then
 // back-invalidated. It also clears the filter after reset and holds the filter control register.
 module iocu_filter_ctrl
   import iocu_pkg::*;
@@ -50,6 +51,7 @@
   output logic                                  result_deferred,
   output logic                                  result_held,
   input  logic [ENTRIES-1:0]                    message_hold,
+  input  logic [ENTRIES-1:0]                    lookup_wait,
   output logic                                  claim_done,
   input  logic [9:0]                            set_query,
   output logic                                  set_query_full,
@@ -65,13 +67,14 @@
   output logic                                  decode_job,
   output logic [INDEX_WIDTH-1:0]                decode_job_entry,
   output logic                                  decode_job_invalidate,
+  output logic                                  decode_job_report,
   output logic [CLUSTERS-1:0]                   decode_job_targets,
   output logic [LINE_WIDTH-1:0]                 decode_job_line,
 
   // configuration
   input  logic                                  config_write,
   input  logic [9:0]                            config_offset,
-  // the register holds bit 0 alone
+  // the register holds bits 0 and 1 alone
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]                           config_data,
   input  logic [3:0]                            config_strobe,
@@ -195,10 +198,20 @@
   logic                write_message;
   logic                write_invalidate;
   logic [CLUSTERS-1:0] write_targets;
+  logic                wide_share;
+  logic                fallback;
+
+  // Only a write whose memory write still waits for this lookup may fall back. A dirty holder writes its copy back
+  // on the invalidate, and the write's data must reach memory after that. A write whose messages are held behind a
+  // report done sends updates instead, because held invalidates could wait behind a later update. With the bit set
+  // the tracker keeps a write's lookup back until nothing can hold it, so this acts only on a write that had
+  // already looked up when the bit was set.
+  assign fallback = wide_share && hit && count_ones(presence) >= 3'd3 && pick_bit(lookup_wait, entry)
+                    && !pick_bit(message_hold, entry);
 
   always_comb begin
     write_message    = hit;
-    write_invalidate = 1'b0;
+    write_invalidate = fallback;
     write_targets    = presence;
   end
 
@@ -383,6 +396,7 @@
                                  && (report ? evict_invalidate : (write_message && write_targets != '0));
   assign decode_job_entry      = entry;
   assign decode_job_invalidate = report || write_invalidate;
+  assign decode_job_report     = report;
   assign decode_job_targets    = report ? cluster_bit : write_targets;
   assign decode_job_line       = {tag, set, bank};
 
@@ -404,7 +418,6 @@
   end
 
   // filter control register
-  // Bit 1 is held for a later enable and reads 0.
   logic control_hit;
 
   assign control_hit = config_write && config_offset == FILTER_CONTROL_OFFSET && config_strobe[0];
@@ -419,7 +432,15 @@
     end
   end
 
-  assign filter_control = {30'b0, 1'b0, inject};
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      wide_share <= 1'b0;
+    end else if (control_hit) begin
+      wide_share <= config_data[1];
+    end
+  end
+
+  assign filter_control = {30'b0, wide_share, inject};
 
   // clear after reset, one set in every bank a cycle
   always_ff @(posedge clk) begin
--- a/rtl/iocu_tracker.sv
+++ b/rtl/iocu_tracker.sv
@@ -63,6 +63,8 @@
   input  logic                                   result_deferred,
   input  logic                                   result_held,
   output logic [ENTRIES-1:0]                     message_hold,
+  output logic [ENTRIES-1:0]                     lookup_wait,
+  input  logic                                   wide_share,
   input  logic                                   claim_done,
   output logic [9:0]                             set_query,
   input  logic                                   set_query_full,
@@ -585,7 +587,8 @@
   assign new_claim_wait = set_claims_two || (set_claim_pending != '0 && set_query_full);
 
   // A write that finds an evict of its line still before its lookup holds its memory write until its own lookup,
-  // which follows the evict's, because the evict may invalidate the line.
+  // which follows the evict's, because the evict may invalidate the line. With the wide-share fallback on, every
+  // write that looks up holds it, because its own lookup may invalidate the holders.
   logic [ENTRIES-1:0] line_evict_pending;
   logic               new_set_wait;
 
@@ -1269,7 +1272,8 @@
         held_ahead[index]    <= predecessor_valid[index]
                                 && (pick_bit(message_held, predecessor[index])
                                     || pick_bit(held_ahead, predecessor[index]));
-        evict_hold[index]    <= kind[index] == KIND_REPORT && operation[index] == REPORT_EVICT && message_hold[index];
+        evict_hold[index]    <= (kind[index] == KIND_REPORT && operation[index] == REPORT_EVICT
+                                 || wide_share && kind[index] == KIND_WRITE) && message_hold[index];
 
         // lookup result; a report that evicted a victim is done once the victim holds an entry
         if (result_valid && result_entry[index]) begin
@@ -1384,10 +1388,11 @@
           chain_undecided[index]    <= new_chain_undecided;
           report_ahead[index]       <= (youngest & (report_entries | report_ahead)) != '0;
           held_ahead[index]         <= (youngest & (message_held | held_ahead)) != '0;
-          evict_hold[index]         <= allocate_report && chosen_op == REPORT_EVICT && new_predecessor_valid;
+          evict_hold[index]         <= (allocate_report && chosen_op == REPORT_EVICT || wide_share && allocate_write)
+                                       && new_predecessor_valid;
           message_held[index]       <= 1'b0;
           claim_wait[index]         <= allocate_write && inbound_lookup && new_claim_wait;
-          set_wait[index]           <= allocate_write && inbound_lookup && new_set_wait;
+          set_wait[index]           <= allocate_write && inbound_lookup && (new_set_wait || wide_share);
           parity_seen[index]        <= 1'b0;
         end
       end
@@ -1427,17 +1432,22 @@
     end
   end
 
-  // A new write that meets an empty lookup queue waits at the launch while write_wait is set. The base holds it
-  // at 0. Only the ECO revision's wide-share fallback gives it an input, and its synthesis then builds the
-  // register anew with a reset, which the ECO stage puts in place of this one.
+  // With the wide-share fallback on, a write that looks up waits like an evict until nothing earlier on its line can
+  // hold its messages, since a write that falls back holds its memory write until its own invalidates are answered,
+  // and a held invalidate behind a later update would close a ring through the memory order. At the queue head the
+  // wait is evict_hold. A new write that meets an empty queue waits on write_wait, which is set when, in the cycle
+  // before, any entry was or waited behind a report or a held message, a held message was pushed, or a report came
+  // in. That covers every entry that can hold the write's messages, and a write to an idle unit looks up at once.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       write_wait <= 1'b0;
     end else begin
-      write_wait <= 1'b0;
+      write_wait <= wide_share && (((report_entries | report_ahead | held_ahead | message_held) & valid) != '0
+                                   || held_push || allocate_report);
     end
   end
 
+  assign lookup_wait      = set_wait;
   assign entry_line       = line;
   assign entry_memory_id  = memory_id;
   assign entry_merge_line = merge_line;
@@ -1453,6 +1463,10 @@
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   held_push |-> pick_pair(kind, result_index) != KIND_REPORT);
   assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
-                  !lookup_queue_empty && pick_bit(evict_hold, head_entry) |-> head_report && head_op == REPORT_EVICT);
+                  !lookup_queue_empty && pick_bit(evict_hold, head_entry)
+                  |-> head_report && head_op == REPORT_EVICT || $past(wide_share) && !head_report);
+  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+                  launch_any && $past(wide_share) && !launch_report && !lookup_queue_empty
+                  |-> !pick_bit(message_hold, head_entry));
 
 endmodule
--- a/rtl/iocu_update_issue.sv
+++ b/rtl/iocu_update_issue.sv
@@ -24,6 +24,7 @@
   input  logic                                  decode_job,
   input  logic [INDEX_WIDTH-1:0]                decode_job_entry,
   input  logic                                  decode_job_invalidate,
+  input  logic                                  decode_job_report,
   input  logic [CLUSTERS-1:0]                   decode_job_targets,
   input  logic [LINE_WIDTH-1:0]                 decode_job_line,
   input  logic                                  tracker_job,
@@ -363,13 +364,20 @@
     end
   end
 
+  // A decode job counts as an update here unless it comes from a report, whatever the wide-share fallback decides,
+  // because that decision settles too late in the cycle for the merge buffer's read enables. A write that falls
+  // back then reads its line once, and nothing takes the data.
+  logic first_update;
+
+  assign first_update = first_push[1] ? !decode_job_report : first_push[2] && tracker_job_op == MESSAGE_UPDATE;
+
   // an update at the head in the next cycle, which may read the merge buffer then
   always_comb begin
     if (pick || !head_valid) begin
       if (jobs_behind) begin
         read_soon = queued_op == MESSAGE_UPDATE;
       end else begin
-        read_soon = push_total != '0 && first_op == MESSAGE_UPDATE;
+        read_soon = push_total != '0 && first_update;
       end
     end else begin
       read_soon = head_op == MESSAGE_UPDATE;
