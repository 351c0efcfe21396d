module wme_tracker
  import wme_pkg::*;
#(
  parameter int ENTRIES = 160
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rack_valid,
  input  logic [QP_W-1:0] rack_qp,
  input  logic [PSN_W-1:0] rack_psn,
  input  logic alloc_valid,
  input  logic alloc_mirror,
  input  logic [QP_W-1:0] alloc_qp,
  input  logic [PSN_W-1:0] alloc_psn,
  input  logic [ID_W-1:0] alloc_id,
  input  logic [PAGE_HASH_W-1:0] alloc_page,
  output logic alloc_ready,
  output logic [TAG_W-1:0] alloc_tag,
  input  logic lb_valid,
  input  logic [TAG_W-1:0] lb_tag,
  input  logic [1:0] lb_resp,
  input  logic free_valid,
  input  logic [TAG_W-1:0] free_tag,
  input  logic hz_valid,
  input  logic [PAGE_HASH_W-1:0] hz_page,
  input  logic [ID_W-1:0] hz_id,
  output logic hz_hit,
  output logic [ENTRIES-1:0] done,
  output logic [2*ENTRIES-1:0] resp,
  output logic empty,
  output logic [TAG_W:0] count,
  output logic ev_rack,
  output logic rst_relay_n
);

  // reset, registered once near its loads, from the relay in the first
  // segment
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_relay_n;
  end

  localparam int SIZE = ENTRIES / SEGMENTS;
  localparam logic [TAG_W-1:0] LAST_TAG = TAG_W'(ENTRIES - 1);
  localparam logic [TAG_W:0] FULL = (TAG_W + 1)'(ENTRIES);

  // acknowledgment input register
  // rack_valid loads with no logic before its flop, and the reset and test
  // mode mask it behind the flop from a register of their own
  logic rack_valid_pin;
  logic rack_open_q;
  logic rack_accept;
  logic [QP_W-1:0] rack_qp_q;
  logic [PSN_W-1:0] rack_psn_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      rack_open_q <= 1'b0;
    end else begin
      rack_open_q <= ~test_mode;
    end
  end

  always_ff @(posedge core_clk) begin
    rack_valid_pin <= rack_valid;
  end

  always_ff @(posedge core_clk) begin
    if (rack_valid) begin
      rack_qp_q <= rack_qp;
      rack_psn_q <= rack_psn;
    end
  end

  assign rack_accept = rack_valid_pin & rack_open_q;
  assign ev_rack = rack_accept;

  // tail pointer
  logic [TAG_W-1:0] tail_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      tail_q <= '0;
    end else if (alloc_valid) begin
      tail_q <= (tail_q == LAST_TAG) ? '0 : tail_q + 1'b1;
    end
  end

  assign alloc_tag = tail_q;

  // occupancy
  // the alloc and free pulses are registered on arrival and counted a cycle
  // later. The pulse arriving in this cycle is added to ready as well: grants
  // are never in consecutive cycles, so it is the only allocation that the
  // count misses when the next grant is decided. A free counted late only
  // holds ready low for a cycle.
  logic alloc_in;
  logic free_in;
  logic [TAG_W:0] count_q;
  logic [TAG_W:0] count_next;
  logic ready_q;
  logic empty_q;

  logic below_full_less_two;
  logic below_full_less_one;
  logic below_full;
  logic at_most_full;
  logic ready_pulse;
  logic ready_no_pulse;
  logic ready_next;

  assign count_next = count_q + (TAG_W + 1)'(alloc_in) - (TAG_W + 1)'(free_in);

  // ready compares the old count with constants in parallel and then picks by the pulses, to keep the adder off
  // it. The arriving pulse makes the last pick, as it does for the tail pointer.
  assign below_full_less_two = count_q < FULL - (TAG_W + 1)'(2);
  assign below_full_less_one = count_q < FULL - (TAG_W + 1)'(1);
  assign below_full = count_q < FULL;
  assign at_most_full = count_q <= FULL;
  assign ready_pulse = (alloc_in & ~free_in) ? below_full_less_two : ((free_in & ~alloc_in) ? below_full : below_full_less_one);
  assign ready_no_pulse = (alloc_in & ~free_in) ? below_full_less_one : ((free_in & ~alloc_in) ? at_most_full : below_full);
  assign ready_next = alloc_valid ? ready_pulse : ready_no_pulse;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      alloc_in <= 1'b0;
      free_in <= 1'b0;
      count_q <= '0;
      ready_q <= 1'b0;
      empty_q <= 1'b0;
    end else begin
      alloc_in <= alloc_valid;
      free_in <= free_valid;
      count_q <= count_next;
      ready_q <= ready_next;
      empty_q <= (count_q == '0) & ~alloc_in;
    end
  end

  assign alloc_ready = ready_q;
  assign count = count_q;
  assign empty = empty_q;

  // segments
  logic [SEGMENTS-1:0] segment_hit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SEGMENTS-1:0] segment_relay_n;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    wme_track_seg #(
      .BASE (s * SIZE),
      .SIZE (SIZE)
    ) u_segment (
      .core_clk     (core_clk),
      .rst_n        (rst_relay_n),
      .rack_valid   (rack_accept),
      .rack_qp      (rack_qp_q),
      .rack_psn     (rack_psn_q),
      .alloc_valid  (alloc_valid),
      .alloc_tag    (tail_q),
      .alloc_mirror (alloc_mirror),
      .alloc_qp     (alloc_qp),
      .alloc_psn    (alloc_psn),
      .alloc_id     (alloc_id),
      .alloc_page   (alloc_page),
      .lb_valid     (lb_valid),
      .lb_tag       (lb_tag),
      .lb_resp      (lb_resp),
      .free_valid   (free_valid),
      .free_tag     (free_tag),
      .hz_valid     (hz_valid),
      .hz_page      (hz_page),
      .hz_id        (hz_id),
      .hz_hit       (segment_hit[s]),
      .done         (done[s*SIZE +: SIZE]),
      .resp         (resp[2*s*SIZE +: 2*SIZE]),
      .rst_relay_in_n (rst_n),
      .rst_relay_n  (segment_relay_n[s])
    );
  end

  // the core reset passes one register in the first segment, near the
  // middle of the length, on its way to every unit, so that no reset wire
  // spans the whole block
  assign rst_relay_n = segment_relay_n[0];

  // the segments span the length, so their hits are gathered in a register
  // of their own and reach the intercept a cycle later
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      hz_hit <= 1'b0;
    end else begin
      hz_hit <= |segment_hit;
    end
  end

endmodule
