// The merge buffer holds the data of each write in flight, one 64-byte line per write, until memory and the update
// ports have taken it. A line lies across eight data register files at one address, so one read returns the whole
// line, and a beat writes the four files of its half under a bit mask made from its byte strobes. A ninth file
// holds each line's byte mask, which the first beat of a request rewrites and later beats extend. Free lines come
// from a bit map, and the next one to hand out is chosen a cycle ahead.
module iocu_merge_buffer (
  input  logic         clk,
  input  logic         reset_n,

  output logic         alloc_valid,
  output logic [5:0]   alloc_line,
  input  logic         alloc_take,

  input  logic         free_valid,
  input  logic [5:0]   free_line,

  input  logic         write_valid,
  input  logic [5:0]   write_line,
  input  logic         write_half,
  input  logic         write_first,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_strobe,

  input  logic         read_valid,
  input  logic [5:0]   read_line,
  output logic [511:0] read_data,
  output logic [63:0]  read_mask
);

  // strobe to bit mask
  logic [255:0] write_bit_mask;

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_strobe
    assign write_bit_mask[8*byte_index +: 8] = {8{write_strobe[byte_index]}};
  end

  // data macros
  for (genvar macro_index = 0; macro_index < 8; macro_index++) begin : g_data
    localparam int SLICE = macro_index % 4;

    logic write_enable;

    assign write_enable = write_valid & (write_half == (macro_index >= 4));

    iocu_sram_merge u_data (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_line),
      .read_data     (read_data[64*macro_index +: 64]),
      .write_enable  (write_enable),
      .write_address (write_line),
      .write_data    (write_data[64*SLICE +: 64]),
      .write_mask    (write_bit_mask[64*SLICE +: 64])
    );
  end

  // mask macro
  logic [63:0] mask_write_data;
  logic [63:0] mask_write_mask;

  assign mask_write_data = write_half ? {write_strobe, 32'b0} : {32'b0, write_strobe};
  assign mask_write_mask = write_first ? '1 : mask_write_data;

  iocu_sram_merge u_mask (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (read_mask),
    .write_enable  (write_valid),
    .write_address (write_line),
    .write_data    (mask_write_data),
    .write_mask    (mask_write_mask)
  );

  // free list
  // The offered line is kept out of the map, so the search runs on registers alone and alloc_take only selects
  // whether the offer reloads. The lowest free line is found in eight groups of eight to keep the loop short.
  logic [63:0] free_map;
  logic        offer_valid;
  logic [5:0]  offer_line;
  logic [7:0]  group_any;
  logic [7:0]  group_below;
  logic [63:0] line_below;
  logic        candidate_valid;
  logic [63:0] candidate_bit;
  logic [5:0]  candidate_line;
  logic [63:0] freed_bit;
  logic        offer_reload;

  always_comb begin
    logic group_running;
    logic line_running;

    group_running = 1'b0;
    for (int group = 0; group < 8; group++) begin
      group_any[group]   = |free_map[8*group +: 8];
      group_below[group] = group_running;
      group_running      = group_running | group_any[group];
    end

    for (int group = 0; group < 8; group++) begin
      line_running = 1'b0;
      for (int offset = 0; offset < 8; offset++) begin
        line_below[8*group + offset] = line_running;
        line_running                 = line_running | free_map[8*group + offset];
      end
    end

    for (int line = 0; line < 64; line++) begin
      candidate_bit[line] = free_map[line] & ~line_below[line] & ~group_below[line/8];
    end

    candidate_line = '0;
    for (int line = 0; line < 64; line++) begin
      candidate_line = candidate_line | (candidate_bit[line] ? 6'(line) : 6'd0);
    end
  end

  assign candidate_valid = |group_any;
  assign freed_bit       = 64'(free_valid) << free_line;
  assign offer_reload    = ~offer_valid | alloc_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_map    <= '1;
      offer_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~(offer_reload ? candidate_bit : '0)) | freed_bit;
      if (offer_reload) begin
        offer_valid <= candidate_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_reload) begin
      offer_line <= candidate_line;
    end
  end

  assign alloc_valid = offer_valid;
  assign alloc_line  = offer_line;

  // usage checks
  assert property (@(posedge clk) disable iff (!reset_n) alloc_take |-> alloc_valid);
  assert property (@(posedge clk) disable iff (!reset_n)
                   free_valid |-> !free_map[free_line] && !(offer_valid && offer_line == free_line));

endmodule
