module wme_mbist
  import wme_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic bist_req_tck,
  input  logic port_open,
  output logic engine_idle,
  output logic intake_open,
  input  logic ingress_idle,
  input  logic intercept_idle,
  input  logic dup_idle,
  input  logic fabric_idle,
  input  logic trk_empty,
  input  logic staging_idle,
  input  logic hdr_idle,
  input  logic dt_busy,
  input  logic pt_busy,
  output logic bist_run,
  output logic bist_clear,
  output logic bist_we,
  output logic bist_re,
  output logic [BIST_ADDR_W-1:0] bist_addr,
  output logic bist_value,
  input  logic [BIST_MACROS-1:0] bist_fail,
  output logic busy,
  output logic ack,
  output logic done,
  output logic refused,
  output logic outcome,
  output logic [BIST_MACROS-1:0] fail_flags
);

  // reset, registered once near its loads
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // the fail flags are taken eight cycles after the last operation on the
  // bus: the unit's bus register, the wrapper's own three and the arrival
  // register of the flags, with one cycle to spare
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    ACKED
  } state_t;

  // engine idle
  // every unit registers its own idle, and each is registered again on
  // arrival, so all of them are sampled in the same cycle
  localparam int IDLES = 9;

  logic [IDLES-1:0] unit_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      unit_idle <= '0;
      engine_idle <= 1'b0;
    end else begin
      unit_idle <= {ingress_idle, intercept_idle, dup_idle, fabric_idle, trk_empty, staging_idle, hdr_idle, ~dt_busy, ~pt_busy};
      engine_idle <= &unit_idle;
    end
  end

  // fail flags of the wrappers, registered on arrival
  logic [BIST_MACROS-1:0] fail_in;

  always_ff @(posedge core_clk) begin
    fail_in <= bist_fail;
  end

  // the request synchronizer is not reset. a reset would make a request held
  // high through a core reset look low for two cycles and arm the controller
  logic request;

  wme_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (bist_req_tck),
    .q     (request)
  );

  // a request left high across a core reset is not taken until it has been low
  logic armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  // march c- sequence: element, address, second operation of the element
  state_t state;
  logic [2:0] element;
  logic [7:0] address;
  logic second;
  logic [2:0] drain_count;

  logic start;
  logic accept;
  logic drain_end;
  logic two_ops;
  logic op_write;
  logic op_value;
  logic descending;
  logic address_last;
  logic element_last;
  logic next_descending;

  assign start = (state == IDLE) & armed & request;
  assign accept = engine_idle & ~port_open;
  assign drain_end = (state == DRAIN) & (drain_count == DRAIN_LAST);

  // elements 0 and 5 have one operation, the others a read then a write
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign op_write = (element == 3'd0) | second;

  // element k writes background k[0] and reads the one written before it
  assign op_value = op_write ? element[0] : ~element[0];

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_last = address_last & (~two_ops | second);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start & accept) begin
            state <= RUN;
          end else if (start) begin
            state <= ACKED;
          end
          element <= 3'd0;
          address <= 8'd0;
          second <= 1'b0;
        end
        RUN: begin
          if (two_ops & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (address_last) begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
          if (element_last & (element == 3'd5)) begin
            state <= DRAIN;
          end
          drain_count <= '0;
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_end) begin
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state == RUN) | (state == DRAIN);

  // the cycle in which a request's outcome is latched, done at the end of a
  // run or refused when the request is not accepted
  assign outcome = drain_end | (start & ~accept);

  // the device port control leaves from a register
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      intake_open <= 1'b0;
    end else begin
      intake_open <= port_open & ~busy;
    end
  end

  // registered bist bus
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      bist_run <= 1'b0;
      bist_clear <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= '0;
      bist_value <= 1'b0;
    end else begin
      bist_run <= (start & accept) | (state == RUN) | ((state == DRAIN) & ~drain_end);
      bist_clear <= start & accept;
      bist_we <= (state == RUN) & op_write;
      bist_re <= (state == RUN) & ~op_write;
      bist_addr <= address;
      bist_value <= op_value;
    end
  end

  // status, cleared by every request and held until the next one
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      ack <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      fail_flags <= '0;
    end else begin
      if (start) begin
        done <= 1'b0;
        refused <= ~accept;
        fail_flags <= '0;
      end
      if (drain_end) begin
        done <= 1'b1;
        fail_flags <= fail_in;
      end
      ack <= (start & ~accept) | drain_end | ((state == ACKED) & request);
    end
  end

endmodule
