module wme_track_seg
  import wme_pkg::*;
#(
  parameter int BASE = 0,
  parameter int SIZE = 20
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic rack_valid,
  input  logic [QP_W-1:0] rack_qp,
  input  logic [PSN_W-1:0] rack_psn,
  input  logic alloc_valid,
  input  logic [TAG_W-1:0] alloc_tag,
  input  logic alloc_mirror,
  input  logic [QP_W-1:0] alloc_qp,
  input  logic [PSN_W-1:0] alloc_psn,
  input  logic [ID_W-1:0] alloc_id,
  input  logic [PAGE_HASH_W-1:0] alloc_page,
  input  logic lb_valid,
  input  logic [TAG_W-1:0] lb_tag,
  input  logic [1:0] lb_resp,
  input  logic free_valid,
  input  logic [TAG_W-1:0] free_tag,
  input  logic hz_valid,
  input  logic [PAGE_HASH_W-1:0] hz_page,
  input  logic [ID_W-1:0] hz_id,
  output logic hz_hit,
  output logic [SIZE-1:0] done,
  output logic [2*SIZE-1:0] resp,
  input  logic rst_relay_in_n,
  output logic rst_relay_n
);

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // relay of the core reset on its way to every unit; only the first
  // segment's is used
  always_ff @(posedge core_clk) begin
    rst_relay_n <= rst_relay_in_n;
  end

  localparam int GROUP = 5;
  localparam int COPIES = (SIZE + GROUP - 1) / GROUP;

  // broadcast registers
  logic alloc_here;
  logic [SIZE-1:0] alloc_onehot;
  logic [SIZE-1:0] alloc_onehot_q;
  logic alloc_mirror_q;
  logic [QP_W-1:0] alloc_qp_q;
  logic [PSN_W-1:0] alloc_psn_q;
  logic [ID_W-1:0] alloc_id_q;
  logic [PAGE_HASH_W-1:0] alloc_page_q;
  logic [COPIES-1:0] rack_valid_q;
  logic [QP_W-1:0] rack_qp_q [COPIES];
  logic [PSN_W-1:0] rack_psn_q [COPIES];
  logic lb_valid_q;
  logic [TAG_W-1:0] lb_tag_q;
  logic [1:0] lb_resp_q;
  logic free_valid_q;
  logic [TAG_W-1:0] free_tag_q;
  logic hz_valid_q;
  logic [PAGE_HASH_W-1:0] hz_page_q [COPIES];
  logic [ID_W-1:0] hz_id_q [COPIES];

  // the allocation payload is the widest broadcast, so only the segment that owns the tag loads it
  assign alloc_here = alloc_valid & ((alloc_tag - TAG_W'(BASE)) < TAG_W'(SIZE));

  // the entry's tag is decoded before the broadcast register, so each entry sees one flop and no compare
  for (genvar i = 0; i < SIZE; i++) begin : g_alloc_decode
    assign alloc_onehot[i] = alloc_valid & (alloc_tag == TAG_W'(BASE + i));
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      alloc_onehot_q <= '0;
      rack_valid_q <= '0;
      lb_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
      hz_valid_q <= 1'b0;
    end else begin
      alloc_onehot_q <= alloc_onehot;
      rack_valid_q <= {COPIES{rack_valid}};
      lb_valid_q <= lb_valid;
      free_valid_q <= free_valid;
      hz_valid_q <= hz_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc_here) begin
      alloc_mirror_q <= alloc_mirror;
      alloc_qp_q <= alloc_qp;
      alloc_psn_q <= alloc_psn;
      alloc_id_q <= alloc_id;
      alloc_page_q <= alloc_page;
    end
  end

  // the acknowledgment reaches every entry, so its registers are kept once
  // per group of entries to split the fanout
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge core_clk) begin
      if (rack_valid) begin
        rack_qp_q[c] <= rack_qp;
        rack_psn_q[c] <= rack_psn;
      end
    end
  end

  // the hazard query, like the acknowledgment, is kept once per group of entries
  for (genvar c = 0; c < COPIES; c++) begin : g_query_copy
    always_ff @(posedge core_clk) begin
      hz_page_q[c] <= hz_page;
      hz_id_q[c] <= hz_id;
    end
  end

  // the tag and query fields load in every cycle, so the late lookup and
  // query valids reach no select on these narrow registers
  always_ff @(posedge core_clk) begin
    lb_tag_q <= lb_tag;
    lb_resp_q <= lb_resp;
  end

  always_ff @(posedge core_clk) begin
    if (free_valid) begin
      free_tag_q <= free_tag;
    end
  end

  // entries
  logic [SIZE-1:0] hz_match;

  for (genvar i = 0; i < SIZE; i++) begin : g_entry
    localparam logic [TAG_W-1:0] TAG = TAG_W'(BASE + i);
    localparam int COPY = i / GROUP;

    logic valid_q;
    logic local_q;
    logic remote_q;
    logic done_q;
    logic [1:0] bresp_q;
    logic [QP_W-1:0] qp_q;
    logic [PSN_W-1:0] psn_q;
    logic [ID_W-1:0] id_q;
    logic [PAGE_HASH_W-1:0] page_q;

    logic alloc_hit;
    logic free_hit;
    logic lb_hit;
    logic ack_hit;
    logic ack_match;
    logic ack_candidate_q;
    logic ack_borrow_q;
    logic ack_after_q;
    logic ack_after_borrow_q;
    logic [PSN_W/2:0] low_distance;
    logic [PSN_W/2-1:0] high_distance;
    logic [PSN_W/2-1:0] high_distance_borrow;
    logic psn_after;
    logic valid_next;
    logic local_next;
    logic remote_next;

    assign alloc_hit = alloc_onehot_q[i];
    assign free_hit = free_valid_q & (free_tag_q == TAG);
    assign lb_hit = lb_valid_q & (lb_tag_q == TAG);

    // cumulative acknowledgment, serial comparison over the 24-bit sequence space
    // The sign of the distance is a carry select: the low half's borrow and the high half's sign for both borrows
    // are registered, and the select falls into the next cycle, so that synthesis cannot fold the halves back
    // into one long subtraction.
    assign low_distance = {1'b0, rack_psn_q[COPY][PSN_W/2-1:0]} - {1'b0, psn_q[PSN_W/2-1:0]};
    assign high_distance = rack_psn_q[COPY][PSN_W-1:PSN_W/2] - psn_q[PSN_W-1:PSN_W/2];
    assign high_distance_borrow = rack_psn_q[COPY][PSN_W-1:PSN_W/2] + ~psn_q[PSN_W-1:PSN_W/2];
    assign ack_hit = rack_valid_q[COPY] & (rack_qp_q[COPY] == qp_q);
    assign psn_after = ack_borrow_q ? ack_after_borrow_q : ack_after_q;
    assign ack_match = ack_candidate_q & ~psn_after;

    assign valid_next = alloc_hit | (valid_q & ~free_hit);
    assign local_next = ~alloc_hit & (local_q | lb_hit);
    assign remote_next = alloc_hit ? ~alloc_mirror_q : (remote_q | ack_match);

    // the match is registered and sets the remote bit a cycle later. A match
    // made against the fields of an entry that is allocated in the same
    // cycle belongs to the old write and is dropped.
    always_ff @(posedge core_clk) begin
      if (!rst_n_q) begin
        ack_candidate_q <= 1'b0;
      end else begin
        ack_candidate_q <= ack_hit & ~alloc_hit;
      end
    end

    always_ff @(posedge core_clk) begin
      ack_borrow_q <= low_distance[PSN_W/2];
      ack_after_q <= high_distance[PSN_W/2-1];
      ack_after_borrow_q <= high_distance_borrow[PSN_W/2-1];
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n_q) begin
        valid_q <= 1'b0;
        done_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
        done_q <= valid_next & local_next & remote_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (alloc_hit | lb_hit) begin
        local_q <= local_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (alloc_hit | ack_match) begin
        remote_q <= remote_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (lb_hit) begin
        bresp_q <= lb_resp_q;
      end
    end

    always_ff @(posedge core_clk) begin
      if (alloc_hit) begin
        qp_q <= alloc_qp_q;
        psn_q <= alloc_psn_q;
        id_q <= alloc_id_q;
        page_q <= alloc_page_q;
      end
    end

    // ordering hazard
    assign hz_match[i] = valid_q & ~local_q & (page_q == hz_page_q[COPY]) & (id_q != hz_id_q[COPY]);

    assign done[i] = done_q;
    assign resp[2*i +: 2] = bresp_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      hz_hit <= 1'b0;
    end else begin
      hz_hit <= hz_valid_q & (|hz_match);
    end
  end

endmodule
