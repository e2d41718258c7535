// East turn: one register stage on the chain and the internal ring from tile 3 to tile 4.
module mtr_east_turn
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // FROM TILE 3
  input  logic                  chain_in_valid,
  input  logic                  chain_in_first,
  input  logic                  chain_in_last,
  input  logic                  chain_in_frame_end,
  input  logic [TILES-1:0]      chain_in_bins,
  input  logic [TILES-1:0]      chain_in_retire,
  input  logic [TILES-1:0]      chain_in_frame_retire,
  input  logic [BEAT_WIDTH-1:0] chain_in_data,
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,

  // TO TILE 4
  output logic                  chain_out_valid,
  output logic                  chain_out_first,
  output logic                  chain_out_last,
  output logic                  chain_out_frame_end,
  output logic [TILES-1:0]      chain_out_bins,
  output logic [TILES-1:0]      chain_out_retire,
  output logic [TILES-1:0]      chain_out_frame_retire,
  output logic [BEAT_WIDTH-1:0] chain_out_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data
);

  logic chain_data_clk;
  logic ring_data_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_out_valid <= 1'b0;
      chain_out_first <= 1'b0;
      chain_out_last <= 1'b0;
      chain_out_frame_end <= 1'b0;
      chain_out_bins <= '0;
      chain_out_retire <= '0;
      chain_out_frame_retire <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= chain_in_valid;
      chain_out_first <= chain_in_first;
      chain_out_last <= chain_in_last;
      chain_out_frame_end <= chain_in_frame_end;
      chain_out_bins <= chain_in_bins;
      chain_out_retire <= chain_in_retire;
      chain_out_frame_retire <= chain_in_frame_retire;
      ring_out_valid <= ring_in_valid;
    end
  end

  // DATA
  mtr_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (chain_in_valid),
    .scan_en   (scan_en),
    .gated_clk (chain_data_clk)
  );

  always_ff @(posedge chain_data_clk) begin
    chain_out_data <= chain_in_data;
  end

  mtr_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk) begin
    ring_out_data <= ring_in_data;
  end

endmodule
