// Chain master: sends buffered clusters down the chain when every tile they name has credit.
module mtr_chain_master
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // DRAINING PAIR
  input  logic                  read_available,
  input  logic [BEAT_WIDTH-1:0] read_data,
  output logic                  read_enable,
  output logic                  idle,

  // CHAIN HEAD
  output logic                  chain_valid,
  output logic                  chain_first,
  output logic                  chain_last,
  output logic                  chain_frame_end,
  output logic [TILES-1:0]      chain_bins,
  output logic [BEAT_WIDTH-1:0] chain_data,

  // CHAIN TAIL
  input  logic [TILES-1:0]      tail_retire,
  input  logic [TILES-1:0]      tail_frame_retire
);

  localparam int FREE_BITS = $clog2(VERTEX_DEPTH + 1);

  logic [5:0]               vertex_count;
  logic [5:0]               triangle_count;
  logic [TILES-1:0]         bin_mask;
  logic                     frame_end;
  logic [2:0]               vertex_beats;
  logic [1:0]               code_beats;
  logic [3:0]               body_beats;
  logic                     header_pending;
  logic                     header_checked;
  logic [3:0]               reads_left;
  logic                     arriving;
  logic                     arriving_last;
  logic [TILES-1:0]         bins_held;
  logic [TILES-1:0]         retire;
  logic [TILES-1:0]         frame_retire;

  // Packed, so that synthesis keeps the credits as flops. Unpacked, they become a memory that
  // synthesis widens to four tiles a word, whose names then clash with the RTL's.
  logic [TILES-1:0][1:0]           slots_free;
  logic [TILES-1:0][FREE_BITS-1:0] vertex_free;
  logic [TILES-1:0][1:0]           frame_free;
  logic [TILES-1:0][5:0]           sent_first;   // vertex count of the oldest cluster out
  logic [TILES-1:0][5:0]           sent_second;

  logic [TILES-1:0]         fits_any;
  logic [TILES-1:0]         fits_header;
  logic [TILES-1:0]         frame_slot;
  logic                     cluster_fits_any;
  logic                     cluster_fits_header;
  logic                     go;
  logic                     read_body;
  logic                     read_first;
  logic                     read_header;
  logic                     chain_data_clk;

  // HEADER FIELDS
  assign vertex_count = read_data[HDR_VCOUNT_LSB +: 6];
  assign triangle_count = read_data[HDR_TCOUNT_LSB +: 6];
  assign bin_mask = read_data[HDR_MASK_LSB +: TILES];
  assign frame_end = read_data[HDR_FRAME_END];

  // Ingest passes only legal clusters, so vc is 1 to 32 and tc is 1 to 48.
  always_comb begin
    if (vertex_count <= 6'd7) begin
      vertex_beats = 3'd1;
    end else if (vertex_count <= 6'd14) begin
      vertex_beats = 3'd2;
    end else if (vertex_count <= 6'd21) begin
      vertex_beats = 3'd3;
    end else if (vertex_count <= 6'd28) begin
      vertex_beats = 3'd4;
    end else begin
      vertex_beats = 3'd5;
    end
  end

  assign code_beats = (triangle_count <= 6'd36) ? 2'd1 : 2'd2;
  assign body_beats = 4'(vertex_beats) + 4'(code_beats);

  // CREDIT CHECK
  // A tile with a free slot and room for the largest cluster passes at once. Otherwise the
  // header is compared exactly and sent one cycle later, because the SRAM access leaves too
  // little of the cycle for the vertex compare.
  for (genvar t = 0; t < TILES; t++) begin : g_check
    assign fits_any[t] = (slots_free[t] != 2'd0) && (vertex_free[t] >= FREE_BITS'(MAX_VERTICES));
    assign fits_header[t] = (slots_free[t] != 2'd0) && (vertex_free[t] >= FREE_BITS'(vertex_count));
    assign frame_slot[t] = (frame_free[t] != 2'd0);
  end

  assign cluster_fits_any = &(~bin_mask | fits_any);
  assign cluster_fits_header = &(~bin_mask | fits_header);
  assign go = header_pending && (frame_end ? (&frame_slot) : (cluster_fits_any || header_checked));

  // READS
  assign read_body = (reads_left != 4'd0);
  assign read_first = go && !frame_end;
  assign read_header = read_available && !read_body && (!header_pending || (go && frame_end));
  assign read_enable = read_body || read_first || read_header;
  assign idle = !header_pending && !read_body;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
      header_checked <= 1'b0;
      reads_left <= 4'd0;
      arriving <= 1'b0;
      arriving_last <= 1'b0;
      bins_held <= '0;
    end else begin
      header_pending <= (header_pending && !go) || read_header;
      header_checked <= header_pending && !go && !frame_end && cluster_fits_header;
      if (read_first) begin
        reads_left <= body_beats - 4'd1;
      end else if (read_body) begin
        reads_left <= reads_left - 4'd1;
      end
      arriving <= read_body || read_first;
      arriving_last <= read_first ? (body_beats == 4'd1) : (reads_left == 4'd1);
      if (go) begin
        bins_held <= bin_mask;
      end
    end
  end

  // CHAIN HEAD
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_valid <= 1'b0;
      chain_first <= 1'b0;
      chain_last <= 1'b0;
      chain_frame_end <= 1'b0;
      chain_bins <= '0;
    end else begin
      chain_valid <= go || arriving;
      chain_first <= go;
      chain_last <= go ? frame_end : arriving_last;
      chain_frame_end <= go && frame_end;
      chain_bins <= go ? bin_mask : bins_held;
    end
  end

  mtr_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (go || arriving),
    .scan_en   (scan_en),
    .gated_clk (chain_data_clk)
  );

  always_ff @(posedge chain_data_clk) begin
    chain_data <= read_data;
  end

  // CHAIN TAIL
  always_ff @(posedge clk) begin
    if (reset) begin
      retire <= '0;
      frame_retire <= '0;
    end else begin
      retire <= tail_retire;
      frame_retire <= tail_frame_retire;
    end
  end

  // CREDITS
  // Clusters retire in the order they were sent, so two entries a tile record the vertex
  // counts still out, oldest first.
  for (genvar t = 0; t < TILES; t++) begin : g_credit
    logic                 send;
    logic                 nothing_out;
    logic [FREE_BITS-1:0] vertex_returned;

    assign send = go && !frame_end && bin_mask[t];
    assign nothing_out = (slots_free[t] == 2'd2);
    assign vertex_returned = vertex_free[t] + (retire[t] ? FREE_BITS'(sent_first[t]) : '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        slots_free[t] <= 2'd2;
        vertex_free[t] <= FREE_BITS'(VERTEX_DEPTH);
        frame_free[t] <= 2'd2;
        sent_first[t] <= 6'd0;
        sent_second[t] <= 6'd0;
      end else begin
        slots_free[t] <= slots_free[t] + (retire[t] ? 2'd1 : 2'd0) - (send ? 2'd1 : 2'd0);
        vertex_free[t] <= send ? vertex_returned - FREE_BITS'(vertex_count) : vertex_returned;
        frame_free[t] <= frame_free[t] + (frame_retire[t] ? 2'd1 : 2'd0) - ((go && frame_end) ? 2'd1 : 2'd0);
        if (send && (retire[t] || nothing_out)) begin
          sent_first[t] <= vertex_count;
        end else if (retire[t]) begin
          sent_first[t] <= sent_second[t];
        end
        if (send && !retire[t] && !nothing_out) begin
          sent_second[t] <= vertex_count;
        end
      end
    end
  end

endmodule
