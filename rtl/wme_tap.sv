module wme_tap
  import wme_pkg::*;
#(
  parameter logic [31:0] IDCODE = 32'h1057_A001
) (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  output logic test_mode,
  output logic bist_req,
  input  logic bist_ack_core,
  input  logic bist_done,
  input  logic bist_refused,
  input  logic [BIST_MACROS-1:0] bist_fail_flags
);

endmodule
