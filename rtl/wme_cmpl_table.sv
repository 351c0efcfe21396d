module wme_cmpl_table
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic test_mode,
  input  logic alloc_valid,
  input  logic [TAG_W-1:0] alloc_tag,
  input  logic [ID_W-1:0] alloc_id,
  input  logic [ADDR_W-1:0] alloc_addr,
  input  logic [LEN_W-1:0] alloc_len,
  input  logic [2:0] alloc_size,
  input  logic [1:0] alloc_burst,
  input  logic [FN_W-1:0] alloc_fn,
  input  logic alloc_mirror,
  input  logic rd_en,
  input  logic [TAG_W-1:0] rd_addr,
  output logic [CMPL_W-1:0] rd_data,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic [3:0] bist_fail
);

endmodule
