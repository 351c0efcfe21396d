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

  // aw input register and queue
  // dev_awvalid and the fields load from the pins with no logic before the
  // flops, and the handshake is formed a cycle later from the ready that the
  // port saw. The ready leaves room in the two-entry queue for a write that
  // may still be on its way from the input register.
  logic aw_ready_reg;
  logic intake_open_q;
  logic aw_valid_pin;
  logic aw_offered;
  logic aw_arrive;
  logic aw_pop;
  logic aw_write_ptr;
  logic aw_read_ptr;
  logic [1:0] aw_count;
  logic [1:0] aw_count_next;
  logic [AW_W-1:0] aw_in;
  logic [AW_W-1:0] aw_queue [2];

  // the port control comes from the east edge and is registered on arrival
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      intake_open_q <= 1'b0;
    end else begin
      intake_open_q <= intake_open;
    end
  end

  assign dev_awready = aw_ready_reg;
  assign aw_arrive = aw_valid_pin & aw_offered;
  assign aw_pop = aw_valid & aw_ready;
  assign aw_count_next = aw_count + 2'(aw_arrive) - 2'(aw_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      aw_ready_reg <= 1'b0;
      aw_write_ptr <= 1'b0;
      aw_read_ptr <= 1'b0;
      aw_count <= '0;
      aw_offered <= 1'b0;
    end else begin
      aw_ready_reg <= intake_open_q & ~test_mode & ((3'(aw_count_next) + 3'(aw_ready_reg)) <= 3'd1);
      aw_write_ptr <= aw_write_ptr ^ aw_arrive;
      aw_read_ptr <= aw_read_ptr ^ aw_pop;
      aw_count <= aw_count_next;
      aw_offered <= aw_ready_reg;
    end
  end

  always_ff @(posedge core_clk) begin
    aw_valid_pin <= dev_awvalid;
  end

  always_ff @(posedge core_clk) begin
    if (aw_ready_reg) begin
      aw_in <= {dev_awid, dev_awaddr, dev_awlen, dev_awsize, dev_awburst, dev_awcache, dev_awprot, dev_awuser};
    end
  end

  always_ff @(posedge core_clk) begin
    if (aw_arrive) begin
      aw_queue[aw_write_ptr] <= aw_in;
    end
  end

  assign aw_valid = aw_count != '0;
  assign {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_user} = aw_queue[aw_read_ptr];

  // w input register
  // dev_wvalid and the beat load from the pins with no logic before the
  // flops. The ready counts a beat that may still be on its way, so a beat
  // in the input register always moves into the fifo in its cycle.
  logic w_ready_reg;
  logic w_valid_pin;
  logic w_offered;
  logic w_in_valid;
  logic [W_W-1:0] w_in;
  logic [2:0] w_count;
  logic w_pop;

  assign dev_wready = w_ready_reg;
  assign w_in_valid = w_valid_pin & w_offered;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      w_ready_reg <= 1'b0;
      w_offered <= 1'b0;
    end else begin
      w_ready_reg <= ~test_mode & ((w_count + 3'(w_in_valid) + 3'(w_ready_reg)) <= 3'(W_DEPTH - 1));
      w_offered <= w_ready_reg;
    end
  end

  always_ff @(posedge core_clk) begin
    w_valid_pin <= dev_wvalid;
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

  assign w_pop = w_valid & w_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      w_write_ptr <= '0;
      w_read_ptr <= '0;
      w_count <= '0;
    end else begin
      w_write_ptr <= w_write_ptr + W_PTR_W'(w_in_valid);
      w_read_ptr <= w_read_ptr + W_PTR_W'(w_pop);
      w_count <= w_count + 3'(w_in_valid) - 3'(w_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (w_in_valid) begin
      w_fifo[w_write_ptr] <= w_in;
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n_q) w_in_valid |-> (w_count != 3'(W_DEPTH)));

  assign w_valid = w_count != '0;
  assign {w_data, w_strb, w_last} = w_fifo[w_read_ptr];

  // b output slice
  logic b_held;

  wme_port_slice #(
    .WIDTH (ID_W + 2)
  ) u_b_slice (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .test_mode (test_mode),
    .in_valid  (b_valid),
    .in_ready  (b_ready),
    .in_data   ({b_id, b_resp}),
    .out_valid (dev_bvalid),
    .out_ready (dev_bready),
    .out_data  ({dev_bid, dev_bresp}),
    .held      (b_held)
  );

  // idle
  // the cycle after intake_open_q falls still shows a registered awready,
  // and a write taken then reaches the queue a cycle later, so the port does
  // not count as idle until both have passed. The idle is registered here
  // and again at the controller across the block.
  // W beats are left out: a beat whose aw has been taken keeps the
  // intercept or the duplicator busy until it leaves the fifo, and a beat
  // sent ahead of its aw stays in the fifo while the port is closed.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= (aw_count == '0) & ~aw_arrive & ~b_held & ~(aw_ready_reg & ~intake_open_q);
    end
  end

endmodule
