module iocu
  import iocu_pkg::*;
#(
  parameter int          TRACKER_ENTRIES = 12,
  parameter int          IO_ID_WIDTH     = 8,
  parameter int          UPDATE_CREDITS  = 16,
  parameter logic [39:0] CONFIG_BASE     = 40'hF0_0000_0000,
  localparam int         MEM_ID_WIDTH    = $clog2(TRACKER_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // inbound ACE5-Lite subordinate, south edge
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

  // memory AXI4 manager, write only, north edge
  output logic                    mem_awvalid,
  input  logic                    mem_awready,
  output logic [MEM_ID_WIDTH-1:0] mem_awid,
  output logic [39:6]             mem_awaddr,
  output logic                    mem_wvalid,
  input  logic                    mem_wready,
  output logic [255:0]            mem_wdata,
  output logic [31:0]             mem_wstrb,
  output logic                    mem_wlast,
  input  logic                    mem_bvalid,
  output logic                    mem_bready,
  input  logic [MEM_ID_WIDTH-1:0] mem_bid,
  input  logic [1:0]              mem_bresp,

  // update ports, clusters 0 and 1 west, 2 and 3 east
  output logic                    upd0_valid,
  output logic [1:0]              upd0_op,
  output logic [39:5]             upd0_addr,
  output logic [255:0]            upd0_data,
  output logic [31:0]             upd0_mask,
  output logic                    upd0_last,
  input  logic                    upd0_credit,
  input  logic                    upd0_inv_done,
  output logic                    upd1_valid,
  output logic [1:0]              upd1_op,
  output logic [39:5]             upd1_addr,
  output logic [255:0]            upd1_data,
  output logic [31:0]             upd1_mask,
  output logic                    upd1_last,
  input  logic                    upd1_credit,
  input  logic                    upd1_inv_done,
  output logic                    upd2_valid,
  output logic [1:0]              upd2_op,
  output logic [39:5]             upd2_addr,
  output logic [255:0]            upd2_data,
  output logic [31:0]             upd2_mask,
  output logic                    upd2_last,
  input  logic                    upd2_credit,
  input  logic                    upd2_inv_done,
  output logic                    upd3_valid,
  output logic [1:0]              upd3_op,
  output logic [39:5]             upd3_addr,
  output logic [255:0]            upd3_data,
  output logic [31:0]             upd3_mask,
  output logic                    upd3_last,
  input  logic                    upd3_credit,
  input  logic                    upd3_inv_done,

  // report channels, clusters 0 and 1 west, 2 and 3 east
  input  logic                    rpt0_valid,
  output logic                    rpt0_ready,
  input  logic [1:0]              rpt0_op,
  input  logic [39:6]             rpt0_addr,
  input  logic                    rpt1_valid,
  output logic                    rpt1_ready,
  input  logic [1:0]              rpt1_op,
  input  logic [39:6]             rpt1_addr,
  input  logic                    rpt2_valid,
  output logic                    rpt2_ready,
  input  logic [1:0]              rpt2_op,
  input  logic [39:6]             rpt2_addr,
  input  logic                    rpt3_valid,
  output logic                    rpt3_ready,
  input  logic [1:0]              rpt3_op,
  input  logic [39:6]             rpt3_addr,

  // scan, south edge; chains are stitched after placement
  input  logic                    scan_en,
  // read by the scan chains once they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]             scan_out
);

  localparam int INDEX_WIDTH  = MEM_ID_WIDTH;
  localparam int REPORT_WIDTH = 2 + LINE_WIDTH;
  localparam int CREDIT_WIDTH = $clog2(UPDATE_CREDITS + 1);

  // reset and clear
  logic reset_sync_n;
  logic reset_n;
  logic clear_done;
  logic ready_enable;

  iocu_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_sync_n)
  );

  // The control state takes its reset from a copy one cycle later, so that the synchronizer output drives the
  // ready gates alone and not the large reset tree.
  always_ff @(posedge clk) begin
    reset_n <= reset_sync_n;
  end

  assign ready_enable = reset_sync_n && clear_done;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // cluster pins as arrays
  logic [CLUSTERS-1:0]                  report_pin_valid;
  logic [CLUSTERS-1:0]                  report_pin_ready;
  logic [CLUSTERS-1:0][1:0]             report_pin_op;
  logic [CLUSTERS-1:0][LINE_WIDTH-1:0]  report_pin_addr;
  logic [CLUSTERS-1:0]                  update_credit;
  logic [CLUSTERS-1:0]                  update_inv_done;
  logic [CLUSTERS-1:0]                  update_valid;
  logic [CLUSTERS-1:0][1:0]             update_op;
  logic [CLUSTERS-1:0][LINE_WIDTH:0]    update_addr;
  logic [CLUSTERS-1:0][255:0]           update_data;
  logic [CLUSTERS-1:0][31:0]            update_mask;
  logic [CLUSTERS-1:0]                  update_last;
  logic [CLUSTERS-1:0][CREDIT_WIDTH-1:0] outstanding_beats;
  logic [CLUSTERS-1:0]                  credit_returned;

  assign report_pin_valid = {rpt3_valid, rpt2_valid, rpt1_valid, rpt0_valid};
  assign report_pin_op    = {rpt3_op, rpt2_op, rpt1_op, rpt0_op};
  assign report_pin_addr  = {rpt3_addr, rpt2_addr, rpt1_addr, rpt0_addr};
  assign {rpt3_ready, rpt2_ready, rpt1_ready, rpt0_ready} = report_pin_ready;
  assign update_credit    = {upd3_credit, upd2_credit, upd1_credit, upd0_credit};
  assign update_inv_done  = {upd3_inv_done, upd2_inv_done, upd1_inv_done, upd0_inv_done};

  assign upd0_valid = update_valid[0];
  assign upd0_op    = update_op[0];
  assign upd0_addr  = update_addr[0];
  assign upd0_data  = update_data[0];
  assign upd0_mask  = update_mask[0];
  assign upd0_last  = update_last[0];
  assign upd1_valid = update_valid[1];
  assign upd1_op    = update_op[1];
  assign upd1_addr  = update_addr[1];
  assign upd1_data  = update_data[1];
  assign upd1_mask  = update_mask[1];
  assign upd1_last  = update_last[1];
  assign upd2_valid = update_valid[2];
  assign upd2_op    = update_op[2];
  assign upd2_addr  = update_addr[2];
  assign upd2_data  = update_data[2];
  assign upd2_mask  = update_mask[2];
  assign upd2_last  = update_last[2];
  assign upd3_valid = update_valid[3];
  assign upd3_op    = update_op[3];
  assign upd3_addr  = update_addr[3];
  assign upd3_data  = update_data[3];
  assign upd3_mask  = update_mask[3];
  assign upd3_last  = update_last[3];

  // report channels
  logic [CLUSTERS-1:0]                  report_valid;
  logic [CLUSTERS-1:0][1:0]             report_op;
  // The tracker compares the next head, registered, so the line of the present head is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLUSTERS-1:0][LINE_WIDTH-1:0]  report_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CLUSTERS-1:0][LINE_WIDTH-1:0]  report_line_next;
  logic [CLUSTERS-1:0]                  report_take;

  for (genvar channel = 0; channel < CLUSTERS; channel++) begin : g_report
    iocu_report_intake #(
      .WIDTH      (REPORT_WIDTH),
      .NEXT_WIDTH (LINE_WIDTH)
    ) u_intake (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .accept_enable (ready_enable),
      .in_valid      (report_pin_valid[channel]),
      .in_ready      (report_pin_ready[channel]),
      .in_data       ({report_pin_addr[channel], report_pin_op[channel]}),
      .out_valid     (report_valid[channel]),
      .out_ready     (report_take[channel]),
      .out_data      ({report_line[channel], report_op[channel]}),
      .next_data     (report_line_next[channel])
    );
  end

  // inbound port
  logic                    aw_arrival;
  logic [CLUSTERS:0]       arrivals;
  logic                    lookup_enable;
  logic                    head_valid;
  logic                    head_last;
  logic [LINE_WIDTH-1:0]   head_line_next;
  logic                    head_write;
  logic                    head_lookup;
  logic                    head_direct;
  logic [SLOT_WIDTH-1:0]   head_slot;
  logic                    head_room;
  logic                    head_take;
  logic [INDEX_WIDTH-1:0]  allocated_entry;
  logic                    piece_done;
  logic [INDEX_WIDTH-1:0]  piece_done_entry;
  logic [1:0]              piece_done_halves;
  logic                    merge_write;
  logic [5:0]              merge_write_line;
  logic                    merge_write_half;
  logic                    merge_write_first;
  logic [255:0]            merge_write_data;
  logic [31:0]             merge_write_strobe;
  logic                    direct_open;
  logic [INDEX_WIDTH-1:0]  direct_entry;
  logic                    direct_room_one;
  logic                    direct_room_two;
  logic                    direct_beat;
  logic                    direct_first;
  logic                    direct_last;
  logic                    config_write;
  logic [9:0]              config_write_offset;
  logic [31:0]             config_write_data;
  logic [3:0]              config_write_strobe;
  logic [9:0]              config_read_offset;
  logic [31:0]             config_read_data;
  logic [SLOT_WIDTH-1:0]   response_head_slot;
  logic                    response_head_busy;
  logic                    retire_response_valid;
  logic [SLOT_WIDTH-1:0]   retire_response_slot;
  logic [1:0]              retire_response;
  logic                    retire_response_updated;
  logic                    merge_available;
  logic [5:0]              merge_offered;

  assign arrivals = {report_pin_valid & report_pin_ready, aw_arrival};

  iocu_inbound #(
    .IO_ID_WIDTH    (IO_ID_WIDTH),
    .INDEX_WIDTH    (INDEX_WIDTH),
    .UPDATE_CREDITS (UPDATE_CREDITS),
    .CONFIG_BASE    (CONFIG_BASE)
  ) u_inbound (
    .clk                   (clk),
    .reset_n               (reset_n),
    .accept_enable         (ready_enable),
    .scan_en               (scan_en),
    .io_awvalid            (io_awvalid),
    .io_awready            (io_awready),
    .io_awid               (io_awid),
    .io_awaddr             (io_awaddr),
    .io_awlen              (io_awlen),
    .io_awsize             (io_awsize),
    .io_awburst            (io_awburst),
    .io_awsnoop            (io_awsnoop),
    .io_awdomain           (io_awdomain),
    .io_wvalid             (io_wvalid),
    .io_wready             (io_wready),
    .io_wdata              (io_wdata),
    .io_wstrb              (io_wstrb),
    .io_wlast              (io_wlast),
    .io_bvalid             (io_bvalid),
    .io_bready             (io_bready),
    .io_bid                (io_bid),
    .io_bresp              (io_bresp),
    .io_arvalid            (io_arvalid),
    .io_arready            (io_arready),
    .io_arid               (io_arid),
    .io_araddr             (io_araddr),
    .io_arlen              (io_arlen),
    .io_arsize             (io_arsize),
    .io_rvalid             (io_rvalid),
    .io_rready             (io_rready),
    .io_rid                (io_rid),
    .io_rdata              (io_rdata),
    .io_rresp              (io_rresp),
    .io_rlast              (io_rlast),
    .aw_arrival            (aw_arrival),
    .lookup_enable         (lookup_enable),
    .head_valid            (head_valid),
    .head_last             (head_last),
    .head_line_next        (head_line_next),
    .head_write            (head_write),
    .head_lookup           (head_lookup),
    .head_direct           (head_direct),
    .head_slot             (head_slot),
    .head_room             (head_room),
    .head_take             (head_take),
    .allocated_entry       (allocated_entry),
    .allocated_merge_line  (merge_offered),
    .piece_done            (piece_done),
    .piece_done_entry      (piece_done_entry),
    .piece_done_halves     (piece_done_halves),
    .merge_write           (merge_write),
    .merge_write_line      (merge_write_line),
    .merge_write_half      (merge_write_half),
    .merge_write_first     (merge_write_first),
    .merge_write_data      (merge_write_data),
    .merge_write_strobe    (merge_write_strobe),
    .direct_open           (direct_open),
    .direct_entry          (direct_entry),
    .direct_room_one       (direct_room_one),
    .direct_room_two       (direct_room_two),
    .direct_beat           (direct_beat),
    .direct_first          (direct_first),
    .direct_last           (direct_last),
    .config_write          (config_write),
    .config_write_offset   (config_write_offset),
    .config_write_data     (config_write_data),
    .config_write_strobe   (config_write_strobe),
    .config_read_offset    (config_read_offset),
    .config_read_data      (config_read_data),
    .response_head_slot    (response_head_slot),
    .response_head_busy    (response_head_busy),
    .retire_response_valid (retire_response_valid),
    .retire_response_slot  (retire_response_slot),
    .retire_response       (retire_response),
    .retire_response_updated (retire_response_updated),
    .outstanding_beats     (outstanding_beats),
    .credit_returned       (credit_returned)
  );

  // tracker
  logic                                  merge_take;
  logic                                  merge_free;
  logic [5:0]                            merge_free_line;
  logic [3:0]                            bank_busy;
  logic [3:0][2:0]                       bank_pending_valid;
  logic [3:0][2:0][SET_WIDTH-1:0]        bank_pending_set;
  logic [3:0]                            launch_valid;
  logic [SET_WIDTH-1:0]                  launch_set;
  logic [TAG_WIDTH-1:0]                  launch_tag;
  logic [INDEX_WIDTH-1:0]                launch_entry;
  logic                                  launch_report;
  logic [1:0]                            launch_op;
  logic [1:0]                            launch_cluster;
  logic                                  result_valid;
  logic [TRACKER_ENTRIES-1:0]            result_entry;
  logic                                  result_message;
  logic                                  result_invalidate;
  logic [CLUSTERS-1:0]                   result_targets;
  logic                                  result_parity_error;
  logic                                  result_deferred;
  logic                                  result_held;
  logic [TRACKER_ENTRIES-1:0]            message_hold;
  logic                                  claim_done;
  logic [9:0]                            set_query;
  logic                                  set_query_full;
  logic                                  victim_valid;
  logic [INDEX_WIDTH-1:0]                victim_report;
  logic                                  victim_taken;
  logic [LINE_WIDTH-1:0]                 victim_line;
  logic [CLUSTERS-1:0]                   victim_holders;
  logic                                  victim_found;
  logic [LINE_WIDTH-1:0]                 victim_found_line;
  logic                                  memory_push;
  logic                                  memory_aw_sent;
  logic [INDEX_WIDTH-1:0]                memory_aw_entry;
  logic                                  memory_w_sent;
  logic [INDEX_WIDTH-1:0]                memory_w_entry;
  logic                                  memory_b_valid;
  logic [INDEX_WIDTH-1:0]                memory_b_id;
  logic [TRACKER_ENTRIES-1:0]            memory_b_match;
  logic [1:0]                            memory_b_response;
  logic                                  victim_job;
  logic                                  tracker_job;
  logic [INDEX_WIDTH-1:0]                tracker_job_entry;
  logic [1:0]                            tracker_job_op;
  logic [CLUSTERS-1:0]                   tracker_job_targets;
  logic [LINE_WIDTH-1:0]                 tracker_job_line;
  logic [5:0]                            tracker_job_merge_line;
  logic                                  decode_job;
  logic [INDEX_WIDTH-1:0]                decode_job_entry;
  logic                                  decode_job_invalidate;
  logic [CLUSTERS-1:0]                   decode_job_targets;
  logic [LINE_WIDTH-1:0]                 decode_job_line;
  logic                                  job_room;
  logic                                  job_done;
  logic [INDEX_WIDTH-1:0]                job_done_entry;
  logic [CLUSTERS-1:0]                   inv_done_valid;
  logic [CLUSTERS-1:0][INDEX_WIDTH-1:0]  inv_done_entry;
  logic [TRACKER_ENTRIES-1:0][LINE_WIDTH-1:0]  entry_line;
  logic [TRACKER_ENTRIES-1:0][INDEX_WIDTH-1:0] entry_memory_id;
  logic [TRACKER_ENTRIES-1:0][5:0]             entry_merge_line;
  logic [TRACKER_ENTRIES-1:0]                  entry_memory_hold;
  logic [TRACKER_ENTRIES-1:0]                  entry_data_done;
  logic [TRACKER_ENTRIES-1:0]                  entry_memory_sent;
  logic [TRACKER_ENTRIES-1:0][1:0]             entry_halves;

  iocu_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .arrivals              (arrivals),
    .inbound_valid         (head_valid),
    .inbound_line_next     (head_line_next),
    .inbound_last          (head_last),
    .inbound_write         (head_write),
    .inbound_lookup        (head_lookup),
    .inbound_slot          (head_slot),
    .inbound_room          (head_room),
    .inbound_take          (head_take),
    .allocated_entry       (allocated_entry),
    .merge_available       (merge_available),
    .merge_offered         (merge_offered),
    .merge_take            (merge_take),
    .merge_free            (merge_free),
    .merge_free_line       (merge_free_line),
    .report_valid          (report_valid),
    .report_op             (report_op),
    .report_line_next      (report_line_next),
    .report_take           (report_take),
    .bank_busy             (bank_busy),
    .bank_pending_valid    (bank_pending_valid),
    .bank_pending_set      (bank_pending_set),
    .launch_valid          (launch_valid),
    .launch_set            (launch_set),
    .launch_tag            (launch_tag),
    .launch_entry          (launch_entry),
    .launch_report         (launch_report),
    .launch_op             (launch_op),
    .launch_cluster        (launch_cluster),
    .result_valid          (result_valid),
    .result_entry          (result_entry),
    .result_message        (result_message),
    .result_invalidate     (result_invalidate),
    .result_targets        (result_targets),
    .result_parity_error   (result_parity_error),
    .result_deferred       (result_deferred),
    .result_held           (result_held),
    .message_hold          (message_hold),
    .claim_done            (claim_done),
    .set_query             (set_query),
    .set_query_full        (set_query_full),
    .victim_valid          (victim_valid),
    .victim_report         (victim_report),
    .victim_taken          (victim_taken),
    .victim_line           (victim_line),
    .victim_found          (victim_found),
    .victim_found_line     (victim_found_line),
    .victim_holders        (victim_holders),
    .piece_done            (piece_done),
    .piece_done_entry      (piece_done_entry),
    .piece_done_halves     (piece_done_halves),
    .memory_push           (memory_push),
    .memory_aw_sent        (memory_aw_sent),
    .memory_aw_entry       (memory_aw_entry),
    .memory_w_sent         (memory_w_sent),
    .memory_w_entry        (memory_w_entry),
    .memory_b_valid        (memory_b_valid),
    .memory_b_id           (memory_b_id),
    .memory_b_match        (memory_b_match),
    .memory_b_response     (memory_b_response),
    .victim_job            (victim_job),
    .tracker_job           (tracker_job),
    .tracker_job_entry     (tracker_job_entry),
    .tracker_job_op        (tracker_job_op),
    .tracker_job_targets   (tracker_job_targets),
    .tracker_job_line      (tracker_job_line),
    .tracker_job_merge_line (tracker_job_merge_line),
    .job_room              (job_room),
    .job_done              (job_done),
    .job_done_entry        (job_done_entry),
    .inv_done_valid        (inv_done_valid),
    .inv_done_entry        (inv_done_entry),
    .entry_line            (entry_line),
    .entry_memory_id       (entry_memory_id),
    .entry_merge_line      (entry_merge_line),
    .entry_memory_hold     (entry_memory_hold),
    .entry_data_done       (entry_data_done),
    .entry_memory_sent     (entry_memory_sent),
    .entry_halves          (entry_halves),
    .response_head_slot    (response_head_slot),
    .response_head_busy    (response_head_busy),
    .retire_response_valid (retire_response_valid),
    .retire_response_slot  (retire_response_slot),
    .retire_response       (retire_response),
    .retire_response_updated (retire_response_updated)
  );

  // filter banks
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
  logic [3:0]                      filter_write_valid;
  logic [WAYS-1:0]                 filter_write_way;
  logic [31:0]                     filter_write_value;
  logic [3:0]                      victim_advance;
  logic                            clear_valid;
  logic [SET_WIDTH-1:0]            clear_set;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    iocu_filter_bank #(
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_bank (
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
      .write_valid             (filter_write_valid[bank]),
      .write_way               (filter_write_way),
      .write_value             (filter_write_value),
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

  // filter control
  logic [31:0]          filter_control;
  logic                 event_hit;
  logic                 event_miss;
  logic                 event_back_invalidate;
  logic                 event_parity;
  logic [1:0]           event_parity_bank;
  logic [SET_WIDTH-1:0] event_parity_set;
  logic [3:0]           event_parity_way;

  iocu_filter_ctrl #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_filter_ctrl (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .compare_valid           (compare_valid),
    .compare_set             (compare_set),
    .compare_tag             (compare_tag),
    .compare_entry           (compare_entry),
    .compare_report          (compare_report),
    .compare_op              (compare_op),
    .compare_cluster         (compare_cluster),
    .compare_match           (compare_match),
    .compare_usable          (compare_usable),
    .compare_parity_bad      (compare_parity_bad),
    .compare_hit             (compare_hit),
    .compare_presence        (compare_presence),
    .compare_victim_way      (compare_victim_way),
    .compare_victim_tag      (compare_victim_tag),
    .compare_victim_presence (compare_victim_presence),
    .write_valid             (filter_write_valid),
    .write_way               (filter_write_way),
    .write_value             (filter_write_value),
    .victim_advance          (victim_advance),
    .clear_valid             (clear_valid),
    .clear_set               (clear_set),
    .clear_done              (clear_done),
    .result_valid            (result_valid),
    .result_entry            (result_entry),
    .result_message          (result_message),
    .result_invalidate       (result_invalidate),
    .result_targets          (result_targets),
    .result_parity_error     (result_parity_error),
    .result_deferred         (result_deferred),
    .result_held             (result_held),
    .message_hold            (message_hold),
    .claim_done              (claim_done),
    .set_query               (set_query),
    .set_query_full          (set_query_full),
    .victim_valid            (victim_valid),
    .victim_report           (victim_report),
    .victim_taken            (victim_taken),
    .victim_line             (victim_line),
    .victim_holders          (victim_holders),
    .victim_found            (victim_found),
    .victim_found_line       (victim_found_line),
    .decode_job              (decode_job),
    .decode_job_entry        (decode_job_entry),
    .decode_job_invalidate   (decode_job_invalidate),
    .decode_job_targets      (decode_job_targets),
    .decode_job_line         (decode_job_line),
    .config_write            (config_write),
    .config_offset           (config_write_offset),
    .config_data             (config_write_data),
    .config_strobe           (config_write_strobe),
    .filter_control          (filter_control),
    .event_hit               (event_hit),
    .event_miss              (event_miss),
    .event_back_invalidate   (event_back_invalidate),
    .event_parity            (event_parity),
    .event_parity_bank       (event_parity_bank),
    .event_parity_set        (event_parity_set),
    .event_parity_way        (event_parity_way)
  );

  // merge buffer, one read port for update and memory issue
  logic           update_read;
  logic           update_soon;
  logic           memory_soon;
  logic [8:0][5:0] update_read_lines;
  logic           memory_read;
  logic [8:0][5:0] memory_read_lines;
  logic           memory_read_grant;
  logic [511:0] merge_read_data;
  logic [63:0]  merge_read_mask;

  assign memory_read_grant = memory_read && !update_read;

  iocu_merge_buffer u_merge_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .alloc_valid  (merge_available),
    .alloc_line   (merge_offered),
    .alloc_take   (merge_take),
    .free_valid   (merge_free),
    .free_line    (merge_free_line),
    .write_valid  (merge_write),
    .write_line   (merge_write_line),
    .write_half   (merge_write_half),
    .write_first  (merge_write_first),
    .write_data   (merge_write_data),
    .write_strobe (merge_write_strobe),
    .update_read  (update_read),
    .update_soon  (update_soon),
    .update_lines (update_read_lines),
    .memory_soon  (memory_soon),
    .memory_lines (memory_read_lines),
    .read_data    (merge_read_data),
    .read_mask    (merge_read_mask)
  );

  // memory issue
  iocu_memory_issue #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_memory_issue (
    .clk               (clk),
    .reset_n           (reset_n),
    .ready_enable      (ready_enable),
    .scan_en           (scan_en),
    .push              (memory_push),
    .push_entry        (allocated_entry),
    .push_direct       (head_direct),
    .push_merge_line   (merge_offered),
    .entry_line        (entry_line),
    .entry_memory_id   (entry_memory_id),
    .entry_memory_hold (entry_memory_hold),
    .entry_data_done   (entry_data_done),
    .direct_open       (direct_open),
    .direct_entry      (direct_entry),
    .direct_room_one   (direct_room_one),
    .direct_room_two   (direct_room_two),
    .direct_beat       (direct_beat),
    .direct_first      (direct_first),
    .direct_last       (direct_last),
    .direct_half       (merge_write_half),
    .direct_data       (merge_write_data),
    .direct_strobe     (merge_write_strobe),
    .read_request      (memory_read),
    .read_soon         (memory_soon),
    .read_lines        (memory_read_lines),
    .read_grant        (memory_read_grant),
    .read_data         (merge_read_data),
    .read_mask         (merge_read_mask),
    .mem_awvalid       (mem_awvalid),
    .mem_awready       (mem_awready),
    .mem_awid          (mem_awid),
    .mem_awaddr        (mem_awaddr),
    .mem_wvalid        (mem_wvalid),
    .mem_wready        (mem_wready),
    .mem_wdata         (mem_wdata),
    .mem_wstrb         (mem_wstrb),
    .mem_wlast         (mem_wlast),
    .mem_bvalid        (mem_bvalid),
    .mem_bready        (mem_bready),
    .mem_bid           (mem_bid),
    .mem_bresp         (mem_bresp),
    .aw_sent           (memory_aw_sent),
    .aw_entry          (memory_aw_entry),
    .w_sent            (memory_w_sent),
    .w_entry           (memory_w_entry),
    .b_valid           (memory_b_valid),
    .b_id              (memory_b_id),
    .b_match           (memory_b_match),
    .b_response        (memory_b_response)
  );

  // update issue
  logic [2:0] event_updates;
  logic [2:0] event_invalidates;

  iocu_update_issue #(
    .ENTRIES        (TRACKER_ENTRIES),
    .UPDATE_CREDITS (UPDATE_CREDITS)
  ) u_update_issue (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .victim_job            (victim_job),
    .victim_job_entry      (allocated_entry),
    .victim_job_targets    (victim_holders),
    .victim_job_line       (victim_line),
    .decode_job            (decode_job),
    .decode_job_entry      (decode_job_entry),
    .decode_job_invalidate (decode_job_invalidate),
    .decode_job_targets    (decode_job_targets),
    .decode_job_line       (decode_job_line),
    .tracker_job           (tracker_job),
    .tracker_job_entry     (tracker_job_entry),
    .tracker_job_op        (tracker_job_op),
    .tracker_job_targets   (tracker_job_targets),
    .tracker_job_line      (tracker_job_line),
    .tracker_job_merge_line (tracker_job_merge_line),
    .entry_halves          (entry_halves),
    .entry_merge_line      (entry_merge_line),
    .entry_data_done       (entry_data_done),
    .entry_memory_sent     (entry_memory_sent),
    .read_valid            (update_read),
    .read_soon             (update_soon),
    .read_lines            (update_read_lines),
    .read_data             (merge_read_data),
    .read_mask             (merge_read_mask),
    .job_room              (job_room),
    .job_done              (job_done),
    .job_done_entry        (job_done_entry),
    .inv_done_valid        (inv_done_valid),
    .inv_done_entry        (inv_done_entry),
    .credit                (update_credit),
    .inv_done              (update_inv_done),
    .outstanding_beats     (outstanding_beats),
    .credit_returned       (credit_returned),
    .port_valid            (update_valid),
    .port_op               (update_op),
    .port_addr             (update_addr),
    .port_data             (update_data),
    .port_mask             (update_mask),
    .port_last             (update_last),
    .event_updates         (event_updates),
    .event_invalidates     (event_invalidates)
  );

  // configuration registers
  iocu_config u_config (
    .clk                   (clk),
    .reset_n               (reset_n),
    .write_valid           (config_write),
    .write_offset          (config_write_offset),
    .write_data            (config_write_data),
    .write_strobe          (config_write_strobe),
    .read_offset           (config_read_offset),
    .read_data             (config_read_data),
    .filter_control        (filter_control),
    .lookup_enable         (lookup_enable),
    .event_write           (memory_aw_sent),
    .event_hit             (event_hit),
    .event_miss            (event_miss),
    .event_updates         (event_updates),
    .event_invalidates     (event_invalidates),
    .event_back_invalidate (event_back_invalidate),
    .event_report          (|report_take),
    .event_parity          (event_parity),
    .event_parity_bank     (event_parity_bank),
    .event_parity_set      (event_parity_set),
    .event_parity_way      (event_parity_way)
  );

endmodule
