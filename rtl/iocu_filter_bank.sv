// One bank of the snoop filter: 256 sets of 16 ways in two macros, ways 0-7 in the first and 8-15 in the second.
// A lookup reads both words of its set, registers them straight from the macro pins, compares all 16 tags with
// their parity and registers the result for filter control. When filter control decides to write the set back,
// the new word is the read word with the chosen way replaced and every way of bad parity cleared. A read that is
// written back keeps the bank's next read a cycle further off, so the read register still holds its word while it is
// decided; other reads of the bank may follow each other in every cycle. A write-back keeps out only the launch of
// its own decision cycle, and the next read may reach the macros right behind it. A read of a set waits for an
// earlier write-back of that set alone, since reads of one set may pass through together.
module iocu_filter_bank
  import iocu_pkg::*;
#(
  parameter int INDEX_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // lookup launch from the tracker
  input  logic                         launch_valid,
  input  logic [SET_WIDTH-1:0]         launch_set,
  input  logic [TAG_WIDTH-1:0]         launch_tag,
  input  logic [INDEX_WIDTH-1:0]       launch_entry,
  input  logic                         launch_report,
  input  logic [1:0]                   launch_op,
  input  logic [1:0]                   launch_cluster,

  // write-back of the lookup in the compare stage
  input  logic                         write_valid,
  input  logic [WAYS-1:0]              write_way,
  input  logic [31:0]                  write_value,
  input  logic                         victim_advance,

  // clear after reset
  input  logic                         clear_valid,
  input  logic [SET_WIDTH-1:0]         clear_set,

  // occupancy for the tracker
  output logic                         busy,
  output logic [2:0]                   pending_valid,
  output logic [2:0][SET_WIDTH-1:0]    pending_set,

  // compare stage
  output logic                         compare_valid,
  output logic [SET_WIDTH-1:0]         compare_set,
  output logic [TAG_WIDTH-1:0]         compare_tag,
  output logic [INDEX_WIDTH-1:0]       compare_entry,
  output logic                         compare_report,
  output logic [1:0]                   compare_op,
  output logic [1:0]                   compare_cluster,
  output logic [WAYS-1:0]              compare_match,
  output logic [WAYS-1:0]              compare_usable,
  output logic [WAYS-1:0]              compare_parity_bad,
  output logic                         compare_hit,
  output logic [CLUSTERS-1:0]          compare_presence,
  output logic [3:0]                   compare_victim_way,
  output logic [TAG_WIDTH-1:0]         compare_victim_tag,
  output logic [CLUSTERS-1:0]          compare_victim_presence
);

  // access register, drives the macro pins
  logic                   access_read;
  logic                   access_write;
  logic [SET_WIDTH-1:0]   access_set;
  logic [511:0]           access_data;
  logic [TAG_WIDTH-1:0]   access_tag;
  logic [INDEX_WIDTH-1:0] access_entry;
  logic                   access_report;
  logic [1:0]             access_op;
  logic [1:0]             access_cluster;
  logic                   write_any;
  logic [511:0]           write_word;
  logic [511:0]           read_word_macro;

  assign write_any = write_valid || clear_valid;

  // a read of a report other than a reserved one, which writes its set back
  logic access_writes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_read   <= 1'b0;
      access_write  <= 1'b0;
      access_writes <= 1'b0;
    end else begin
      access_read   <= launch_valid;
      access_write  <= write_any;
      access_writes <= launch_valid && launch_report && launch_op != 2'b11;
    end
  end

  // The access registers load through clock gates, so the launch reaches only the gates.
  logic set_clock;
  logic launch_clock;

  iocu_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (launch_valid || write_any),
    .test_enable (scan_en),
    .gated_clk   (set_clock)
  );

  iocu_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (scan_en),
    .gated_clk   (launch_clock)
  );

  always_ff @(posedge set_clock) begin
    access_set <= clear_valid ? clear_set : (write_valid ? compare_set : launch_set);
  end

  always_ff @(posedge launch_clock) begin
    access_tag     <= launch_tag;
    access_entry   <= launch_entry;
    access_report  <= launch_report;
    access_op      <= launch_op;
    access_cluster <= launch_cluster;
  end

  // write data register
  logic write_clock;

  iocu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    access_data <= clear_valid ? '0 : write_word;
  end

  // macros
  for (genvar half = 0; half < 2; half++) begin : g_macro
    iocu_sram_filter u_sram (
      .clk          (clk),
      .chip_enable  (access_read || access_write),
      .write_enable (access_write),
      .address      (access_set),
      .write_data   (access_data[256*half +: 256]),
      .read_data    (read_word_macro[256*half +: 256])
    );
  end

  // macro output stage
  logic                   macro_valid;
  logic [SET_WIDTH-1:0]   macro_set;
  logic [TAG_WIDTH-1:0]   macro_tag;
  logic [INDEX_WIDTH-1:0] macro_entry;
  logic                   macro_report;
  logic [1:0]             macro_op;
  logic [1:0]             macro_cluster;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    if (access_read) begin
      macro_set     <= access_set;
      macro_tag     <= access_tag;
      macro_entry   <= access_entry;
      macro_report  <= access_report;
      macro_op      <= access_op;
      macro_cluster <= access_cluster;
    end
  end

  // read register, nothing in front of it
  logic                   read_valid;
  logic [511:0]           read_word;
  logic [SET_WIDTH-1:0]   read_set;
  logic [TAG_WIDTH-1:0]   read_tag;
  logic [INDEX_WIDTH-1:0] read_entry;
  logic                   read_report;
  logic [1:0]             read_op;
  logic [1:0]             read_cluster;
  logic                   read_clock;

  iocu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word    <= read_word_macro;
    read_set     <= macro_set;
    read_tag     <= macro_tag;
    read_entry   <= macro_entry;
    read_report  <= macro_report;
    read_op      <= macro_op;
    read_cluster <= macro_cluster;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= macro_valid;
    end
  end

  // tag compare and parity
  logic [3:0]            victim_pointer;
  logic [WAYS-1:0]       match;
  logic [WAYS-1:0]       usable;
  logic [WAYS-1:0]       parity_bad;
  logic [CLUSTERS-1:0]   presence;
  logic [27:0]           victim_value;

  // The holders of the matching way are gathered here, so that only the result leaves the bank.
  always_comb begin
    presence = '0;
    for (int way = 0; way < WAYS; way++) begin
      logic [31:0] value;
      value           = read_word[32*way +: 32];
      parity_bad[way] = ^value;
      usable[way]     = !parity_bad[way] && value[29:28] != STATE_INVALID;
      match[way]      = usable[way] && value[23:0] == read_tag;
      if (match[way]) begin
        presence = presence | value[27:24];
      end
    end
  end

  assign victim_value = read_word[32*victim_pointer +: 28];

  // compare register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compare_set             <= read_set;
      compare_tag             <= read_tag;
      compare_entry           <= read_entry;
      compare_report          <= read_report;
      compare_op              <= read_op;
      compare_cluster         <= read_cluster;
      compare_match           <= match;
      compare_usable          <= usable;
      compare_parity_bad      <= parity_bad;
      compare_hit             <= match != '0;
      compare_presence        <= presence;
      compare_victim_way      <= victim_pointer;
      compare_victim_tag      <= victim_value[23:0];
      compare_victim_presence <= victim_value[27:24];
    end
  end

  // write-back word
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (write_way[way]) begin
        write_word[32*way +: 32] = write_value;
      end else if (compare_parity_bad[way]) begin
        write_word[32*way +: 32] = '0;
      end else begin
        write_word[32*way +: 32] = read_word[32*way +: 32];
      end
    end
  end

  // victim pointer, round robin in the bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_pointer <= '0;
    end else if (victim_advance) begin
      victim_pointer <= victim_pointer + 1'b1;
    end
  end

  // occupancy
  // A report other than a reserved one writes its set back from the compare stage. The flag follows it down the
  // pipeline, so that busy and the pending sets stay gates of registers. The bank is busy in the cycle after such a
  // read, which keeps the read register's word for the decision, and in the write-back's decision cycle.
  logic macro_writes;
  logic read_writes;
  logic compare_writes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_writes   <= 1'b0;
      read_writes    <= 1'b0;
      compare_writes <= 1'b0;
    end else begin
      macro_writes   <= access_writes;
      read_writes    <= macro_writes;
      compare_writes <= read_writes;
    end
  end

  assign busy             = access_writes || compare_writes;
  assign pending_valid[0] = macro_writes;
  assign pending_valid[1] = read_writes;
  assign pending_valid[2] = compare_writes;
  assign pending_set[0]   = macro_set;
  assign pending_set[1]   = read_set;
  assign pending_set[2]   = compare_set;

  // accesses never meet in the bank
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(launch_valid && write_any));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) write_valid |-> compare_valid);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) read_valid && read_writes |-> !macro_valid);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) access_writes |-> access_read);

endmodule
