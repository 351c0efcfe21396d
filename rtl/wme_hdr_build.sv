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

  // output slice
  // the mirror stream leaves from the slice's output register, and every
  // beat carries the header fields of its write. sop and eop are the two
  // low bits, so they read 0 while the slice holds no beat.
  logic [OUT_W-1:0] out_word;
  logic out_held;

  assign st_fire = st_valid & st_ready;

  // ungated: a clock gate is clocked ahead of the registers, and mir_ready
  // would miss its setup
  wme_port_slice #(
    .WIDTH       (OUT_W),
    .MARKS       (2),
    .CLOCK_GATES (0)
  ) u_out_slice (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .test_mode (test_mode),
    .in_valid  (st_valid),
    .in_ready  (st_ready),
    .in_data   ({st_data, st_strb, queue_hdr[queue_rd_ptr], queue_size[queue_rd_ptr], queue_burst[queue_rd_ptr], first_beat, last_beat}),
    .out_valid (mir_valid),
    .out_ready (mir_ready),
    .out_data  (out_word),
    .held      (out_held)
  );

  assign {mir_data, mir_strb, mir_hdr, mir_size, mir_burst, mir_sop, mir_eop} = out_word;

  // registered here and again at the controller, since it crosses the block
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      idle <= 1'b0;
    end else begin
      idle <= (queue_count == '0) & ~out_held;
    end
  end

endmodule
