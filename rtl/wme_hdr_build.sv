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

  localparam int HEADERS = 8;

  // header queue
  logic [HDR_W-1:0] queue_hdr [HEADERS];
  logic [2:0] queue_size [HEADERS];
  logic [1:0] queue_burst [HEADERS];
  logic [LEN_W-1:0] queue_len [HEADERS];
  logic [2:0] queue_wr_ptr;
  logic [2:0] queue_rd_ptr;
  logic [3:0] queue_count;
  logic queue_push;
  logic queue_pop;

  assign queue_push = push_valid & push_mirror;
  assign hq_ready = (queue_count != 4'(HEADERS));

  always_ff @(posedge core_clk) begin
    if (queue_push) begin
      queue_hdr[queue_wr_ptr] <= {push_qp, push_psn, push_key, push_raddr};
      queue_size[queue_wr_ptr] <= push_size;
      queue_burst[queue_wr_ptr] <= push_burst;
      queue_len[queue_wr_ptr] <= push_len;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_wr_ptr <= queue_wr_ptr + 3'd1;
      end
      if (queue_pop) begin
        queue_rd_ptr <= queue_rd_ptr + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // position in the current write
  logic st_fire;
  logic [LEN_W-1:0] beat_count;
  logic first_beat;
  logic last_beat;

  assign st_fire = st_valid & st_ready;
  assign first_beat = (beat_count == '0);
  assign last_beat = (beat_count == queue_len[queue_rd_ptr]);
  assign queue_pop = st_fire & last_beat;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (st_fire) begin
      if (last_beat) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // skid buffer
  logic skid_valid;
  logic [DATA_W-1:0] skid_data;
  logic [STRB_W-1:0] skid_strb;
  logic [HDR_W-1:0] skid_hdr;
  logic [2:0] skid_size;
  logic [1:0] skid_burst;
  logic skid_sop;
  logic skid_eop;
  logic out_valid;
  logic out_load;
  logic skid_load;

  // ready comes from a register, so mir_ready only reaches load enables
  assign st_ready = !skid_valid;
  assign out_load = mir_ready | !out_valid;
  assign skid_load = st_fire & !out_load;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (st_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_load) begin
      skid_data <= st_data;
      skid_strb <= st_strb;
      skid_sop <= first_beat;
      skid_eop <= last_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_load && first_beat) begin
      skid_hdr <= queue_hdr[queue_rd_ptr];
      skid_size <= queue_size[queue_rd_ptr];
      skid_burst <= queue_burst[queue_rd_ptr];
    end
  end

  // output registers
  logic out_take_skid;
  logic out_take_stream;
  logic out_beat;
  logic [DATA_W-1:0] out_data;
  logic [STRB_W-1:0] out_strb;
  logic [HDR_W-1:0] out_hdr;
  logic [2:0] out_size;
  logic [1:0] out_burst;
  logic out_sop;
  logic out_eop;

  assign out_take_skid = out_load & skid_valid;
  assign out_take_stream = out_load & !skid_valid & st_valid;
  assign out_beat = out_take_skid | out_take_stream;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | st_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_beat) begin
      out_data <= skid_valid ? skid_data : st_data;
      out_strb <= skid_valid ? skid_strb : st_strb;
      out_sop <= skid_valid ? skid_sop : first_beat;
      out_eop <= skid_valid ? skid_eop : last_beat;
    end
  end

  // header fields load only with the first beat of a write and hold through the rest
  always_ff @(posedge core_clk) begin
    if (out_take_skid && skid_sop) begin
      out_hdr <= skid_hdr;
      out_size <= skid_size;
      out_burst <= skid_burst;
    end else if (out_take_stream && first_beat) begin
      out_hdr <= queue_hdr[queue_rd_ptr];
      out_size <= queue_size[queue_rd_ptr];
      out_burst <= queue_burst[queue_rd_ptr];
    end
  end

  assign mir_valid = out_valid & !test_mode;
  assign mir_data = out_data;
  assign mir_strb = out_strb;
  assign mir_hdr = out_hdr;
  assign mir_size = out_size;
  assign mir_burst = out_burst;
  assign mir_sop = out_sop;
  assign mir_eop = out_eop;

  assign idle = (queue_count == '0) & !out_valid & !skid_valid;

endmodule
