// Reorder bank model for the proofs

module pta_sram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The proof drives model_read_data and reads pins by hierarchical name.
  wire [127:0] model_read_data;
  wire [137:0] pins;

  assign pins      = {chip_enable, write_enable, address, write_data};
  assign read_data = model_read_data;

endmodule
