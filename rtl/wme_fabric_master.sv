module wme_fabric_master
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic aw_push,
  input  logic [ID_W-1:0] aw_id,
  input  logic [ADDR_W-1:0] aw_addr,
  input  logic [LEN_W-1:0] aw_len,
  input  logic [2:0] aw_size,
  input  logic [1:0] aw_burst,
  input  logic [3:0] aw_cache,
  input  logic [2:0] aw_prot,
  input  logic [FN_W-1:0] aw_user,
  output logic aw_ready,
  input  logic w_valid,
  output logic w_ready,
  input  logic [DATA_W-1:0] w_data,
  input  logic [STRB_W-1:0] w_strb,
  input  logic w_last,
  output logic mem_awvalid,
  input  logic mem_awready,
  output logic [ID_W-1:0] mem_awid,
  output logic [ADDR_W-1:0] mem_awaddr,
  output logic [LEN_W-1:0] mem_awlen,
  output logic [2:0] mem_awsize,
  output logic [1:0] mem_awburst,
  output logic [3:0] mem_awcache,
  output logic [2:0] mem_awprot,
  output logic [FN_W-1:0] mem_awuser,
  output logic mem_wvalid,
  input  logic mem_wready,
  output logic [DATA_W-1:0] mem_wdata,
  output logic [STRB_W-1:0] mem_wstrb,
  output logic mem_wlast,
  input  logic mem_bvalid,
  output logic mem_bready,
  input  logic [ID_W-1:0] mem_bid,
  input  logic [1:0] mem_bresp,
  output logic fb_valid,
  output logic [ID_W-1:0] fb_id,
  output logic [1:0] fb_resp,
  output logic idle
);

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  localparam int AW_W = ID_W + ADDR_W + LEN_W + 3 + 2 + 4 + 3 + FN_W;
  localparam int W_W = DATA_W + STRB_W + 1;

  // aw slice
  // the intercept allocates only while the slice has room, so a push is
  // never refused
  logic aw_held;

  // ungated: a clock gate is clocked ahead of the registers, and mem_awready
  // would miss its setup
  wme_port_slice #(
    .WIDTH       (AW_W),
    .CLOCK_GATES (0)
  ) u_aw_slice (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .test_mode (test_mode),
    .in_valid  (aw_push),
    .in_ready  (aw_ready),
    .in_data   ({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_user}),
    .out_valid (mem_awvalid),
    .out_ready (mem_awready),
    .out_data  ({mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst, mem_awcache, mem_awprot, mem_awuser}),
    .held      (aw_held)
  );

  // w slice
  logic w_held;

  wme_port_slice #(
    .WIDTH (W_W)
  ) u_w_slice (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .test_mode (test_mode),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   ({w_data, w_strb, w_last}),
    .out_valid (mem_wvalid),
    .out_ready (mem_wready),
    .out_data  ({mem_wdata, mem_wstrb, mem_wlast}),
    .held      (w_held)
  );

  // b input register
  // mem_bvalid, the id and the response load in every cycle, and the
  // handshake is formed behind the flops from the ready that the port saw
  logic b_valid_pin;
  logic b_ready_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      mem_bready <= 1'b0;
      b_ready_seen <= 1'b0;
    end else begin
      mem_bready <= ~test_mode;
      b_ready_seen <= mem_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    b_valid_pin <= mem_bvalid;
    fb_id <= mem_bid;
    fb_resp <= mem_bresp;
  end

  assign fb_valid = b_valid_pin & b_ready_seen;

  // idle
  // registered here and again at the controller, since it crosses the block
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= ~aw_held & ~w_held & ~fb_valid;
    end
  end

endmodule
