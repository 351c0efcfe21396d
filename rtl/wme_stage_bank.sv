module wme_stage_bank
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic test_mode,
  input  logic wr_en,
  input  logic [5:0] wr_addr,
  input  logic [DATA_W-1:0] wr_data,
  input  logic rd_en,
  input  logic [5:0] rd_addr,
  output logic [DATA_W-1:0] rd_data,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic [1:0] bist_fail
);

endmodule
