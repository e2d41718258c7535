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
  output logic [8:0]            fill_count,
  output logic                  swap_ready,

  // DRAINING SIDE
  input  logic                  read_enable,
  input  logic                  chain_idle,
  output logic                  read_available,
  output logic [BEAT_WIDTH-1:0] read_data
);

  logic                  fill_pair;
  logic [8:0]            drain_length;
  logic [8:0]            read_address;
  logic                  drain_done;
  logic                  swap;
  logic [1:0]            pair_enable;
  logic [1:0]            pair_write;
  logic [7:0]            pair_address [2];
  logic [BEAT_WIDTH-1:0] pair_read_data [2];

  // SWAP
  // The draining pair is done once its last beat has been read and the chain master holds
  // no header, so a read never straddles the swap.
  assign drain_done = (read_address == drain_length) && chain_idle;
  assign swap_ready = drain_done && (fill_count != 9'd0);
  assign swap = swap_ready && !ingest_writing;
  assign read_available = (read_address != drain_length);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pair <= 1'b0;
      fill_count <= 9'd0;
      drain_length <= 9'd0;
      read_address <= 9'd0;
    end else if (swap) begin
      fill_pair <= !fill_pair;
      fill_count <= 9'd0;
      drain_length <= fill_count;
      read_address <= 9'd0;
    end else begin
      if (write_enable) begin
        fill_count <= fill_count + 9'd1;
      end
      if (read_enable) begin
        read_address <= read_address + 9'd1;
      end
    end
  end

  // PAIRS
  // Each macro has one port and serves either ingest or the chain master, never both.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_write[p] = (fill_pair == 1'(p));
    assign pair_enable[p] = pair_write[p] ? write_enable : read_enable;
    assign pair_address[p] = pair_write[p] ? fill_count[7:0] : read_address[7:0];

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

  assign read_data = fill_pair ? pair_read_data[0] : pair_read_data[1];

endmodule
