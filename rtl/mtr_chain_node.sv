// Chain node of a tile: registers the chain at both edges and picks out the tile's beats.
module mtr_chain_node
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            tile_id,

  // WEST EDGE
  input  logic                  chain_in_valid,
  input  logic                  chain_in_first,
  input  logic                  chain_in_last,
  input  logic                  chain_in_frame_end,
  input  logic [TILES-1:0]      chain_in_bins,
  input  logic [TILES-1:0]      chain_in_retire,
  input  logic [TILES-1:0]      chain_in_frame_retire,
  input  logic [BEAT_WIDTH-1:0] chain_in_data,

  // EAST EDGE
  output logic                  chain_out_valid,
  output logic                  chain_out_first,
  output logic                  chain_out_last,
  output logic                  chain_out_frame_end,
  output logic [TILES-1:0]      chain_out_bins,
  output logic [TILES-1:0]      chain_out_retire,
  output logic [TILES-1:0]      chain_out_frame_retire,
  output logic [BEAT_WIDTH-1:0] chain_out_data,

  // OWN PULSES
  input  logic                  retire,
  input  logic                  frame_retire,

  // BEATS FOR THIS TILE
  output logic                  beat_valid,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic                  beat_frame_end,
  output logic [VERTICES_PER_BEAT*VERTEX_BITS-1:0] beat_data
);

  logic                  west_valid;
  logic                  west_first;
  logic                  west_last;
  logic                  west_frame_end;
  logic [TILES-1:0]      west_bins;
  logic [TILES-1:0]      west_retire;
  logic [TILES-1:0]      west_frame_retire;
  logic [BEAT_WIDTH-1:0] west_data;
  logic                  west_data_clk;
  logic                  east_data_clk;
  logic [TILES-1:0]      own_bit;

  // WEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_first <= 1'b0;
      west_last <= 1'b0;
      west_frame_end <= 1'b0;
      west_bins <= '0;
      west_retire <= '0;
      west_frame_retire <= '0;
    end else begin
      west_valid <= chain_in_valid;
      west_first <= chain_in_first;
      west_last <= chain_in_last;
      west_frame_end <= chain_in_frame_end;
      west_bins <= chain_in_bins;
      west_retire <= chain_in_retire;
      west_frame_retire <= chain_in_frame_retire;
    end
  end

  // The beat data is clocked only when a beat is present.
  mtr_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (chain_in_valid),
    .scan_en   (scan_en),
    .gated_clk (west_data_clk)
  );

  always_ff @(posedge west_data_clk) begin
    west_data <= chain_in_data;
  end

  // TAKE
  assign beat_valid = west_valid & (west_frame_end | west_bins[tile_id]);
  assign beat_first = west_first;
  assign beat_last = west_last;
  assign beat_frame_end = west_frame_end;
  assign beat_data = west_data[VERTICES_PER_BEAT*VERTEX_BITS-1:0];

  // EAST REGISTERS
  assign own_bit = TILES'(1) << tile_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
      chain_out_first <= 1'b0;
      chain_out_last <= 1'b0;
      chain_out_frame_end <= 1'b0;
      chain_out_bins <= '0;
      chain_out_retire <= '0;
      chain_out_frame_retire <= '0;
    end else begin
      chain_out_valid <= west_valid;
      chain_out_first <= west_first;
      chain_out_last <= west_last;
      chain_out_frame_end <= west_frame_end;
      chain_out_bins <= west_bins;
      chain_out_retire <= west_retire | (retire ? own_bit : '0);
      chain_out_frame_retire <= west_frame_retire | (frame_retire ? own_bit : '0);
    end
  end

  mtr_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (east_data_clk)
  );

  always_ff @(posedge east_data_clk) begin
    chain_out_data <= west_data;
  end

endmodule
