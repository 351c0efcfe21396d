module wme_stage_bank
  import wme_pkg::*;
#(
  parameter int HOLD = 0,
  parameter int SLICES = 8
) (
  input  logic core_clk,
  input  logic test_mode,
  input  logic wr_en,
  input  logic [5:0] wr_addr,
  input  logic [DATA_W-1:0] wr_data,
  input  logic rd_en,
  input  logic [5:0] rd_addr,
  output logic [DATA_W-1:0] rd_data,
  output logic [SLICES-1:0] rd_valid,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic [1:0] bist_fail
);

  localparam int HALF_W = DATA_W / 2;
  localparam int SLICE_W = DATA_W / SLICES;

  logic macro_ce;
  logic [5:0] macro_addr;
  logic [DATA_W-1:0] macro_rdata;
  logic [HOLD+1:0] read_return;
  logic [SLICES-1:0] read_return_slice;

  // the wrappers register the request at the macros, so the broadcast
  // registers in staging feed them directly
  assign macro_ce = wr_en | rd_en;
  assign macro_addr = wr_en ? wr_addr : rd_addr;

  // two macros side by side in data width
  wme_sram_64x256 u_low (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .ce         (macro_ce),
    .we         (wr_en),
    .addr       (macro_addr),
    .wdata      (wr_data[HALF_W-1:0]),
    .rdata      (macro_rdata[HALF_W-1:0]),
    .bist_run   (bist_run),
    .bist_clear (bist_clear),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (bist_fail[0])
  );

  wme_sram_64x256 u_high (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .ce         (macro_ce),
    .we         (wr_en),
    .addr       (macro_addr),
    .wdata      (wr_data[DATA_W-1:HALF_W]),
    .rdata      (macro_rdata[DATA_W-1:HALF_W]),
    .bist_run   (bist_run),
    .bist_clear (bist_clear),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (bist_fail[1])
  );

  // read return, three cycles after the request and HOLD cycles more.
  // The wrapper's read register holds the word until the next read of this
  // bank returns, at least eight cycles later, so the pairs nearer the west
  // end can take their word late and meet the collection chain in step.
  always_ff @(posedge core_clk) begin
    read_return <= {read_return[HOLD:0], rd_en};
  end

  // the last stage is kept once per slice to split the fanout of 512 gates
  always_ff @(posedge core_clk) begin
    read_return_slice <= {SLICES{read_return[HOLD+1]}};
  end

  assign rd_valid = read_return_slice;

  // zero unless this bank's read returns
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign rd_data[s*SLICE_W +: SLICE_W] = macro_rdata[s*SLICE_W +: SLICE_W] & {SLICE_W{read_return_slice[s]}};
  end

endmodule
