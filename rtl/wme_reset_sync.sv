module wme_reset_sync
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

endmodule
