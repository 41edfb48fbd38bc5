// The merge buffer holds the data of each write in flight, one 64-byte line per write, until memory and the update
// ports have taken it. A line lies across eight data register files at one address, so one read returns the whole
// line, and a beat writes the four files of its half under a bit mask made from its byte strobes, a cycle after
// the beat is taken. A ninth file holds each line's byte mask, which the first beat of a request rewrites and later
// beats extend. Free lines come from a bit map, and the next one to hand out is chosen a cycle ahead.
module iocu_merge_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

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

  // one read port, the update issue ahead of the memory issue, which the caller grants
  input  logic           update_read,
  input  logic           update_soon,
  input  logic [8:0][5:0] update_lines,
  input  logic           memory_soon,
  input  logic [8:0][5:0] memory_lines,
  output logic [511:0]   read_data,
  output logic [63:0]  read_mask
);

  // read address
  // Each macro has its own copies of the two addresses, so the choice between them is made at each macro. The
  // read enables are registered a cycle ahead from the heads of the two issue units, so a macro may also read in
  // a cycle in which neither head is ready. Such a read changes only data that nothing takes.
  logic [8:0]      read_enable;
  logic [8:0][5:0] read_lines;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= {9{update_soon || memory_soon}};
    end
  end

  always_comb begin
    for (int macro_index = 0; macro_index < 9; macro_index++) begin
      read_lines[macro_index] = update_read ? update_lines[macro_index] : memory_lines[macro_index];
    end
  end

  // write stage
  // A beat is written a cycle after it is taken, from registers beside the macros. The line, enable and strobes
  // are held once for every macro, so that no register drives the pins of more than two macros.
  logic [8:0]        stage_enable;
  logic [8:0][5:0]   stage_line;
  logic [255:0]      stage_data;
  logic [7:0][7:0]   stage_strobe;
  logic [31:0]       stage_mask_strobe;
  logic              stage_half;
  logic              stage_first;
  logic              stage_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_enable <= '0;
    end else begin
      for (int macro_index = 0; macro_index < 8; macro_index++) begin
        stage_enable[macro_index] <= write_valid && write_half == (macro_index >= 4);
      end
      stage_enable[8] <= write_valid;
    end
  end

  iocu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    for (int macro_index = 0; macro_index < 9; macro_index++) begin
      stage_line[macro_index] <= write_line;
    end
    for (int macro_index = 0; macro_index < 8; macro_index++) begin
      stage_strobe[macro_index] <= write_strobe[8*(macro_index%4) +: 8];
    end
    stage_data        <= write_data;
    stage_mask_strobe <= write_strobe;
    stage_half        <= write_half;
    stage_first       <= write_first;
  end

  // data macros
  for (genvar macro_index = 0; macro_index < 8; macro_index++) begin : g_data
    localparam int SLICE = macro_index % 4;

    logic [63:0] bit_mask;

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_strobe
      assign bit_mask[8*byte_index +: 8] = {8{stage_strobe[macro_index][byte_index]}};
    end

    iocu_sram_merge u_data (
      .clk           (clk),
      .read_enable   (read_enable[macro_index]),
      .read_address  (read_lines[macro_index]),
      .read_data     (read_data[64*macro_index +: 64]),
      .write_enable  (stage_enable[macro_index]),
      .write_address (stage_line[macro_index]),
      .write_data    (stage_data[64*SLICE +: 64]),
      .write_mask    (bit_mask)
    );
  end

  // mask macro
  // The first beat of a request rewrites the whole mask, later beats add their strobes.
  logic [63:0] mask_write_data;
  logic [63:0] mask_write_mask;

  assign mask_write_data = stage_half ? {stage_mask_strobe, 32'b0} : {32'b0, stage_mask_strobe};
  assign mask_write_mask = stage_first ? '1 : mask_write_data;

  iocu_sram_merge u_mask (
    .clk           (clk),
    .read_enable   (read_enable[8]),
    .read_address  (read_lines[8]),
    .read_data     (read_mask),
    .write_enable  (stage_enable[8]),
    .write_address (stage_line[8]),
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
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |free_map[8*group +: 8];
    end

    for (int group = 0; group < 8; group++) begin
      group_below[group] = 1'b0;
      for (int lower = 0; lower < group; lower++) begin
        group_below[group] = group_below[group] | group_any[lower];
      end
      for (int offset = 0; offset < 8; offset++) begin
        line_below[8*group + offset] = 1'b0;
        for (int lower = 0; lower < offset; lower++) begin
          line_below[8*group + offset] = line_below[8*group + offset] | free_map[8*group + lower];
        end
      end
    end

    for (int line = 0; line < 64; line++) begin
      candidate_bit[line] = free_map[line] & ~line_below[line] & ~group_below[line/8];
    end

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      logic [63:0] with_bit;
      for (int line = 0; line < 64; line++) begin
        with_bit[line] = candidate_bit[line] && ((line >> bit_index) & 1) != 0;
      end
      candidate_line[bit_index] = |with_bit;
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
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) alloc_take |-> alloc_valid);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                   free_valid |-> !free_map[free_line] && !(offer_valid && offer_line == free_line));

endmodule
