// Resolver: keeps the nearest depth and its triangle ID of every pixel in the tile's four banks.
module mtr_resolver
  import mtr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // QUADS
  input  logic                             quad_valid,
  output logic                             quad_ready,
  input  logic                             quad_frame_end,
  input  logic [BANK_ADDR_BITS-1:0]        quad_address,
  input  logic [BANKS-1:0]                 quad_covered,
  input  logic [BANKS*24-1:0]              quad_depth,
  input  logic [31:0]                      quad_id,

  // BANKS
  output logic [BANKS*BANK_ADDR_BITS-1:0]  bank_raddr,
  output logic [BANKS-1:0]                 bank_ren,
  output logic [BANKS*BANK_ADDR_BITS-1:0]  bank_waddr,
  output logic [BANKS-1:0]                 bank_wen,
  output logic [BANKS*PIXEL_BITS-1:0]      bank_wdata,
  input  logic [BANKS*DEPTH_BITS-1:0]      bank_rdata,
  output logic                             bank_done,
  input  logic                             bank_grant
);

  // Stage k holds the quad whose read address left its flop k cycles ago. A quad compares in
  // stage 2, and its writes reach the banks on the edge that ends stage 3, so the quads in
  // stages 3, 4 and 5 are the ones whose writes its bank read could not see.

  logic                                accept;

  // STAGE 0: READ ADDRESS
  logic                                read_token;
  logic [BANKS-1:0]                    read_covered;
  logic [BANK_ADDR_BITS-1:0]           read_address;
  logic [BANKS*24-1:0]                 read_depth;
  logic [31:0]                         read_id;
  logic                                read_clk;

  // STAGE 1: BANK ACCESS
  logic                                access_token;
  logic [BANKS-1:0]                    access_covered;
  logic [BANK_ADDR_BITS-1:0]           access_address;
  logic [BANKS*24-1:0]                 access_depth;
  logic [31:0]                         access_id;
  logic                                access_clk;

  // STAGE 2: COMPARE
  logic                                compare_token;
  logic [BANKS-1:0]                    compare_covered;
  logic [BANK_ADDR_BITS-1:0]           compare_address;
  logic [BANKS*24-1:0]                 compare_depth;
  logic [31:0]                         compare_id;
  logic [2:0]                          compare_match;     // same address as the quads in stages 3, 4 and 5
  logic [BANKS-1:0][23:0]              stored_depth;
  logic [BANKS-1:0]                    change;
  logic                                compare_clk;

  // STAGE 3: WRITE
  logic [BANKS-1:0]                    write_enable;
  logic [BANK_ADDR_BITS-1:0]           write_address;
  logic [BANKS-1:0][PIXEL_BITS-1:0]    write_data;

  // STAGES 4 AND 5: WRITTEN
  logic [BANKS-1:0]                    written_enable;
  logic [BANK_ADDR_BITS-1:0]           written_address;
  logic [BANKS-1:0][23:0]              written_depth;
  logic [BANKS-1:0]                    older_enable;
  logic [BANKS-1:0][23:0]              older_depth;

  // OWNERSHIP
  // The banks are the tile's from a grant until a frame-end token is accepted.
  assign accept = quad_valid & quad_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
    end else if (bank_grant) begin
      quad_ready <= 1'b1;
    end else if (accept && quad_frame_end) begin
      quad_ready <= 1'b0;
    end
  end

  // STAGE 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_token <= 1'b0;
      read_covered <= '0;
    end else begin
      read_token <= accept & quad_frame_end;
      read_covered <= (accept & ~quad_frame_end) ? quad_covered : '0;
    end
  end

  mtr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (accept & ~quad_frame_end & (|quad_covered)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= quad_address;
    read_depth <= quad_depth;
    read_id <= quad_id;
  end

  assign bank_raddr = {BANKS{read_address}};
  assign bank_ren = read_covered;

  // STAGE 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_token <= 1'b0;
      access_covered <= '0;
    end else begin
      access_token <= read_token;
      access_covered <= read_covered;
    end
  end

  mtr_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (|read_covered),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= read_address;
    access_depth <= read_depth;
    access_id <= read_id;
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_token <= 1'b0;
      compare_covered <= '0;
    end else begin
      compare_token <= access_token;
      compare_covered <= access_covered;
    end
  end

  mtr_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (|access_covered),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  // The address matches are found a cycle early, against the quads one stage short of where
  // they will be at the compare.
  always_ff @(posedge compare_clk) begin
    compare_address <= access_address;
    compare_depth <= access_depth;
    compare_id <= access_id;
    compare_match[0] <= (access_address == compare_address);
    compare_match[1] <= (access_address == write_address);
    compare_match[2] <= (access_address == written_address);
  end

  // FORWARD AND COMPARE
  // A stored depth is taken from the newest write in flight to the same pixel, because the
  // bank read could not see it (and returns an unknown word if it met the write on one edge).
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [23:0] bank_depth;
    logic        read_data_clk;

    mtr_clock_gate u_read_data_gate (
      .clk       (clk),
      .enable    (access_covered[b]),
      .scan_en   (scan_en),
      .gated_clk (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
      bank_depth <= bank_rdata[DEPTH_BITS*b +: DEPTH_BITS];
    end

    always_comb begin
      if (compare_match[0] && write_enable[b]) begin
        stored_depth[b] = write_data[b][55:32];
      end else if (compare_match[1] && written_enable[b]) begin
        stored_depth[b] = written_depth[b];
      end else if (compare_match[2] && older_enable[b]) begin
        stored_depth[b] = older_depth[b];
      end else begin
        stored_depth[b] = bank_depth;
      end
    end

    assign change[b] = compare_covered[b] & (compare_depth[24*b +: 24] < stored_depth[b]);

    // STAGE 3
    logic                  write_clk;
    logic                  written_clk;
    logic                  older_clk;
    logic [PIXEL_BITS-1:0] pixel;

    mtr_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (change[b]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      pixel <= {compare_depth[24*b +: 24], compare_id};
    end

    assign write_data[b] = pixel;

    // STAGES 4 AND 5
    mtr_clock_gate u_written_gate (
      .clk       (clk),
      .enable    (write_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (written_clk)
    );

    always_ff @(posedge written_clk) begin
      written_depth[b] <= write_data[b][55:32];
    end

    mtr_clock_gate u_older_gate (
      .clk       (clk),
      .enable    (written_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (older_clk)
    );

    always_ff @(posedge older_clk) begin
      older_depth[b] <= written_depth[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      written_enable <= '0;
      older_enable <= '0;
      bank_done <= 1'b0;
    end else begin
      write_enable <= change;
      written_enable <= write_enable;
      older_enable <= written_enable;
      bank_done <= compare_token;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= compare_address;
    written_address <= write_address;
  end

  assign bank_waddr = {BANKS{write_address}};
  assign bank_wen = write_enable;
  assign bank_wdata = write_data;

endmodule
