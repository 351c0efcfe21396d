module wme_dup
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic rt_valid,
  input  logic rt_mirror,
  input  logic [LEN_W-1:0] rt_len,
  output logic route_ready,
  input  logic w_valid,
  output logic w_ready,
  input  logic [DATA_W-1:0] w_data,
  input  logic [STRB_W-1:0] w_strb,
  input  logic w_last,
  output logic fw_valid,
  input  logic fw_ready,
  output logic [DATA_W-1:0] fw_data,
  output logic [STRB_W-1:0] fw_strb,
  output logic fw_last,
  output logic sw_valid,
  input  logic sw_ready,
  output logic [DATA_W-1:0] sw_data,
  output logic [STRB_W-1:0] sw_strb,
  output logic ev_beat,
  output logic idle
);

endmodule
