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

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  localparam int AW_W = ID_W + ADDR_W + LEN_W + 3 + 2 + 4 + 3 + FN_W;
  localparam int W_W = DATA_W + STRB_W + 1;
  localparam int W_DEPTH = 4;
  localparam int W_PTR_W = 2;

  // aw input queue
  // two entries; an entry that is free is loaded from the pins in every
  // cycle that awready is granted, so the port valid and the intercept's
  // ready only move pointers and counts
  logic aw_ready_reg;
  logic intake_open_q;
  logic aw_accept;
  logic aw_pop;
  logic aw_write_ptr;
  logic aw_read_ptr;
  logic [1:0] aw_count;
  logic [1:0] aw_count_next;
  logic [AW_W-1:0] aw_queue [2];

  // the port control comes from the east edge and is registered on arrival
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      intake_open_q <= 1'b0;
    end else begin
      intake_open_q <= intake_open;
    end
  end

  assign dev_awready = aw_ready_reg & ~test_mode;
  assign aw_accept = dev_awvalid & dev_awready;
  assign aw_pop = aw_valid & aw_ready;
  assign aw_count_next = aw_count + 2'(aw_accept) - 2'(aw_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      aw_ready_reg <= 1'b0;
      aw_write_ptr <= 1'b0;
      aw_read_ptr <= 1'b0;
      aw_count <= '0;
    end else begin
      aw_ready_reg <= intake_open_q & (aw_count_next != 2'd2);
      aw_write_ptr <= aw_write_ptr ^ aw_accept;
      aw_read_ptr <= aw_read_ptr ^ aw_pop;
      aw_count <= aw_count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (aw_ready_reg) begin
      aw_queue[aw_write_ptr] <= {dev_awid, dev_awaddr, dev_awlen, dev_awsize, dev_awburst, dev_awcache, dev_awprot, dev_awuser};
    end
  end

  assign aw_valid = aw_count != '0;
  assign {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_user} = aw_queue[aw_read_ptr];

  // w input register
  // dev_wready is granted on the occupancy of the input register and the fifo
  // one cycle earlier, so a pop by the dup returns its credit a cycle late.
  // While it is granted the input register is empty or moves into the fifo,
  // so it loads from the pins on the grant alone and dev_wvalid reaches no
  // enable.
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
    if (!rst_n_q) begin
      w_ready_reg <= 1'b0;
      w_in_valid <= 1'b0;
    end else begin
      w_ready_reg <= (w_occupancy + 3'(w_accept)) <= 3'(W_DEPTH);
      w_in_valid <= w_accept | (w_in_valid & ~w_move);
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_ready_reg) begin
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
    if (!rst_n_q) begin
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

  // b output queue
  // two entries read through a mux on the registered read pointer, so that
  // dev_bready only moves that pointer and the count
  logic b_ready_reg;
  logic b_accept;
  logic b_pop;
  logic b_write_ptr;
  logic b_read_ptr;
  logic [1:0] b_count;
  logic [1:0] b_count_next;
  logic b_out_valid;
  logic [ID_W+1:0] b_queue [2];

  assign b_ready = b_ready_reg;
  assign b_accept = b_valid & b_ready_reg;
  assign b_pop = dev_bvalid & dev_bready;
  assign b_count_next = b_count + 2'(b_accept) - 2'(b_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      b_ready_reg <= 1'b0;
      b_write_ptr <= 1'b0;
      b_read_ptr <= 1'b0;
      b_count <= '0;
      b_out_valid <= 1'b0;
    end else begin
      b_ready_reg <= b_count_next != 2'd2;
      b_write_ptr <= b_write_ptr ^ b_accept;
      b_read_ptr <= b_read_ptr ^ b_pop;
      b_count <= b_count_next;
      b_out_valid <= b_count_next != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (b_accept) begin
      b_queue[b_write_ptr] <= {b_id, b_resp};
    end
  end

  assign dev_bvalid = b_out_valid & ~test_mode;
  assign {dev_bid, dev_bresp} = b_queue[b_read_ptr];

  // idle
  // the cycle after intake_open_q falls still shows a registered awready, so
  // the port does not count as idle until that grant has expired. The idle
  // is registered here and again at the controller across the block.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= (aw_count == '0) & ~w_in_valid & (w_count == '0) & (b_count == '0) & ~(aw_ready_reg & ~intake_open_q);
    end
  end

endmodule
