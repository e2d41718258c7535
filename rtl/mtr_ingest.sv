// Cluster ingest: checks each header, drops malformed clusters and writes whole clusters.
module mtr_ingest
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  core_hold,

  // CLUSTER STREAM
  input  logic                  clu_valid,
  input  logic [BEAT_WIDTH-1:0] clu_data,
  output logic                  clu_ready,

  // FILLING PAIR
  output logic                  write_enable,
  output logic [BEAT_WIDTH-1:0] write_data,
  output logic                  writing,          // inside a cluster that is being written
  input  logic [8:0]            fill_count,
  input  logic                  swap_ready,
  input  logic                  hold,             // the chain master reads the filling pair
  output logic                  waiting,          // a beat waits at the output

  output logic [15:0]           dropped_count
);

  logic                  beat_valid;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic                  pop;
  logic [3:0]            body_left;
  logic                  body_write;
  logic                  header_fits;
  logic                  at_header;
  logic                  take_header;
  logic                  room_for_any;
  logic                  fits;
  logic [5:0]            vertex_count;
  logic [5:0]            triangle_count;
  logic [7:0]            bin_mask;
  logic                  frame_end;
  logic                  malformed;
  logic                  keep;
  logic [3:0]            vertex_beats;
  logic [1:0]            code_beats;
  logic [3:0]            body_beats;
  logic [9:0]            fill_end;

  // INPUT BUFFER
  mtr_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .enable    (!core_hold),
    .in_valid  (clu_valid),
    .in_data   (clu_data),
    .in_ready  (clu_ready),
    .out_valid (beat_valid),
    .out_data  (beat_data),
    .out_ready (pop)
  );

  // HEADER FIELDS
  assign vertex_count = beat_data[HDR_VCOUNT_LSB +: 6];
  assign triangle_count = beat_data[HDR_TCOUNT_LSB +: 6];
  assign bin_mask = beat_data[HDR_MASK_LSB +: 8];
  assign frame_end = beat_data[HDR_FRAME_END];

  assign malformed = (vertex_count == 6'd0) || (vertex_count > 6'(MAX_VERTICES))
                  || (triangle_count == 6'd0) || (triangle_count > 6'(MAX_TRIANGLES))
                  || (bin_mask == 8'd0);
  assign keep = frame_end || !malformed;

  // BEAT COUNT
  // Body beats on the raw fields: ceil(vc / 7) vertex beats and ceil(tc / 36) code beats.
  always_comb begin
    if (vertex_count == 6'd0) begin
      vertex_beats = 4'd0;
    end else if (vertex_count <= 6'd7) begin
      vertex_beats = 4'd1;
    end else if (vertex_count <= 6'd14) begin
      vertex_beats = 4'd2;
    end else if (vertex_count <= 6'd21) begin
      vertex_beats = 4'd3;
    end else if (vertex_count <= 6'd28) begin
      vertex_beats = 4'd4;
    end else if (vertex_count <= 6'd35) begin
      vertex_beats = 4'd5;
    end else if (vertex_count <= 6'd42) begin
      vertex_beats = 4'd6;
    end else if (vertex_count <= 6'd49) begin
      vertex_beats = 4'd7;
    end else if (vertex_count <= 6'd56) begin
      vertex_beats = 4'd8;
    end else begin
      vertex_beats = 4'd9;
    end
  end

  always_comb begin
    if (triangle_count == 6'd0) begin
      code_beats = 2'd0;
    end else if (triangle_count <= 6'd36) begin
      code_beats = 2'd1;
    end else begin
      code_beats = 2'd2;
    end
  end

  assign body_beats = frame_end ? 4'd0 : vertex_beats + 4'(code_beats);

  // FIT
  // A pair with room for the longest legal cluster takes any header at once. Closer to the
  // end the header is checked against the room left and taken one cycle later.
  assign room_for_any = fill_count <= 9'(256 - (1 + 5 + 2));
  assign fill_end = 10'(fill_count) + 10'(body_beats) + 10'd1;
  assign fits = !keep || (fill_end <= 10'd256);

  assign at_header = beat_valid && (body_left == 4'd0);
  assign take_header = at_header && !swap_ready && (room_for_any || header_fits);
  assign pop = beat_valid && !hold && ((body_left != 4'd0) || take_header);
  assign waiting = beat_valid;

  // CLUSTER STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      body_left <= 4'd0;
      body_write <= 1'b0;
      header_fits <= 1'b0;
      dropped_count <= 16'd0;
    end else begin
      if (take_header) begin
        body_left <= body_beats;
        body_write <= keep;
      end else if (pop) begin
        body_left <= body_left - 4'd1;
      end
      header_fits <= at_header && !take_header && fits;
      if (take_header && !keep) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  assign writing = body_write && (body_left != 4'd0);

  // WRITE
  assign write_enable = pop && ((body_left != 4'd0) ? body_write : keep);

  // Every tile takes a frame end, so its stored mask is all ones.
  always_comb begin
    write_data = beat_data;
    if ((body_left == 4'd0) && frame_end) begin
      write_data[HDR_MASK_LSB +: 8] = 8'hFF;
    end
  end

endmodule
