// Shared sizes, field positions and helper functions of Diphda-MTR.
package mtr_pkg;

  // SIZING
  localparam int VERTEX_DEPTH = 32;            // vertex store entries a tile, 32 to 48
  localparam int TILES = 8;

  // STREAMS
  localparam int BEAT_WIDTH = 256;
  localparam int RING_WIDTH = 47;
  localparam int SCAN_TILE = 4;                // scan chains a tile
  localparam int SCAN_TOP = 5;                 // four core chains and one ring chain

  // CLUSTER LIMITS
  localparam int MAX_VERTICES = 32;
  localparam int MAX_TRIANGLES = 48;
  localparam int VERTICES_PER_BEAT = 7;
  localparam int CODES_PER_BEAT = 36;
  localparam int VERTEX_BITS = 36;
  localparam int CODE_BITS = 7;

  // HEADER FIELDS
  localparam int HDR_ANCHOR_X_LSB = 0;         // 16 bits, 1/16 pixel
  localparam int HDR_ANCHOR_Y_LSB = 16;        // 16 bits, 1/16 pixel
  localparam int HDR_ANCHOR_Z_LSB = 32;        // 24 bits
  localparam int HDR_VCOUNT_LSB = 56;          // 6 bits
  localparam int HDR_TCOUNT_LSB = 62;          // 6 bits
  localparam int HDR_ID_LSB = 68;              // 32 bits
  localparam int HDR_MASK_LSB = 100;           // 8 bits
  localparam int HDR_FRAME_END = 108;

  // BANKS
  localparam int BANKS = 4;                    // banks a tile, one per pixel parity
  localparam int BANK_ADDR_BITS = 6;
  localparam int PIXEL_BITS = 56;              // 24-bit depth above a 32-bit triangle ID
  localparam int DEPTH_BITS = 24;              // the depth field, all that a tile reads back
  localparam int BANK_WIDTH = 64;              // macro word; the top 8 bits are written as zero
  localparam logic [23:0] FAR_DEPTH = 24'hFF_FFFF;

  // RING WORD FIELDS
  localparam int RING_DATA_LSB = 0;            // 32 bits
  localparam int RING_REG_LSB = 32;            // 4 bits
  localparam int RING_TARGET_LSB = 36;         // 4 bits, 0 to 7 a tile, 15 the top
  localparam int RING_UNIT_LSB = 40;           // 4 bits
  localparam int RING_WRITE = 44;
  localparam int RING_RESPONSE = 45;
  localparam int RING_ERROR = 46;
  localparam logic [3:0] TARGET_TOP = 4'hF;

  // RECIPROCAL SEED
  // Entry t approximates 2^17 over the mantissa 1 + (t + 0.5) / 64.
  function automatic logic [16:0] seed_entry(input logic [5:0] t);
    int unsigned divisor;
    divisor = 2 * int'(t) + 129;
    return 17'((32'h0100_0000) / divisor);
  endfunction

  // CARRY-SAVE COMPRESSOR
  // Levels of 3:2 compressors that bring the first count of up to 14 rows of up to 44 bits down
  // to a sum and a carry row. Each level takes its rows in groups of three from row 0 and moves
  // the rows left over down behind the groups, so count sets the split of the result. Missing
  // rows and bits are zero, and carries out of bit 43 are dropped.
  function automatic logic [87:0] compress(input logic [14*44-1:0] rows, input int count);
    logic [14*44-1:0] level;
    logic [14*44-1:0] next;
    logic [43:0]      first;
    logic [43:0]      second;
    logic [43:0]      third;
    int               groups;
    level = rows;
    for (int step = 0; step < 6; step++) begin
      groups = count / 3;
      next = '0;
      for (int g = 0; g < 4; g++) begin
        if (g < groups) begin
          first = level[44 * (3 * g) +: 44];
          second = level[44 * (3 * g + 1) +: 44];
          third = level[44 * (3 * g + 2) +: 44];
          next[44 * (2 * g) +: 44] = first ^ second ^ third;
          next[44 * (2 * g + 1) +: 44] = {(first[42:0] & second[42:0]) | (first[42:0] & third[42:0])
                                          | (second[42:0] & third[42:0]), 1'b0};
        end
      end
      for (int k = 0; k < 14; k++) begin
        if (k >= 3 * groups && k < count) begin
          next[44 * (k - groups) +: 44] = level[44 * k +: 44];
        end
      end
      level = next;
      count = count - groups;
    end
    return level[87:0];
  endfunction

endpackage
