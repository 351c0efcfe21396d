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

  localparam int IDS = 1 << ID_W;

  logic [IDS-1:0] listed_q;
  logic [TAG_W-1:0] head_q [IDS];
  logic [TAG_W-1:0] tail_q [IDS];
  logic [TAG_W-1:0] next_q [ENTRIES];

  // pop by fabric b
  logic pop_listed;
  logic pop_last;
  logic [TAG_W-1:0] pop_head;
  logic [TAG_W-1:0] pop_next;

  assign pop_listed = listed_q[fb_id];
  assign pop_head = head_q[fb_id];
  assign pop_last = pop_head == tail_q[fb_id];

  // and-or select, so that a tag past the last entry reads zero
  always_comb begin
    pop_next = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      pop_next = pop_next | (next_q[j] & {TAG_W{pop_head == TAG_W'(j)}});
    end
  end

  assign lb_valid = fb_valid & pop_listed;
  assign lb_tag = pop_head;
  assign lb_resp = fb_resp;
  assign ev_unexpected = fb_valid & ~pop_listed;

  // push at allocation
  logic push_listed;
  logic [TAG_W-1:0] push_tail;

  assign push_listed = listed_q[push_id];
  assign push_tail = tail_q[push_id];

  for (genvar k = 0; k < IDS; k++) begin : g_list
    logic push_here;
    logic pop_here;
    logic drained;

    assign push_here = push_valid & (push_id == ID_W'(k));
    assign pop_here = lb_valid & (fb_id == ID_W'(k));
    assign drained = pop_here & pop_last;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        listed_q[k] <= 1'b0;
      end else begin
        listed_q[k] <= push_here | (listed_q[k] & ~drained);
      end
    end

    // a push into a list that is empty, or emptied by a pop in this cycle, starts the list afresh
    always_ff @(posedge core_clk) begin
      if (push_here & (~listed_q[k] | drained)) begin
        head_q[k] <= push_tag;
      end else if (pop_here) begin
        head_q[k] <= pop_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (push_here) begin
        tail_q[k] <= push_tag;
      end
    end
  end

  // the tail of an empty list is stale and may name a tag now linked into another list
  for (genvar j = 0; j < ENTRIES; j++) begin : g_link
    always_ff @(posedge core_clk) begin
      if (push_valid & push_listed & (push_tail == TAG_W'(j))) begin
        next_q[j] <= push_tag;
      end
    end
  end

endmodule
