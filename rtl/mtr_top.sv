// Top of Diphda-MTR: eight raster tiles with the cluster path, the bank band and the readout.
module mtr_top
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  input  logic [3:0]            unit_id,

  // CLUSTER STREAM
  input  logic                  clu_valid,
  input  logic [BEAT_WIDTH-1:0] clu_data,
  output logic                  clu_ready,

  // VISIBILITY STREAM
  output logic                  vis_valid,
  output logic [BEAT_WIDTH-1:0] vis_data,
  input  logic                  vis_ready,

  // CONFIGURATION RING
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // SCAN
  input  logic                  scan_en,
  input  logic [SCAN_TOP-1:0]   scan_in,
  output logic [SCAN_TOP-1:0]   scan_out
);

  localparam int QUAD_BITS = BANKS * PIXEL_BITS;

  // RESETS
  logic core_reset;
  logic core_hold;
  logic tile_reset_n;
  logic reset_stage;
  logic unit_reset;

  // CLUSTER PATH
  logic                  write_enable;
  logic [BEAT_WIDTH-1:0] write_data;
  logic                  ingest_writing;
  logic [8:0]            fill_count;
  logic                  swap_ready;
  logic                  ingest_hold;
  logic                  ingest_waiting;
  logic                  read_enable;
  logic                  chain_idle;
  logic                  read_available;
  logic [BEAT_WIDTH-1:0] read_data;
  logic [15:0]           dropped_count;
  logic [15:0]           frames_out_count;

  // CHAIN, ONE ENTRY A TILE
  logic [TILES-1:0]                 chain_in_valid;
  logic [TILES-1:0]                 chain_in_first;
  logic [TILES-1:0]                 chain_in_last;
  logic [TILES-1:0]                 chain_in_frame_end;
  logic [TILES-1:0][TILES-1:0]      chain_in_bins;
  logic [TILES-1:0][TILES-1:0]      chain_in_retire;
  logic [TILES-1:0][TILES-1:0]      chain_in_frame_retire;
  logic [TILES-1:0][BEAT_WIDTH-1:0] chain_in_data;
  logic [TILES-1:0]                 chain_out_valid;
  logic [TILES-1:0]                 chain_out_first;
  logic [TILES-1:0]                 chain_out_last;
  logic [TILES-1:0]                 chain_out_frame_end;
  logic [TILES-1:0][TILES-1:0]      chain_out_bins;
  logic [TILES-1:0][TILES-1:0]      chain_out_retire;
  logic [TILES-1:0][TILES-1:0]      chain_out_frame_retire;
  logic [TILES-1:0][BEAT_WIDTH-1:0] chain_out_data;

  // INTERNAL RING
  logic                             ring_tx_valid;
  logic [RING_WIDTH-1:0]            ring_tx_data;
  logic [TILES-1:0]                 tile_ring_in_valid;
  logic [TILES-1:0][RING_WIDTH-1:0] tile_ring_in_data;
  logic [TILES-1:0]                 tile_ring_out_valid;
  logic [TILES-1:0][RING_WIDTH-1:0] tile_ring_out_data;

  // BANKS
  logic [TILES-1:0][BANKS*6-1:0]    bank_read_address;
  logic [TILES-1:0][BANKS-1:0]      bank_read_enable;
  logic [TILES-1:0][BANKS*6-1:0]    bank_write_address;
  logic [TILES-1:0][BANKS-1:0]      bank_write_enable;
  logic [TILES-1:0][QUAD_BITS-1:0]  bank_write_data;
  logic [TILES-1:0][QUAD_BITS-1:0]  bank_read_data;
  logic [TILES-1:0][BANKS*DEPTH_BITS-1:0] bank_read_depth;   // the part of each word that a tile reads
  logic [TILES-1:0]                 bank_done;
  logic [TILES-1:0]                 bank_grant;
  logic [TILES-1:0]                 readout_owns;
  logic [TILES-1:0]                 readout_read_enable;
  logic [TILES-1:0][5:0]            readout_read_address;
  logic [TILES-1:0]                 readout_write_enable;
  logic [TILES-1:0][5:0]            readout_write_address;

  // SCAN
  logic [TILES:0][SCAN_TILE-1:0]    scan_chain;

  // RING MASTER
  mtr_ring_master u_ring_master (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .unit_id          (unit_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_reset       (core_reset),
    .ring_tx_valid    (ring_tx_valid),
    .ring_tx_data     (ring_tx_data),
    .ring_rx_valid    (tile_ring_out_valid[TILES-1]),
    .ring_rx_data     (tile_ring_out_data[TILES-1]),
    .core_hold        (core_hold),
    .dropped_count    (dropped_count),
    .frames_out_count (frames_out_count),
    .scan_en          (scan_en)
  );

  // A tile retimes its registered reset once more before it fans it out. The top's own units
  // take the core reset through two flops as well, so the top and the tiles enter and leave
  // reset on the same edges and neither samples the other's state from before the reset.
  always_ff @(posedge clk) begin
    tile_reset_n <= !core_reset;
    reset_stage <= core_reset;
    unit_reset <= reset_stage;
  end

  // CLUSTER PATH
  mtr_ingest u_ingest (
    .clk           (clk),
    .reset         (unit_reset),
    .scan_en       (scan_en),
    .core_hold     (core_hold),
    .clu_valid     (clu_valid),
    .clu_data      (clu_data),
    .clu_ready     (clu_ready),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .writing       (ingest_writing),
    .fill_count    (fill_count),
    .swap_ready    (swap_ready),
    .hold          (ingest_hold),
    .waiting       (ingest_waiting),
    .dropped_count (dropped_count)
  );

  mtr_cluster_buffer u_cluster_buffer (
    .clk            (clk),
    .reset          (unit_reset),
    .write_enable   (write_enable),
    .write_data     (write_data),
    .ingest_writing (ingest_writing),
    .ingest_waiting (ingest_waiting),
    .fill_count     (fill_count),
    .swap_ready     (swap_ready),
    .ingest_hold    (ingest_hold),
    .read_enable    (read_enable),
    .chain_idle     (chain_idle),
    .read_available (read_available),
    .read_data      (read_data)
  );

  mtr_chain_master u_chain_master (
    .clk               (clk),
    .reset             (unit_reset),
    .scan_en           (scan_en),
    .read_available    (read_available),
    .read_data         (read_data),
    .read_enable       (read_enable),
    .idle              (chain_idle),
    .chain_valid       (chain_in_valid[0]),
    .chain_first       (chain_in_first[0]),
    .chain_last        (chain_in_last[0]),
    .chain_frame_end   (chain_in_frame_end[0]),
    .chain_bins        (chain_in_bins[0]),
    .chain_data        (chain_in_data[0]),
    .tail_retire       (chain_out_retire[TILES-1]),
    .tail_frame_retire (chain_out_frame_retire[TILES-1])
  );

  assign chain_in_retire[0] = '0;
  assign chain_in_frame_retire[0] = '0;
  assign tile_ring_in_valid[0] = ring_tx_valid;
  assign tile_ring_in_data[0] = ring_tx_data;

  // CHAIN AND RING BETWEEN NEIGHBORS
  for (genvar t = 1; t < TILES; t++) begin : g_link
    if (t != TILES / 2) begin : g_direct
      assign chain_in_valid[t] = chain_out_valid[t-1];
      assign chain_in_first[t] = chain_out_first[t-1];
      assign chain_in_last[t] = chain_out_last[t-1];
      assign chain_in_frame_end[t] = chain_out_frame_end[t-1];
      assign chain_in_bins[t] = chain_out_bins[t-1];
      assign chain_in_retire[t] = chain_out_retire[t-1];
      assign chain_in_frame_retire[t] = chain_out_frame_retire[t-1];
      assign chain_in_data[t] = chain_out_data[t-1];
      assign tile_ring_in_valid[t] = tile_ring_out_valid[t-1];
      assign tile_ring_in_data[t] = tile_ring_out_data[t-1];
    end
  end

  mtr_east_turn u_east_turn (
    .clk                    (clk),
    .reset                  (unit_reset),
    .scan_en                (scan_en),
    .chain_in_valid         (chain_out_valid[3]),
    .chain_in_first         (chain_out_first[3]),
    .chain_in_last          (chain_out_last[3]),
    .chain_in_frame_end     (chain_out_frame_end[3]),
    .chain_in_bins          (chain_out_bins[3]),
    .chain_in_retire        (chain_out_retire[3]),
    .chain_in_frame_retire  (chain_out_frame_retire[3]),
    .chain_in_data          (chain_out_data[3]),
    .ring_in_valid          (tile_ring_out_valid[3]),
    .ring_in_data           (tile_ring_out_data[3]),
    .chain_out_valid        (chain_in_valid[4]),
    .chain_out_first        (chain_in_first[4]),
    .chain_out_last         (chain_in_last[4]),
    .chain_out_frame_end    (chain_in_frame_end[4]),
    .chain_out_bins         (chain_in_bins[4]),
    .chain_out_retire       (chain_in_retire[4]),
    .chain_out_frame_retire (chain_in_frame_retire[4]),
    .chain_out_data         (chain_in_data[4]),
    .ring_out_valid         (tile_ring_in_valid[4]),
    .ring_out_data          (tile_ring_in_data[4])
  );

  // BANKS AND READOUT
  mtr_bank_band u_bank_band (
    .clk                   (clk),
    .tile_read_address     (bank_read_address),
    .tile_read_enable      (bank_read_enable),
    .tile_write_address    (bank_write_address),
    .tile_write_enable     (bank_write_enable),
    .tile_write_data       (bank_write_data),
    .read_data             (bank_read_data),
    .readout_owns          (readout_owns),
    .readout_read_address  (readout_read_address),
    .readout_read_enable   (readout_read_enable),
    .readout_write_address (readout_write_address),
    .readout_write_enable  (readout_write_enable)
  );

  // Each tile reads back only the depth field of its four banks' words; the readout takes the
  // whole words.
  for (genvar t = 0; t < TILES; t++) begin : g_read_depth
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_read_depth[t][DEPTH_BITS*b +: DEPTH_BITS] =
        bank_read_data[t][PIXEL_BITS*b + PIXEL_BITS - DEPTH_BITS +: DEPTH_BITS];
    end
  end

  mtr_readout u_readout (
    .clk              (clk),
    .reset            (unit_reset),
    .scan_en          (scan_en),
    .bank_done        (bank_done),
    .bank_grant       (bank_grant),
    .owns             (readout_owns),
    .read_enable      (readout_read_enable),
    .read_address     (readout_read_address),
    .write_enable     (readout_write_enable),
    .write_address    (readout_write_address),
    .read_data        (bank_read_data),
    .vis_valid        (vis_valid),
    .vis_data         (vis_data),
    .vis_ready        (vis_ready),
    .frames_out_count (frames_out_count)
  );

  // SCAN
  // Tile chains run in ring order. The top's own chains are stitched after synthesis, so the
  // fifth chain is tied off here.
  assign scan_chain[0] = scan_in[SCAN_TILE-1:0];
  assign scan_out = {1'b0, scan_chain[TILES]};

  // TILES
  mtr_tile u_tile0 (
    .clk                    (clk),
    .rst_n                  (tile_reset_n),
    .tile_id                (3'd0),
    .chain_in_valid         (chain_in_valid[0]),
    .chain_in_first         (chain_in_first[0]),
    .chain_in_last          (chain_in_last[0]),
    .chain_in_frame_end     (chain_in_frame_end[0]),
    .chain_in_bins          (chain_in_bins[0]),
    .chain_in_retire        (chain_in_retire[0]),
    .chain_in_frame_retire  (chain_in_frame_retire[0]),
    .chain_in_data          (chain_in_data[0]),
    .chain_out_valid        (chain_out_valid[0]),
    .chain_out_first        (chain_out_first[0]),
    .chain_out_last         (chain_out_last[0]),
    .chain_out_frame_end    (chain_out_frame_end[0]),
    .chain_out_bins         (chain_out_bins[0]),
    .chain_out_retire       (chain_out_retire[0]),
    .chain_out_frame_retire (chain_out_frame_retire[0]),
    .chain_out_data         (chain_out_data[0]),
    .ring_in_valid          (tile_ring_in_valid[0]),
    .ring_in_data           (tile_ring_in_data[0]),
    .ring_out_valid         (tile_ring_out_valid[0]),
    .ring_out_data          (tile_ring_out_data[0]),
    .bank_raddr             (bank_read_address[0]),
    .bank_ren               (bank_read_enable[0]),
    .bank_waddr             (bank_write_address[0]),
    .bank_wen               (bank_write_enable[0]),
    .bank_wdata             (bank_write_data[0]),
    .bank_rdata             (bank_read_depth[0]),
    .bank_done              (bank_done[0]),
    .bank_grant             (bank_grant[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[0]),
    .scan_out               (scan_chain[1])
  );

  mtr_tile u_tile1 (
    .clk                    (clk),
    .rst_n                  (tile_reset_n),
    .tile_id                (3'd1),
    .chain_in_valid         (chain_in_valid[1]),
    .chain_in_first         (chain_in_first[1]),
    .chain_in_last          (chain_in_last[1]),
    .chain_in_frame_end     (chain_in_frame_end[1]),
    .chain_in_bins          (chain_in_bins[1]),
    .chain_in_retire        (chain_in_retire[1]),
    .chain_in_frame_retire  (chain_in_frame_retire[1]),
    .chain_in_data          (chain_in_data[1]),
    .chain_out_valid        (chain_out_valid[1]),
    .chain_out_first        (chain_out_first[1]),
    .chain_out_last         (chain_out_last[1]),
    .chain_out_frame_end    (chain_out_frame_end[1]),
    .chain_out_bins         (chain_out_bins[1]),
    .chain_out_retire       (chain_out_retire[1]),
    .chain_out_frame_retire (chain_out_frame_retire[1]),
    .chain_out_data         (chain_out_data[1]),
    .ring_in_valid          (tile_ring_in_valid[1]),
    .ring_in_data           (tile_ring_in_data[1]),
    .ring_out_valid         (tile_ring_out_valid[1]),
    .ring_out_data          (tile_ring_out_data[1]),
    .bank_raddr             (bank_read_address[1]),
    .bank_ren               (bank_read_enable[1]),
    .bank_waddr             (bank_write_address[1]),
    .bank_wen               (bank_write_enable[1]),
    .bank_wdata             (bank_write_data[1]),
    .bank_rdata             (bank_read_depth[1]),
    .bank_done              (bank_done[1]),
    .bank_grant             (bank_grant[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[1]),
    .scan_out               (scan_chain[2])
  );

  mtr_tile u_tile2 (
    .clk                    (clk),
    .rst_n                  (tile_reset_n),
    .tile_id                (3'd2),
    .chain_in_valid         (chain_in_valid[2]),
    .chain_in_first         (chain_in_first[2]),
    .chain_in_last          (chain_in_last[2]),
    .chain_in_frame_end     (chain_in_frame_end[2]),
    .chain_in_bins          (chain_in_bins[2]),
    .chain_in_retire        (chain_in_retire[2]),
    .chain_in_frame_retire  (chain_in_frame_retire[2]),
    .chain_in_data          (chain_in_data[2]),
    .chain_out_valid        (chain_out_valid[2]),
    .chain_out_first        (chain_out_first[2]),
    .chain_out_last         (chain_out_last[2]),
    .chain_out_frame_end    (chain_out_frame_end[2]),
    .chain_out_bins         (chain_out_bins[2]),
    .chain_out_retire       (chain_out_retire[2]),
    .chain_out_frame_retire (chain_out_frame_retire[2]),
    .chain_out_data         (chain_out_data[2]),
    .ring_in_valid          (tile_ring_in_valid[2]),
    .ring_in_data           (tile_ring_in_data[2]),
    .ring_out_valid         (tile_ring_out_valid[2]),
    .ring_out_data          (tile_ring_out_data[2]),
    .bank_raddr             (bank_read_address[2]),
    .bank_ren               (bank_read_enable[2]),
    .bank_waddr             (bank_write_address[2]),
    .bank_wen               (bank_write_enable[2]),
    .bank_wdata             (bank_write_data[2]),
    .bank_rdata             (bank_read_depth[2]),
    .bank_done              (bank_done[2]),
    .bank_grant             (bank_grant[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[2]),
    .scan_out               (scan_chain[3])
  );

  mtr_tile u_tile3 (
    .clk                    (clk),
    .rst_n                  (tile_reset_n),
    .tile_id                (3'd3),
    .chain_in_valid         (chain_in_valid[3]),
    .chain_in_first         (chain_in_first[3]),
    .chain_in_last          (chain_in_last[3]),
    .chain_in_frame_end     (chain_in_frame_end[3]),
    .chain_in_bins          (chain_in_bins[3]),
    .chain_in_retire        (chain_in_retire[3]),
    .chain_in_frame_retire  (chain_in_frame_retire[3]),
    .chain_in_data          (chain_in_data[3]),
    .chain_out_valid        (chain_out_valid[3]),
    .chain_out_first        (chain_out_first[3]),
    .chain_out_last         (chain_out_last[3]),
    .chain_out_frame_end    (chain_out_frame_end[3]),
    .chain_out_bins         (chain_out_bins[3]),
    .chain_out_retire       (chain_out_retire[3]),
    .chain_out_frame_retire (chain_out_frame_retire[3]),
    .chain_out_data         (chain_out_data[3]),
    .ring_in_valid          (tile_ring_in_valid[3]),
    .ring_in_data           (tile_ring_in_data[3]),
    .ring_out_valid         (tile_ring_out_valid[3]),
    .ring_out_data          (tile_ring_out_data[3]),
    .bank_raddr             (bank_read_address[3]),
    .bank_ren               (bank_read_enable[3]),
    .bank_waddr             (bank_write_address[3]),
    .bank_wen               (bank_write_enable[3]),
    .bank_wdata             (bank_write_data[3]),
    .bank_rdata             (bank_read_depth[3]),
    .bank_done              (bank_done[3]),
    .bank_grant             (bank_grant[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[3]),
    .scan_out               (scan_chain[4])
  );

  mtr_tile u_tile4 (
    .clk                    (clk),
    .rst_n                  (tile_reset_n),
    .tile_id                (3'd4),
    .chain_in_valid         (chain_in_valid[4]),
    .chain_in_first         (chain_in_first[4]),
    .chain_in_last          (chain_in_last[4]),
    .chain_in_frame_end     (chain_in_frame_end[4]),
    .chain_in_bins          (chain_in_bins[4]),
    .chain_in_retire        (chain_in_retire[4]),
    .chain_in_frame_retire  (chain_in_frame_retire[4]),
    .chain_in_data          (chain_in_data[4]),
    .chain_out_valid        (chain_out_valid[4]),
    .chain_out_first        (chain_out_first[4]),
    .chain_out_last         (chain_out_last[4]),
    .chain_out_frame_end    (chain_out_frame_end[4]),
    .chain_out_bins         (chain_out_bins[4]),
    .chain_out_retire       (chain_out_retire[4]),
    .chain_out_frame_retire (chain_out_frame_retire[4]),
    .chain_out_data         (chain_out_data[4]),
    .ring_in_valid          (tile_ring_in_valid[4]),
    .ring_in_data           (tile_ring_in_data[4]),
    .ring_out_valid         (tile_ring_out_valid[4]),
    .ring_out_data          (tile_ring_out_data[4]),
    .bank_raddr             (bank_read_address[4]),
    .bank_ren               (bank_read_enable[4]),
    .bank_waddr             (bank_write_address[4]),
    .bank_wen               (bank_write_enable[4]),
    .bank_wdata             (bank_write_data[4]),
    .bank_rdata             (bank_read_depth[4]),
    .bank_done              (bank_done[4]),
    .bank_grant             (bank_grant[4]),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[4]),
    .scan_out               (scan_chain[5])
  );

  mtr_tile u_tile5 (
    .clk                    (clk),
    .rst_n                  (tile_reset_n),
    .tile_id                (3'd5),
    .chain_in_valid         (chain_in_valid[5]),
    .chain_in_first         (chain_in_first[5]),
    .chain_in_last          (chain_in_last[5]),
    .chain_in_frame_end     (chain_in_frame_end[5]),
    .chain_in_bins          (chain_in_bins[5]),
    .chain_in_retire        (chain_in_retire[5]),
    .chain_in_frame_retire  (chain_in_frame_retire[5]),
    .chain_in_data          (chain_in_data[5]),
    .chain_out_valid        (chain_out_valid[5]),
    .chain_out_first        (chain_out_first[5]),
    .chain_out_last         (chain_out_last[5]),
    .chain_out_frame_end    (chain_out_frame_end[5]),
    .chain_out_bins         (chain_out_bins[5]),
    .chain_out_retire       (chain_out_retire[5]),
    .chain_out_frame_retire (chain_out_frame_retire[5]),
    .chain_out_data         (chain_out_data[5]),
    .ring_in_valid          (tile_ring_in_valid[5]),
    .ring_in_data           (tile_ring_in_data[5]),
    .ring_out_valid         (tile_ring_out_valid[5]),
    .ring_out_data          (tile_ring_out_data[5]),
    .bank_raddr             (bank_read_address[5]),
    .bank_ren               (bank_read_enable[5]),
    .bank_waddr             (bank_write_address[5]),
    .bank_wen               (bank_write_enable[5]),
    .bank_wdata             (bank_write_data[5]),
    .bank_rdata             (bank_read_depth[5]),
    .bank_done              (bank_done[5]),
    .bank_grant             (bank_grant[5]),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[5]),
    .scan_out               (scan_chain[6])
  );

  mtr_tile u_tile6 (
    .clk                    (clk),
    .rst_n                  (tile_reset_n),
    .tile_id                (3'd6),
    .chain_in_valid         (chain_in_valid[6]),
    .chain_in_first         (chain_in_first[6]),
    .chain_in_last          (chain_in_last[6]),
    .chain_in_frame_end     (chain_in_frame_end[6]),
    .chain_in_bins          (chain_in_bins[6]),
    .chain_in_retire        (chain_in_retire[6]),
    .chain_in_frame_retire  (chain_in_frame_retire[6]),
    .chain_in_data          (chain_in_data[6]),
    .chain_out_valid        (chain_out_valid[6]),
    .chain_out_first        (chain_out_first[6]),
    .chain_out_last         (chain_out_last[6]),
    .chain_out_frame_end    (chain_out_frame_end[6]),
    .chain_out_bins         (chain_out_bins[6]),
    .chain_out_retire       (chain_out_retire[6]),
    .chain_out_frame_retire (chain_out_frame_retire[6]),
    .chain_out_data         (chain_out_data[6]),
    .ring_in_valid          (tile_ring_in_valid[6]),
    .ring_in_data           (tile_ring_in_data[6]),
    .ring_out_valid         (tile_ring_out_valid[6]),
    .ring_out_data          (tile_ring_out_data[6]),
    .bank_raddr             (bank_read_address[6]),
    .bank_ren               (bank_read_enable[6]),
    .bank_waddr             (bank_write_address[6]),
    .bank_wen               (bank_write_enable[6]),
    .bank_wdata             (bank_write_data[6]),
    .bank_rdata             (bank_read_depth[6]),
    .bank_done              (bank_done[6]),
    .bank_grant             (bank_grant[6]),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[6]),
    .scan_out               (scan_chain[7])
  );

  mtr_tile u_tile7 (
    .clk                    (clk),
    .rst_n                  (tile_reset_n),
    .tile_id                (3'd7),
    .chain_in_valid         (chain_in_valid[7]),
    .chain_in_first         (chain_in_first[7]),
    .chain_in_last          (chain_in_last[7]),
    .chain_in_frame_end     (chain_in_frame_end[7]),
    .chain_in_bins          (chain_in_bins[7]),
    .chain_in_retire        (chain_in_retire[7]),
    .chain_in_frame_retire  (chain_in_frame_retire[7]),
    .chain_in_data          (chain_in_data[7]),
    .chain_out_valid        (chain_out_valid[7]),
    .chain_out_first        (chain_out_first[7]),
    .chain_out_last         (chain_out_last[7]),
    .chain_out_frame_end    (chain_out_frame_end[7]),
    .chain_out_bins         (chain_out_bins[7]),
    .chain_out_retire       (chain_out_retire[7]),
    .chain_out_frame_retire (chain_out_frame_retire[7]),
    .chain_out_data         (chain_out_data[7]),
    .ring_in_valid          (tile_ring_in_valid[7]),
    .ring_in_data           (tile_ring_in_data[7]),
    .ring_out_valid         (tile_ring_out_valid[7]),
    .ring_out_data          (tile_ring_out_data[7]),
    .bank_raddr             (bank_read_address[7]),
    .bank_ren               (bank_read_enable[7]),
    .bank_waddr             (bank_write_address[7]),
    .bank_wen               (bank_write_enable[7]),
    .bank_wdata             (bank_write_data[7]),
    .bank_rdata             (bank_read_depth[7]),
    .bank_done              (bank_done[7]),
    .bank_grant             (bank_grant[7]),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[7]),
    .scan_out               (scan_chain[8])
  );

endmodule
