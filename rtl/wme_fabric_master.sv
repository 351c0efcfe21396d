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

  localparam int AW_W = ID_W + ADDR_W + LEN_W + 3 + 2 + 4 + 3 + FN_W;
  localparam int W_W = DATA_W + STRB_W + 1;
  localparam int AW_DEPTH = 2;

  // aw queue
  // two queue entries behind the output register; aw_ready counts all three,
  // which is exact because allocations never come in consecutive cycles.
  logic [AW_W-1:0] aw_queue [AW_DEPTH];
  logic aw_write_ptr;
  logic aw_read_ptr;
  logic [1:0] aw_count;
  logic aw_out_valid;
  logic [AW_W-1:0] aw_out;
  logic aw_out_load;
  logic aw_bypass;
  logic aw_pop;
  logic aw_enqueue;

  assign aw_out_load = ~aw_out_valid | (mem_awvalid & mem_awready);
  assign aw_bypass = aw_out_load & aw_push & (aw_count == '0);
  assign aw_pop = aw_out_load & (aw_count != '0);
  assign aw_enqueue = aw_push & ~aw_bypass;
  assign aw_ready = (aw_count + 2'(aw_out_valid)) != 2'(AW_DEPTH + 1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aw_write_ptr <= 1'b0;
      aw_read_ptr <= 1'b0;
      aw_count <= '0;
      aw_out_valid <= 1'b0;
    end else begin
      aw_write_ptr <= aw_write_ptr ^ aw_enqueue;
      aw_read_ptr <= aw_read_ptr ^ aw_pop;
      aw_count <= aw_count + 2'(aw_enqueue) - 2'(aw_pop);
      if (aw_out_load) begin
        aw_out_valid <= aw_pop | aw_bypass;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (aw_enqueue) begin
      aw_queue[aw_write_ptr] <= {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_user};
    end
    if (aw_pop) begin
      aw_out <= aw_queue[aw_read_ptr];
    end else if (aw_bypass) begin
      aw_out <= {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_user};
    end
  end

  assign mem_awvalid = aw_out_valid & ~test_mode;
  assign {mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst, mem_awcache, mem_awprot, mem_awuser} = aw_out;

  // w skid buffer
  logic w_ready_reg;
  logic w_accept;
  logic w_main_valid;
  logic w_skid_valid;
  logic w_main_load;
  logic w_skid_load;
  logic w_skid_valid_next;
  logic [W_W-1:0] w_main;
  logic [W_W-1:0] w_skid;

  assign w_ready = w_ready_reg;
  assign w_accept = w_valid & w_ready_reg;
  assign w_main_load = ~w_main_valid | (mem_wvalid & mem_wready);
  assign w_skid_load = w_accept & ~w_main_load;
  assign w_skid_valid_next = w_skid_load | (w_skid_valid & ~w_main_load);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_ready_reg <= 1'b0;
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      w_ready_reg <= ~w_skid_valid_next;
      w_skid_valid <= w_skid_valid_next;
      if (w_main_load) begin
        w_main_valid <= w_skid_valid | w_accept;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_main_load & w_skid_valid) begin
      w_main <= w_skid;
    end else if (w_main_load & w_accept) begin
      w_main <= {w_data, w_strb, w_last};
    end
    if (w_skid_load) begin
      w_skid <= {w_data, w_strb, w_last};
    end
  end

  assign mem_wvalid = w_main_valid & ~test_mode;
  assign {mem_wdata, mem_wstrb, mem_wlast} = w_main;

  // b input register
  logic b_ready_reg;

  assign mem_bready = b_ready_reg & ~test_mode;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b_ready_reg <= 1'b0;
      fb_valid <= 1'b0;
    end else begin
      b_ready_reg <= 1'b1;
      fb_valid <= mem_bvalid & mem_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mem_bvalid & mem_bready) begin
      fb_id <= mem_bid;
      fb_resp <= mem_bresp;
    end
  end

  // idle
  assign idle = (aw_count == '0) & ~aw_out_valid & ~w_main_valid & ~w_skid_valid & ~fb_valid;

endmodule
