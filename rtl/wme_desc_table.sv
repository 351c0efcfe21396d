module wme_desc_table
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic lk_valid,
  input  logic [FN_W-1:0] lk_fn,
  output logic lk_rvalid,
  output logic [DESC_W-1:0] lk_desc,
  output logic lk_enable,
  input  logic csr_req,
  input  logic csr_write,
  input  logic [FN_W-1:0] csr_index,
  input  logic [DESC_W-1:0] csr_wdata,
  input  logic csr_en_write,
  input  logic csr_en_value,
  output logic csr_done,
  output logic [DESC_W-1:0] csr_rdata,
  output logic csr_en_rdata,
  output logic busy,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic [1:0] bist_fail
);

endmodule
