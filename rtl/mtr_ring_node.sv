// Ring node of a tile: answers register requests for this tile and holds its registers.
module mtr_ring_node
  import mtr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            tile_id,

  // INTERNAL RING
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // DECODER EVENTS
  input  logic                  frame_start,
  input  logic                  triangle,
  input  logic                  cluster_first,
  input  logic                  cluster_last,

  // ACTIVE CONFIGURATION
  output logic [7:0]            active_bin_x,
  output logic [7:0]            active_bin_y,
  output logic                  active_enable
);

  localparam int CONFIG_BITS = 17;

  logic                   west_valid;
  logic [RING_WIDTH-1:0]  west_data;
  logic                   west_clk;
  logic                   east_clk;
  logic [CONFIG_BITS-1:0] config_value;
  logic [CONFIG_BITS-1:0] active_value;
  logic [CONFIG_BITS-1:0] reset_config;
  logic [15:0]            frames;
  logic [15:0]            triangles;
  logic [31:0]            cluster_cycles;
  logic                   in_cluster;
  logic [15:0]            span_count;
  logic [15:0]            gap_count;
  logic [15:0]            span_next;
  logic [15:0]            gap_next;
  logic [15:0]            span_value;
  logic [3:0]             target;
  logic                   request;
  logic [3:0]             register;
  logic                   write;
  logic                   defined;
  logic                   error;
  logic [31:0]            read_value;
  logic [31:0]            response_data;
  logic [RING_WIDTH-1:0]  response;

  // WEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= ring_in_valid;
    end
  end

  mtr_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= ring_in_data;
  end

  // REQUEST DECODE
  assign target = west_data[RING_TARGET_LSB +: 4];
  assign request = west_valid & ~west_data[RING_RESPONSE] & (target == {1'b0, tile_id});
  assign register = west_data[RING_REG_LSB +: 4];
  assign write = west_data[RING_WRITE];

  always_comb begin
    defined = 1'b1;
    read_value = '0;
    case (register)
      4'd0: read_value = 32'(config_value);
      4'd1: read_value = 32'(active_value);
      4'd2: read_value = 32'(frames);
      4'd3: read_value = 32'(triangles);
      4'd4: read_value = cluster_cycles;
      default: defined = 1'b0;
    endcase
  end

  // A write answers with the written data, a read of an undefined register with zero.
  assign error = ~defined | (write & (register != 4'd0));
  assign response_data = write ? west_data[RING_DATA_LSB +: 32] : read_value;
  assign response = {error, 1'b1, west_data[RING_WRITE:RING_REG_LSB], response_data};

  // EAST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= west_valid;
    end
  end

  mtr_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    ring_out_data <= request ? response : west_data;
  end

  // CONFIG AND ACTIVE
  // A ring write and a copy on one edge copy the old value.
  assign reset_config = {1'b1, 8'h00, 5'b00000, tile_id};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_value <= reset_config;
      active_value <= reset_config;
    end else begin
      if (request && write && (register == 4'd0)) begin
        config_value <= west_data[CONFIG_BITS-1:0];
      end
      if (frame_start) begin
        active_value <= config_value;
      end
    end
  end

  assign active_bin_x = active_value[7:0];
  assign active_bin_y = active_value[15:8];
  assign active_enable = active_value[16];

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
      triangles <= '0;
    end else begin
      if (frame_start) begin
        frames <= frames + 1'b1;
      end
      if (triangle) begin
        triangles <= triangles + 1'b1;
      end
    end
  end

  // CLUSTER CYCLES
  // The gap count runs from a cluster's last issue to the next cluster's first issue and holds
  // through that cluster, so both fields load together at its last issue.
  assign span_next = (span_count == 16'hFFFF) ? span_count : span_count + 1'b1;
  assign gap_next = (gap_count == 16'hFFFF) ? gap_count : gap_count + 1'b1;
  assign span_value = cluster_first ? 16'd0 : span_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cluster <= 1'b0;
      span_count <= '0;
      gap_count <= '0;
      cluster_cycles <= '0;
    end else begin
      if (cluster_last) begin
        in_cluster <= 1'b0;
      end else if (cluster_first) begin
        in_cluster <= 1'b1;
      end

      if (cluster_first) begin
        span_count <= 16'd1;
      end else if (in_cluster) begin
        span_count <= span_next;
      end

      if (cluster_last) begin
        gap_count <= 16'd1;
      end else if (!in_cluster && !cluster_first) begin
        gap_count <= gap_next;
      end

      if (cluster_last) begin
        cluster_cycles <= {gap_count, span_value};
      end
    end
  end

endmodule
