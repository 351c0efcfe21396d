module wme_staging
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rs_valid,
  input  logic rs_mirror,
  input  logic [LEN_W-1:0] rs_len,
  output logic [RING_W:0] ring_free,
  input  logic sw_valid,
  output logic sw_ready,
  input  logic [DATA_W-1:0] sw_data,
  input  logic [STRB_W-1:0] sw_strb,
  output logic st_valid,
  input  logic st_ready,
  output logic [DATA_W-1:0] st_data,
  output logic [STRB_W-1:0] st_strb,
  output logic idle,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic [2*BANKS-1:0] bist_fail
);

endmodule
