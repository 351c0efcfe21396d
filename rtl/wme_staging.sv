module wme_staging
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rs_valid,
  input  logic rs_mirror,
  input  logic [LEN_W-1:0] rs_len,
  output logic [RING_W:0] ring_free,
  input  logic sw_valid,
  output logic sw_ready,
  input  logic [DATA_W-1:0] sw_data,
  input  logic [STRB_W-1:0] sw_strb,
  input  logic sw_offer,
  output logic st_valid,
  input  logic st_ready,
  output logic [DATA_W-1:0] st_data,
  output logic [STRB_W-1:0] st_strb,
  output logic idle,
  input  logic bist_run,
  input  logic bist_clear,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic bist_value,
  output logic [2*BANKS-1:0] bist_fail
);

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  localparam int WORD_W = RING_W - 3;
  localparam int PAIRS = BANKS / 2;
  localparam int SLICES = 8;
  localparam int SLICE_W = DATA_W / SLICES;
  localparam int RETURN_CYCLES = 3 + PAIRS;
  localparam int OUT_DEPTH = RETURN_CYCLES + 1;
  localparam int PARTIALS = 16;

  logic sw_fire;
  logic sw_full;
  logic st_fire;
  logic st_full;

  // ring space
  logic reserve;
  logic [RING_W:0] reserve_beats;

  assign reserve = rs_valid & rs_mirror;
  assign reserve_beats = reserve ? (RING_W+1)'(rs_len) + (RING_W+1)'(1) : '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      ring_free <= (RING_W+1)'(RING_BEATS);
    end else begin
      ring_free <= ring_free - reserve_beats + (RING_W+1)'(st_fire);
    end
  end

  // every beat of a reservation has left once the whole ring is free again
  // registered here and again at the controller, since it crosses the block
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= (ring_free == (RING_W+1)'(RING_BEATS));
    end
  end

  // write pointer and write broadcast register
  logic [RING_W:0] write_ptr;
  logic [BANKS-1:0] write_sel;
  logic [RING_W-1:0] write_slot;
  logic [DATA_W-1:0] write_data;
  logic [STRB_W-1:0] write_strb;
  logic write_full;
  logic write_held;

  // strobe store
  // the flag and the partial strobes are stored from the write broadcast
  // register one cycle after the handshake, so the and of the 64 strobes
  // reaches only that register. A full strobe fifo holds back every beat,
  // not only partial ones, and stops one entry early for the push still in
  // the register.
  logic beat_full [RING_BEATS];
  logic [STRB_W-1:0] partial_strb [PARTIALS];
  logic [3:0] partial_wr_ptr;
  logic [3:0] partial_rd_ptr;
  logic [4:0] partial_count;
  logic partial_push;
  logic partial_pop;
  logic partial_stop;

  assign sw_full = &sw_strb;
  assign sw_ready = !partial_stop;
  assign sw_fire = sw_valid & sw_ready;
  assign write_held = |write_sel;
  assign partial_push = write_held & !write_full;
  assign partial_pop = st_fire & !st_full;

  always_ff @(posedge core_clk) begin
    if (partial_push) begin
      partial_strb[partial_wr_ptr] <= write_strb;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      partial_wr_ptr <= '0;
      partial_rd_ptr <= '0;
      partial_count <= '0;
    end else begin
      if (partial_push) begin
        partial_wr_ptr <= partial_wr_ptr + 4'd1;
      end
      if (partial_pop) begin
        partial_rd_ptr <= partial_rd_ptr + 4'd1;
      end
      partial_count <= partial_count + 5'(partial_push) - 5'(partial_pop);
    end
  end

  // the stop is registered, so sw_ready reaches the duplicator from a flop.
  // It is the count of the next cycle compared with 15, taken from three
  // compares of the present count selected by the push and the pop.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      partial_stop <= 1'b0;
    end else if (partial_push & !partial_pop) begin
      partial_stop <= partial_count >= 5'(PARTIALS - 2);
    end else if (partial_pop & !partial_push) begin
      partial_stop <= partial_count >= 5'(PARTIALS);
    end else begin
      partial_stop <= partial_count >= 5'(PARTIALS - 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_held) begin
      beat_full[write_slot] <= write_full;
    end
  end

  // the write register loads whenever the dup holds a mirrored beat, since
  // it is used only in the cycle after a handshake; this keeps the handshake
  // off the enables of the wide register
  always_ff @(posedge core_clk) begin
    if (sw_offer) begin
      write_slot <= write_ptr[RING_W-1:0];
      write_data <= sw_data;
      write_strb <= sw_strb;
      write_full <= sw_full;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      write_ptr <= '0;
      write_sel <= '0;
    end else begin
      if (sw_fire) begin
        write_ptr <= write_ptr + (RING_W+1)'(1);
      end
      write_sel <= sw_fire ? (BANKS'(1) << write_ptr[2:0]) : '0;
    end
  end

  // read sequencer and read broadcast register
  // a beat reaches the output fifo seven cycles after its issue: the bank
  // read takes four, and the collection chain one more for each pair east
  // of pair 0
  logic [RING_W:0] read_ptr;
  logic [BANKS-1:0] read_sel;
  logic [WORD_W-1:0] read_word;
  logic [3:0] pending;
  logic read_avail;
  logic read_conflict;
  logic read_room;
  logic read_issue;
  logic [RING_W-1:0] issue_slot;
  logic [RETURN_CYCLES-2:0] return_full;

  // a beat in the write broadcast register can already be read, since the read
  // reaches the macro one cycle after the write. an offered write that a full
  // strobe fifo holds back must not block the read, because only the stream
  // drains that fifo
  assign read_avail = (write_ptr != read_ptr);
  assign read_conflict = sw_fire & (write_ptr[2:0] == read_ptr[2:0]);
  assign read_room = (pending != 4'(OUT_DEPTH)) | st_fire;
  assign read_issue = read_avail & !read_conflict & read_room;

  // both counts are ready before the late issue selects one
  logic [3:0] pending_up;
  logic [3:0] pending_down;

  assign pending_up = pending + 4'(!st_fire);
  assign pending_down = pending - 4'(st_fire);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      read_ptr <= '0;
      read_sel <= '0;
      pending <= '0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr + (RING_W+1)'(1);
      end
      read_sel <= read_issue ? (BANKS'(1) << read_ptr[2:0]) : '0;
      pending <= read_issue ? pending_up : pending_down;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      read_word <= read_ptr[RING_W-1:3];
    end
  end

  // the flag is read one cycle after the issue, when the flag of a beat
  // written in the cycle before the issue has been stored
  always_ff @(posedge core_clk) begin
    issue_slot <= read_ptr[RING_W-1:0];
    return_full <= {return_full[RETURN_CYCLES-3:0], beat_full[issue_slot]};
  end

  // bist bus, registered once more at each bank, since every bit of it
  // selects the input of both macros of the bank
  logic bist_run_q [BANKS];
  logic bist_clear_q [BANKS];
  logic bist_we_q [BANKS];
  logic bist_re_q [BANKS];
  logic [BIST_ADDR_W-1:0] bist_addr_q [BANKS];
  logic bist_value_q [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bist
    // each bank keeps its own reset copy, level with the one above
    logic bank_rst_n_q;

    always_ff @(posedge core_clk) begin
      bank_rst_n_q <= rst_n;
    end

    always_ff @(posedge core_clk) begin
      if (!bank_rst_n_q) begin
        bist_run_q[b] <= 1'b0;
        bist_clear_q[b] <= 1'b0;
        bist_we_q[b] <= 1'b0;
        bist_re_q[b] <= 1'b0;
      end else begin
        bist_run_q[b] <= bist_run;
        bist_clear_q[b] <= bist_clear;
        bist_we_q[b] <= bist_we;
        bist_re_q[b] <= bist_re;
      end
    end

    always_ff @(posedge core_clk) begin
      bist_addr_q[b] <= bist_addr;
      bist_value_q[b] <= bist_value;
    end
  end

  // banks and read collection
  // the read words are gathered from east to west. Each pair adds its own
  // word to the word of the pair east of it and registers the sum in the
  // channel of its even bank, and the output fifo takes the sum of pair 0.
  // A pair takes its word one cycle after its east neighbour, so every word
  // reaches the fifo in the same cycle after its issue, and 512 nets cross
  // each pair boundary once.
  logic [DATA_W-1:0] bank_rdata [BANKS];
  logic [SLICES-1:0] bank_rvalid [BANKS];
  logic [DATA_W-1:0] link_data [PAIRS+1];
  logic [SLICES-1:0] link_valid [PAIRS+1];

  assign link_data[PAIRS] = '0;
  assign link_valid[PAIRS] = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int PAIR = b / 2;

    wme_stage_bank #(
      .HOLD   (PAIRS - 1 - PAIR),
      .SLICES (SLICES)
    ) u_bank (
      .core_clk   (core_clk),
      .test_mode  (test_mode),
      .wr_en      (write_sel[b]),
      .wr_addr    (write_slot[RING_W-1:3]),
      .wr_data    (write_data),
      .rd_en      (read_sel[b]),
      .rd_addr    (read_word),
      .rd_data    (bank_rdata[b]),
      .rd_valid   (bank_rvalid[b]),
      .bist_run   (bist_run_q[b]),
      .bist_clear (bist_clear_q[b]),
      .bist_we    (bist_we_q[b]),
      .bist_re    (bist_re_q[b]),
      .bist_addr  (bist_addr_q[b]),
      .bist_value (bist_value_q[b]),
      .bist_fail  (bist_fail[2*b +: 2])
    );

    if (b % 2 == 0) begin : g_link
      logic [SLICES-1:0] valid_next;
      logic [DATA_W-1:0] data_next;

      // the east word is held under its enable, so its valid masks it
      for (genvar s = 0; s < SLICES; s++) begin : g_slice
        assign valid_next[s] = bank_rvalid[b][s] | bank_rvalid[b+1][s] | link_valid[PAIR+1][s];
        assign data_next[s*SLICE_W +: SLICE_W] = bank_rdata[b][s*SLICE_W +: SLICE_W]
          | bank_rdata[b+1][s*SLICE_W +: SLICE_W]
          | (link_data[PAIR+1][s*SLICE_W +: SLICE_W] & {SLICE_W{link_valid[PAIR+1][s]}});
      end

      // the output fifo is the register of the west pair
      if (PAIR == 0) begin : g_west
        assign link_data[PAIR] = data_next;
        assign link_valid[PAIR] = valid_next;
      end else begin : g_register
        logic link_rst_n_q;
        logic [SLICES-1:0] valid_q;
        logic [DATA_W-1:0] data_q;

        always_ff @(posedge core_clk) begin
          link_rst_n_q <= rst_n;
        end

        always_ff @(posedge core_clk) begin
          if (!link_rst_n_q) begin
            valid_q <= '0;
          end else begin
            valid_q <= valid_next;
          end
        end

        for (genvar s = 0; s < SLICES; s++) begin : g_slice
          always_ff @(posedge core_clk) begin
            if (valid_next[s]) begin
              data_q[s*SLICE_W +: SLICE_W] <= data_next[s*SLICE_W +: SLICE_W];
            end
          end
        end

        assign link_data[PAIR] = data_q;
        assign link_valid[PAIR] = valid_q;
      end
    end
  end

  // output fifo, written from the west end of the collection chain, pointers one-hot
  logic [DATA_W-1:0] out_data [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_full;
  logic [OUT_DEPTH-1:0] out_wr_sel;
  logic [OUT_DEPTH-1:0] out_rd_sel;
  logic [3:0] out_count;
  logic out_push;

  assign out_push = link_valid[0][0];

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      always_ff @(posedge core_clk) begin
        if (link_valid[0][s] && out_wr_sel[e]) begin
          out_data[e][s*SLICE_W +: SLICE_W] <= link_data[0][s*SLICE_W +: SLICE_W];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (out_push && out_wr_sel[e]) begin
        out_full[e] <= return_full[RETURN_CYCLES-2];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      out_wr_sel <= OUT_DEPTH'(1);
      out_rd_sel <= OUT_DEPTH'(1);
      out_count <= '0;
    end else begin
      if (out_push) begin
        out_wr_sel <= {out_wr_sel[OUT_DEPTH-2:0], out_wr_sel[OUT_DEPTH-1]};
      end
      if (st_fire) begin
        out_rd_sel <= {out_rd_sel[OUT_DEPTH-2:0], out_rd_sel[OUT_DEPTH-1]};
      end
      out_count <= out_count + 4'(out_push) - 4'(st_fire);
    end
  end

  // stream
  always_comb begin
    st_data = '0;
    for (int e = 0; e < OUT_DEPTH; e++) begin
      st_data = st_data | (out_data[e] & {DATA_W{out_rd_sel[e]}});
    end
  end

  assign st_valid = (out_count != 4'd0);
  assign st_fire = st_valid & st_ready;
  assign st_full = |(out_full & out_rd_sel);
  assign st_strb = st_full ? '1 : partial_strb[partial_rd_ptr];

endmodule
