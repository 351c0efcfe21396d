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

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // bist bus, registered on arrival from the east edge
  logic bist_run_q;
  logic bist_clear_q;
  logic bist_we_q;
  logic bist_re_q;
  logic [BIST_ADDR_W-1:0] bist_addr_q;
  logic bist_value_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      bist_run_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
      bist_clear_q <= bist_clear;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
    end
  end

  always_ff @(posedge core_clk) begin
    bist_addr_q <= bist_addr;
    bist_value_q <= bist_value;
  end

  localparam int WORD_W = 32;

  // register access
  // the request and its fields are registered on arrival. hold stays up
  // until the request has been given a free cycle; the intercept leaves one
  // write slot empty for it. The result is registered before it travels back.
  logic request_q;
  logic write_q;
  logic [QP_W-1:0] index_q;
  logic [PSN_W-1:0] wdata_q;
  logic csr_serve;
  logic [2:0] csr_stage;
  logic [2:0] read_stage;

  assign csr_serve = hold & ~rd_valid & ~wr_valid & ~bist_run_q;

  always_ff @(posedge core_clk) begin
    write_q <= csr_write;
    index_q <= csr_index;
    wdata_q <= csr_wdata;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      request_q <= 1'b0;
      hold <= 1'b0;
      busy <= 1'b0;
      csr_stage <= '0;
      csr_done <= 1'b0;
      read_stage <= '0;
    end else begin
      request_q <= csr_req;
      hold <= request_q | (hold & ~csr_serve);
      busy <= csr_req | (busy & ~csr_done);
      csr_stage <= {csr_stage[1:0], csr_serve};
      csr_done <= csr_stage[2];
      read_stage <= {read_stage[1:0], rd_valid};
    end
  end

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
  assign macro_we = wr_valid | (csr_serve & write_q);
  assign macro_addr = wr_valid ? wr_qp : (rd_valid ? rd_qp : index_q);
  assign macro_wdata = wr_valid ? wr_psn : wdata_q;

  wme_sram_256x32 u_psn (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      ({{(WORD_W - PSN_W){1'b0}}, macro_wdata}),
    .rdata      ({spare_rdata_unused, macro_rdata}),
    .bist_run   (bist_run_q),
    .bist_clear (bist_clear_q),
    .bist_we    (bist_we_q),
    .bist_re    (bist_re_q),
    .bist_addr  (bist_addr_q),
    .bist_value (bist_value_q),
    .bist_fail  (bist_fail)
  );

  assign rd_psn = macro_rdata;

  always_ff @(posedge core_clk) begin
    if (csr_stage[2]) begin
      csr_rdata <= macro_rdata;
    end
  end

endmodule
