// Claim limit of the tracker and of its mutant with claim numbers 8 ahead, from the same claim events
module claim_numbers_check
  import iocu_pkg::*;
#(
  parameter int ENTRIES = 12,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic cut_allocate_any,
  input  logic cut_claim_push,
  input  logic cut_claim_pop
);

  // The claim events are cut free in both copies by the check's script, so only the claim numbers are left.
  iocu_tracker #(.ENTRIES(ENTRIES)) u_gold (.clk, .reset_n);
  iocu_tracker_mutant #(.ENTRIES(ENTRIES)) u_gate (.clk, .reset_n);

  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) if (age != 2'd3) age <= age + 2'd1;

  always_comb if (age == 2'd0) assume (!reset_n);

  // claims close only while one is open
  always_comb if (age != 2'd0) assume (!cut_claim_pop || u_gold.claim_count != '0);

  // claim slots written since the reset
  logic [ENTRIES-1:0] written;

  always_ff @(posedge clk) begin
    if (!reset_n) written <= '0;
    else if (cut_claim_push) written[u_gold.claim_tail] <= 1'b1;
  end

  function automatic logic [INDEX_WIDTH-1:0] wrap(input logic [INDEX_WIDTH-1:0] slot,
                                                  input logic [INDEX_WIDTH:0]   places);
    logic [INDEX_WIDTH+1:0] sum;
    sum = (INDEX_WIDTH+2)'(slot) + (INDEX_WIDTH+2)'(places);
    if (sum >= (INDEX_WIDTH+2)'(ENTRIES)) sum = sum - (INDEX_WIDTH+2)'(ENTRIES);
    return INDEX_WIDTH'(sum);
  endfunction

  // open claims fill the slots from the head on
  logic [ENTRIES-1:0] numbers_ahead;
  logic               claims_in_order;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++)
      numbers_ahead[slot] = !written[slot] || u_gate.claim_numbers[slot] == u_gold.claim_numbers[slot] + 8'h08;
    claims_in_order = u_gold.claim_count < (INDEX_WIDTH+1)'(ENTRIES)
                      && u_gold.claim_tail == wrap(u_gold.claim_head, u_gold.claim_count);
    for (int ahead = 0; ahead < ENTRIES; ahead++)
      if (ahead < int'(u_gold.claim_count) && !written[wrap(u_gold.claim_head, (INDEX_WIDTH+1)'(ahead))])
        claims_in_order = 1'b0;
  end

  always_comb if (age != 2'd0) begin
    assert (u_gold.claim_limit == u_gate.claim_limit);
    assert (u_gold.claim_count == u_gate.claim_count);
    assert (u_gold.claim_head == u_gate.claim_head && u_gold.claim_tail == u_gate.claim_tail);
    assert (u_gold.claim_head < INDEX_WIDTH'(ENTRIES) && u_gold.claim_tail < INDEX_WIDTH'(ENTRIES));
    assert (u_gate.allocation_number == u_gold.allocation_number + 8'h08);
    assert (&numbers_ahead);
    assert (&written || claims_in_order);
  end

endmodule
