module wme_table_window
  import wme_pkg::*;
#(
  parameter int DATA_WORDS = DESC_W / 32
) (
  input  logic regs_clk,
  input  logic regs_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic load_desc,
  input  logic load_psn,
  input  logic load_enable,
  input  logic [DATA_WORDS-1:0] write_word,
  input  logic [31:0] write_data,
  input  logic [3:0] write_strb,
  input  logic [$clog2(DATA_WORDS)-1:0] read_word,
  output logic [31:0] read_data,
  output logic hold_enable,
  output logic done_q,
  input  logic dt_done,
  input  logic [DESC_W-1:0] dt_rdata,
  input  logic dt_en_rdata,
  output logic [DESC_W-1:0] dt_wdata,
  input  logic pt_done,
  input  logic [PSN_W-1:0] pt_rdata,
  output logic [PSN_W-1:0] pt_wdata
);

  // core reset, registered once near its loads
  logic core_rst_n_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  // The window sits beside the tables, at the far end of the block from the
  // register unit. Loads and writes from the register side are registered
  // here first, so that their enables fan out locally; the register unit
  // answers a table access only after the next register clock edge.
  logic load_desc_q;
  logic load_psn_q;
  logic load_enable_q;
  logic [DATA_WORDS-1:0] write_word_q;
  logic [31:0] write_data_q;
  logic [31:0] write_mask_q;

  always_ff @(posedge regs_clk) begin
    if (!regs_rst_n) begin
      load_desc_q <= 1'b0;
      load_psn_q <= 1'b0;
      load_enable_q <= 1'b0;
      write_word_q <= '0;
    end else begin
      load_desc_q <= load_desc;
      load_psn_q <= load_psn;
      load_enable_q <= load_enable;
      write_word_q <= write_word;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (|write_word) begin
      write_data_q <= write_data;
      write_mask_q <= {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
    end
  end

  // read results, taken a cycle after the tables' done pulses
  logic dt_done_q;
  logic pt_done_q;
  logic [DESC_W-1:0] hold_desc;
  logic [PSN_W-1:0] hold_psn;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      dt_done_q <= 1'b0;
      pt_done_q <= 1'b0;
    end else begin
      dt_done_q <= dt_done;
      pt_done_q <= pt_done;
    end
  end

  assign done_q = dt_done_q | pt_done_q;

  always_ff @(posedge core_clk) begin
    if (dt_done_q) begin
      hold_desc <= dt_rdata;
      hold_enable <= dt_en_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pt_done_q) begin
      hold_psn <= pt_rdata;
    end
  end

  // table data, written by software and by read results
  logic [31:0] table_data [DATA_WORDS];

  always_ff @(posedge regs_clk) begin
    if (load_desc_q) begin
      for (int k = 0; k < DATA_WORDS; k++) begin
        table_data[k] <= hold_desc[32*k +: 32];
      end
    end else if (load_psn_q) begin
      table_data[0] <= 32'(hold_psn);
    end else if (load_enable_q) begin
      table_data[0] <= {31'd0, hold_enable};
    end else begin
      for (int k = 0; k < DATA_WORDS; k++) begin
        if (write_word_q[k]) begin
          table_data[k] <= (table_data[k] & ~write_mask_q) | (write_data_q & write_mask_q);
        end
      end
    end
  end

  assign read_data = table_data[read_word];

  always_comb begin
    for (int k = 0; k < DATA_WORDS; k++) begin
      dt_wdata[32*k +: 32] = table_data[k];
    end
  end

  assign pt_wdata = table_data[0][PSN_W-1:0];

endmodule
