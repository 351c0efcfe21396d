module wme_clk_div
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic regs_phase,
  input  logic scan_en,
  output logic regs_clk
);

  // regs_phase is high in the cycles that start on a regs_clk edge, so the
  // registered copy is high in the cycles just before one, which is when the
  // gate must open. there is no reset, because regs_clk must keep running
  // through every reset
  logic phase_q;

  always_ff @(posedge core_clk) begin
    phase_q <= regs_phase;
  end

  wme_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (phase_q),
    .test_enable (scan_en),
    .gclk        (regs_clk)
  );

endmodule
