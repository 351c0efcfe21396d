module wme_intercept
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic aw_valid,
  output logic aw_ready,
  input  logic [ID_W-1:0] aw_id,
  input  logic [ADDR_W-1:0] aw_addr,
  input  logic [LEN_W-1:0] aw_len,
  input  logic [2:0] aw_size,
  input  logic [1:0] aw_burst,
  input  logic [3:0] aw_cache,
  input  logic [2:0] aw_prot,
  input  logic [FN_W-1:0] aw_user,
  output logic lk_valid,
  output logic [FN_W-1:0] lk_fn,
  input  logic lk_rvalid,
  input  logic [DESC_W-1:0] lk_desc,
  input  logic lk_enable,
  output logic ps_rd_valid,
  output logic [QP_W-1:0] ps_rd_qp,
  input  logic ps_rd_rvalid,
  input  logic [PSN_W-1:0] ps_rd_psn,
  output logic ps_wr_valid,
  output logic [QP_W-1:0] ps_wr_qp,
  output logic [PSN_W-1:0] ps_wr_psn,
  input  logic ps_hold,
  output logic hz_valid,
  output logic [PAGE_HASH_W-1:0] hz_page,
  output logic [ID_W-1:0] hz_id,
  input  logic hz_hit,
  input  logic trk_ready,
  input  logic [TAG_W-1:0] trk_tag,
  input  logic fab_aw_ready,
  input  logic hq_ready,
  input  logic [RING_W:0] ring_free,
  input  logic route_ready,
  output logic alloc_valid,
  output logic [TAG_W-1:0] alloc_tag,
  output logic [ID_W-1:0] alloc_id,
  output logic [ADDR_W-1:0] alloc_addr,
  output logic [LEN_W-1:0] alloc_len,
  output logic [2:0] alloc_size,
  output logic [1:0] alloc_burst,
  output logic [3:0] alloc_cache,
  output logic [2:0] alloc_prot,
  output logic [FN_W-1:0] alloc_fn,
  output logic alloc_mirror,
  output logic [QP_W-1:0] alloc_qp,
  output logic [PSN_W-1:0] alloc_psn,
  output logic [ADDR_W-1:0] alloc_raddr,
  output logic [KEY_W-1:0] alloc_key,
  output logic idle
);

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // every accepted write holds a slot from its aw handshake until its
  // allocation, and slots allocate in the order they were filled
  localparam int SLOTS = 8;
  localparam int SLOT_W = 3;
  localparam int PAGE_LSB = 12;

  // write slots
  logic [ID_W-1:0] slot_id [SLOTS];
  logic [ADDR_W-1:0] slot_addr [SLOTS];
  logic [LEN_W-1:0] slot_len [SLOTS];
  logic [2:0] slot_size [SLOTS];
  logic [1:0] slot_burst [SLOTS];
  logic [3:0] slot_cache [SLOTS];
  logic [2:0] slot_prot [SLOTS];
  logic [FN_W-1:0] slot_fn [SLOTS];
  logic [KEY_W-1:0] slot_key [SLOTS];
  logic [QP_W-1:0] slot_qp [SLOTS];
  logic slot_mirror [SLOTS];
  logic [ADDR_W-1:0] slot_raddr [SLOTS];
  logic [PSN_W-1:0] slot_psn [SLOTS];
  logic [SLOTS-1:0] slot_ready;

  logic [SLOT_W-1:0] tail;
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] head_data;
  logic [SLOT_W-1:0] head_plus_one;
  logic [SLOT_W-1:0] tail_plus_one;
  logic [SLOT_W:0] count;
  logic [SLOT_W:0] count_next;

  assign head_plus_one = head + 1'b1;
  assign tail_plus_one = tail + 1'b1;

  // intake
  // writes are taken only in every second cycle, which puts every psn read
  // on one parity and every write-back on the other. A rising hold takes
  // one intake slot away, so its psn read cycle is left free for the
  // register access.
  logic intake_phase;
  logic hold_taken;
  logic accept;
  logic grant;

  assign accept = aw_valid & aw_ready;
  assign count_next = count + (SLOT_W + 1)'(accept) - (SLOT_W + 1)'(grant);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      intake_phase <= 1'b0;
      hold_taken <= 1'b0;
      aw_ready <= 1'b0;
      tail <= '0;
      count <= '0;
    end else begin
      intake_phase <= ~intake_phase;
      hold_taken <= ps_hold & (hold_taken | ~intake_phase);
      aw_ready <= ~intake_phase & ((count + (SLOT_W + 1)'(accept)) != (SLOT_W + 1)'(SLOTS)) & ~(ps_hold & ~hold_taken);
      count <= count_next;
      if (accept) begin
        tail <= tail_plus_one;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      slot_id[tail] <= aw_id;
      slot_addr[tail] <= aw_addr;
      slot_len[tail] <= aw_len;
      slot_size[tail] <= aw_size;
      slot_burst[tail] <= aw_burst;
      slot_cache[tail] <= aw_cache;
      slot_prot[tail] <= aw_prot;
      slot_fn[tail] <= aw_user;
    end
  end

  // descriptor lookup
  logic lookup_valid;
  logic [SLOT_W-1:0] lookup_slot [4];

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      lookup_slot[0] <= tail;
      lk_fn <= aw_user;
    end
    lookup_slot[1] <= lookup_slot[0];
    lookup_slot[2] <= lookup_slot[1];
    lookup_slot[3] <= lookup_slot[2];
  end

  assign lk_valid = lookup_valid;

  // descriptor register
  // the macro read data is registered here before the window compare and
  // the offset subtract, which then each start from local flops
  logic desc_valid;
  logic [SLOT_W-1:0] desc_slot;
  logic desc_enable;
  logic [ADDR_W-1:PAGE_LSB] desc_base_page;
  logic [ADDR_W-1:PAGE_LSB] desc_limit_page;
  logic [ADDR_W-1:0] desc_rbase;
  logic [KEY_W-1:0] desc_key;
  logic [QP_W-1:0] desc_qp;
  logic [ADDR_W-1:0] compare_addr;
  logic [DESC_W-DESC_QP_LSB-QP_W+2*PAGE_LSB-1:0] desc_spare_unused;

  assign desc_spare_unused = {lk_desc[DESC_W-1:DESC_QP_LSB+QP_W], lk_desc[DESC_LIMIT_LSB +: PAGE_LSB], lk_desc[DESC_BASE_LSB +: PAGE_LSB]};

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= lk_rvalid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lk_rvalid) begin
      desc_slot <= lookup_slot[3];
      desc_enable <= lk_enable;
      desc_base_page <= lk_desc[DESC_BASE_LSB + PAGE_LSB +: ADDR_W - PAGE_LSB];
      desc_limit_page <= lk_desc[DESC_LIMIT_LSB + PAGE_LSB +: ADDR_W - PAGE_LSB];
      desc_rbase <= lk_desc[DESC_RBASE_LSB +: ADDR_W];
      desc_key <= lk_desc[DESC_KEY_LSB +: KEY_W];
      desc_qp <= lk_desc[DESC_QP_LSB +: QP_W];
      compare_addr <= slot_addr[lookup_slot[3]];
    end
  end

  // window compare and offset, both from the base's page
  logic above_base;
  logic below_limit;

  assign above_base = compare_addr[ADDR_W-1:PAGE_LSB] >= desc_base_page;
  assign below_limit = compare_addr[ADDR_W-1:PAGE_LSB] <= desc_limit_page;

  logic class_valid;
  logic class_mirror;
  logic [SLOT_W-1:0] class_slot;
  logic [ADDR_W-1:0] class_offset;
  logic [ADDR_W-1:0] class_rbase;
  logic [QP_W-1:0] class_qp;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= desc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_valid) begin
      class_mirror <= desc_enable & above_base & below_limit;
      class_slot <= desc_slot;
      class_offset <= {compare_addr[ADDR_W-1:PAGE_LSB] - desc_base_page, compare_addr[PAGE_LSB-1:0]};
      class_rbase <= desc_rbase;
      class_qp <= desc_qp;
      slot_key[desc_slot] <= desc_key;
      slot_qp[desc_slot] <= desc_qp;
    end
  end

  // class, remote address and psn read
  logic [SLOT_W-1:0] psn_slot [3];
  logic [QP_W-1:0] psn_qp [3];

  assign ps_rd_valid = class_valid & class_mirror;
  assign ps_rd_qp = class_qp;

  // the remote address sum has a stage of its own before it reaches the slot
  logic raddr_valid;
  logic [SLOT_W-1:0] raddr_slot;
  logic [ADDR_W-1:0] raddr_sum;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      raddr_valid <= 1'b0;
    end else begin
      raddr_valid <= class_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (class_valid) begin
      raddr_slot <= class_slot;
      raddr_sum <= class_rbase + class_offset;
    end
    if (raddr_valid) begin
      slot_raddr[raddr_slot] <= raddr_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (class_valid) begin
      slot_mirror[class_slot] <= class_mirror;
    end
    if (ps_rd_valid) begin
      psn_slot[0] <= class_slot;
      psn_qp[0] <= class_qp;
    end
    psn_slot[1] <= psn_slot[0];
    psn_qp[1] <= psn_qp[0];
    psn_slot[2] <= psn_slot[1];
    psn_qp[2] <= psn_qp[1];
  end

  // psn capture and write-back
  // a read misses only the write-back issued one cycle after it, which is
  // the one made two cycles before the read data returns; that value is
  // taken from the write-back register instead of the macro.
  logic [QP_W-1:0] writeback_qp;
  logic [PSN_W-1:0] writeback_psn;
  logic [1:0] writeback_age;
  logic forward;
  logic [PSN_W-1:0] psn_value;

  assign forward = writeback_age[1] & (writeback_qp == psn_qp[2]);
  assign psn_value = forward ? writeback_psn : ps_rd_psn;
  assign ps_wr_valid = ps_rd_rvalid;
  assign ps_wr_qp = psn_qp[2];
  assign ps_wr_psn = psn_value + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      writeback_age <= '0;
    end else begin
      writeback_age <= {writeback_age[0], ps_wr_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    if (ps_wr_valid) begin
      writeback_qp <= ps_wr_qp;
      writeback_psn <= ps_wr_psn;
      slot_psn[psn_slot[2]] <= psn_value;
    end
  end

  // ordering hazard query
  // one query a cycle, each answered three cycles later. A result is used
  // when its query was for the current head. Once a result for the head is
  // due in the next cycle, the query moves on to the next slot, so that a
  // head which allocates then is followed two cycles later.
  // The query is chosen a cycle ahead into local registers and leaves in
  // the next cycle from its own registers, which are loaded from those with
  // no logic, because they are broadcast to every tracker segment and are
  // placed toward their loads. The choice is made for the grant of this
  // cycle and for none, and assumes that a result due in the next cycle
  // grants its head. A slot is asked about from the third cycle after its
  // acceptance.
  logic [3:0] grant_age;
  logic query_valid;
  logic [SLOT_W-1:0] query_slot;
  logic decide;
  logic [SLOT_W-1:0] view_slot [3];
  logic query_due;
  logic query_due_next;
  logic [PAGE_HASH_W-1:0] view_page [3];
  logic [ID_W-1:0] view_id [3];
  logic [2:0] view_filled;
  logic [SLOT_W-1:0] stay_ahead;
  logic stay_skip;
  logic step_skip;
  logic [1:0] view_pick;
  logic ahead_valid;
  logic [SLOT_W-1:0] ahead_slot;
  logic [PAGE_HASH_W-1:0] ahead_page;
  logic [ID_W-1:0] ahead_id;
  logic [SLOT_W-1:0] hz_slot;

  for (genvar k = 0; k < 3; k++) begin : g_view
    assign view_page[k] = slot_addr[view_slot[k]][PAGE_LSB +: PAGE_HASH_W];
    assign view_id[k] = slot_id[view_slot[k]];
    assign view_filled[k] = count > (SLOT_W + 1)'(k);
  end

  assign query_due_next = query_valid & (query_slot == (grant ? head_plus_one : head));

  // slot of the next query, counted from the head
  assign stay_ahead = query_due ? view_slot[1] : view_slot[0];
  assign stay_skip = hz_valid & (hz_slot == stay_ahead);
  assign step_skip = hz_valid & (hz_slot == view_slot[1]);
  assign view_pick = grant ? (2'd1 + 2'(step_skip)) : (2'(query_due) + 2'(stay_skip));

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      ahead_valid <= 1'b0;
      hz_valid <= 1'b0;
    end else begin
      ahead_valid <= view_filled[view_pick];
      hz_valid <= ahead_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ahead_slot <= view_slot[view_pick];
    ahead_page <= view_page[view_pick];
    ahead_id <= view_id[view_pick];
    hz_slot <= ahead_slot;
    hz_page <= ahead_page;
    hz_id <= ahead_id;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      query_valid <= 1'b0;
      decide <= 1'b0;
    end else begin
      query_valid <= hz_valid;
      decide <= query_due;
    end
  end

  always_ff @(posedge core_clk) begin
    query_slot <= hz_slot;
  end

  // the match of the previous query with the head is registered against
  // the head of the next cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      query_due <= 1'b0;
    end else begin
      query_due <= query_due_next;
    end
  end

  // head view
  // the head slot's state is registered in every cycle and used in the next.
  // It is one cycle late only after the head moves or its slot becomes
  // ready, and the cycle after a grant never grants.
  logic [SLOT_W-1:0] head_view;
  logic head_ready;
  logic head_mirror;
  logic [LEN_W-1:0] head_len;
  logic [PAGE_HASH_W-1:0] head_page;
  logic [ID_W-1:0] head_id;
  logic [PAGE_HASH_W-1:0] last_page;
  logic [ID_W-1:0] last_id;
  logic [PAGE_HASH_W-1:0] previous_page;
  logic [ID_W-1:0] previous_id;
  logic last_match;
  logic previous_match;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= slot_ready[head_view];
    end
  end

  always_ff @(posedge core_clk) begin
    head_mirror <= slot_mirror[head_view];
    head_len <= slot_len[head_view];
    head_page <= slot_addr[head_view][PAGE_LSB +: PAGE_HASH_W];
    head_id <= slot_id[head_view];
    last_match <= (last_page == slot_addr[head_view][PAGE_LSB +: PAGE_HASH_W]) & (last_id != slot_id[head_view]);
    previous_match <= (previous_page == slot_addr[head_view][PAGE_LSB +: PAGE_HASH_W]) & (previous_id != slot_id[head_view]);
  end

  // allocation
  // the grant is decided from the head view and registered into the alloc
  // outputs, so every receiver sees the pulse and its fields from flops. The
  // readies of the grant cycle still hold in the pulse cycle, since no other
  // pulse comes between them. A grant in the previous cycle blocks this one,
  // so pulses never come in consecutive cycles.
  // The tracker answers a query for pulses up to the cycle before it, which
  // leaves the pulses of grants two to four cycles back to the intercept.
  // Two of those can be grants, so the last two grants are kept.
  logic own_hit;
  logic hazard_clear;
  logic mirror_ready;

  assign own_hit = ((grant_age[1] | grant_age[2] | grant_age[3]) & last_match) | (grant_age[1] & grant_age[3] & previous_match);
  assign hazard_clear = decide & ~hz_hit & ~own_hit;
  assign mirror_ready = hq_ready & (ring_free > (RING_W + 1)'(head_len)) & hazard_clear;
  assign grant = head_ready & ~grant_age[0] & trk_ready & fab_aw_ready & route_ready & (~head_mirror | mirror_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      head <= '0;
      head_data <= '0;
      view_slot[0] <= SLOT_W'(0);
      view_slot[1] <= SLOT_W'(1);
      view_slot[2] <= SLOT_W'(2);
      head_view <= '0;
      grant_age <= '0;
    end else begin
      grant_age <= {grant_age[2:0], grant};
      if (grant) begin
        head <= head_plus_one;
        head_data <= head_plus_one;
        view_slot[0] <= view_slot[0] + SLOT_W'(1);
        view_slot[1] <= view_slot[1] + SLOT_W'(1);
        view_slot[2] <= view_slot[2] + SLOT_W'(1);
        head_view <= head_plus_one;
      end
    end
  end

  assign alloc_valid = grant_age[0];
  assign alloc_tag = trk_tag;

  always_ff @(posedge core_clk) begin
    if (grant) begin
      last_page <= head_page;
      last_id <= head_id;
      previous_page <= last_page;
      previous_id <= last_id;
    end
  end

  // the head slot is copied in every cycle without a pulse, through its own
  // copy of the head pointer because of the width of the select. A grant
  // cycle never has a pulse, so the copy made in it holds through its pulse.
  always_ff @(posedge core_clk) begin
    if (!alloc_valid) begin
      alloc_id <= slot_id[head_data];
      alloc_addr <= slot_addr[head_data];
      alloc_len <= slot_len[head_data];
      alloc_size <= slot_size[head_data];
      alloc_burst <= slot_burst[head_data];
      alloc_cache <= slot_cache[head_data];
      alloc_prot <= slot_prot[head_data];
      alloc_fn <= slot_fn[head_data];
      alloc_mirror <= slot_mirror[head_data];
      alloc_qp <= slot_qp[head_data];
      alloc_psn <= slot_psn[head_data];
      alloc_raddr <= slot_raddr[head_data];
      alloc_key <= slot_key[head_data];
    end
  end

  // slot ready
  // a local write is ready once classified, a mirrored one once its psn is in
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      slot_ready <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (grant & (head == SLOT_W'(i))) begin
          slot_ready[i] <= 1'b0;
        end else if (class_valid & ~class_mirror & (class_slot == SLOT_W'(i))) begin
          slot_ready[i] <= 1'b1;
        end else if (ps_wr_valid & (psn_slot[2] == SLOT_W'(i))) begin
          slot_ready[i] <= 1'b1;
        end
      end
    end
  end

  // registered here and again at the controller, since it crosses the block
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= (count == '0) & ~alloc_valid;
    end
  end

endmodule
