module wme_hdr_build
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push_valid,
  input  logic push_mirror,
  input  logic [ADDR_W-1:0] push_raddr,
  input  logic [KEY_W-1:0] push_key,
  input  logic [PSN_W-1:0] push_psn,
  input  logic [QP_W-1:0] push_qp,
  input  logic [2:0] push_size,
  input  logic [1:0] push_burst,
  input  logic [LEN_W-1:0] push_len,
  output logic hq_ready,
  input  logic st_valid,
  output logic st_ready,
  input  logic [DATA_W-1:0] st_data,
  input  logic [STRB_W-1:0] st_strb,
  output logic mir_valid,
  input  logic mir_ready,
  output logic [DATA_W-1:0] mir_data,
  output logic [STRB_W-1:0] mir_strb,
  output logic [HDR_W-1:0] mir_hdr,
  output logic [2:0] mir_size,
  output logic [1:0] mir_burst,
  output logic mir_sop,
  output logic mir_eop,
  output logic idle
);

endmodule
