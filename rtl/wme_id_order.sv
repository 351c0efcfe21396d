module wme_id_order
  import wme_pkg::*;
#(
  parameter int ENTRIES = 160
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic push_valid,
  input  logic [ID_W-1:0] push_id,
  input  logic [TAG_W-1:0] push_tag,
  input  logic fb_valid,
  input  logic [ID_W-1:0] fb_id,
  input  logic [1:0] fb_resp,
  output logic lb_valid,
  output logic [TAG_W-1:0] lb_tag,
  output logic [1:0] lb_resp,
  output logic ev_unexpected
);

endmodule
