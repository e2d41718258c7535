// Triangle setup of edges, bounding box and plane normal in six stages that stall together.
module mtr_setup (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ISSUE
  input  logic               issue_valid,
  input  logic               issue_frame_end,
  input  logic               issue_drop,
  input  logic [35:0]        issue_vertex0,
  input  logic [35:0]        issue_vertex1,
  input  logic [35:0]        issue_vertex2,
  input  logic [15:0]        issue_anchor_x,
  input  logic [15:0]        issue_anchor_y,
  input  logic [23:0]        issue_anchor_z,
  input  logic [31:0]        issue_id,
  input  logic [7:0]         issue_bin_x,
  input  logic [7:0]         issue_bin_y,
  input  logic               issue_enable,
  input  logic               issue_admit,          // the decoder takes an item, here two cycles on
  output logic               issue_ready,

  // RECIPROCAL
  output logic               advance,              // every stage moves on
  output logic [21:0]        area,                 // from the first stage
  output logic [27:0]        normal_x,             // s nx, from the fourth stage
  output logic [27:0]        normal_y,             // s ny

  // TRIANGLE TO THE WALKER, FROM THE SIXTH STAGE
  output logic               triangle_valid,       // a triangle or a frame end
  input  logic               triangle_ready,       // the walker takes it in this cycle
  input  logic               triangle_ready_next,  // and in the next
  output logic               triangle_frame_end,
  output logic [31:0]        triangle_id,
  output logic               triangle_parity,      // anchor_z[0]
  output logic [2:0]         triangle_quad_x_first,
  output logic [2:0]         triangle_quad_x_last,
  output logic [2:0]         triangle_quad_y_first,
  output logic [2:0]         triangle_quad_y_last,
  output logic [1:0][22:0]   triangle_edge,        // edges (0, 1) and (2, 0) at the first pixel
  output logic [1:0][10:0]   triangle_edge_step_x, // A of both
  output logic [1:0][10:0]   triangle_edge_step_y, // B of both
  output logic [2:0]         triangle_top_left,    // edges (0, 1), (1, 2), (2, 0)
  output logic [11:0]        triangle_pixel_dx,    // px - x0 at the first pixel
  output logic [11:0]        triangle_pixel_dy,
  output logic [27:0]        triangle_depth_base   // z0 + anchor_z with the row constant
);

  // RADIX-4 RECODING
  // A digit of the bits {b(2k+1), b(2k), b(2k-1)} of a multiplier is one-hot as {minus two,
  // minus one, plus two, plus one}. negate gives the digit of the negated multiplier.
  function automatic logic [3:0] booth_digit(input logic [2:0] bits, input logic negate);
    logic [3:0] digit;
    case (bits)
      3'b001, 3'b010: digit = 4'b0001;
      3'b011:         digit = 4'b0010;
      3'b100:         digit = 4'b1000;
      3'b101, 3'b110: digit = 4'b0100;
      default:        digit = 4'b0000;
    endcase
    return negate ? {digit[1:0], digit[3:2]} : digit;
  endfunction

  // Six digits of a 12-bit signed multiplier.
  function automatic logic [23:0] booth_digits(input logic [11:0] multiplier, input logic negate);
    logic [12:0] extended;
    logic [23:0] digits;
    extended = {multiplier, 1'b0};
    for (int k = 0; k < 6; k++) begin
      digits[4 * k +: 4] = booth_digit(extended[2 * k +: 3], negate);
    end
    return digits;
  endfunction

  // Row of a digit times a signed multiplicand of the given width, before its shift. A negative
  // digit gives the inverted multiple, which needs one added at the shift position. The row
  // keeps width + 1 bits with the sign bit inverted, which stands for the sign extension less
  // 2^width; extension() adds these amounts back for all rows of a product.
  function automatic logic [63:0] booth_row(input logic [3:0] digit, input logic [63:0] multiplicand,
                                            input int width);
    logic [63:0] double;
    logic [63:0] row;
    double = {multiplicand[62:0], 1'b0};
    row = ({64{digit[0]}} & multiplicand) | ({64{digit[1]}} & double)
        | ({64{digit[2]}} & ~multiplicand) | ({64{digit[3]}} & ~double);
    row = row & ~(64'hFFFF_FFFF_FFFF_FFFF << (width + 1));
    row[width] = ~row[width];
    return row;
  endfunction

  function automatic logic [63:0] extension(input int width, input int digits);
    logic [63:0] total;
    total = '0;
    for (int k = 0; k < digits; k++) begin
      total = total - (64'd1 << (width + 2 * k));
    end
    return total;
  endfunction

  // The ones that the negative digits of two six-digit products add at bits 2k. Both may add
  // one at a bit, so their sum goes to bits 2k and 2k + 1.
  function automatic logic [11:0] pair_corrections(input logic [23:0] first, input logic [23:0] second);
    logic [11:0] corrections;
    logic        first_negative;
    logic        second_negative;
    for (int k = 0; k < 6; k++) begin
      first_negative = first[4 * k + 2] | first[4 * k + 3];
      second_negative = second[4 * k + 2] | second[4 * k + 3];
      corrections[2 * k] = first_negative ^ second_negative;
      corrections[2 * k + 1] = first_negative & second_negative;
    end
    return corrections;
  endfunction

  // Rows of 28 bits through the package compressor, zero above bit 27. Carries only move up,
  // so the low 28 bits of its sum and carry are those of a 28-bit compressor.
  function automatic logic [55:0] compress_narrow(input logic [14*28-1:0] rows);
    logic [14*44-1:0] wide;
    logic [87:0]      pair;
    for (int k = 0; k < 14; k++) begin
      wide[44 * k +: 44] = 44'(rows[28 * k +: 28]);
    end
    pair = mtr_pkg::compress(wide, 14);
    return {pair[44 +: 28], pair[0 +: 28]};
  endfunction

  // STAGE CLOCKS
  logic [6:1] stage_clk;

  for (genvar s = 1; s <= 6; s++) begin : stage_gate
    mtr_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // ISSUE: DIFFERENCES AND BOX
  // A bin offset from which no vertex can reach the bin drops the triangle, so that the
  // offsets fit 12 bits in the box sums.
  logic [9:0]  x0;
  logic [9:0]  x1;
  logic [9:0]  x2;
  logic [9:0]  y0;
  logic [9:0]  y1;
  logic [9:0]  y2;
  logic [15:0] z0;
  logic [15:0] z1;
  logic [15:0] z2;

  assign x0 = issue_vertex0[9:0];
  assign y0 = issue_vertex0[19:10];
  assign z0 = issue_vertex0[35:20];
  assign x1 = issue_vertex1[9:0];
  assign y1 = issue_vertex1[19:10];
  assign z1 = issue_vertex1[35:20];
  assign x2 = issue_vertex2[9:0];
  assign y2 = issue_vertex2[19:10];
  assign z2 = issue_vertex2[35:20];

  logic [17:0] offset_x_wide;              // dxa
  logic [17:0] offset_y_wide;              // dya
  logic        offset_far;
  logic [11:0] offset_x;
  logic [11:0] offset_y;

  assign offset_x_wide = {2'b0, issue_anchor_x} - {2'b0, issue_bin_x, 8'b0};
  assign offset_y_wide = {2'b0, issue_anchor_y} - {2'b0, issue_bin_y, 8'b0};
  assign offset_far = ($signed(offset_x_wide) > 18'sd248) | ($signed(offset_x_wide) < -18'sd1015)
                    | ($signed(offset_y_wide) > 18'sd248) | ($signed(offset_y_wide) < -18'sd1015);
  assign offset_x = offset_x_wide[11:0];
  assign offset_y = offset_y_wide[11:0];

  // Box extremes from three comparisons an axis
  logic       x0_below_x1;
  logic       x0_below_x2;
  logic       x1_below_x2;
  logic       y0_below_y1;
  logic       y0_below_y2;
  logic       y1_below_y2;
  logic [9:0] x_min;
  logic [9:0] x_max;
  logic [9:0] y_min;
  logic [9:0] y_max;

  assign x0_below_x1 = (x0 < x1);
  assign x0_below_x2 = (x0 < x2);
  assign x1_below_x2 = (x1 < x2);
  assign y0_below_y1 = (y0 < y1);
  assign y0_below_y2 = (y0 < y2);
  assign y1_below_y2 = (y1 < y2);
  assign x_min = x0_below_x1 ? (x0_below_x2 ? x0 : x2) : (x1_below_x2 ? x1 : x2);
  assign x_max = x0_below_x1 ? (x1_below_x2 ? x2 : x1) : (x0_below_x2 ? x2 : x0);
  assign y_min = y0_below_y1 ? (y0_below_y2 ? y0 : y2) : (y1_below_y2 ? y1 : y2);
  assign y_max = y0_below_y1 ? (y1_below_y2 ? y2 : y1) : (y0_below_y2 ? y2 : y0);

  // Pixel columns and rows whose sample points lie in the box, as quads
  logic [11:0] column_low;                 // min xr + 7
  logic [11:0] column_high;                // max xr - 8
  logic [11:0] row_low;
  logic [11:0] row_high;
  logic [3:0]  i_lo;
  logic [3:0]  i_hi;
  logic [3:0]  j_lo;
  logic [3:0]  j_hi;
  logic        box_empty;

  assign column_low = {2'b0, x_min} + offset_x + 12'd7;
  assign column_high = {2'b0, x_max} + offset_x - 12'd8;
  assign row_low = {2'b0, y_min} + offset_y + 12'd7;
  assign row_high = {2'b0, y_max} + offset_y - 12'd8;
  assign i_lo = column_low[11] ? 4'd0 : column_low[7:4];
  assign i_hi = (column_high[10:8] != 3'd0 && !column_high[11]) ? 4'd15 : column_high[7:4];
  assign j_lo = row_low[11] ? 4'd0 : row_low[7:4];
  assign j_hi = (row_high[10:8] != 3'd0 && !row_high[11]) ? 4'd15 : row_high[7:4];

  // A low edge at or past 256 or a high edge below 0 leaves no sample point in the bin.
  assign box_empty = (column_low[10:8] != 3'd0 && !column_low[11])
                   | column_high[11]
                   | (i_lo > i_hi)
                   | (row_low[10:8] != 3'd0 && !row_low[11])
                   | row_high[11]
                   | (j_lo > j_hi);

  // The constant of the walker's depth rows joins the base, above bit 16.
  localparam logic [43:0] DEPTH_EXTENSION = 44'(extension(32, 6) << 1);

  logic [27:0] depth_base;
  logic [3:0]  middle_edge;                // {y1 < y2, y1 == y2, x2 < x1, x2 == x1}

  assign depth_base = {12'b0, z0} + {4'b0, issue_anchor_z} + DEPTH_EXTENSION[43:16];
  assign middle_edge = {y1_below_y2, y1 == y2, ~x1_below_x2 & (x1 != x2), x1 == x2};

  // ISSUE QUEUE
  // An item that the decoder admits reaches the queue two cycles later. issue_ready is high in
  // a cycle in which the queue, less the item that leaves in that cycle, still has an entry for
  // the two items admitted in the two cycles before and one more. It reopens as soon as the
  // queue drains that far, so the queue never runs empty while the decoder has items.
  // The first stage reads the head, entry 0, and the others move up behind it.
  localparam int ITEM_BITS = 181;

  logic [ITEM_BITS-1:0] issue_item;

  assign issue_item = {issue_frame_end, issue_drop | ~issue_enable | offset_far | box_empty,
                       issue_id, issue_anchor_z[0], depth_base,
                       {1'b0, x1} - {1'b0, x0}, {1'b0, y1} - {1'b0, y0},
                       {1'b0, x2} - {1'b0, x0}, {1'b0, y2} - {1'b0, y0},
                       {1'b0, z1} - {1'b0, z0}, {1'b0, z2} - {1'b0, z0},
                       i_lo[3:1], i_hi[3:1], j_lo[3:1], j_hi[3:1],
                       {2'b0, x0} + offset_x, {2'b0, y0} + offset_y, middle_edge};

  logic [1:0]                queue_count;
  logic [1:0]                queue_count_next;
  logic                      queue_pop;
  logic                      advance_next;
  logic                      admit_1;          // admitted in the cycle before
  logic [2:0]                queue_need;       // entries the next cycle's admission may fill
  logic [2:0]                entry_clk;
  logic [2:0][ITEM_BITS-1:0] entry;

  assign queue_pop = advance & (queue_count != 2'd0);
  assign queue_count_next = queue_count + 2'(issue_valid) - 2'(queue_pop);
  assign queue_need = 3'(queue_count_next) - 3'(advance_next & (queue_count_next != 2'd0))
                    + 3'(admit_1) + 3'(issue_admit) + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      admit_1 <= 1'b0;
      issue_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      admit_1 <= issue_admit;
      issue_ready <= (queue_need <= 3'd3);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : queue_entry
    logic                 move_up;         // entry k + 1 moves here
    logic                 write;           // the issued item lands here
    logic [ITEM_BITS-1:0] value;

    if (k < 2) begin : behind
      assign move_up = queue_pop & (2'(k + 1) < queue_count);
    end else begin : last
      assign move_up = 1'b0;
    end

    assign write = issue_valid & (queue_count - 2'(queue_pop) == 2'(k));

    mtr_clock_gate u_gate (
      .clk       (clk),
      .enable    (move_up | write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    if (k < 2) begin : shift
      always_ff @(posedge entry_clk[k]) begin
        value <= write ? issue_item : entry[k + 1];
      end
    end else begin : fill
      always_ff @(posedge entry_clk[k]) begin
        value <= issue_item;
      end
    end

    assign entry[k] = value;
  end

  // STAGE 1: AREA
  // Fields that pass a stage unchanged are held inverted in stages 1, 3 and 5. The kit's flops
  // have an inverted output only, so a field that alternates needs no inverter between stages.
  logic        frame_end_0;
  logic        drop_0;
  logic [31:0] id_0;
  logic        parity_0;
  logic [27:0] depth_base_0;
  logic [10:0] dx1;
  logic [10:0] dy1;
  logic [10:0] dx2;
  logic [10:0] dy2;
  logic [16:0] dz1_0;
  logic [16:0] dz2_0;
  logic [2:0]  quad_x_first_0;
  logic [2:0]  quad_x_last_0;
  logic [2:0]  quad_y_first_0;
  logic [2:0]  quad_y_last_0;
  logic [11:0] vertex_x_0;                 // x0 + dxa
  logic [11:0] vertex_y_0;
  logic [3:0]  middle_edge_0;

  assign {frame_end_0, drop_0, id_0, parity_0, depth_base_0, dx1, dy1, dx2, dy2, dz1_0, dz2_0,
          quad_x_first_0, quad_x_last_0, quad_y_first_0, quad_y_last_0,
          vertex_x_0, vertex_y_0, middle_edge_0} = entry[0];

  // px = 16 i + 8 - dxa with i = 2 qx, so px - x0 = 32 qx + 8 - (x0 + dxa).
  logic [11:0] pixel_dx;                   // px - x0 at the first pixel
  logic [11:0] pixel_dy;

  assign pixel_dx = {4'b0, quad_x_first_0, 5'd8} - vertex_x_0;
  assign pixel_dy = {4'b0, quad_y_first_0, 5'd8} - vertex_y_0;

  // area = dx1 dy2 - dx2 dy1. The constant of the rows lies above their corrections.
  localparam logic [21:0] AREA_EXTENSION = 22'(extension(11, 6) << 1);

  logic [23:0]       digits_dy2;
  logic [23:0]       digits_dy1_negated;
  logic [12:0][21:0] area_rows;

  assign digits_dy2 = booth_digits({dy2[10], dy2}, 1'b0);
  assign digits_dy1_negated = booth_digits({dy1[10], dy1}, 1'b1);

  for (genvar k = 0; k < 6; k++) begin : area_digit
    assign area_rows[k] = 22'(booth_row(digits_dy2[4 * k +: 4], 64'(signed'(dx1)), 11)) << (2 * k);
    assign area_rows[6 + k] = 22'(booth_row(digits_dy1_negated[4 * k +: 4], 64'(signed'(dx2)), 11)) << (2 * k);
  end

  assign area_rows[12] = AREA_EXTENSION | 22'(pair_corrections(digits_dy2, digits_dy1_negated));

  logic        valid_1;
  logic        frame_end_1;
  logic        drop_1;
  logic [31:0] id_1;
  logic        parity_1;
  logic [27:0] depth_base_1;
  logic [10:0] dx1_1;
  logic [10:0] dy1_1;
  logic [10:0] dx2_1;
  logic [10:0] dy2_1;
  logic [16:0] dz1_1;
  logic [16:0] dz2_1;
  logic [2:0]  quad_x_first_1;
  logic [2:0]  quad_x_last_1;
  logic [2:0]  quad_y_first_1;
  logic [2:0]  quad_y_last_1;
  logic [11:0] pixel_dx_1;
  logic [11:0] pixel_dy_1;
  logic [3:0]  middle_edge_1;

  always_ff @(posedge stage_clk[1]) begin
    frame_end_1 <= ~frame_end_0;
    drop_1 <= ~drop_0;
    id_1 <= ~id_0;
    parity_1 <= ~parity_0;
    depth_base_1 <= ~depth_base_0;
    dx1_1 <= ~dx1;
    dy1_1 <= ~dy1;
    dx2_1 <= ~dx2;
    dy2_1 <= ~dy2;
    dz1_1 <= ~dz1_0;
    dz2_1 <= ~dz2_0;
    area <= area_rows[0] + area_rows[1] + area_rows[2] + area_rows[3] + area_rows[4]
          + area_rows[5] + area_rows[6] + area_rows[7] + area_rows[8] + area_rows[9]
          + area_rows[10] + area_rows[11] + area_rows[12];
    quad_x_first_1 <= ~quad_x_first_0;
    quad_x_last_1 <= ~quad_x_last_0;
    quad_y_first_1 <= ~quad_y_first_0;
    quad_y_last_1 <= ~quad_y_last_0;
    pixel_dx_1 <= ~pixel_dx;
    pixel_dy_1 <= ~pixel_dy;
    middle_edge_1 <= ~middle_edge_0;
  end

  // STAGE 2: WINDING
  // The reciprocal takes the area in this stage. A_ij = s (y_i - y_j) and B_ij = s (x_j - x_i);
  // edges (0, 1) and (2, 0) are kept, and the walker finds edge (1, 2) from them. Stage 1 holds
  // the differences inverted, so dy1 is ~dy1_1 and -dy1 is dy1_1 + 1.
  logic        area_negative;
  logic [10:0] step_x01;                   // A01 = -s dy1
  logic [10:0] step_y01;                   // B01 = s dx1
  logic [10:0] step_x20;                   // A20 = s dy2
  logic [10:0] step_y20;                   // B20 = -s dx2
  logic [2:0]  top_left;

  assign area_negative = area[21];
  assign step_x01 = area_negative ? ~dy1_1 : dy1_1 + 11'd1;
  assign step_y01 = area_negative ? dx1_1 + 11'd1 : ~dx1_1;
  assign step_x20 = area_negative ? dy2_1 + 11'd1 : ~dy2_1;
  assign step_y20 = area_negative ? ~dx2_1 : dx2_1 + 11'd1;

  // s r > 0 for r = y_i - y_j or x_j - x_i when r is not zero and its sign is that of the area.
  logic dy1_zero;
  logic dx1_zero;
  logic dy2_zero;
  logic dx2_zero;

  assign dy1_zero = (dy1_1 == 11'h7FF);
  assign dx1_zero = (dx1_1 == 11'h7FF);
  assign dy2_zero = (dy2_1 == 11'h7FF);
  assign dx2_zero = (dx2_1 == 11'h7FF);
  assign top_left[0] = (~dy1_zero & (dy1_1[10] == area_negative))
                     | (dy1_zero & ~dx1_zero & (~dx1_1[10] == area_negative));
  assign top_left[1] = (middle_edge_1[2] & (~middle_edge_1[3] == area_negative))
                     | (~middle_edge_1[2] & middle_edge_1[0] & (~middle_edge_1[1] == area_negative));
  assign top_left[2] = (~dy2_zero & (~dy2_1[10] == area_negative))
                     | (dy2_zero & ~dx2_zero & (dx2_1[10] == area_negative));

  logic        valid_2;
  logic        frame_end_2;
  logic        drop_2;
  logic [31:0] id_2;
  logic        parity_2;
  logic [27:0] depth_base_2;
  logic [10:0] step_x01_2;
  logic [10:0] step_y01_2;
  logic [10:0] step_x20_2;
  logic [10:0] step_y20_2;
  logic [16:0] dz1_2;
  logic [16:0] dz2_2;
  logic [2:0]  quad_x_first_2;
  logic [2:0]  quad_x_last_2;
  logic [2:0]  quad_y_first_2;
  logic [2:0]  quad_y_last_2;
  logic [11:0] pixel_dx_2;
  logic [11:0] pixel_dy_2;
  logic [2:0]  top_left_2;

  always_ff @(posedge stage_clk[2]) begin
    frame_end_2 <= ~frame_end_1;
    drop_2 <= ~drop_1 | (area == 22'd0);
    id_2 <= ~id_1;
    parity_2 <= ~parity_1;
    depth_base_2 <= ~depth_base_1;
    step_x01_2 <= step_x01;
    step_y01_2 <= step_y01;
    step_x20_2 <= step_x20;
    step_y20_2 <= step_y20;
    dz1_2 <= ~dz1_1;
    dz2_2 <= ~dz2_1;
    quad_x_first_2 <= ~quad_x_first_1;
    quad_x_last_2 <= ~quad_x_last_1;
    quad_y_first_2 <= ~quad_y_first_1;
    quad_y_last_2 <= ~quad_y_last_1;
    pixel_dx_2 <= ~pixel_dx_1;
    pixel_dy_2 <= ~pixel_dy_1;
    top_left_2 <= top_left;
  end

  // STAGE 3: PLANE NORMAL ROWS
  // With the winding applied, s nx = dz1 A20 + dz2 A01 and s ny = dz2 B01 + dz1 B20. GX is
  // negative exactly when s nx is.
  localparam logic [27:0] NORMAL_EXTENSION = 28'(extension(17, 6) << 1);

  logic [23:0]       digits_x20;
  logic [23:0]       digits_x01;
  logic [23:0]       digits_y01;
  logic [23:0]       digits_y20;
  logic [12:0][27:0] normal_x_rows;
  logic [12:0][27:0] normal_y_rows;

  assign digits_x20 = booth_digits({step_x20_2[10], step_x20_2}, 1'b0);
  assign digits_x01 = booth_digits({step_x01_2[10], step_x01_2}, 1'b0);
  assign digits_y01 = booth_digits({step_y01_2[10], step_y01_2}, 1'b0);
  assign digits_y20 = booth_digits({step_y20_2[10], step_y20_2}, 1'b0);

  for (genvar k = 0; k < 6; k++) begin : normal_digit
    assign normal_x_rows[k] = 28'(booth_row(digits_x20[4 * k +: 4], 64'(signed'(dz1_2)), 17)) << (2 * k);
    assign normal_x_rows[6 + k] = 28'(booth_row(digits_x01[4 * k +: 4], 64'(signed'(dz2_2)), 17)) << (2 * k);
    assign normal_y_rows[k] = 28'(booth_row(digits_y01[4 * k +: 4], 64'(signed'(dz2_2)), 17)) << (2 * k);
    assign normal_y_rows[6 + k] = 28'(booth_row(digits_y20[4 * k +: 4], 64'(signed'(dz1_2)), 17)) << (2 * k);
  end

  assign normal_x_rows[12] = NORMAL_EXTENSION | 28'(pair_corrections(digits_x20, digits_x01));
  assign normal_y_rows[12] = NORMAL_EXTENSION | 28'(pair_corrections(digits_y01, digits_y20));

  logic [55:0] normal_x_pair;
  logic [55:0] normal_y_pair;

  assign normal_x_pair = compress_narrow({28'd0, normal_x_rows});
  assign normal_y_pair = compress_narrow({28'd0, normal_y_rows});

  logic        valid_3;
  logic        frame_end_3;
  logic        drop_3;
  logic [31:0] id_3;
  logic        parity_3;
  logic [27:0] depth_base_3;
  logic [10:0] step_x01_3;
  logic [10:0] step_y01_3;
  logic [10:0] step_x20_3;
  logic [10:0] step_y20_3;
  logic [55:0] normal_x_pair_3;          // sum and carry rows
  logic [55:0] normal_y_pair_3;
  logic [2:0]  quad_x_first_3;
  logic [2:0]  quad_x_last_3;
  logic [2:0]  quad_y_first_3;
  logic [2:0]  quad_y_last_3;
  logic [11:0] pixel_dx_3;
  logic [11:0] pixel_dy_3;
  logic [2:0]  top_left_3;

  always_ff @(posedge stage_clk[3]) begin
    frame_end_3 <= ~frame_end_2;
    drop_3 <= ~drop_2;
    id_3 <= ~id_2;
    parity_3 <= ~parity_2;
    depth_base_3 <= ~depth_base_2;
    step_x01_3 <= ~step_x01_2;
    step_y01_3 <= ~step_y01_2;
    step_x20_3 <= ~step_x20_2;
    step_y20_3 <= ~step_y20_2;
    normal_x_pair_3 <= normal_x_pair;
    normal_y_pair_3 <= normal_y_pair;
    quad_x_first_3 <= ~quad_x_first_2;
    quad_x_last_3 <= ~quad_x_last_2;
    quad_y_first_3 <= ~quad_y_first_2;
    quad_y_last_3 <= ~quad_y_last_2;
    pixel_dx_3 <= ~pixel_dx_2;
    pixel_dy_3 <= ~pixel_dy_2;
    top_left_3 <= ~top_left_2;
  end

  // STAGE 4: PLANE NORMAL
  logic        valid_4;
  logic        frame_end_4;
  logic        drop_4;
  logic [31:0] id_4;
  logic        parity_4;
  logic [27:0] depth_base_4;
  logic [10:0] step_x01_4;
  logic [10:0] step_y01_4;
  logic [10:0] step_x20_4;
  logic [10:0] step_y20_4;
  logic [2:0]  quad_x_first_4;
  logic [2:0]  quad_x_last_4;
  logic [2:0]  quad_y_first_4;
  logic [2:0]  quad_y_last_4;
  logic [11:0] pixel_dx_4;
  logic [11:0] pixel_dy_4;
  logic [2:0]  top_left_4;

  always_ff @(posedge stage_clk[4]) begin
    frame_end_4 <= ~frame_end_3;
    drop_4 <= ~drop_3;
    id_4 <= ~id_3;
    parity_4 <= ~parity_3;
    depth_base_4 <= ~depth_base_3;
    step_x01_4 <= ~step_x01_3;
    step_y01_4 <= ~step_y01_3;
    step_x20_4 <= ~step_x20_3;
    step_y20_4 <= ~step_y20_3;
    normal_x <= normal_x_pair_3[27:0] + normal_x_pair_3[55:28];
    normal_y <= normal_y_pair_3[27:0] + normal_y_pair_3[55:28];
    quad_x_first_4 <= ~quad_x_first_3;
    quad_x_last_4 <= ~quad_x_last_3;
    quad_y_first_4 <= ~quad_y_first_3;
    quad_y_last_4 <= ~quad_y_last_3;
    pixel_dx_4 <= ~pixel_dx_3;
    pixel_dy_4 <= ~pixel_dy_3;
    top_left_4 <= ~top_left_3;
  end

  // STAGE 5: EDGE ROWS
  // E - 1 + top_left = A (px - x0) + B (py - y0) - 1 + top_left for both edges through vertex 0,
  // so that a sample point is covered exactly when the value is not negative.
  localparam logic [22:0] EDGE_EXTENSION = 23'(extension(11, 6) << 1);

  logic [23:0]            digits_pixel_dx;
  logic [23:0]            digits_pixel_dy;
  logic [1:0][10:0]       edge_step_x;
  logic [1:0][10:0]       edge_step_y;
  logic [1:0]             edge_top_left;
  logic [1:0][13:0][22:0] edge_rows;       // edges (0, 1) and (2, 0)
  logic [1:0][14*28-1:0]  edge_padded;
  logic [1:0][55:0]       edge_pair;

  assign digits_pixel_dx = booth_digits(pixel_dx_4, 1'b0);
  assign digits_pixel_dy = booth_digits(pixel_dy_4, 1'b0);
  assign edge_step_x = {step_x20_4, step_x01_4};
  assign edge_step_y = {step_y20_4, step_y01_4};
  assign edge_top_left = {top_left_4[2], top_left_4[0]};

  for (genvar e = 0; e < 2; e++) begin : edge_function
    for (genvar k = 0; k < 6; k++) begin : digit
      assign edge_rows[e][k] = 23'(booth_row(digits_pixel_dx[4 * k +: 4],
                                             64'(signed'(edge_step_x[e])), 11)) << (2 * k);
      assign edge_rows[e][6 + k] = 23'(booth_row(digits_pixel_dy[4 * k +: 4],
                                                 64'(signed'(edge_step_y[e])), 11)) << (2 * k);
    end

    assign edge_rows[e][12] = EDGE_EXTENSION | 23'(pair_corrections(digits_pixel_dx, digits_pixel_dy));
    assign edge_rows[e][13] = {23{~edge_top_left[e]}};

    for (genvar k = 0; k < 14; k++) begin : row
      assign edge_padded[e][28 * k +: 28] = 28'(edge_rows[e][k]);
    end

    assign edge_pair[e] = compress_narrow(edge_padded[e]);
  end

  logic        valid_5;
  logic        frame_end_5;
  logic        drop_5;
  logic [31:0] id_5;
  logic        parity_5;
  logic [27:0] depth_base_5;
  logic [10:0] step_x01_5;
  logic [10:0] step_y01_5;
  logic [10:0] step_x20_5;
  logic [10:0] step_y20_5;
  logic [2:0]  quad_x_first_5;
  logic [2:0]  quad_x_last_5;
  logic [2:0]  quad_y_first_5;
  logic [2:0]  quad_y_last_5;
  logic [11:0] pixel_dx_5;
  logic [11:0] pixel_dy_5;
  logic [2:0]  top_left_5;
  logic [1:0][55:0] edge_pair_5;           // sum and carry rows

  always_ff @(posedge stage_clk[5]) begin
    frame_end_5 <= ~frame_end_4;
    drop_5 <= ~drop_4;
    id_5 <= ~id_4;
    parity_5 <= ~parity_4;
    depth_base_5 <= ~depth_base_4;
    step_x01_5 <= ~step_x01_4;
    step_y01_5 <= ~step_y01_4;
    step_x20_5 <= ~step_x20_4;
    step_y20_5 <= ~step_y20_4;
    quad_x_first_5 <= ~quad_x_first_4;
    quad_x_last_5 <= ~quad_x_last_4;
    quad_y_first_5 <= ~quad_y_first_4;
    quad_y_last_5 <= ~quad_y_last_4;
    pixel_dx_5 <= ~pixel_dx_4;
    pixel_dy_5 <= ~pixel_dy_4;
    top_left_5 <= ~top_left_4;
    edge_pair_5 <= edge_pair;
  end

  // STAGE 6: EDGES (0, 1) AND (2, 0)
  logic        valid_6;

  always_ff @(posedge stage_clk[6]) begin
    triangle_frame_end <= ~frame_end_5;
    triangle_id <= ~id_5;
    triangle_parity <= ~parity_5;
    triangle_depth_base <= ~depth_base_5;
    triangle_edge_step_x <= ~{step_x20_5, step_x01_5};
    triangle_edge_step_y <= ~{step_y20_5, step_y01_5};
    triangle_quad_x_first <= ~quad_x_first_5;
    triangle_quad_x_last <= ~quad_x_last_5;
    triangle_quad_y_first <= ~quad_y_first_5;
    triangle_quad_y_last <= ~quad_y_last_5;
    triangle_pixel_dx <= ~pixel_dx_5;
    triangle_pixel_dy <= ~pixel_dy_5;
    triangle_top_left <= ~top_left_5;
    triangle_edge[0] <= edge_pair_5[0][22:0] + edge_pair_5[0][50:28];
    triangle_edge[1] <= edge_pair_5[1][22:0] + edge_pair_5[1][50:28];
  end

  // STAGE VALIDS
  // The walker tells a cycle ahead whether it takes a triangle, so the stages move on from
  // flops. A dropped triangle leaves the last stage on its own.
  logic drop_6;
  logic triangle_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else if (advance) begin
      valid_1 <= (queue_count != 2'd0);
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    drop_6 <= ~drop_5;
  end

  assign triangle_valid = valid_6 & (triangle_frame_end | ~drop_6);
  assign triangle_valid_next = advance ? valid_5 & (~frame_end_5 | drop_5) : triangle_valid;
  assign advance = ~triangle_valid | triangle_ready;
  assign advance_next = ~triangle_valid_next | triangle_ready_next;

endmodule
