module wme_retire
  import wme_pkg::*;
#(
  parameter int ENTRIES = 160
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic [ENTRIES-1:0] done,
  input  logic [2*ENTRIES-1:0] resp,
  input  logic alloc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_W-1:0] alloc_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic free_valid,
  output logic [TAG_W-1:0] free_tag,
  output logic cr_ren,
  output logic [TAG_W-1:0] cr_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CMPL_W-1:0] cr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic b_valid,
  input  logic b_ready,
  output logic [ID_W-1:0] b_id,
  output logic [1:0] b_resp,
  output logic ev_bresp_error
);

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  localparam int DEPTH = 8;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam logic [TAG_W-1:0] LAST_TAG = TAG_W'(ENTRIES - 1);

  logic [ENTRIES-1:0] done_q;
  logic [2*ENTRIES-1:0] resp_q;
  logic [TAG_W-1:0] head_q;
  logic fire;

  // done vector
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      done_q <= '0;
    end else begin
      done_q <= done;
    end
  end

  // the responses come from the whole length, so they are registered with the done vector
  always_ff @(posedge core_clk) begin
    resp_q <= resp;
  end

  // record fetch, in allocation order and only for tags already allocated
  logic [TAG_W:0] pending_q;
  logic [SLOT_W:0] credit_q;
  logic [TAG_W-1:0] fetch_tag_q;
  logic [3:0] read_valid_q;
  logic fetch;

  assign fetch = (pending_q != '0) & (credit_q != (SLOT_W + 1)'(DEPTH));

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      pending_q <= '0;
      credit_q <= '0;
      fetch_tag_q <= '0;
      read_valid_q <= '0;
    end else begin
      pending_q <= pending_q + (TAG_W + 1)'(alloc_valid) - (TAG_W + 1)'(fetch);
      credit_q <= credit_q + (SLOT_W + 1)'(fetch) - (SLOT_W + 1)'(fire);
      read_valid_q <= {read_valid_q[2:0], fetch};
      if (fetch) begin
        fetch_tag_q <= (fetch_tag_q == LAST_TAG) ? '0 : fetch_tag_q + 1'b1;
      end
    end
  end

  assign cr_ren = fetch;
  assign cr_raddr = fetch_tag_q;

  // returned records
  // the id of a returned record is registered before it is stored, because
  // the completion table's bank select reaches it late
  logic [ID_W-1:0] record_return_q;
  logic [ID_W-1:0] record_id_q [DEPTH];
  logic [SLOT_W-1:0] write_slot_q;
  logic [SLOT_W-1:0] read_slot_q;
  logic [SLOT_W:0] held_q;
  logic record_in;

  assign record_in = read_valid_q[3];

  always_ff @(posedge core_clk) begin
    record_return_q <= cr_rdata[CMPL_ID_LSB +: ID_W];
    if (record_in) begin
      record_id_q[write_slot_q] <= record_return_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      write_slot_q <= '0;
      read_slot_q <= '0;
      held_q <= '0;
    end else begin
      write_slot_q <= write_slot_q + SLOT_W'(record_in);
      read_slot_q <= read_slot_q + SLOT_W'(fire);
      held_q <= held_q + (SLOT_W + 1)'(record_in) - (SLOT_W + 1)'(fire);
    end
  end

  // b response for the head
  // the head is also kept one-hot, so that its done bit and response are an
  // and-or of registered bits with no decoder in front
  logic [ENTRIES-1:0] head_onehot;
  logic head_done;
  logic [1:0] head_resp;

  always_comb begin
    head_done = |(done_q & head_onehot);
    head_resp = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_resp = head_resp | (resp_q[2*i +: 2] & {2{head_onehot[i]}});
    end
  end

  assign b_valid = head_done & (held_q != '0);
  assign b_id = record_id_q[read_slot_q];
  assign b_resp = head_resp;
  assign fire = b_valid & b_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      head_q <= '0;
      head_onehot <= ENTRIES'(1);
    end else if (fire) begin
      head_q <= (head_q == LAST_TAG) ? '0 : head_q + 1'b1;
      head_onehot <= {head_onehot[ENTRIES-2:0], head_onehot[ENTRIES-1]};
    end
  end

  // free, registered because it is broadcast to every segment. The error
  // event for the counters goes with it.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      free_valid <= 1'b0;
      free_tag <= '0;
      ev_bresp_error <= 1'b0;
    end else begin
      free_valid <= fire;
      ev_bresp_error <= fire & b_resp[1];
      if (fire) begin
        free_tag <= head_q;
      end
    end
  end

endmodule
