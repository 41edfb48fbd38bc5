// Every status counter adds its events and wraps at 32 bits, from any counter value
module config_counters_check
  import iocu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 write_valid,
  input  logic [9:0]           write_offset,
  input  logic [31:0]          write_data,
  input  logic [3:0]           write_strobe,
  input  logic [31:0]          filter_control,
  input  logic                 event_write,
  input  logic                 event_hit,
  input  logic                 event_miss,
  input  logic [2:0]           event_updates,
  input  logic [2:0]           event_invalidates,
  input  logic                 event_back_invalidate,
  input  logic                 event_report,
  input  logic                 event_parity,
  input  logic [1:0]           event_parity_bank,
  input  logic [SET_WIDTH-1:0] event_parity_set,
  input  logic [3:0]           event_parity_way,
  input  logic [2:0]           watch
);

  logic [31:0] read_data;
  logic        lookup_enable;

  iocu_config u_config (
    .clk                   (clk),
    .reset_n               (reset_n),
    .write_valid           (write_valid),
    .write_offset          (write_offset),
    .write_data            (write_data),
    .write_strobe          (write_strobe),
    .read_offset           (10'h004 + 10'(watch)),
    .read_data             (read_data),
    .filter_control        (filter_control),
    .lookup_enable         (lookup_enable),
    .event_write           (event_write),
    .event_hit             (event_hit),
    .event_miss            (event_miss),
    .event_updates         (event_updates),
    .event_invalidates     (event_invalidates),
    .event_back_invalidate (event_back_invalidate),
    .event_report          (event_report),
    .event_parity          (event_parity),
    .event_parity_bank     (event_parity_bank),
    .event_parity_set      (event_parity_set),
    .event_parity_way      (event_parity_way)
  );

  // events of the watched counter, in register order
  logic [7:0][2:0] events;

  assign events = {3'(event_parity), 3'(event_report), 3'(event_back_invalidate), event_invalidates,
                   event_updates, 3'(event_miss), 3'(event_hit), 3'(event_write)};

  // one counter is watched for the whole trace
  logic [1:0] started = 2'd0;
  logic [2:0] watch_held;

  always_ff @(posedge clk) watch_held <= watch;

  always_comb assume (started == 2'd0 || watch == watch_held);

  // counter value and events of the last two cycles
  logic [31:0] value_before;
  logic [2:0]  step_one, step_two;
  logic        reset_one, reset_two;

  always_ff @(posedge clk) begin
    if (started != 2'd3) started <= started + 2'd1;
    value_before <= read_data;
    step_one     <= events[watch];
    step_two     <= step_one;
    reset_one    <= reset_n;
    reset_two    <= reset_one;
  end

  // Events are registered once before they count, so a value is judged two edges after the events that
  // reach it, and the first edges only fill the history.
  logic [31:0] expected;

  assign expected = !reset_one ? 32'd0 : value_before + (reset_two ? 32'(step_two) : 32'd0);

  always_comb if (started == 2'd3) assert (read_data == expected);

endmodule
