module wme_seq_table
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rd_valid,
  input  logic [QP_W-1:0] rd_qp,
  output logic rd_rvalid,
  output logic [PSN_W-1:0] rd_psn,
  input  logic wr_valid,
  input  logic [QP_W-1:0] wr_qp,
  input  logic [PSN_W-1:0] wr_psn,
  output logic hold,
  input  logic csr_req,
  input  logic csr_write,
  input  logic [QP_W-1:0] csr_index,
  input  logic [PSN_W-1:0] csr_wdata,
  output logic csr_done,
  output logic [PSN_W-1:0] csr_rdata,
  output logic busy,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic bist_fail
);

endmodule
