module wme_tracker
  import wme_pkg::*;
#(
  parameter int ENTRIES = 160
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rack_valid,
  input  logic [QP_W-1:0] rack_qp,
  input  logic [PSN_W-1:0] rack_psn,
  input  logic alloc_valid,
  input  logic alloc_mirror,
  input  logic [QP_W-1:0] alloc_qp,
  input  logic [PSN_W-1:0] alloc_psn,
  input  logic [ID_W-1:0] alloc_id,
  input  logic [PAGE_HASH_W-1:0] alloc_page,
  output logic alloc_ready,
  output logic [TAG_W-1:0] alloc_tag,
  input  logic lb_valid,
  input  logic [TAG_W-1:0] lb_tag,
  input  logic [1:0] lb_resp,
  input  logic free_valid,
  input  logic [TAG_W-1:0] free_tag,
  input  logic hz_valid,
  input  logic [PAGE_HASH_W-1:0] hz_page,
  input  logic [ID_W-1:0] hz_id,
  output logic hz_hit,
  output logic [ENTRIES-1:0] done,
  output logic [2*ENTRIES-1:0] resp,
  output logic empty,
  output logic [TAG_W:0] count,
  output logic ev_rack
);

endmodule
