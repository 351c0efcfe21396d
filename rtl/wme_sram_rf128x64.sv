module wme_sram_rf128x64
  import wme_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic wr_en,
  input  logic [6:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic rd_en,
  input  logic [6:0] rd_addr,
  output logic [63:0] rd_data,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic bist_fail
);

  localparam int WIDTH = 64;

  // the bist sweep covers 256 words, of which only the first 128 exist here
  logic bist_in_range;

  assign bist_in_range = ~bist_addr[7];

  // request select, bist bus or caller
  logic write;
  logic [6:0] write_addr;
  logic [WIDTH-1:0] write_data;
  logic read;
  logic [6:0] read_addr;

  always_comb begin
    if (bist_run) begin
      write = bist_we & bist_in_range;
      write_addr = bist_addr[6:0];
      write_data = {WIDTH{bist_value}};
      read = bist_re & bist_in_range;
      read_addr = bist_addr[6:0];
    end else begin
      write = wr_en;
      write_addr = wr_addr;
      write_data = wr_data;
      read = rd_en;
      read_addr = rd_addr;
    end
  end

  // macro input registers
  logic macro_wen_q;
  logic [6:0] macro_waddr_q;
  logic [WIDTH-1:0] macro_wdata_q;
  logic macro_ren_q;
  logic [6:0] macro_raddr_q;

  always_ff @(posedge clk) begin
    macro_wen_q <= write;
    macro_ren_q <= read;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      macro_waddr_q <= write_addr;
      macro_wdata_q <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      macro_raddr_q <= read_addr;
    end
  end

  // both ports are disabled in test mode, so scan values never reach the macro
  logic macro_wen;
  logic macro_ren;
  logic [WIDTH-1:0] macro_rd;

  assign macro_wen = macro_wen_q & ~test_mode;
  assign macro_ren = macro_ren_q & ~test_mode;

  // whole words only
  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rd),
    .raddr_in  (macro_raddr_q),
    .ren_in    (macro_ren),
    .rclk      (clk),
    .waddr_in  (macro_waddr_q),
    .wen_in    (macro_wen),
    .wdata_in  (macro_wdata_q),
    .wmask_in  ({WIDTH{1'b1}}),
    .wclk      (clk)
  );

  // read data register
  logic read_return_q;

  always_ff @(posedge clk) begin
    read_return_q <= macro_ren;
  end

  always_ff @(posedge clk) begin
    if (read_return_q) begin
      rd_data <= macro_rd;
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

  assign mismatch = |(rd_data ^ {WIDTH{expect_q[2]}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q[2] & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
