// Ring clock side of the ring master: takes requests for this unit and sends their responses.
module mtr_ring_port
  import mtr_pkg::*;
(
  input  logic                  ring_clk,
  input  logic [3:0]            unit_id,

  // EXTERNAL RING
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // RING RESET
  input  logic                  ring_hold,
  input  logic                  ring_active,

  // CORE RESET
  input  logic                  core_request,      // from the core clock domain
  output logic                  core_ack,

  // REQUEST FIFO WRITE SIDE
  output logic                  request_clear,
  output logic                  request_push,
  output logic [RING_WIDTH-1:0] request_word,

  // RESPONSE FIFO READ SIDE
  output logic                  response_clear,
  output logic                  response_pop,
  input  logic [RING_WIDTH-1:0] response_word,
  input  logic                  response_empty
);

  logic                  core_seen;
  logic                  core_block;
  logic                  in_valid;
  logic [RING_WIDTH-1:0] in_data;
  logic [2:0]            outstanding;
  logic                  for_unit;
  logic                  ready;
  logic                  accept;
  logic                  send;
  logic                  clear;

  // CORE RESET ACKNOWLEDGEMENT
  // The acknowledgement is the seen request one cycle later. Blocking on both keeps the port
  // idle for a cycle after the request falls, until the zeroed core pointers have arrived.
  mtr_sync2 u_core_sync (
    .clk      (ring_clk),
    .async_in (core_request),
    .sync_out (core_seen)
  );

  always_ff @(posedge ring_clk) begin
    core_ack <= core_seen;
  end

  assign core_block = core_seen | core_ack;
  assign clear = core_block | ring_active;

  // INPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // SLOT DECISION
  assign for_unit = in_valid & ~in_data[RING_RESPONSE] & (in_data[RING_UNIT_LSB +: 4] == unit_id);
  assign ready = ~core_block & ~ring_hold & (outstanding != 3'd4);
  assign accept = for_unit & ready;
  assign send = ~response_empty & ~core_block & ~ring_hold & (~in_valid | accept);

  // OUTPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ~ring_hold & (send | (in_valid & ~accept));
    if (send) begin
      ring_out_data <= response_word;
    end else if (in_valid) begin
      ring_out_data <= in_data;
    end
  end

  // OUTSTANDING REQUESTS
  always_ff @(posedge ring_clk) begin
    if (clear) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'b00, accept} - {2'b00, send};
    end
  end

  // FIFO SIDES
  assign request_clear = clear;
  assign request_push = accept;
  assign request_word = in_data;
  assign response_clear = clear;
  assign response_pop = send;

endmodule
