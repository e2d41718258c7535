// Ring master of the top: external ring port, asynchronous FIFOs, internal ring bridge and resets.
module mtr_ring_master
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic [3:0]            unit_id,
  input  logic                  scan_en,

  // EXTERNAL RING
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // CORE RESET
  output logic                  core_reset,
  output logic                  core_hold,

  // INTERNAL RING
  output logic                  ring_tx_valid,
  output logic [RING_WIDTH-1:0] ring_tx_data,
  input  logic                  ring_rx_valid,
  input  logic [RING_WIDTH-1:0] ring_rx_data,

  // TOP REGISTERS
  input  logic [15:0]           dropped_count,
  input  logic [15:0]           frames_out_count
);

  logic                  core_request;
  logic                  core_ack;
  logic                  ring_request;
  logic                  ring_ack;
  logic                  ring_hold;
  logic                  ring_active;
  logic                  request_write_clear;
  logic                  request_push;
  logic [RING_WIDTH-1:0] request_push_word;
  logic                  request_read_clear;
  logic                  request_pop;
  logic [RING_WIDTH-1:0] request_pop_word;
  logic                  request_empty;
  logic                  response_write_clear;
  logic                  response_push;
  logic [RING_WIDTH-1:0] response_push_word;
  logic                  response_read_clear;
  logic                  response_pop;
  logic [RING_WIDTH-1:0] response_pop_word;
  logic                  response_empty;

  // RESETS
  // The core stays in reset for at least eight cycles, so that every registered copy of
  // core_reset in the top and the tiles overlaps the others.
  // The request is forced after 64 core cycles with the pin low: the acknowledgement's round
  // trip is three ring cycles and three core cycles, 33 ns.
  mtr_reset_ctrl #(
    .MIN_CYCLES      (8),
    .POWER_ON_CYCLES (64)
  ) u_core_reset (
    .clk           (clk),
    .reset_pin_n   (rst_n),
    .reset_ack     (core_ack),
    .reset_request (core_request),
    .reset_hold    (core_hold),
    .reset_active  (core_reset)
  );

  // The ring side stays in reset for at least two cycles, so that its pointers are zero one ring
  // cycle before ring_request falls and the core side sees them first.
  // Forced after 8 ring cycles with the pin low: the acknowledgement's round trip is two ring
  // cycles and three core cycles.
  mtr_reset_ctrl #(
    .MIN_CYCLES      (2),
    .POWER_ON_CYCLES (8)
  ) u_ring_reset (
    .clk           (ring_clk),
    .reset_pin_n   (ring_rst_n),
    .reset_ack     (ring_ack),
    .reset_request (ring_request),
    .reset_hold    (ring_hold),
    .reset_active  (ring_active)
  );

  // RING CLOCK SIDE
  mtr_ring_port u_port (
    .ring_clk       (ring_clk),
    .unit_id        (unit_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_hold      (ring_hold),
    .ring_active    (ring_active),
    .core_request   (core_request),
    .core_ack       (core_ack),
    .request_clear  (request_write_clear),
    .request_push   (request_push),
    .request_word   (request_push_word),
    .response_clear (response_read_clear),
    .response_pop   (response_pop),
    .response_word  (response_pop_word),
    .response_empty (response_empty)
  );

  // CLOCK CROSSINGS
  mtr_async_fifo #(
    .WIDTH (RING_WIDTH),
    .DEPTH (4)
  ) u_request_fifo (
    .scan_en     (scan_en),
    .write_clk   (ring_clk),
    .write_clear (request_write_clear),
    .push        (request_push),
    .push_data   (request_push_word),
    .read_clk    (clk),
    .read_clear  (request_read_clear),
    .pop         (request_pop),
    .pop_data    (request_pop_word),
    .empty       (request_empty)
  );

  mtr_async_fifo #(
    .WIDTH (RING_WIDTH),
    .DEPTH (4)
  ) u_response_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_clear (response_write_clear),
    .push        (response_push),
    .push_data   (response_push_word),
    .read_clk    (ring_clk),
    .read_clear  (response_read_clear),
    .pop         (response_pop),
    .pop_data    (response_pop_word),
    .empty       (response_empty)
  );

  // CORE CLOCK SIDE
  mtr_ring_bridge u_bridge (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .core_hold        (core_hold),
    .ring_request     (ring_request),
    .ring_ack         (ring_ack),
    .request_clear    (request_read_clear),
    .request_pop      (request_pop),
    .request_word     (request_pop_word),
    .request_empty    (request_empty),
    .response_clear   (response_write_clear),
    .response_push    (response_push),
    .response_word    (response_push_word),
    .ring_tx_valid    (ring_tx_valid),
    .ring_tx_data     (ring_tx_data),
    .ring_rx_valid    (ring_rx_valid),
    .ring_rx_data     (ring_rx_data),
    .dropped_count    (dropped_count),
    .frames_out_count (frames_out_count)
  );

endmodule
