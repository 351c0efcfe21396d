module wme_csr
  import wme_pkg::*;
(
  input  logic regs_clk,
  input  logic regs_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq,
  output logic port_open,
  output logic dt_req,
  output logic dt_write,
  output logic [FN_W-1:0] dt_index,
  output logic dt_en_write,
  output logic dt_en_value,
  output logic pt_req,
  output logic pt_write,
  output logic [QP_W-1:0] pt_index,
  output logic window_load_desc,
  output logic window_load_psn,
  output logic window_load_enable,
  output logic [DESC_W/32-1:0] window_write_word,
  output logic [31:0] window_write_data,
  output logic [3:0] window_write_strb,
  output logic [$clog2(DESC_W/32)-1:0] window_read_word,
  input  logic [31:0] window_read_data,
  input  logic window_hold_enable,
  input  logic window_done,
  input  logic ev_alloc,
  input  logic ev_mirror,
  input  logic ev_beat,
  input  logic ev_bresp,
  input  logic ev_bresp_error,
  input  logic ev_rack,
  input  logic ev_unexpected_b,
  input  logic engine_idle,
  input  logic [TAG_W:0] trk_count,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_refused,
  input  logic bist_outcome,
  input  logic [BIST_MACROS-1:0] bist_fail_flags
);

  // core reset, registered once near its loads. The register reset comes
  // from its synchronizer beside this unit and is used as it is.
  logic core_rst_n_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h014;
  localparam logic [11:0] ADDR_TBL_CMD = 12'h020;
  localparam logic [11:0] ADDR_TBL_DATA = 12'h040;
  localparam logic [11:0] ADDR_CNT_WRITES = 12'h080;
  localparam logic [11:0] ADDR_CNT_MIRRORED = 12'h084;
  localparam logic [11:0] ADDR_CNT_BEATS = 12'h088;
  localparam logic [11:0] ADDR_CNT_BRESP = 12'h08C;
  localparam logic [11:0] ADDR_CNT_RACKS = 12'h090;

  localparam logic [31:0] ID_VALUE = 32'h574D_4502;

  localparam logic [1:0] TABLE_DESC = 2'd0;
  localparam logic [1:0] TABLE_PSN = 2'd1;
  localparam logic [1:0] TABLE_ENABLE = 2'd2;
  localparam logic [1:0] TABLE_NONE = 2'd3;

  localparam int DATA_WORDS = DESC_W / 32;

  // core clock side state read by the register side
  logic core_busy;
  logic core_ack;
  logic [2:0] irq_status;
  logic [31:0] count_writes;
  logic [31:0] count_mirrored;
  logic [31:0] count_beats;
  logic [31:0] count_bresp;
  logic [31:0] count_racks;
  logic [TAG_W:0] status_count;

  // input registers
  // every input of the register port loads from its pin in every cycle, and
  // a handshake is formed a cycle later from the ready that the port saw
  logic aw_valid_pin;
  logic [11:0] aw_addr_pin;
  logic w_valid_pin;
  logic [31:0] w_data_pin;
  logic [3:0] w_strb_pin;
  logic ar_valid_pin;
  logic [11:0] ar_addr_pin;
  logic aw_offered;
  logic w_offered;
  logic ar_offered;

  always_ff @(posedge regs_clk) begin
    aw_valid_pin <= csr_awvalid;
    aw_addr_pin <= csr_awaddr;
    w_valid_pin <= csr_wvalid;
    w_data_pin <= csr_wdata;
    w_strb_pin <= csr_wstrb;
    ar_valid_pin <= csr_arvalid;
    ar_addr_pin <= csr_araddr;
  end

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      aw_offered <= 1'b0;
      w_offered <= 1'b0;
      ar_offered <= 1'b0;
    end else begin
      aw_offered <= csr_awready;
      w_offered <= csr_wready;
      ar_offered <= csr_arready;
    end
  end

  // write address and data, one write at a time
  // a ready rises only when nothing is held or on its way from the input
  // registers, so it is high in at most every second cycle. The held
  // address and data are released in the cycle after the B handshake.
  logic aw_arrive;
  logic aw_full;
  logic aw_full_next;
  logic [11:0] aw_addr;
  logic w_arrive;
  logic w_full;
  logic w_full_next;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic b_pending;
  logic b_pending_q;
  logic b_finish;
  logic table_req;
  logic write_fire;

  assign aw_arrive = aw_valid_pin & aw_offered;
  assign w_arrive = w_valid_pin & w_offered;
  assign b_finish = b_pending_q & ~b_pending;
  assign aw_full_next = (aw_full | aw_arrive) & ~b_finish;
  assign w_full_next = (w_full | w_arrive) & ~b_finish;
  assign csr_bresp = 2'b00;

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      csr_awready <= ~test_mode & ~csr_awready & ~aw_full_next;
      csr_wready <= ~test_mode & ~csr_wready & ~w_full_next;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (aw_arrive) begin
      aw_addr <= aw_addr_pin;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (w_arrive) begin
      w_data <= w_data_pin;
      w_strb <= w_strb_pin;
    end
  end

  // a write waits while the core still works on a table access that a
  // register reset has abandoned, because that access reads TBL_DATA
  assign write_fire = aw_full & w_full & ~b_pending & ~b_pending_q & ~table_req & ~core_busy;

  // control and interrupt registers
  logic irq_clear_toggle;
  logic [2:0] irq_clear_mask;
  logic [2:0] irq_enable;

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      port_open <= 1'b1;
      irq_enable <= 3'b000;
      irq_clear_toggle <= 1'b0;
      irq_clear_mask <= 3'b000;
    end else if (write_fire) begin
      if ((aw_addr == ADDR_CTRL) & w_strb[0]) begin
        port_open <= w_data[0];
      end
      if ((aw_addr == ADDR_IRQ_ENABLE) & w_strb[0]) begin
        irq_enable <= w_data[2:0];
      end
      if (aw_addr == ADDR_IRQ_STATUS) begin
        irq_clear_toggle <= ~irq_clear_toggle;
        irq_clear_mask <= w_data[2:0] & {3{w_strb[0]}};
      end
    end
  end

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= |(irq_status & irq_enable);
    end
  end

  // table command
  logic [7:0] cmd_index;
  logic cmd_write;
  logic [1:0] cmd_table;
  logic cmd_enable_value;
  logic cmd_enable_read;
  logic [31:0] cmd_word;
  logic [1:0] cmd_table_next;
  logic cmd_start;
  logic table_start;
  logic table_done;

  assign cmd_word = {table_req | core_busy, 6'd0, cmd_enable_read, 7'd0, cmd_enable_value, 2'd0, cmd_table, 3'd0, cmd_write, cmd_index};
  assign cmd_table_next = w_strb[1] ? w_data[13:12] : cmd_table;
  assign cmd_start = write_fire & (aw_addr == ADDR_TBL_CMD);
  assign table_start = cmd_start & (cmd_table_next != TABLE_NONE);
  assign table_done = table_req & core_ack;

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      cmd_index <= 8'd0;
      cmd_write <= 1'b0;
      cmd_table <= TABLE_DESC;
      cmd_enable_value <= 1'b0;
    end else if (cmd_start) begin
      if (w_strb[0]) begin
        cmd_index <= w_data[7:0];
      end
      if (w_strb[1]) begin
        cmd_write <= w_data[8];
        cmd_table <= w_data[13:12];
      end
      if (w_strb[2]) begin
        cmd_enable_value <= w_data[16];
      end
    end
  end

  // four-phase request, raised only while the core side is idle
  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      table_req <= 1'b0;
    end else if (table_done) begin
      table_req <= 1'b0;
    end else if (table_start) begin
      table_req <= 1'b1;
    end
  end

  // b response
  // csr_bready picks the next state of the response registers between two
  // terms formed from registers, so the port meets one gate before them. The
  // keep stops synthesis from folding the ready into the terms.
  logic b_set;
  (* keep *) logic b_pending_taken;
  (* keep *) logic b_pending_kept;
  (* keep *) logic b_valid_taken;
  (* keep *) logic b_valid_kept;

  assign b_set = table_done | (write_fire & ~table_start);
  assign b_pending_taken = regs_rst_n & ((b_pending & ~csr_bvalid) | b_set);
  assign b_pending_kept = regs_rst_n & (b_pending | b_set);
  assign b_valid_taken = b_pending_taken & ~test_mode;
  assign b_valid_kept = b_pending_kept & ~test_mode;

  always_ff @(posedge regs_clk) begin
    b_pending <= csr_bready ? b_pending_taken : b_pending_kept;
    csr_bvalid <= csr_bready ? b_valid_taken : b_valid_kept;
  end

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      b_pending_q <= 1'b0;
    end else begin
      b_pending_q <= b_pending;
    end
  end

  // table data, held in the window beside the tables
  logic result_desc;
  logic result_psn;
  logic result_enable;
  logic window_hit;

  assign result_desc = table_done & ~cmd_write & (cmd_table == TABLE_DESC);
  assign result_psn = table_done & ~cmd_write & (cmd_table == TABLE_PSN);
  assign result_enable = table_done & ~cmd_write & (cmd_table == TABLE_ENABLE);
  assign window_load_desc = result_desc;
  assign window_load_psn = result_psn;
  assign window_load_enable = result_enable;
  assign window_write_data = w_data;
  assign window_write_strb = w_strb;

  always_comb begin
    for (int k = 0; k < DATA_WORDS; k++) begin
      window_write_word[k] = write_fire & (aw_addr == ADDR_TBL_DATA + 12'(4 * k));
    end
  end

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      cmd_enable_read <= 1'b0;
    end else if (result_desc | result_enable) begin
      cmd_enable_read <= window_hold_enable;
    end
  end

  // read channel
  // the same scheme: the address is released in the cycle after the R
  // handshake, and csr_rready picks between two kept terms
  logic ar_arrive;
  logic ar_full;
  logic ar_full_next;
  logic [11:0] ar_addr;
  logic r_pending;
  logic r_pending_q;
  logic r_start;
  logic r_finish;
  logic [31:0] read_value;

  assign window_hit = (ar_addr >= ADDR_TBL_DATA) & (ar_addr < ADDR_TBL_DATA + 12'(4 * DATA_WORDS)) & (ar_addr[1:0] == 2'b00);
  assign window_read_word = ar_addr[2 +: $clog2(DATA_WORDS)];

  assign ar_arrive = ar_valid_pin & ar_offered;
  assign r_finish = r_pending_q & ~r_pending;
  assign r_start = ar_full & ~r_pending & ~r_pending_q;
  assign ar_full_next = (ar_full | ar_arrive) & ~r_finish;
  assign csr_rresp = 2'b00;

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      ar_full <= 1'b0;
      csr_arready <= 1'b0;
      r_pending_q <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      csr_arready <= ~test_mode & ~csr_arready & ~ar_full_next;
      r_pending_q <= r_pending;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (ar_arrive) begin
      ar_addr <= ar_addr_pin;
    end
  end

  (* keep *) logic r_pending_taken;
  (* keep *) logic r_pending_kept;
  (* keep *) logic r_valid_taken;
  (* keep *) logic r_valid_kept;

  assign r_pending_taken = regs_rst_n & ((r_pending & ~csr_rvalid) | r_start);
  assign r_pending_kept = regs_rst_n & (r_pending | r_start);
  assign r_valid_taken = r_pending_taken & ~test_mode;
  assign r_valid_kept = r_pending_kept & ~test_mode;

  always_ff @(posedge regs_clk) begin
    r_pending <= csr_rready ? r_pending_taken : r_pending_kept;
    csr_rvalid <= csr_rready ? r_valid_taken : r_valid_kept;
  end

  always_comb begin
    read_value = 32'd0;
    case (ar_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {31'd0, port_open};
      ADDR_STATUS:       read_value = {15'd0, status_count, 4'd0, bist_refused, bist_done, bist_busy, engine_idle};
      ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
      ADDR_BIST_FAIL:    read_value = 32'(bist_fail_flags);
      ADDR_TBL_CMD:      read_value = cmd_word;
      ADDR_CNT_WRITES:   read_value = count_writes;
      ADDR_CNT_MIRRORED: read_value = count_mirrored;
      ADDR_CNT_BEATS:    read_value = count_beats;
      ADDR_CNT_BRESP:    read_value = count_bresp;
      ADDR_CNT_RACKS:    read_value = count_racks;
      default: begin
        if (window_hit) begin
          read_value = window_read_data;
        end
      end
    endcase
  end

  always_ff @(posedge regs_clk) begin
    if (r_start) begin
      csr_rdata <= read_value;
    end
  end

  // tracker count, registered at the boundary for the status read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      status_count <= '0;
    end else begin
      status_count <= trk_count;
    end
  end

  // core side: events, registered at their sources and again on arrival
  logic arrive_alloc;
  logic arrive_mirror;
  logic arrive_beat;
  logic arrive_bresp;
  logic arrive_bresp_error;
  logic arrive_rack;
  logic arrive_unexpected;
  logic event_mirror;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      arrive_alloc <= 1'b0;
      arrive_mirror <= 1'b0;
      arrive_beat <= 1'b0;
      arrive_bresp <= 1'b0;
      arrive_bresp_error <= 1'b0;
      arrive_rack <= 1'b0;
      arrive_unexpected <= 1'b0;
    end else begin
      arrive_alloc <= ev_alloc;
      arrive_mirror <= ev_mirror;
      arrive_beat <= ev_beat;
      arrive_bresp <= ev_bresp;
      arrive_bresp_error <= ev_bresp_error;
      arrive_rack <= ev_rack;
      arrive_unexpected <= ev_unexpected_b;
    end
  end

  assign event_mirror = arrive_alloc & arrive_mirror;

  // counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      count_writes <= 32'd0;
      count_mirrored <= 32'd0;
      count_beats <= 32'd0;
      count_bresp <= 32'd0;
      count_racks <= 32'd0;
    end else begin
      count_writes <= count_writes + 32'(arrive_alloc);
      count_mirrored <= count_mirrored + 32'(event_mirror);
      count_beats <= count_beats + 32'(arrive_beat);
      count_bresp <= count_bresp + 32'(arrive_bresp);
      count_racks <= count_racks + 32'(arrive_rack);
    end
  end

  // interrupt status: a register write toggles irq_clear_toggle, and the
  // core takes exactly one clear from each toggle, whichever of the two
  // core cycles of the register clock it lands in
  logic irq_clear_seen;
  logic irq_clear;

  always_ff @(posedge core_clk) begin
    irq_clear_seen <= irq_clear_toggle;
  end

  assign irq_clear = irq_clear_toggle ^ irq_clear_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      irq_status <= 3'b000;
    end else begin
      irq_status[0] <= arrive_unexpected | (irq_status[0] & ~(irq_clear & irq_clear_mask[0]));
      irq_status[1] <= arrive_bresp_error | (irq_status[1] & ~(irq_clear & irq_clear_mask[1]));
      irq_status[2] <= bist_outcome | (irq_status[2] & ~(irq_clear & irq_clear_mask[2]));
    end
  end

  // core side of the table access
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic core_take;

  assign core_take = (core_state == CORE_IDLE) & table_req;
  assign core_busy = (core_state != CORE_IDLE);
  assign core_ack = (core_state == CORE_ACK);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (table_req) begin
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (window_done) begin
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!table_req) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // request pulses, with the command held from the register side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      dt_req <= 1'b0;
      pt_req <= 1'b0;
    end else begin
      dt_req <= core_take & (cmd_table != TABLE_PSN);
      pt_req <= core_take & (cmd_table == TABLE_PSN);
    end
  end

  logic [7:0] core_index;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      core_index <= 8'd0;
      dt_write <= 1'b0;
      dt_en_write <= 1'b0;
      dt_en_value <= 1'b0;
      pt_write <= 1'b0;
    end else if (core_take) begin
      core_index <= cmd_index;
      dt_write <= cmd_write & (cmd_table == TABLE_DESC);
      dt_en_write <= cmd_write & (cmd_table == TABLE_ENABLE);
      dt_en_value <= cmd_enable_value;
      pt_write <= cmd_write;
    end
  end

  assign dt_index = core_index;
  assign pt_index = core_index;

endmodule
