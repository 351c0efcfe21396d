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
  localparam int W_SLICE_W = 16;
  localparam int W_SLICES = (W_W + W_SLICE_W - 1) / W_SLICE_W;
  localparam int AW_SLICE_W = 16;
  localparam int AW_SLICES = (AW_W + AW_SLICE_W - 1) / AW_SLICE_W;

  // aw queue
  // two entries read through a mux on the registered read pointer, so that
  // mem_awready only moves that pointer and the count. The pointer is kept
  // once per slice of 16 bits, so that the select reaches the pins through
  // one gate.
  logic [AW_W-1:0] aw_queue [2];
  logic aw_write_ptr;
  logic [AW_SLICES-1:0] aw_read_sel;
  logic [1:0] aw_count;
  logic [1:0] aw_count_next;
  logic aw_out_valid;
  logic aw_pop;

  assign aw_pop = mem_awvalid & mem_awready;
  assign aw_count_next = aw_count + 2'(aw_push) - 2'(aw_pop);
  assign aw_ready = aw_count != 2'd2;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      aw_write_ptr <= 1'b0;
      aw_read_sel <= '0;
      aw_count <= '0;
      aw_out_valid <= 1'b0;
    end else begin
      aw_write_ptr <= aw_write_ptr ^ aw_push;
      aw_read_sel <= aw_read_sel ^ {AW_SLICES{aw_pop}};
      aw_count <= aw_count_next;
      aw_out_valid <= aw_count_next != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (aw_push) begin
      aw_queue[aw_write_ptr] <= {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_user};
    end
  end

  assign mem_awvalid = aw_out_valid & ~test_mode;
  logic [AW_W-1:0] aw_out;

  for (genvar i = 0; i < AW_W; i++) begin : g_aw_out
    assign aw_out[i] = aw_queue[aw_read_sel[i / AW_SLICE_W]][i];
  end

  assign {mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst, mem_awcache, mem_awprot, mem_awuser} = aw_out;

  // w queue
  // the same two-entry form; w_ready is granted while an entry is free after
  // this cycle, so one beat a cycle passes with one entry in use
  logic [W_W-1:0] w_queue [2];
  logic w_write_ptr;
  logic [W_SLICES-1:0] w_read_sel;
  logic [1:0] w_count;
  logic [1:0] w_count_next;
  logic w_out_valid;
  logic w_ready_reg;
  logic w_accept;
  logic w_pop;

  assign w_ready = w_ready_reg;
  assign w_accept = w_valid & w_ready_reg;
  assign w_pop = mem_wvalid & mem_wready;
  assign w_count_next = w_count + 2'(w_accept) - 2'(w_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      w_write_ptr <= 1'b0;
      w_read_sel <= '0;
      w_count <= '0;
      w_out_valid <= 1'b0;
      w_ready_reg <= 1'b0;
    end else begin
      w_write_ptr <= w_write_ptr ^ w_accept;
      w_read_sel <= w_read_sel ^ {W_SLICES{w_pop}};
      w_count <= w_count_next;
      w_out_valid <= w_count_next != '0;
      w_ready_reg <= w_count_next != 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_accept) begin
      w_queue[w_write_ptr] <= {w_data, w_strb, w_last};
    end
  end

  assign mem_wvalid = w_out_valid & ~test_mode;

  // the read pointer is kept once per slice of 16 bits to split its fanout
  logic [W_W-1:0] w_out;

  for (genvar i = 0; i < W_W; i++) begin : g_w_out
    assign w_out[i] = w_queue[w_read_sel[i / W_SLICE_W]][i];
  end

  assign {mem_wdata, mem_wstrb, mem_wlast} = w_out;

  // b input register
  // the id and response load in every cycle, so the pins reach these flops
  // without an enable
  logic b_ready_reg;

  assign mem_bready = b_ready_reg & ~test_mode;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      b_ready_reg <= 1'b0;
      fb_valid <= 1'b0;
    end else begin
      b_ready_reg <= 1'b1;
      fb_valid <= mem_bvalid & mem_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    fb_id <= mem_bid;
    fb_resp <= mem_bresp;
  end

  // idle
  // registered here and again at the controller, since it crosses the block
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= (aw_count == '0) & (w_count == '0) & ~fb_valid;
    end
  end

endmodule
