// Raster tile: takes its clusters off the chain and resolves one bin into its four banks.
module mtr_tile
  import mtr_pkg::*;
(
  // CHAIN
  input  logic                             chain_in_valid,
  input  logic                             chain_in_first,
  input  logic                             chain_in_last,
  input  logic                             chain_in_frame_end,
  input  logic [TILES-1:0]                 chain_in_bins,
  input  logic [TILES-1:0]                 chain_in_retire,
  input  logic [TILES-1:0]                 chain_in_frame_retire,
  input  logic [BEAT_WIDTH-1:0]            chain_in_data,
  output logic                             chain_out_valid,
  output logic                             chain_out_first,
  output logic                             chain_out_last,
  output logic                             chain_out_frame_end,
  output logic [TILES-1:0]                 chain_out_bins,
  output logic [TILES-1:0]                 chain_out_retire,
  output logic [TILES-1:0]                 chain_out_frame_retire,
  output logic [BEAT_WIDTH-1:0]            chain_out_data,

  // RING
  input  logic                             ring_in_valid,
  input  logic [RING_WIDTH-1:0]            ring_in_data,
  output logic                             ring_out_valid,
  output logic [RING_WIDTH-1:0]            ring_out_data,

  // BANKS
  output logic [BANKS*BANK_ADDR_BITS-1:0]  bank_raddr,
  output logic [BANKS-1:0]                 bank_ren,
  output logic [BANKS*BANK_ADDR_BITS-1:0]  bank_waddr,
  output logic [BANKS-1:0]                 bank_wen,
  output logic [BANKS*PIXEL_BITS-1:0]      bank_wdata,
  input  logic [BANKS*DEPTH_BITS-1:0]      bank_rdata,
  output logic                             bank_done,
  input  logic                             bank_grant,

  // CLOCK, RESET AND TEST
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [2:0]                       tile_id,
  input  logic                             scan_en,
  input  logic [SCAN_TILE-1:0]             scan_in,
  output logic [SCAN_TILE-1:0]             scan_out
);

  localparam int ENTRY_BITS = $clog2(VERTEX_DEPTH);

  logic                                         reset_n;

  // chain node to loader
  logic                                         beat_valid;
  logic                                         beat_first;
  logic                                         beat_last;
  logic                                         beat_frame_end;
  logic [VERTICES_PER_BEAT*VERTEX_BITS-1:0]     beat_data;

  // loader to store and decoder
  logic [ENTRY_BITS-1:0]                        store_entry;
  logic [2:0]                                   store_count;
  logic [VERTICES_PER_BEAT*VERTEX_BITS-1:0]     store_data;
  logic [1:0][15:0]                             slot_anchor_x;
  logic [1:0][15:0]                             slot_anchor_y;
  logic [1:0][23:0]                             slot_anchor_z;
  logic [1:0][5:0]                              slot_vertex_count;
  logic [1:0][5:0]                              slot_triangle_count;
  logic [1:0][31:0]                             slot_id_base;
  logic [1:0][ENTRY_BITS-1:0]                   slot_base;
  logic [1:0][MAX_TRIANGLES-1:0][CODE_BITS-1:0] slot_codes;
  logic                                         item_valid;
  logic                                         item_frame_end;
  logic                                         item_take;

  // store to decoder
  logic [ENTRY_BITS:0]                          read_position0;
  logic [ENTRY_BITS:0]                          read_position1;
  logic [ENTRY_BITS:0]                          read_position2;
  logic [VERTEX_BITS-1:0]                       read_vertex0;
  logic [VERTEX_BITS-1:0]                       read_vertex1;
  logic [VERTEX_BITS-1:0]                       read_vertex2;

  // decoder and ring node
  logic [7:0]                                   active_bin_x;
  logic [7:0]                                   active_bin_y;
  logic                                         active_enable;
  logic                                         frame_start;
  logic                                         triangle;
  logic                                         cluster_first;
  logic                                         cluster_last;
  logic                                         retire;
  logic                                         frame_retire;

  // decoder to raster
  logic                                         issue_ready;
  logic                                         issue_admit;
  logic                                         issue_valid;
  logic                                         issue_frame_end;
  logic                                         issue_drop;
  logic [VERTEX_BITS-1:0]                       issue_vertex0;
  logic [VERTEX_BITS-1:0]                       issue_vertex1;
  logic [VERTEX_BITS-1:0]                       issue_vertex2;
  logic [15:0]                                  issue_anchor_x;
  logic [15:0]                                  issue_anchor_y;
  logic [23:0]                                  issue_anchor_z;
  logic [31:0]                                  issue_id;
  logic [7:0]                                   issue_bin_x;
  logic [7:0]                                   issue_bin_y;
  logic                                         issue_enable;

  // raster to resolver
  logic                                         quad_valid;
  logic                                         quad_ready;
  logic                                         quad_frame_end;
  logic [BANK_ADDR_BITS-1:0]                    quad_address;
  logic [BANKS-1:0]                             quad_covered;
  logic [BANKS*24-1:0]                          quad_depth;
  logic [31:0]                                  quad_id;

  // RESET
  // The top registers rst_n; one more flop here gives the fanout a full cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CHAIN NODE
  mtr_chain_node u_chain_node (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .tile_id                (tile_id),
    .chain_in_valid         (chain_in_valid),
    .chain_in_first         (chain_in_first),
    .chain_in_last          (chain_in_last),
    .chain_in_frame_end     (chain_in_frame_end),
    .chain_in_bins          (chain_in_bins),
    .chain_in_retire        (chain_in_retire),
    .chain_in_frame_retire  (chain_in_frame_retire),
    .chain_in_data          (chain_in_data),
    .chain_out_valid        (chain_out_valid),
    .chain_out_first        (chain_out_first),
    .chain_out_last         (chain_out_last),
    .chain_out_frame_end    (chain_out_frame_end),
    .chain_out_bins         (chain_out_bins),
    .chain_out_retire       (chain_out_retire),
    .chain_out_frame_retire (chain_out_frame_retire),
    .chain_out_data         (chain_out_data),
    .retire                 (retire),
    .frame_retire           (frame_retire),
    .beat_valid             (beat_valid),
    .beat_first             (beat_first),
    .beat_last              (beat_last),
    .beat_frame_end         (beat_frame_end),
    .beat_data              (beat_data)
  );

  // RING NODE
  mtr_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .tile_id        (tile_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .frame_start    (frame_start),
    .triangle       (triangle),
    .cluster_first  (cluster_first),
    .cluster_last   (cluster_last),
    .active_bin_x   (active_bin_x),
    .active_bin_y   (active_bin_y),
    .active_enable  (active_enable)
  );

  // LOADER
  mtr_loader u_loader (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_frame_end      (beat_frame_end),
    .beat_data           (beat_data),
    .store_entry         (store_entry),
    .store_count         (store_count),
    .store_data          (store_data),
    .slot_anchor_x       (slot_anchor_x),
    .slot_anchor_y       (slot_anchor_y),
    .slot_anchor_z       (slot_anchor_z),
    .slot_vertex_count   (slot_vertex_count),
    .slot_triangle_count (slot_triangle_count),
    .slot_id_base        (slot_id_base),
    .slot_base           (slot_base),
    .slot_codes          (slot_codes),
    .item_valid          (item_valid),
    .item_frame_end      (item_frame_end),
    .item_take           (item_take)
  );

  // VERTEX STORE
  mtr_vertex_store u_vertex_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_entry  (store_entry),
    .write_count  (store_count),
    .write_data   (store_data),
    .read_position0 (read_position0),
    .read_position1 (read_position1),
    .read_position2 (read_position2),
    .read_vertex0 (read_vertex0),
    .read_vertex1 (read_vertex1),
    .read_vertex2 (read_vertex2)
  );

  // DECODER
  mtr_decoder u_decoder (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .item_valid          (item_valid),
    .item_frame_end      (item_frame_end),
    .item_take           (item_take),
    .slot_anchor_x       (slot_anchor_x),
    .slot_anchor_y       (slot_anchor_y),
    .slot_anchor_z       (slot_anchor_z),
    .slot_vertex_count   (slot_vertex_count),
    .slot_triangle_count (slot_triangle_count),
    .slot_id_base        (slot_id_base),
    .slot_base           (slot_base),
    .slot_codes          (slot_codes),
    .read_position0      (read_position0),
    .read_position1      (read_position1),
    .read_position2      (read_position2),
    .read_vertex0        (read_vertex0),
    .read_vertex1        (read_vertex1),
    .read_vertex2        (read_vertex2),
    .active_bin_x        (active_bin_x),
    .active_bin_y        (active_bin_y),
    .active_enable       (active_enable),
    .issue_ready         (issue_ready),
    .issue_admit         (issue_admit),
    .issue_valid         (issue_valid),
    .issue_frame_end     (issue_frame_end),
    .issue_drop          (issue_drop),
    .issue_vertex0       (issue_vertex0),
    .issue_vertex1       (issue_vertex1),
    .issue_vertex2       (issue_vertex2),
    .issue_anchor_x      (issue_anchor_x),
    .issue_anchor_y      (issue_anchor_y),
    .issue_anchor_z      (issue_anchor_z),
    .issue_id            (issue_id),
    .issue_bin_x         (issue_bin_x),
    .issue_bin_y         (issue_bin_y),
    .issue_enable        (issue_enable),
    .frame_start         (frame_start),
    .triangle            (triangle),
    .cluster_first       (cluster_first),
    .cluster_last        (cluster_last),
    .retire              (retire),
    .frame_retire        (frame_retire)
  );

  // RASTER
  mtr_raster u_raster (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_frame_end (issue_frame_end),
    .issue_drop      (issue_drop),
    .issue_vertex0   (issue_vertex0),
    .issue_vertex1   (issue_vertex1),
    .issue_vertex2   (issue_vertex2),
    .issue_anchor_x  (issue_anchor_x),
    .issue_anchor_y  (issue_anchor_y),
    .issue_anchor_z  (issue_anchor_z),
    .issue_id        (issue_id),
    .issue_bin_x     (issue_bin_x),
    .issue_bin_y     (issue_bin_y),
    .issue_enable    (issue_enable),
    .issue_admit     (issue_admit),
    .issue_ready     (issue_ready),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_frame_end  (quad_frame_end),
    .quad_address    (quad_address),
    .quad_covered    (quad_covered),
    .quad_depth      (quad_depth),
    .quad_id         (quad_id)
  );

  // RESOLVER
  mtr_resolver u_resolver (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_frame_end (quad_frame_end),
    .quad_address   (quad_address),
    .quad_covered   (quad_covered),
    .quad_depth     (quad_depth),
    .quad_id        (quad_id),
    .bank_raddr     (bank_raddr),
    .bank_ren       (bank_ren),
    .bank_waddr     (bank_waddr),
    .bank_wdata     (bank_wdata),
    .bank_wen       (bank_wen),
    .bank_rdata     (bank_rdata),
    .bank_done      (bank_done),
    .bank_grant     (bank_grant)
  );

endmodule
