module wme_desc_table
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic lk_valid,
  input  logic [FN_W-1:0] lk_fn,
  output logic lk_rvalid,
  output logic [DESC_W-1:0] lk_desc,
  output logic lk_enable,
  input  logic csr_req,
  input  logic csr_write,
  input  logic [FN_W-1:0] csr_index,
  input  logic [DESC_W-1:0] csr_wdata,
  input  logic csr_en_write,
  input  logic csr_en_value,
  output logic csr_done,
  output logic [DESC_W-1:0] csr_rdata,
  output logic csr_en_rdata,
  output logic busy,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic [1:0] bist_fail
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

  localparam int FUNCTIONS = 1 << FN_W;
  localparam int HALF_W = DESC_W / 2;

  // register access
  // the request and its fields come from the far end of the block and are
  // registered here first. A request then waits for a cycle without a
  // lookup and runs through the same three-cycle pipeline as a lookup, so
  // that its read data lines up; the results are registered once more
  // before they travel back.
  logic request_q;
  logic write_q;
  logic [FN_W-1:0] index_q;
  logic en_write_q;
  logic en_value_q;
  logic csr_wait;
  logic csr_serve;
  logic [2:0] csr_stage;
  logic [2:0] lookup_stage;
  logic [2:0] enable_stage;
  logic [FUNCTIONS-1:0] enable;

  assign csr_serve = csr_wait & ~lk_valid & ~bist_run_q;

  always_ff @(posedge core_clk) begin
    write_q <= csr_write;
    index_q <= csr_index;
    en_write_q <= csr_en_write;
    en_value_q <= csr_en_value;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      request_q <= 1'b0;
      csr_wait <= 1'b0;
      busy <= 1'b0;
      csr_stage <= '0;
      csr_done <= 1'b0;
      lookup_stage <= '0;
      enable_stage <= '0;
    end else begin
      request_q <= csr_req;
      csr_wait <= request_q | (csr_wait & ~csr_serve);
      busy <= csr_req | (busy & ~csr_done);
      csr_stage <= {csr_stage[1:0], csr_serve};
      csr_done <= csr_stage[2];
      lookup_stage <= {lookup_stage[1:0], lk_valid};
      enable_stage <= {enable_stage[1:0], lk_valid & enable[lk_fn]};
    end
  end

  assign lk_rvalid = lookup_stage[2];

  // macro ports
  logic macro_ce;
  logic macro_we;
  logic [FN_W-1:0] macro_addr;

  assign macro_ce = lk_valid | (csr_serve & ~en_write_q);
  assign macro_we = csr_serve & write_q;
  assign macro_addr = lk_valid ? lk_fn : index_q;

  wme_sram_256x128 u_low (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (csr_wdata[HALF_W-1:0]),
    .rdata      (lk_desc[HALF_W-1:0]),
    .bist_run   (bist_run_q),
    .bist_clear (bist_clear_q),
    .bist_we    (bist_we_q),
    .bist_re    (bist_re_q),
    .bist_addr  (bist_addr_q),
    .bist_value (bist_value_q),
    .bist_fail  (bist_fail[0])
  );

  wme_sram_256x128 u_high (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (csr_wdata[DESC_W-1:HALF_W]),
    .rdata      (lk_desc[DESC_W-1:HALF_W]),
    .bist_run   (bist_run_q),
    .bist_clear (bist_clear_q),
    .bist_we    (bist_we_q),
    .bist_re    (bist_re_q),
    .bist_addr  (bist_addr_q),
    .bist_value (bist_value_q),
    .bist_fail  (bist_fail[1])
  );

  // results
  // the enable of the accessed function is selected a cycle ahead, since a
  // select of 256 flops and the result's load do not fit one cycle
  logic enable_read_q;

  always_ff @(posedge core_clk) begin
    enable_read_q <= enable[index_q];
  end

  always_ff @(posedge core_clk) begin
    if (csr_stage[2]) begin
      csr_rdata <= lk_desc;
      csr_en_rdata <= enable_read_q;
    end
  end

  // window enables
  // cleared by reset and at bist start, so that no window mirrors with a
  // sequence number that the destination does not expect.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      enable <= '0;
    end else if (bist_clear_q) begin
      enable <= '0;
    end else if (csr_serve & en_write_q) begin
      enable[index_q] <= en_value_q;
    end
  end

  assign lk_enable = enable_stage[2];

endmodule
