module wme_reset_sync
  import wme_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // no reset of its own, because the input is the raw reset that it times
  logic stage_q;

  always_ff @(posedge clk) begin
    stage_q <= rst_in_n;
    rst_out_n <= stage_q;
  end

endmodule
