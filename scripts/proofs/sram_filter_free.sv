// Filter macro whose read data is left free, in place of the macro model
module iocu_sram_filter (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic [255:0] free_data
);

  assign read_data = free_data;

endmodule
