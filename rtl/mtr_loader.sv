// Loader: writes the tile's clusters into two slots and the vertex store, and queues items.
module mtr_loader
  import mtr_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(VERTEX_DEPTH)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // BEATS FOR THIS TILE
  input  logic                                          beat_valid,
  input  logic                                          beat_first,
  input  logic                                          beat_last,
  input  logic                                          beat_frame_end,
  input  logic [VERTICES_PER_BEAT*VERTEX_BITS-1:0]      beat_data,

  // VERTEX STORE WRITE
  output logic [ENTRY_BITS-1:0]                         store_entry,
  output logic [2:0]                                    store_count,
  output logic [VERTICES_PER_BEAT*VERTEX_BITS-1:0]      store_data,

  // CLUSTER SLOTS
  output logic [1:0][15:0]                              slot_anchor_x,
  output logic [1:0][15:0]                              slot_anchor_y,
  output logic [1:0][23:0]                              slot_anchor_z,
  output logic [1:0][5:0]                               slot_vertex_count,
  output logic [1:0][5:0]                               slot_triangle_count,
  output logic [1:0][31:0]                              slot_id_base,
  output logic [1:0][ENTRY_BITS-1:0]                    slot_base,
  output logic [1:0][MAX_TRIANGLES-1:0][CODE_BITS-1:0]  slot_codes,

  // ITEM QUEUE
  output logic                                          item_valid,
  output logic                                          item_frame_end,
  input  logic                                          item_take
);

  localparam int SECOND_CODES = MAX_TRIANGLES - CODES_PER_BEAT;
  localparam logic [ENTRY_BITS:0] DEPTH = (ENTRY_BITS+1)'(VERTEX_DEPTH);

  logic                  write_slot;
  logic [5:0]            vertices_left;
  logic                  second_code_beat;
  logic [ENTRY_BITS-1:0] next_base;
  logic                  header_beat;
  logic                  vertex_beat;
  logic                  code_beat;
  logic [2:0]            vertex_count;
  logic [ENTRY_BITS:0]   base_sum;
  logic [ENTRY_BITS-1:0] base_wrapped;
  logic                  queue_empty;

  // BEAT KINDS
  assign header_beat = beat_valid & beat_first & ~beat_frame_end;
  assign vertex_beat = beat_valid & ~beat_first & (vertices_left != 6'd0);
  assign code_beat = beat_valid & ~beat_first & (vertices_left == 6'd0);
  assign vertex_count = (vertices_left > 6'd7) ? 3'd7 : vertices_left[2:0];

  // VERTEX WRITES
  // Entries run on circularly, so a cluster starts where the one before it ended.
  assign base_sum = {1'b0, next_base} + {{(ENTRY_BITS-2){1'b0}}, vertex_count};
  assign base_wrapped = (base_sum >= DEPTH) ? ENTRY_BITS'(base_sum - DEPTH) : base_sum[ENTRY_BITS-1:0];
  assign store_entry = next_base;
  assign store_count = vertex_beat ? vertex_count : 3'd0;
  assign store_data = beat_data;

  // LOADER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      vertices_left <= '0;
      second_code_beat <= 1'b0;
      next_base <= '0;
    end else begin
      if (header_beat) begin
        vertices_left <= beat_data[HDR_VCOUNT_LSB +: 6];
        second_code_beat <= 1'b0;
      end

      if (vertex_beat) begin
        vertices_left <= vertices_left - 6'(vertex_count);
        next_base <= base_wrapped;
      end

      if (code_beat) begin
        second_code_beat <= 1'b1;
      end

      if (beat_valid && beat_last && !beat_frame_end) begin
        write_slot <= ~write_slot;
      end
    end
  end

  // SLOTS
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                                 header_clk;
    logic                                 first_codes_clk;
    logic                                 second_codes_clk;
    logic [15:0]                          anchor_x;
    logic [15:0]                          anchor_y;
    logic [23:0]                          anchor_z;
    logic [5:0]                           vertex_total;
    logic [5:0]                           triangle_total;
    logic [31:0]                          id_base;
    logic [ENTRY_BITS-1:0]                base;
    logic [CODES_PER_BEAT-1:0][CODE_BITS-1:0] first_codes;
    logic [SECOND_CODES-1:0][CODE_BITS-1:0]   second_codes;

    mtr_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (header_beat & (write_slot == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      anchor_x <= beat_data[HDR_ANCHOR_X_LSB +: 16];
      anchor_y <= beat_data[HDR_ANCHOR_Y_LSB +: 16];
      anchor_z <= beat_data[HDR_ANCHOR_Z_LSB +: 24];
      vertex_total <= beat_data[HDR_VCOUNT_LSB +: 6];
      triangle_total <= beat_data[HDR_TCOUNT_LSB +: 6];
      id_base <= beat_data[HDR_ID_LSB +: 32];
      base <= next_base;
    end

    assign slot_anchor_x[s] = anchor_x;
    assign slot_anchor_y[s] = anchor_y;
    assign slot_anchor_z[s] = anchor_z;
    assign slot_vertex_count[s] = vertex_total;
    assign slot_triangle_count[s] = triangle_total;
    assign slot_id_base[s] = id_base;
    assign slot_base[s] = base;

    // codes 0 to 35 come in the first code beat, 36 to 47 in the second
    mtr_clock_gate u_first_codes_gate (
      .clk       (clk),
      .enable    (code_beat & ~second_code_beat & (write_slot == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (first_codes_clk)
    );

    mtr_clock_gate u_second_codes_gate (
      .clk       (clk),
      .enable    (code_beat & second_code_beat & (write_slot == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (second_codes_clk)
    );

    always_ff @(posedge first_codes_clk) begin
      first_codes <= beat_data[CODES_PER_BEAT*CODE_BITS-1:0];
    end

    always_ff @(posedge second_codes_clk) begin
      second_codes <= beat_data[SECOND_CODES*CODE_BITS-1:0];
    end

    assign slot_codes[s] = {second_codes, first_codes};
  end

  // ITEM QUEUE
  // Two cluster slots and two frame-end slots bound the queue at four items.
  mtr_fifo #(
    .WIDTH (1),
    .DEPTH (4)
  ) u_items (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_valid & (beat_last | beat_frame_end)),
    .push_data (beat_frame_end),
    .pop       (item_take),
    .pop_data  (item_frame_end),
    .empty     (queue_empty),
    .full      (),
    .count     ()
  );

  assign item_valid = ~queue_empty;

endmodule
