// Readout: streams the eight bins on vis_ and clears each quad once its beat is accepted.
module mtr_readout
  import mtr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // TILE HANDSHAKE
  input  logic [TILES-1:0]                       bank_done,
  output logic [TILES-1:0]                       bank_grant,

  // BANKS
  output logic [TILES-1:0]                       owns,
  output logic [TILES-1:0]                       read_enable,
  output logic [TILES-1:0][5:0]                  read_address,
  output logic [TILES-1:0]                       write_enable,
  output logic [TILES-1:0][5:0]                  write_address,
  input  logic [TILES-1:0][BANKS*PIXEL_BITS-1:0] read_data,

  // VISIBILITY STREAM
  output logic                                   vis_valid,
  output logic [BEAT_WIDTH-1:0]                  vis_data,
  input  logic                                   vis_ready,

  output logic [15:0]                            frames_out_count
);

  // Column c holds tile c in the north row and tile 7 - c in the south row.
  localparam int COLUMNS = TILES / 2;
  localparam int QUAD_BITS = BANKS * PIXEL_BITS;
  localparam int INDEX_BITS = 9;                  // bin above quad
  localparam int READ_STAGES = 2 * COLUMNS + 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = '1;

  function automatic logic [1:0] column_of(input logic [2:0] bin);
    return bin[2] ? ~bin[1:0] : bin[1:0];
  endfunction

  // CONTROL STATE
  logic                  init_active;
  logic [5:0]            init_address;
  logic [TILES-1:0]      done;
  logic                  frame_active;
  logic [INDEX_BITS:0]   issue_index;
  logic [INDEX_BITS:0]   expected;
  logic                  start;
  logic                  issue;
  logic                  arrive;
  logic                  push;
  logic                  drop;
  logic                  frame_accepted;
  logic [TILES-1:0]      bin_accepted;

  // READ COMMANDS
  // Stages 0 to 3 carry a read west from column 3 to column 0. Stage 3 + c reads column c,
  // whose data is registered while the read sits in stage 4 + c, so every bin sees the same
  // latency. Stage 8 pairs the read with its data at the east end.
  // The index pipelines here and below are packed, so that synthesis keeps them as flops.
  // Unpacked, they become memories that synthesis widens, with word names that clash with
  // the RTL's.
  logic [READ_STAGES-1:0]                 read_valid;
  logic [READ_STAGES-1:0][INDEX_BITS-1:0] read_index;

  // CLEAR COMMANDS
  // Stage c writes column c. Clears enter at column 3 and travel west.
  logic [COLUMNS-1:0]                 clear_valid;
  logic [COLUMNS-1:0]                 clear_all;    // clear after reset, every bin
  logic [COLUMNS-1:0]                 clear_last;   // last quad of its bin
  logic [COLUMNS-1:0][INDEX_BITS-1:0] clear_index;

  // OUTPUT BUFFER
  logic                            skid_ready;
  logic [INDEX_BITS+QUAD_BITS-1:0] skid_data;
  logic [INDEX_BITS-1:0]           vis_index;
  logic                            accept;

  // START AND ISSUE
  // A beat that finds the output buffer full is dropped, and issue goes back to it. Later
  // beats in flight no longer match the expected index and are discarded.
  assign start = !frame_active && (&done);
  assign arrive = read_valid[READ_STAGES-1] && frame_active
               && ({1'b0, read_index[READ_STAGES-1]} == expected);
  assign push = arrive && skid_ready;
  assign drop = arrive && !skid_ready;
  assign issue = frame_active && !issue_index[INDEX_BITS] && !drop;

  // ACCEPTED BEATS
  assign accept = vis_valid && vis_ready;
  assign frame_accepted = clear_valid[COLUMNS-1] && !clear_all[COLUMNS-1]
                       && (clear_index[COLUMNS-1] == LAST_INDEX);

  for (genvar t = 0; t < TILES; t++) begin : g_accepted
    assign bin_accepted[t] = clear_valid[COLUMNS-1] && !clear_all[COLUMNS-1] && clear_last[COLUMNS-1]
                          && (clear_index[COLUMNS-1][INDEX_BITS-1 -: 3] == 3'(t));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_address <= 6'd0;
      done <= '0;
      frame_active <= 1'b0;
      issue_index <= '0;
      expected <= '0;
      frames_out_count <= 16'd0;
    end else begin
      if (init_active) begin
        init_address <= init_address + 6'd1;
        init_active <= (init_address != 6'd63);
      end

      // A tile cannot finish again before its grant, so its flag is cleared as soon as the
      // last quad of its bin is accepted, a few cycles before the grant reaches it.
      done <= (done & ~bin_accepted) | bank_done;

      if (start) begin
        frame_active <= 1'b1;
        issue_index <= '0;
        expected <= '0;
      end else begin
        if (frame_accepted) begin
          frame_active <= 1'b0;
        end
        if (drop) begin
          issue_index <= expected;
        end else if (issue) begin
          issue_index <= issue_index + 1'b1;
        end
        if (push) begin
          expected <= expected + 1'b1;
        end
      end

      if (frame_accepted) begin
        frames_out_count <= frames_out_count + 16'd1;
      end
    end
  end

  // COMMAND PIPELINES
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      clear_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], issue};
      clear_valid <= {init_active || accept, clear_valid[COLUMNS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    read_index[0] <= issue_index[INDEX_BITS-1:0];
    for (int s = 1; s < READ_STAGES; s++) begin
      read_index[s] <= read_index[s-1];
    end

    clear_all[COLUMNS-1] <= init_active;
    if (init_active) begin
      clear_index[COLUMNS-1] <= {3'd0, init_address};
      clear_last[COLUMNS-1] <= (init_address == 6'd63);
    end else begin
      clear_index[COLUMNS-1] <= vis_index;
      clear_last[COLUMNS-1] <= (vis_index[5:0] == 6'd63);
    end
    for (int c = 0; c < COLUMNS - 1; c++) begin
      clear_all[c] <= clear_all[c+1];
      clear_last[c] <= clear_last[c+1];
      clear_index[c] <= clear_index[c+1];
    end
  end

  // COLUMNS
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = TILES - 1 - c;
    localparam int READ_STAGE = COLUMNS - 1 + c;
    localparam int DATA_STAGE = COLUMNS + c;

    logic                 south;
    logic [QUAD_BITS-1:0] own_data;
    logic                 data_clk;
    logic [QUAD_BITS-1:0] data;         // read data of columns 0 to c

    // BANK ACCESS
    for (genvar r = 0; r < 2; r++) begin : g_row
      localparam int TILE = (r == 0) ? NORTH : SOUTH;

      logic grant_now;

      assign read_enable[TILE] = read_valid[READ_STAGE]
                              && (read_index[READ_STAGE][INDEX_BITS-1 -: 3] == 3'(TILE));
      assign read_address[TILE] = read_index[READ_STAGE][5:0];
      assign write_enable[TILE] = clear_valid[c]
                               && (clear_all[c] || (clear_index[c][INDEX_BITS-1 -: 3] == 3'(TILE)));
      assign write_address[TILE] = clear_index[c][5:0];

      // The banks go back to the tile on the edge that clears their last quad.
      assign grant_now = write_enable[TILE] && clear_last[c];

      always_ff @(posedge clk) begin
        if (reset) begin
          owns[TILE] <= 1'b1;
          bank_grant[TILE] <= 1'b0;
        end else begin
          if (grant_now) begin
            owns[TILE] <= 1'b0;
          end else if (bank_done[TILE]) begin
            owns[TILE] <= 1'b1;
          end
          bank_grant[TILE] <= grant_now;
        end
      end
    end

    // READ DATA
    // Lane k takes bank k of the north tile or bank 3 - k of the south tile, the two
    // banks of pair k, so that no lane crosses its column. The output buffer puts a
    // south tile's lanes back in bank order.
    assign south = read_index[DATA_STAGE][INDEX_BITS-1];

    for (genvar k = 0; k < BANKS; k++) begin : g_lane
      assign own_data[PIXEL_BITS*k +: PIXEL_BITS] = south
          ? read_data[SOUTH][PIXEL_BITS*(BANKS-1-k) +: PIXEL_BITS]
          : read_data[NORTH][PIXEL_BITS*k +: PIXEL_BITS];
    end

    mtr_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (read_valid[DATA_STAGE]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    if (c == 0) begin : g_first
      always_ff @(posedge data_clk) begin
        data <= own_data;
      end
    end else begin : g_next
      logic hit;

      assign hit = (column_of(read_index[DATA_STAGE][INDEX_BITS-1 -: 3]) == 2'(c));

      always_ff @(posedge data_clk) begin
        data <= hit ? own_data : g_column[c-1].data;
      end
    end
  end

  // OUTPUT BUFFER
  logic                 last_south;
  logic [QUAD_BITS-1:0] bank_data;

  assign last_south = read_index[READ_STAGES-1][INDEX_BITS-1];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_order
    assign bank_data[PIXEL_BITS*b +: PIXEL_BITS] = last_south
        ? g_column[COLUMNS-1].data[PIXEL_BITS*(BANKS-1-b) +: PIXEL_BITS]
        : g_column[COLUMNS-1].data[PIXEL_BITS*b +: PIXEL_BITS];
  end

  mtr_skid #(
    .WIDTH (INDEX_BITS + QUAD_BITS)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (push),
    .in_data   ({read_index[READ_STAGES-1], bank_data}),
    .in_ready  (skid_ready),
    .out_valid (vis_valid),
    .out_data  (skid_data),
    .out_ready (vis_ready)
  );

  assign vis_index = skid_data[QUAD_BITS +: INDEX_BITS];

  for (genvar b = 0; b < BANKS; b++) begin : g_word
    assign vis_data[64*b +: 64] = {8'h00, skid_data[PIXEL_BITS*b +: PIXEL_BITS]};
  end

endmodule
