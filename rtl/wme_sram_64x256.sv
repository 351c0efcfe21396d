module wme_sram_64x256
  import wme_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [6-1:0] addr,
  input  logic [256-1:0] wdata,
  output logic [256-1:0] rdata,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic bist_fail
);

  localparam int WIDTH = 256;

  // the bist sweep covers 256 words, of which only the first 64 exist here
  logic bist_in_range;

  assign bist_in_range = (bist_addr[7:6] == 2'b00);

  // request select, bist bus or caller
  logic access;
  logic write;
  logic [5:0] access_addr;
  logic [WIDTH-1:0] access_wdata;

  always_comb begin
    if (bist_run) begin
      access = (bist_we | bist_re) & bist_in_range;
      write = bist_we;
      access_addr = bist_addr[5:0];
      access_wdata = {WIDTH{bist_value}};
    end else begin
      access = ce;
      write = we;
      access_addr = addr;
      access_wdata = wdata;
    end
  end

  // macro input registers
  logic macro_ce_q;
  logic macro_we_q;
  logic [5:0] macro_addr_q;
  logic [WIDTH-1:0] macro_wdata_q;

  always_ff @(posedge clk) begin
    macro_ce_q <= access;
  end

  // the macro ignores write enable and address without its enable, so they
  // load in every cycle and the request select reaches no hold multiplexer
  always_ff @(posedge clk) begin
    macro_we_q <= write;
    macro_addr_q <= access_addr;
  end

  always_ff @(posedge clk) begin
    if (access & write) begin
      macro_wdata_q <= access_wdata;
    end
  end

  // the macro is disabled in test mode, so scan values never reach it
  logic macro_ce;
  logic [WIDTH-1:0] macro_rd;

  assign macro_ce = macro_ce_q & ~test_mode;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_rd),
    .addr_in (macro_addr_q),
    .we_in   (macro_we_q),
    .wd_in   (macro_wdata_q),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // read data register
  logic read_return_q;

  always_ff @(posedge clk) begin
    read_return_q <= macro_ce & ~macro_we_q;
  end

  always_ff @(posedge clk) begin
    if (read_return_q) begin
      rdata <= macro_rd;
    end
  end

  // bist read compare, delayed to meet the read data
  logic [2:0] check_q;
  logic [2:0] expect_q;
  logic mismatch;

  always_ff @(posedge clk) begin
    check_q <= {check_q[1:0], bist_run & bist_re & bist_in_range};
    expect_q <= {expect_q[1:0], bist_value};
  end

  assign mismatch = |(rdata ^ {WIDTH{expect_q[2]}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q[2] & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
