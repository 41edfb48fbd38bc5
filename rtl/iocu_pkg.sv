// Constants and functions of the I/O coherency unit
package iocu_pkg;

  localparam int LINE_WIDTH   = 34;
  localparam int TAG_WIDTH    = 24;
  localparam int SET_WIDTH    = 8;
  localparam int WAYS         = 16;
  localparam int CLUSTERS     = 4;
  localparam int SLOT_WIDTH   = 5;
  localparam int SLOTS        = 32;

  // update port ops
  localparam logic [1:0] MESSAGE_UPDATE      = 2'b00;
  localparam logic [1:0] MESSAGE_INVALIDATE  = 2'b01;
  localparam logic [1:0] MESSAGE_REPORT_DONE = 2'b10;

  // report ops
  localparam logic [1:0] REPORT_ALLOCATE = 2'b00;
  localparam logic [1:0] REPORT_EVICT    = 2'b01;
  localparam logic [1:0] REPORT_UPGRADE  = 2'b10;

  // filter entry states
  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_SHARED  = 2'b01;
  localparam logic [1:0] STATE_UNIQUE  = 2'b10;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  // tracker entry kinds
  localparam logic [1:0] KIND_WRITE  = 2'd0;
  localparam logic [1:0] KIND_REPORT = 2'd1;
  localparam logic [1:0] KIND_VICTIM = 2'd2;

  // DECERR above SLVERR above OKAY
  function automatic logic [1:0] worst_response(input logic [1:0] first, input logic [1:0] second);
    logic [1:0] result;
    result = first;
    if (second == RESPONSE_DECERR || (second == RESPONSE_SLVERR && first == RESPONSE_OKAY)) begin
      result = second;
    end
    return result;
  endfunction

  // filter entry with even parity in bit 31
  function automatic logic [31:0] filter_entry(input logic [TAG_WIDTH-1:0] tag,
                                               input logic [CLUSTERS-1:0] presence,
                                               input logic [1:0] state,
                                               input logic invert_parity);
    logic [30:0] body;
    body = {1'b0, state, presence, tag};
    return {(^body) ^ invert_parity, body};
  endfunction

  // A counter that moves by one at most. Both neighbours come from the register, so the late up and down
  // signals only choose among them.
  function automatic logic [7:0] step_count(input logic [7:0] count, input logic up, input logic down);
    logic [7:0] result;
    result = count;
    if (up && !down) begin
      result = count + 8'd1;
    end else if (down && !up) begin
      result = count - 8'd1;
    end
    return result;
  endfunction

  // Adds a step of 0 to 7 to a value of up to 64 bits. The carry out of the low bits ripples through the rest by
  // a separate AND of the bits below each one, which keeps the adder shallow for wide counters and line numbers.
  function automatic logic [63:0] add_small(input logic [63:0] value, input logic [2:0] step);
    logic [3:0]  low;
    logic [63:0] result;
    low    = {1'b0, value[2:0]} + {1'b0, step};
    result = value;
    result[2:0] = low[2:0];
    for (int bit_index = 3; bit_index < 64; bit_index++) begin
      logic ones_below;
      ones_below = 1'b1;
      for (int lower = 3; lower < bit_index; lower++) begin
        ones_below = ones_below & value[lower];
      end
      result[bit_index] = value[bit_index] ^ (low[3] & ones_below);
    end
    return result;
  endfunction

  function automatic logic [2:0] count_ones(input logic [CLUSTERS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int index = 0; index < CLUSTERS; index++) begin
      total = total + 3'(bits[index]);
    end
    return total;
  endfunction

endpackage
