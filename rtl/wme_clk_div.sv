module wme_clk_div
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic regs_phase,
  input  logic scan_en,
  output logic regs_clk
);

endmodule
