module wme_sram_rf128x64
  import wme_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic wr_en,
  input  logic [6:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic rd_en,
  input  logic [6:0] rd_addr,
  output logic [63:0] rd_data,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic bist_fail
);

endmodule
