// Vertex store: a circular buffer of vertices in flops with one wide write and three reads.
module mtr_vertex_store
  import mtr_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(VERTEX_DEPTH)
) (
  input  logic                                     clk,
  input  logic                                     scan_en,

  // WRITE
  input  logic [ENTRY_BITS-1:0]                    write_entry,
  input  logic [2:0]                               write_count,
  input  logic [VERTICES_PER_BEAT*VERTEX_BITS-1:0] write_data,

  // READ
  input  logic [ENTRY_BITS:0]                      read_position0,   // entry, or entry plus the depth
  input  logic [ENTRY_BITS:0]                      read_position1,
  input  logic [ENTRY_BITS:0]                      read_position2,
  output logic [VERTEX_BITS-1:0]                   read_vertex0,
  output logic [VERTEX_BITS-1:0]                   read_vertex1,
  output logic [VERTEX_BITS-1:0]                   read_vertex2
);

  localparam int LANES = 8;
  localparam int WRAP_ENTRIES = VERTICES_PER_BEAT - 1;

  logic [VERTEX_DEPTH-1:0][VERTEX_BITS-1:0] entries;
  logic [LANES-1:0][VERTEX_BITS-1:0] lanes;

  // LANE ROTATION
  // Slot j of a beat goes to entry write_entry + j. Entry e listens to lane e mod 8, so the
  // beat is rotated once by write_entry mod 8 instead of muxing at every entry.
  function automatic logic [LANES-1:0][VERTEX_BITS-1:0] rotate(
    input logic [VERTICES_PER_BEAT-1:0][VERTEX_BITS-1:0] value,
    input logic [2:0]                                    amount
  );
    logic [LANES-1:0][VERTEX_BITS-1:0] result;
    result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < VERTICES_PER_BEAT; slot++) begin
        result[lane] = result[lane] | (value[slot] & {VERTEX_BITS{amount == 3'(lane - slot)}});
      end
    end
    return result;
  endfunction

  assign lanes = rotate(write_data, write_entry[2:0]);

  // When the depth is not a multiple of 8, a beat that wraps past the last entry reaches the
  // low entries with another rotation.
  if (VERTEX_DEPTH % LANES != 0) begin : g_wrap
    logic [LANES-1:0][VERTEX_BITS-1:0] wrap_lanes;

    assign wrap_lanes = rotate(write_data, write_entry[2:0] - 3'(VERTEX_DEPTH));
  end

  // ENTRIES
  for (genvar e = 0; e < VERTEX_DEPTH; e++) begin : g_entry
    logic [ENTRY_BITS:0]    difference;
    logic [ENTRY_BITS:0]    offset;
    logic                   write;
    logic                   entry_clk;
    logic [VERTEX_BITS-1:0] entry_data;
    logic [VERTEX_BITS-1:0] value;

    // offset of entry e from the write entry, modulo the depth
    assign difference = (ENTRY_BITS+1)'(e) - {1'b0, write_entry};
    assign offset = difference[ENTRY_BITS] ? difference + (ENTRY_BITS+1)'(VERTEX_DEPTH) : difference;
    assign write = (offset < (ENTRY_BITS+1)'(write_count));

    if ((VERTEX_DEPTH % LANES != 0) && (e < WRAP_ENTRIES)) begin : g_low
      assign entry_data = difference[ENTRY_BITS] ? g_wrap.wrap_lanes[e % LANES] : lanes[e % LANES];
    end else begin : g_high
      assign entry_data = lanes[e % LANES];
    end

    mtr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_data;
    end

    assign entries[e] = value;
  end

  // READ PORTS
  // A read position is a cluster base plus an index, so it names entry e as e or e + depth.
  // Decoding both values avoids a modulo before the read, and the one-hot AND-OR maps onto
  // fewer cells than a mux tree in a library without muxes.
  function automatic logic [VERTEX_BITS-1:0] read(input logic [ENTRY_BITS:0] position);
    logic [VERTEX_BITS-1:0] value;
    logic                   select;
    value = '0;
    for (int e = 0; e < VERTEX_DEPTH; e++) begin
      select = (position == (ENTRY_BITS+1)'(e)) || (position == (ENTRY_BITS+1)'(e + VERTEX_DEPTH));
      value = value | (entries[e] & {VERTEX_BITS{select}});
    end
    return value;
  endfunction

  assign read_vertex0 = read(read_position0);
  assign read_vertex1 = read(read_position1);
  assign read_vertex2 = read(read_position2);

endmodule
