module wme_seq_table
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rd_valid,
  input  logic [QP_W-1:0] rd_qp,
  output logic rd_rvalid,
  output logic [PSN_W-1:0] rd_psn,
  input  logic wr_valid,
  input  logic [QP_W-1:0] wr_qp,
  input  logic [PSN_W-1:0] wr_psn,
  output logic hold,
  input  logic csr_req,
  input  logic csr_write,
  input  logic [QP_W-1:0] csr_index,
  input  logic [PSN_W-1:0] csr_wdata,
  output logic csr_done,
  output logic [PSN_W-1:0] csr_rdata,
  output logic busy,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic bist_fail
);

  localparam int WORD_W = 32;

  // register access
  // hold stays up until the request has been given a free cycle; the
  // intercept leaves one write slot empty for it.
  logic csr_serve;
  logic [2:0] csr_stage;
  logic [2:0] read_stage;

  assign csr_serve = hold & ~rd_valid & ~wr_valid & ~bist_run;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      busy <= 1'b0;
      csr_stage <= '0;
      read_stage <= '0;
    end else begin
      hold <= csr_req | (hold & ~csr_serve);
      busy <= csr_req | (busy & ~csr_done);
      csr_stage <= {csr_stage[1:0], csr_serve};
      read_stage <= {read_stage[1:0], rd_valid};
    end
  end

  assign csr_done = csr_stage[2];
  assign rd_rvalid = read_stage[2];

  // macro port
  // write-backs come three cycles after their read, so the intercept never
  // presents a read and a write in one cycle.
  logic macro_ce;
  logic macro_we;
  logic [QP_W-1:0] macro_addr;
  logic [PSN_W-1:0] macro_wdata;
  logic [PSN_W-1:0] macro_rdata;
  logic [WORD_W-PSN_W-1:0] spare_rdata_unused;

  assign macro_ce = rd_valid | wr_valid | csr_serve;
  assign macro_we = wr_valid | (csr_serve & csr_write);
  assign macro_addr = wr_valid ? wr_qp : (rd_valid ? rd_qp : csr_index);
  assign macro_wdata = wr_valid ? wr_psn : csr_wdata;

  wme_sram_256x32 u_psn (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      ({{(WORD_W - PSN_W){1'b0}}, macro_wdata}),
    .rdata      ({spare_rdata_unused, macro_rdata}),
    .bist_run   (bist_run),
    .bist_clear (bist_clear),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (bist_fail)
  );

  assign rd_psn = macro_rdata;
  assign csr_rdata = macro_rdata;

endmodule
