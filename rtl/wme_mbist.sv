module wme_mbist
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic bist_req_tck,
  input  logic port_open,
  output logic engine_idle,
  output logic intake_open,
  input  logic ingress_idle,
  input  logic intercept_idle,
  input  logic dup_idle,
  input  logic fabric_idle,
  input  logic trk_empty,
  input  logic staging_idle,
  input  logic hdr_idle,
  input  logic dt_busy,
  input  logic pt_busy,
  output logic bist_run,
  output logic bist_clear,
  output logic bist_we,
  output logic bist_re,
  output logic [BIST_ADDR_W-1:0] bist_addr,
  output logic bist_value,
  input  logic [BIST_MACROS-1:0] bist_fail,
  output logic busy,
  output logic ack,
  output logic done,
  output logic refused,
  output logic [BIST_MACROS-1:0] fail_flags
);

endmodule
