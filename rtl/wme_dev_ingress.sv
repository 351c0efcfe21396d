module wme_dev_ingress
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic intake_open,
  input  logic dev_awvalid,
  output logic dev_awready,
  input  logic [ID_W-1:0] dev_awid,
  input  logic [ADDR_W-1:0] dev_awaddr,
  input  logic [LEN_W-1:0] dev_awlen,
  input  logic [2:0] dev_awsize,
  input  logic [1:0] dev_awburst,
  input  logic [3:0] dev_awcache,
  input  logic [2:0] dev_awprot,
  input  logic [FN_W-1:0] dev_awuser,
  input  logic dev_wvalid,
  output logic dev_wready,
  input  logic [DATA_W-1:0] dev_wdata,
  input  logic [STRB_W-1:0] dev_wstrb,
  input  logic dev_wlast,
  output logic dev_bvalid,
  input  logic dev_bready,
  output logic [ID_W-1:0] dev_bid,
  output logic [1:0] dev_bresp,
  output logic aw_valid,
  input  logic aw_ready,
  output logic [ID_W-1:0] aw_id,
  output logic [ADDR_W-1:0] aw_addr,
  output logic [LEN_W-1:0] aw_len,
  output logic [2:0] aw_size,
  output logic [1:0] aw_burst,
  output logic [3:0] aw_cache,
  output logic [2:0] aw_prot,
  output logic [FN_W-1:0] aw_user,
  output logic w_valid,
  input  logic w_ready,
  output logic [DATA_W-1:0] w_data,
  output logic [STRB_W-1:0] w_strb,
  output logic w_last,
  input  logic b_valid,
  output logic b_ready,
  input  logic [ID_W-1:0] b_id,
  input  logic [1:0] b_resp,
  output logic idle
);

  localparam int AW_W = ID_W + ADDR_W + LEN_W + 3 + 2 + 4 + 3 + FN_W;
  localparam int W_W = DATA_W + STRB_W + 1;
  localparam int W_DEPTH = 4;
  localparam int W_PTR_W = 2;

  // aw skid buffer
  logic aw_ready_reg;
  logic aw_accept;
  logic aw_main_valid;
  logic aw_skid_valid;
  logic aw_main_load;
  logic aw_skid_load;
  logic aw_skid_valid_next;
  logic [AW_W-1:0] aw_pins;
  logic [AW_W-1:0] aw_main;
  logic [AW_W-1:0] aw_skid;

  assign dev_awready = aw_ready_reg & ~test_mode;
  assign aw_accept = dev_awvalid & dev_awready;
  assign aw_pins = {dev_awid, dev_awaddr, dev_awlen, dev_awsize, dev_awburst, dev_awcache, dev_awprot, dev_awuser};
  assign aw_main_load = ~aw_main_valid | aw_ready;
  assign aw_skid_load = aw_accept & ~aw_main_load;
  assign aw_skid_valid_next = aw_skid_load | (aw_skid_valid & ~aw_main_load);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aw_ready_reg <= 1'b0;
      aw_main_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      aw_ready_reg <= intake_open & ~aw_skid_valid_next;
      aw_skid_valid <= aw_skid_valid_next;
      if (aw_main_load) begin
        aw_main_valid <= aw_skid_valid | aw_accept;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (aw_main_load & aw_skid_valid) begin
      aw_main <= aw_skid;
    end else if (aw_main_load & aw_accept) begin
      aw_main <= aw_pins;
    end
    if (aw_skid_load) begin
      aw_skid <= aw_pins;
    end
  end

  assign aw_valid = aw_main_valid;
  assign {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_user} = aw_main;

  // w input register
  // dev_wready is granted on the occupancy of the input register and the fifo
  // one cycle earlier, so a pop by the dup returns its credit a cycle late.
  logic w_ready_reg;
  logic w_accept;
  logic w_in_valid;
  logic [W_W-1:0] w_in;
  logic [2:0] w_occupancy;
  logic [2:0] w_count;
  logic w_move;
  logic w_pop;

  assign dev_wready = w_ready_reg & ~test_mode;
  assign w_accept = dev_wvalid & dev_wready;
  assign w_occupancy = w_count + 3'(w_in_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_ready_reg <= 1'b0;
      w_in_valid <= 1'b0;
    end else begin
      w_ready_reg <= (w_occupancy + 3'(w_accept)) <= 3'(W_DEPTH);
      w_in_valid <= w_accept | (w_in_valid & ~w_move);
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_accept) begin
      w_in <= {dev_wdata, dev_wstrb, dev_wlast};
    end
  end

  // w fifo
  logic [W_W-1:0] w_fifo [W_DEPTH];
  logic [W_PTR_W-1:0] w_write_ptr;
  logic [W_PTR_W-1:0] w_read_ptr;

  assign w_move = w_in_valid & (w_count != 3'(W_DEPTH));
  assign w_pop = w_valid & w_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_write_ptr <= '0;
      w_read_ptr <= '0;
      w_count <= '0;
    end else begin
      w_write_ptr <= w_write_ptr + W_PTR_W'(w_move);
      w_read_ptr <= w_read_ptr + W_PTR_W'(w_pop);
      w_count <= w_count + 3'(w_move) - 3'(w_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_move) begin
      w_fifo[w_write_ptr] <= w_in;
    end
  end

  assign w_valid = w_count != '0;
  assign {w_data, w_strb, w_last} = w_fifo[w_read_ptr];

  // b output skid buffer
  logic b_ready_reg;
  logic b_accept;
  logic b_main_valid;
  logic b_skid_valid;
  logic b_main_load;
  logic b_skid_load;
  logic b_skid_valid_next;
  logic [ID_W+1:0] b_main;
  logic [ID_W+1:0] b_skid;

  assign b_ready = b_ready_reg;
  assign b_accept = b_valid & b_ready_reg;
  assign b_main_load = ~b_main_valid | (dev_bvalid & dev_bready);
  assign b_skid_load = b_accept & ~b_main_load;
  assign b_skid_valid_next = b_skid_load | (b_skid_valid & ~b_main_load);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b_ready_reg <= 1'b0;
      b_main_valid <= 1'b0;
      b_skid_valid <= 1'b0;
    end else begin
      b_ready_reg <= ~b_skid_valid_next;
      b_skid_valid <= b_skid_valid_next;
      if (b_main_load) begin
        b_main_valid <= b_skid_valid | b_accept;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (b_main_load & b_skid_valid) begin
      b_main <= b_skid;
    end else if (b_main_load & b_accept) begin
      b_main <= {b_id, b_resp};
    end
    if (b_skid_load) begin
      b_skid <= {b_id, b_resp};
    end
  end

  assign dev_bvalid = b_main_valid & ~test_mode;
  assign {dev_bid, dev_bresp} = b_main;

  // idle
  // the cycle after intake_open falls still shows a registered awready, so
  // the port does not count as idle until that grant has expired.
  assign idle = ~aw_main_valid & ~aw_skid_valid & ~w_in_valid & (w_count == '0) & ~b_main_valid & ~b_skid_valid & ~(aw_ready_reg & ~intake_open);

endmodule
