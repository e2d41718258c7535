// Core clock side of the ring master: the internal ring and the top registers.
module mtr_ring_bridge
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  core_reset,
  input  logic                  core_hold,

  // RING RESET
  input  logic                  ring_request,      // from the ring clock domain
  output logic                  ring_ack,

  // REQUEST FIFO READ SIDE
  output logic                  request_clear,
  output logic                  request_pop,
  input  logic [RING_WIDTH-1:0] request_word,
  input  logic                  request_empty,

  // RESPONSE FIFO WRITE SIDE
  output logic                  response_clear,
  output logic                  response_push,
  output logic [RING_WIDTH-1:0] response_word,

  // INTERNAL RING
  output logic                  ring_tx_valid,
  output logic [RING_WIDTH-1:0] ring_tx_data,
  input  logic                  ring_rx_valid,
  input  logic [RING_WIDTH-1:0] ring_rx_data,

  // TOP REGISTERS
  input  logic [15:0]           dropped_count,
  input  logic [15:0]           frames_out_count
);

  logic                  ring_seen;
  logic                  ring_drained;
  logic                  halted;
  logic                  tx_clk;
  logic                  rx_clk;
  logic                  rx_valid;
  logic [RING_WIDTH-1:0] rx_data;
  logic [2:0]            in_flight;
  logic                  in_flight_zero;
  logic                  head_local;
  logic                  inject;
  logic                  answer_local;
  logic [3:0]            register;
  logic                  write;
  logic                  defined;
  logic [31:0]           read_value;
  logic [31:0]           local_data;
  logic [RING_WIDTH-1:0] local_word;
  logic [RING_WIDTH-1:0] returned_word;

  // RING RESET ACKNOWLEDGEMENT
  // Acknowledge once the internal ring holds no request, and zero the core pointers on the edge
  // that raises the acknowledgement.
  mtr_sync2 u_ring_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (ring_seen)
  );

  assign in_flight_zero = (in_flight == 3'd0);
  assign ring_drained = ring_seen & in_flight_zero;

  always_ff @(posedge clk) begin
    ring_ack <= ring_drained;
  end

  assign halted = core_hold | ring_seen;
  assign request_clear = core_reset | ring_drained;
  assign response_clear = core_reset | ring_drained;

  // REQUEST ISSUE
  // A top register request waits until every earlier request has returned, which keeps the
  // responses in acceptance order.
  assign head_local = (request_word[RING_TARGET_LSB +: 4] == TARGET_TOP);
  assign request_pop = ~request_empty & ~halted & (~head_local | in_flight_zero);
  assign inject = request_pop & ~head_local;
  assign answer_local = request_pop & head_local;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_tx_valid <= 1'b0;
    end else begin
      ring_tx_valid <= inject;
    end
  end

  mtr_clock_gate u_tx_gate (
    .clk       (clk),
    .enable    (inject),
    .scan_en   (scan_en),
    .gated_clk (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    ring_tx_data <= request_word;
  end

  // TOP REGISTERS
  assign register = request_word[RING_REG_LSB +: 4];
  assign write = request_word[RING_WRITE];

  always_comb begin
    defined = 1'b1;
    read_value = '0;
    case (register)
      4'd0: read_value = {16'h0000, dropped_count};
      4'd1: read_value = {16'h0000, frames_out_count};
      default: defined = 1'b0;
    endcase
  end

  // Both top registers are read-only, so every write is refused with its data unchanged.
  assign local_data = write ? request_word[RING_DATA_LSB +: 32] : read_value;
  assign local_word = {write | ~defined, 1'b1, request_word[RING_WRITE:RING_REG_LSB], local_data};

  // RETURNING WORDS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= ring_rx_valid;
    end
  end

  mtr_clock_gate u_rx_gate (
    .clk       (clk),
    .enable    (ring_rx_valid),
    .scan_en   (scan_en),
    .gated_clk (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_data <= ring_rx_data;
  end

  // A request that returns unanswered reached no tile.
  assign returned_word = {rx_data[RING_ERROR] | ~rx_data[RING_RESPONSE], 1'b1, rx_data[RING_WRITE:0]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {2'b00, inject} - {2'b00, rx_valid};
    end
  end

  // RESPONSES
  // Responses that return while halted are dropped. The outstanding limit of the ring port
  // keeps the response FIFO from overflowing.
  assign response_push = ~halted & (answer_local | rx_valid);
  assign response_word = answer_local ? local_word : returned_word;

endmodule
