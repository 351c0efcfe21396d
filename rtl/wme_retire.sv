module wme_retire
  import wme_pkg::*;
#(
  parameter int ENTRIES = 160
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic [ENTRIES-1:0] done,
  input  logic [2*ENTRIES-1:0] resp,
  input  logic alloc_valid,
  input  logic [TAG_W-1:0] alloc_tag,
  output logic free_valid,
  output logic [TAG_W-1:0] free_tag,
  output logic cr_ren,
  output logic [TAG_W-1:0] cr_raddr,
  input  logic [CMPL_W-1:0] cr_rdata,
  output logic b_valid,
  input  logic b_ready,
  output logic [ID_W-1:0] b_id,
  output logic [1:0] b_resp
);

endmodule
