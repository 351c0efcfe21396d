module wme_id_order
  import wme_pkg::*;
#(
  parameter int ENTRIES = 160
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic push_valid,
  input  logic [ID_W-1:0] push_id,
  input  logic [TAG_W-1:0] push_tag,
  input  logic fb_valid,
  input  logic [ID_W-1:0] fb_id,
  input  logic [1:0] fb_resp,
  output logic lb_valid,
  output logic [TAG_W-1:0] lb_tag,
  output logic [1:0] lb_resp,
  output logic ev_unexpected
);

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  localparam int IDS = 1 << ID_W;

  // pushes come from the allocation broadcast and are registered on arrival
  logic push_in_valid;
  logic [ID_W-1:0] push_in_id;
  logic [TAG_W-1:0] push_in_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      push_in_valid <= 1'b0;
    end else begin
      push_in_valid <= push_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    push_in_id <= push_id;
    push_in_tag <= push_tag;
  end

  logic [IDS-1:0] listed_q;
  logic [TAG_W-1:0] head_q [IDS];
  logic [TAG_W-1:0] tail_q [IDS];
  logic [TAG_W-1:0] next_q [ENTRIES];
  logic [ENTRIES-1:0] linked_q;

  // pops and pushes are registered and change the lists one cycle later
  logic pop_valid_q;
  logic [ID_W-1:0] pop_id_q;
  logic [TAG_W-1:0] pop_tag_q;
  logic push_valid_q;
  logic [ID_W-1:0] push_id_q;
  logic [TAG_W-1:0] push_tag_q;
  logic [TAG_W-1:0] push_tail_q;
  logic [IDS-1:0] push_sel_q;
  logic [IDS-1:0] settle_sel_q;
  logic push_listed_q;
  logic push_meets_pop_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      pop_valid_q <= 1'b0;
      push_valid_q <= 1'b0;
    end else begin
      pop_valid_q <= pop_found;
      push_valid_q <= push_in_valid;
    end
  end

  // the tail is read in the cycle of the push, where it is already final
  // because pushes never come in consecutive cycles
  always_ff @(posedge core_clk) begin
    pop_id_q <= fb_id;
    pop_tag_q <= pop_tag;
    push_id_q <= push_in_id;
    push_tag_q <= push_in_tag;
    push_tail_q <= tail_q[push_in_id];
  end

  assert property (@(posedge core_clk) disable iff (!rst_n_q) push_valid_q |-> !push_in_valid);

  // list selects, decoded a cycle ahead from the ids of the push and the pop
  for (genvar k = 0; k < IDS; k++) begin : g_select
    always_ff @(posedge core_clk) begin
      if (!rst_n_q) begin
        push_sel_q[k] <= 1'b0;
        settle_sel_q[k] <= 1'b0;
      end else begin
        push_sel_q[k] <= push_in_valid & (push_in_id == ID_W'(k));
        settle_sel_q[k] <= pop_valid_q & (pop_id_q == ID_W'(k));
      end
    end
  end

  // link of the registered pop, and-or select so that a tag past the last entry reads zero
  logic [TAG_W-1:0] popped_next;
  logic popped_last;

  always_comb begin
    popped_next = '0;
    popped_last = 1'b1;
    for (int j = 0; j < ENTRIES; j++) begin
      popped_next = popped_next | (next_q[j] & {TAG_W{pop_tag_q == TAG_W'(j)}});
      popped_last = popped_last & ~(linked_q[j] & (pop_tag_q == TAG_W'(j)));
    end
  end

  // pop result, registered before it reaches the head table
  logic settle_valid_q;
  logic [ID_W-1:0] settle_id_q;
  logic [TAG_W-1:0] settle_head_q;
  logic settle_drained_q;

  // lookup by fabric b
  // a b of the id popped in the previous cycle finds its head in the link of
  // that pop, and one of the id popped two cycles before in the registered
  // pop result, since the head table only holds either from the cycle after.
  // The registered push is not seen here: the fabric returns no b within
  // four cycles of the allocation pulse, and a push only moves a tail or
  // fills an empty list.
  logic repeat_id;
  logic settle_id;
  logic found;
  logic pop_found;
  logic [TAG_W-1:0] pop_tag;

  assign repeat_id = pop_valid_q & (fb_id == pop_id_q);
  assign settle_id = settle_valid_q & (fb_id == settle_id_q);

  always_comb begin
    if (repeat_id) begin
      found = ~popped_last;
      pop_tag = popped_next;
    end else if (settle_id) begin
      found = ~settle_drained_q;
      pop_tag = settle_head_q;
    end else begin
      found = listed_q[fb_id];
      pop_tag = head_q[fb_id];
    end
  end

  assign pop_found = fb_valid & found;

  // the tag found leaves from the pop register, since it is broadcast to
  // every tracker segment; its response and the unexpected event go with it
  logic [1:0] pop_bresp_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      ev_unexpected <= 1'b0;
    end else begin
      ev_unexpected <= fb_valid & ~found;
    end
  end

  always_ff @(posedge core_clk) begin
    pop_bresp_q <= fb_resp;
  end

  assign lb_valid = pop_valid_q;
  assign lb_tag = pop_tag_q;
  assign lb_resp = pop_bresp_q;

  // list update
  // a pop of a list that a push of the same cycle refills leaves the pushed
  // tag at the head. A push that meets the registered result of a pop which
  // emptied its list starts the list afresh.
  logic link;
  logic refill;
  logic settle_empty;

  assign refill = push_valid_q & (push_id_q == pop_id_q) & popped_last;
  assign settle_empty = push_meets_pop_q & settle_drained_q;
  assign link = push_valid_q & push_listed_q & ~settle_empty;

  // the list state that the registered push meets is taken in the cycle of
  // the push, which has no registered push of its own: whether its list is
  // still listed after a settle in that cycle, and whether the pop of that
  // cycle is of the same id
  always_ff @(posedge core_clk) begin
    push_listed_q <= listed_q[push_in_id] & ~(settle_valid_q & settle_drained_q & (settle_id_q == push_in_id));
    push_meets_pop_q <= pop_valid_q & (pop_id_q == push_in_id);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      settle_valid_q <= 1'b0;
    end else begin
      settle_valid_q <= pop_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    settle_id_q <= pop_id_q;
    settle_head_q <= refill ? push_tag_q : popped_next;
    settle_drained_q <= popped_last & ~refill;
  end

  for (genvar k = 0; k < IDS; k++) begin : g_list
    logic push_here;
    logic settle_here;
    logic drained;
    logic empty;

    assign push_here = push_sel_q[k];
    assign settle_here = settle_sel_q[k];
    assign drained = settle_here & settle_drained_q;
    assign empty = ~listed_q[k] | drained;

    always_ff @(posedge core_clk) begin
      if (!rst_n_q) begin
        listed_q[k] <= 1'b0;
      end else begin
        listed_q[k] <= push_here | (listed_q[k] & ~drained);
      end
    end

    // a push into an empty list starts it afresh
    always_ff @(posedge core_clk) begin
      if (push_here & empty) begin
        head_q[k] <= push_tag_q;
      end else if (settle_here & ~settle_drained_q) begin
        head_q[k] <= settle_head_q;
      end
    end

    always_ff @(posedge core_clk) begin
      if (push_here) begin
        tail_q[k] <= push_tag_q;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n_q) settle_valid_q |-> listed_q[settle_id_q]);

  // a tag is the last of its list while nothing is linked behind it. The tail
  // of an empty list is stale and may name a tag now linked into another list.
  for (genvar j = 0; j < ENTRIES; j++) begin : g_link
    logic link_here;

    assign link_here = link & (push_tail_q == TAG_W'(j));

    always_ff @(posedge core_clk) begin
      if (link_here) begin
        next_q[j] <= push_tag_q;
      end
    end

    always_ff @(posedge core_clk) begin
      if (link_here) begin
        linked_q[j] <= 1'b1;
      end else if (push_valid_q & (push_tag_q == TAG_W'(j))) begin
        linked_q[j] <= 1'b0;
      end
    end
  end

endmodule
