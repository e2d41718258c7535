// Ping-pong cluster buffers: two pairs of 256x128 SRAMs, one filling while the other drains.
module mtr_cluster_buffer
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // FILLING SIDE
  input  logic                  write_enable,
  input  logic [BEAT_WIDTH-1:0] write_data,
  input  logic                  ingest_writing,
  input  logic                  ingest_waiting,   // a beat waits at ingest's output
  output logic [8:0]            fill_count,
  output logic                  swap_ready,
  output logic                  ingest_hold,

  // DRAINING SIDE
  input  logic                  read_enable,
  input  logic                  chain_idle,
  output logic                  read_available,
  output logic [BEAT_WIDTH-1:0] read_data
);

  logic                  fill_pair;
  logic                  fill_read;
  logic                  read_pair;
  logic [8:0]            item_start;
  logic [8:0]            drain_length;
  logic [8:0]            read_address;
  logic                  drain_done;
  logic                  swap;
  logic                  take_over;
  logic [1:0]            pair_enable;
  logic [1:0]            pair_read;
  logic [1:0]            pair_write;
  logic [7:0]            pair_address [2];
  logic [BEAT_WIDTH-1:0] pair_read_data [2];

  // SWAP
  // The draining pair is done once its last beat has been read and the chain master holds
  // no header, so a read never straddles a change of the pair that is read. The pairs swap
  // when the draining pair is done, the filling pair holds at least one whole item and
  // ingest is between clusters.
  //
  // If the draining pair is done while ingest is inside a cluster, the chain master reads
  // the whole items ahead of that cluster from the filling pair (fill_read) until the
  // cluster is whole and the pairs swap; the read address then carries on in the same pair.
  // Ingest writes first: the chain master starts an item there only in a cycle without a
  // beat at ingest's output, and ingest waits while the chain master is inside an item, so
  // the pair is never read and written in one cycle and the item's beats leave on
  // consecutive cycles.
  assign drain_done = (read_address == drain_length) && chain_idle;
  assign swap_ready = (drain_done && (fill_count != 9'd0)) || fill_read;
  assign swap = swap_ready && !ingest_writing;
  assign take_over = drain_done && !fill_read && ingest_writing;
  assign ingest_hold = fill_read && !chain_idle;
  assign read_available = (read_address != drain_length) && !(fill_read && ingest_waiting);
  assign read_pair = fill_read ? fill_pair : !fill_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pair <= 1'b0;
      fill_read <= 1'b0;
      fill_count <= 9'd0;
      item_start <= 9'd0;
      drain_length <= 9'd0;
      read_address <= 9'd0;
    end else if (swap) begin
      fill_pair <= !fill_pair;
      fill_read <= 1'b0;
      fill_count <= 9'd0;
      drain_length <= fill_count;
      if (!fill_read) begin
        read_address <= 9'd0;
      end else if (read_enable) begin
        read_address <= read_address + 9'd1;
      end
    end else begin
      if (write_enable) begin
        fill_count <= fill_count + 9'd1;
      end
      // An item's first beat is written between clusters.
      if (write_enable && !ingest_writing) begin
        item_start <= fill_count;
      end
      if (take_over) begin
        fill_read <= 1'b1;
        drain_length <= item_start;
        read_address <= 9'd0;
      end else if (read_enable) begin
        read_address <= read_address + 9'd1;
      end
    end
  end

  // PAIRS
  // Each macro has one port. The draining pair serves the chain master and the filling pair
  // serves ingest, except while the chain master reads the filling pair: the port then
  // serves the chain master inside an item and in cycles without a beat at ingest's output.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_read[p] = (read_pair == 1'(p))
                       && ((fill_pair != 1'(p)) || !chain_idle || !ingest_waiting);
    assign pair_write[p] = (fill_pair == 1'(p)) && !pair_read[p];
    assign pair_enable[p] = (pair_read[p] && read_enable) || (pair_write[p] && write_enable);
    assign pair_address[p] = pair_read[p] ? read_address[7:0] : fill_count[7:0];

    for (genvar h = 0; h < 2; h++) begin : g_half
      mtr_sram_cluster u_sram (
        .clk        (clk),
        .enable     (pair_enable[p]),
        .write      (pair_write[p]),
        .address    (pair_address[p]),
        .write_data (write_data[128*h +: 128]),
        .read_data  (pair_read_data[p][128*h +: 128])
      );
    end
  end

  assign read_data = read_pair ? pair_read_data[1] : pair_read_data[0];

endmodule
