module wme_hdr_build
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push_valid,
  input  logic push_mirror,
  input  logic [ADDR_W-1:0] push_raddr,
  input  logic [KEY_W-1:0] push_key,
  input  logic [PSN_W-1:0] push_psn,
  input  logic [QP_W-1:0] push_qp,
  input  logic [2:0] push_size,
  input  logic [1:0] push_burst,
  input  logic [LEN_W-1:0] push_len,
  output logic hq_ready,
  input  logic st_valid,
  output logic st_ready,
  input  logic [DATA_W-1:0] st_data,
  input  logic [STRB_W-1:0] st_strb,
  output logic mir_valid,
  input  logic mir_ready,
  output logic [DATA_W-1:0] mir_data,
  output logic [STRB_W-1:0] mir_strb,
  output logic [HDR_W-1:0] mir_hdr,
  output logic [2:0] mir_size,
  output logic [1:0] mir_burst,
  output logic mir_sop,
  output logic mir_eop,
  output logic idle
);

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  localparam int HEADERS = 8;
  localparam int OUT_W = DATA_W + STRB_W + HDR_W + 3 + 2 + 2;
  localparam int OUT_SLICES = 12;
  localparam int OUT_SLICE_W = 64;

  // header queue
  logic [HDR_W-1:0] queue_hdr [HEADERS];
  logic [2:0] queue_size [HEADERS];
  logic [1:0] queue_burst [HEADERS];
  logic [LEN_W-1:0] queue_len [HEADERS];
  logic [2:0] queue_wr_ptr;
  logic [2:0] queue_rd_ptr;
  logic [2:0] queue_rd_next;
  logic [3:0] queue_count;
  logic queue_push;
  logic queue_pop;

  assign queue_push = push_valid & push_mirror;
  assign hq_ready = (queue_count != 4'(HEADERS));
  assign queue_rd_next = queue_rd_ptr + 3'(queue_pop);

  always_ff @(posedge core_clk) begin
    if (queue_push) begin
      queue_hdr[queue_wr_ptr] <= {push_qp, push_psn, push_key, push_raddr};
      queue_size[queue_wr_ptr] <= push_size;
      queue_burst[queue_wr_ptr] <= push_burst;
      queue_len[queue_wr_ptr] <= push_len;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_wr_ptr <= queue_wr_ptr + 3'd1;
      end
      queue_rd_ptr <= queue_rd_next;
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // length of the head write, registered so that the beat count compare
  // starts from flops. A header pushed into an empty queue, or behind the one
  // popped, is taken straight from the push.
  logic [LEN_W-1:0] head_len;

  always_ff @(posedge core_clk) begin
    if (queue_push & (queue_rd_next == queue_wr_ptr)) begin
      head_len <= push_len;
    end else begin
      head_len <= queue_len[queue_rd_next];
    end
  end

  // position in the current write
  logic st_fire;
  logic [LEN_W-1:0] beat_count;
  logic first_beat;
  logic last_beat;

  assign first_beat = (beat_count == '0);
  assign last_beat = (beat_count == head_len);
  assign queue_pop = st_fire & last_beat;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      beat_count <= '0;
    end else if (st_fire) begin
      if (last_beat) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // output queue
  // two entries read through a mux on the registered read pointer, so that
  // mir_ready only moves that pointer and the count. Every beat carries the
  // header fields of its write, so they stay in place through the write as
  // both entries alternate.
  logic out_write_ptr;
  logic [OUT_SLICES-1:0] out_read_sel;
  logic [1:0] out_count;
  logic [1:0] out_count_next;
  logic out_valid;
  logic out_pop;
  logic st_ready_reg;
  logic [OUT_W-1:0] out_entry [2];
  logic [OUT_W-1:0] out_word;

  assign st_ready = st_ready_reg;
  assign st_fire = st_valid & st_ready_reg;
  assign out_pop = mir_valid & mir_ready;
  assign out_count_next = out_count + 2'(st_fire) - 2'(out_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      out_write_ptr <= 1'b0;
      out_read_sel <= '0;
      out_count <= '0;
      out_valid <= 1'b0;
      st_ready_reg <= 1'b0;
    end else begin
      out_write_ptr <= out_write_ptr ^ st_fire;
      out_read_sel <= out_read_sel ^ {OUT_SLICES{out_pop}};
      out_count <= out_count_next;
      out_valid <= out_count_next != '0;
      st_ready_reg <= out_count_next != 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (st_fire) begin
      out_entry[out_write_ptr] <= {st_data, st_strb, queue_hdr[queue_rd_ptr], queue_size[queue_rd_ptr], queue_burst[queue_rd_ptr], first_beat, last_beat};
    end
  end

  // the read pointer is kept once per slice of 64 bits to split its fanout
  for (genvar i = 0; i < OUT_W; i++) begin : g_out
    assign out_word[i] = out_entry[out_read_sel[i / OUT_SLICE_W]][i];
  end

  // sop and eop are control outputs, so they read 0 while no beat is held rather than the unreset entry
  logic out_sop;
  logic out_eop;

  assign mir_valid = out_valid & !test_mode;
  assign {mir_data, mir_strb, mir_hdr, mir_size, mir_burst, out_sop, out_eop} = out_word;
  assign mir_sop = out_sop & out_valid;
  assign mir_eop = out_eop & out_valid;

  // registered here and again at the controller, since it crosses the block
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= (queue_count == '0) & (out_count == '0);
    end
  end

endmodule
