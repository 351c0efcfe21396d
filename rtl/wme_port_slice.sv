module wme_port_slice #(
  parameter int WIDTH = 8,
  parameter int MARKS = 0,
  // 0: the wide registers take no clock gate, and the ready picks between their whole next values
  parameter bit CLOCK_GATES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic held
);

  // synthesis puts a clock gate only on a register of 16 bits or more
  localparam bit GATED = CLOCK_GATES && WIDTH >= 16;

  // output and skid registers
  logic main_full;
  logic skid_full;
  logic [WIDTH-1:0] skid_data;
  logic in_fire;
  logic arriving;
  logic [WIDTH-1:0] fill_select;
  logic [WIDTH-1:0] fill_data;

  assign in_ready = ~skid_full;
  assign held = main_full;
  assign in_fire = in_valid & ~skid_full;
  assign arriving = skid_full | in_fire;
  assign fill_select = skid_full ? skid_data : in_data;

  // the low MARKS bits read 0 while no transfer is held
  if (MARKS > 0) begin : g_marks
    assign fill_data = {fill_select[WIDTH-1:MARKS], fill_select[MARKS-1:0] & {MARKS{arriving}}};
  end else begin : g_plain
    assign fill_data = fill_select;
  end

  // next states for a taken and a kept output
  // they come from registers alone and out_ready picks one of each pair, so
  // that the port meets one gate before the registers. The keep stops
  // synthesis from folding the ready into the terms.
  (* keep *) logic full_taken;
  (* keep *) logic full_kept;
  (* keep *) logic valid_taken;
  (* keep *) logic valid_kept;
  (* keep *) logic skid_taken;
  (* keep *) logic skid_kept;
  (* keep *) logic load_taken;
  (* keep *) logic load_kept;
  (* keep *) logic park_taken;
  (* keep *) logic park_kept;

  // out_valid falls in test mode while main_full keeps the held transfer
  assign full_taken = rst_n & (out_valid ? arriving : (main_full | in_fire));
  assign full_kept = rst_n & (main_full | in_fire);
  assign valid_taken = full_taken & ~test_mode;
  assign valid_kept = full_kept & ~test_mode;
  assign skid_taken = rst_n & ~out_valid & (skid_full | (in_fire & main_full));
  assign skid_kept = rst_n & (skid_full | (in_fire & main_full));
  assign load_taken = out_valid | ~main_full;
  assign load_kept = ~main_full;
  assign park_taken = ~out_valid & in_fire & main_full;
  assign park_kept = in_fire & main_full;

  always_ff @(posedge clk) begin
    main_full <= out_ready ? full_taken : full_kept;
    out_valid <= out_ready ? valid_taken : valid_kept;
    skid_full <= out_ready ? skid_taken : skid_kept;
  end

  // a wide register loads under an enable that the ready picks, and synthesis
  // makes that enable a clock gate
  if (GATED) begin : g_gated
    logic load;
    logic park;

    assign load = out_ready ? load_taken : load_kept;
    assign park = out_ready ? park_taken : park_kept;

    always_ff @(posedge clk) begin
      if (load) begin
        out_data <= fill_data;
      end
    end

    always_ff @(posedge clk) begin
      if (park) begin
        skid_data <= in_data;
      end
    end

  // a narrow or ungated one has its hold multiplexer in the data path, so the
  // ready picks between whole next values
  end else begin : g_narrow
    (* keep *) logic [WIDTH-1:0] data_taken;
    (* keep *) logic [WIDTH-1:0] data_kept;
    (* keep *) logic [WIDTH-1:0] skid_data_taken;
    (* keep *) logic [WIDTH-1:0] skid_data_kept;

    assign data_taken = load_taken ? fill_data : out_data;
    assign data_kept = load_kept ? fill_data : out_data;
    assign skid_data_taken = park_taken ? in_data : skid_data;
    assign skid_data_kept = park_kept ? in_data : skid_data;

    always_ff @(posedge clk) begin
      out_data <= out_ready ? data_taken : data_kept;
      skid_data <= out_ready ? skid_data_taken : skid_data_kept;
    end
  end

endmodule
