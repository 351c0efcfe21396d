module wme_clock_gate
  import wme_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

endmodule
