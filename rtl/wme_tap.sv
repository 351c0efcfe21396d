module wme_tap
  import wme_pkg::*;
#(
  parameter logic [31:0] IDCODE = 32'h2057_A001
) (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  output logic test_mode,
  output logic bist_req,
  input  logic bist_ack_core,
  input  logic bist_done,
  input  logic bist_refused,
  input  logic [BIST_MACROS-1:0] bist_fail_flags
);

  // instruction codes
  localparam logic [3:0] INSTR_IDCODE = 4'h1;
  localparam logic [3:0] INSTR_TEST_CTRL = 4'h2;
  localparam logic [3:0] INSTR_BIST_CTRL = 4'h3;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'h4;

  localparam int STATUS_W = BIST_MACROS + 3;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // the instruction and the test controls are updated at the falling edge of
  // tck in the update states and in test-logic-reset, as IEEE 1149.1 has them
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_test_ctrl;
  logic select_bist_ctrl;
  logic select_status;
  logic select_one_bit;

  assign select_idcode = (instruction == INSTR_IDCODE);
  assign select_test_ctrl = (instruction == INSTR_TEST_CTRL);
  assign select_bist_ctrl = (instruction == INSTR_BIST_CTRL);
  assign select_status = (instruction == INSTR_BIST_STATUS);
  assign select_one_bit = ~select_idcode & ~select_status;

  // bist status is qualified by the synchronized acknowledge. the synchronizer
  // is cleared in test-logic-reset, which every trst_n pulse passes through,
  // so that it never sees trst_n as a synchronous input
  logic ack;
  logic ack_sync_rst_n;
  logic [STATUS_W-1:0] status;

  assign ack_sync_rst_n = (state != TEST_LOGIC_RESET);

  wme_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk   (tck),
    .rst_n (ack_sync_rst_n),
    .d     (bist_ack_core),
    .q     (ack)
  );

  assign status = ack ? {bist_fail_flags, bist_refused, bist_done, 1'b1} : '0;

  // data registers share one shift register, entered at the selected length
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE;
    end else if (select_status) begin
      dr_capture = 32'(status);
    end else if (select_test_ctrl) begin
      dr_capture = {31'd0, test_mode};
    end else if (select_bist_ctrl) begin
      dr_capture = {31'd0, bist_req};
    end else begin
      dr_capture = '0;
    end
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    if (select_status) begin
      dr_shifted[STATUS_W-1] = tdi;
    end
    if (select_one_bit) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // test controls, cleared in test-logic-reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      bist_req <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      bist_req <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_test_ctrl) begin
        test_mode <= dr_shift[0];
      end
      if (select_bist_ctrl) begin
        bist_req <= dr_shift[0];
      end
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
