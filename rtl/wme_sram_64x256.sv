module wme_sram_64x256
  import wme_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [6-1:0] addr,
  input  logic [256-1:0] wdata,
  output logic [256-1:0] rdata,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic bist_fail
);

endmodule
