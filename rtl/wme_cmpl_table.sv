module wme_cmpl_table
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic test_mode,
  input  logic alloc_valid,
  input  logic [TAG_W-1:0] alloc_tag,
  input  logic [ID_W-1:0] alloc_id,
  input  logic [ADDR_W-1:0] alloc_addr,
  input  logic [LEN_W-1:0] alloc_len,
  input  logic [2:0] alloc_size,
  input  logic [1:0] alloc_burst,
  input  logic [FN_W-1:0] alloc_fn,
  input  logic alloc_mirror,
  input  logic rd_en,
  input  logic [TAG_W-1:0] rd_addr,
  output logic [CMPL_W-1:0] rd_data,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic [3:0] bist_fail
);

  localparam int HALF = CMPL_W / 2;
  localparam int CMPL_END = CMPL_ADDR_LSB + ADDR_W;

  // record
  logic [CMPL_W-1:0] record;

  assign record[CMPL_ID_LSB +: ID_W] = alloc_id;
  assign record[CMPL_LEN_LSB +: LEN_W] = alloc_len;
  assign record[CMPL_SIZE_LSB +: 3] = alloc_size;
  assign record[CMPL_BURST_LSB +: 2] = alloc_burst;
  assign record[CMPL_MIRROR_LSB] = alloc_mirror;
  assign record[CMPL_FN_LSB +: FN_W] = alloc_fn;
  assign record[CMPL_ADDR_LSB +: ADDR_W] = alloc_addr;
  assign record[CMPL_W-1:CMPL_END] = '0;

  // bist bus, registered once more next to the macros
  logic bist_run_q;
  logic bist_clear_q;
  logic bist_we_q;
  logic bist_re_q;
  logic [BIST_ADDR_W-1:0] bist_addr_q;
  logic bist_value_q;

  always_ff @(posedge core_clk) begin
    bist_run_q <= bist_run;
    bist_clear_q <= bist_clear;
    bist_we_q <= bist_we;
    bist_re_q <= bist_re;
    bist_addr_q <= bist_addr;
    bist_value_q <= bist_value;
  end

  // macros, word address bit 7 selects the bank, record bits 127:64 go to the upper wrapper
  logic [HALF-1:0] bank_data [2][2];

  for (genvar d = 0; d < 2; d++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = alloc_valid & (alloc_tag[7] == 1'(d));
    assign read_here = rd_en & (rd_addr[7] == 1'(d));

    for (genvar w = 0; w < 2; w++) begin : g_half
      wme_sram_rf128x64 u_rf (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .wr_en      (write_here),
        .wr_addr    (alloc_tag[6:0]),
        .wr_data    (record[w*HALF +: HALF]),
        .rd_en      (read_here),
        .rd_addr    (rd_addr[6:0]),
        .rd_data    (bank_data[d][w]),
        .bist_run   (bist_run_q),
        .bist_clear (bist_clear_q),
        .bist_we    (bist_we_q),
        .bist_re    (bist_re_q),
        .bist_addr  (bist_addr_q),
        .bist_value (bist_value_q),
        .bist_fail  (bist_fail[2*d + w])
      );
    end
  end

  // read bank select, delayed to the return of the read data
  logic [2:0] read_bank_q;

  always_ff @(posedge core_clk) begin
    if (rd_en) begin
      read_bank_q[0] <= rd_addr[7];
    end
    read_bank_q[2:1] <= read_bank_q[1:0];
  end

  assign rd_data = {bank_data[read_bank_q[2]][1], bank_data[read_bank_q[2]][0]};

endmodule
