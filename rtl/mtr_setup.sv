// Triangle setup of edges, bounding box and depth plane, one triangle a cycle and no stall.
module mtr_setup (
  input  logic               clk,
  input  logic               rst_n,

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

  // RECIPROCAL
  output logic [20:0]        area_magnitude,       // a, from a flop
  input  logic [4:0]         reciprocal_shift,     // sh, one cycle after area_magnitude
  input  logic [16:0]        reciprocal,           // r1, three cycles after area_magnitude

  // TRIANGLE QUEUE
  output logic               triangle_push,        // a triangle or a frame end leaves setup
  output logic               triangle_discard,     // a dropped triangle leaves setup
  output logic               triangle_frame_end,
  output logic [31:0]        triangle_id,
  output logic               triangle_parity,      // anchor_z[0]
  output logic [2:0]         triangle_quad_x_first,
  output logic [2:0]         triangle_quad_x_last,
  output logic [2:0]         triangle_quad_y_first,
  output logic [2:0]         triangle_quad_y_last,
  output logic [2:0][22:0]   triangle_edge,        // E minus one unless top-left, at the first pixel
  output logic [2:0][10:0]   triangle_edge_step_x, // A
  output logic [2:0][10:0]   triangle_edge_step_y, // B
  output logic [31:0]        triangle_gradient_x,  // GX
  output logic [31:0]        triangle_gradient_y,  // GY
  output logic [43:0]        triangle_depth_sum,   // 2^16 (z0 + anchor_z) + GX (px - x0) + GY (py - y0)
  output logic [43:0]        triangle_depth_carry  // at the first pixel, in two rows
);

  // RADIX-4 RECODING
  // A digit is {negative, one, two} for the bits {b(2k+1), b(2k), b(2k-1)} of a multiplier.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits, input logic negate);
    logic negative;
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = negate ? (~bits[2] & (bits[1] | bits[0])) : (bits[2] & ~(bits[1] & bits[0]));
    return {negative, one, two};
  endfunction

  // Six digits of a 12-bit signed multiplier, each {negative, one, two}.
  function automatic logic [5:0][2:0] booth_digits(input logic [11:0] multiplier,
                                                    input logic negate);
    logic [12:0] extended;
    logic [17:0] digits;
    extended = {multiplier, 1'b0};
    for (int k = 0; k < 6; k++) begin
      digits[3 * k +: 3] = booth_digit(extended[2 * k +: 3], negate);
    end
    return digits;
  endfunction

  // Nine digits of the reciprocal r1 taken as an unsigned 17-bit multiplier.
  function automatic logic [8:0][2:0] reciprocal_digits(input logic [16:0] multiplier,
                                                         input logic negate);
    logic [18:0] extended;
    logic [26:0] digits;
    extended = {1'b0, multiplier, 1'b0};
    for (int k = 0; k < 9; k++) begin
      digits[3 * k +: 3] = booth_digit(extended[2 * k +: 3], negate);
    end
    return digits;
  endfunction

  // The ones that the negative digits of two six-digit products add at bits 2k. Both may add
  // one at a bit, so their sum goes to bits 2k and 2k + 1.
  function automatic logic [11:0] pair_corrections(input logic [17:0] first,
                                                    input logic [17:0] second);
    logic [11:0] corrections;
    for (int k = 0; k < 6; k++) begin
      corrections[2 * k] = first[3 * k + 2] ^ second[3 * k + 2];
      corrections[2 * k + 1] = first[3 * k + 2] & second[3 * k + 2];
    end
    return corrections;
  endfunction

  // Row of a digit times a signed multiplicand, before its shift. A negative digit gives the
  // inverted multiple, which needs one added at the shift position.
  function automatic logic [63:0] booth_row(input logic [2:0] digit, input logic [63:0] multiplicand);
    logic [63:0] multiple;
    multiple = ({64{digit[1]}} & multiplicand) | ({64{digit[0]}} & {multiplicand[62:0], 1'b0});
    return multiple ^ {64{digit[2]}};
  endfunction

  // STAGE 1: DIFFERENCES, AREA ROWS, BOX EXTREMES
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

  logic [10:0] dx1;
  logic [10:0] dy1;
  logic [10:0] dx2;
  logic [10:0] dy2;
  logic [16:0] dz1;
  logic [16:0] dz2;
  logic [5:0][2:0] digits_dy2;
  logic [5:0][2:0] digits_dy1_negated;

  assign dx1 = {1'b0, x1} - {1'b0, x0};
  assign dy1 = {1'b0, y1} - {1'b0, y0};
  assign dx2 = {1'b0, x2} - {1'b0, x0};
  assign dy2 = {1'b0, y2} - {1'b0, y0};
  assign dz1 = {1'b0, z1} - {1'b0, z0};
  assign dz2 = {1'b0, z2} - {1'b0, z0};
  assign digits_dy2 = booth_digits({dy2[10], dy2}, 1'b0);
  assign digits_dy1_negated = booth_digits({dy1[10], dy1}, 1'b1);

  // The rows add up to area - 1 = dx1 dy2 - dx2 dy1 - 1, so that -area = ~(area - 1) needs
  // no increment in the next stage.
  logic [13:0][21:0] area_rows;
  logic [4:0][21:0]  area_reduced;

  for (genvar k = 0; k < 6; k++) begin : area_digit
    assign area_rows[k] = 22'(booth_row(digits_dy2[k], 64'(signed'(dx1)))) << (2 * k);
    assign area_rows[6 + k] = 22'(booth_row(digits_dy1_negated[k], 64'(signed'(dx2)))) << (2 * k);
  end

  assign area_rows[12] = 22'(pair_corrections(digits_dy2, digits_dy1_negated));
  assign area_rows[13] = '1;

  mtr_carry_save_tree #(
    .ROWS(14),
    .OUTPUTS(5),
    .WIDTH(22)
  ) u_area_first (
    .rows(area_rows),
    .reduced(area_reduced)
  );

  // Box extremes and the bin offset
  logic [17:0] offset_x;                   // dxa
  logic [17:0] offset_y;                   // dya
  logic [9:0]  x_min;
  logic [9:0]  x_max;
  logic [9:0]  y_min;
  logic [9:0]  y_max;

  assign offset_x = {2'b0, issue_anchor_x} - {2'b0, issue_bin_x, 8'b0};
  assign offset_y = {2'b0, issue_anchor_y} - {2'b0, issue_bin_y, 8'b0};

  assign x_min = (x0 <= x1 && x0 <= x2) ? x0 : (x1 <= x2) ? x1 : x2;
  assign x_max = (x0 >= x1 && x0 >= x2) ? x0 : (x1 >= x2) ? x1 : x2;
  assign y_min = (y0 <= y1 && y0 <= y2) ? y0 : (y1 <= y2) ? y1 : y2;
  assign y_max = (y0 >= y1 && y0 >= y2) ? y0 : (y1 >= y2) ? y1 : y2;

  // Edge coefficients before the winding is applied
  logic [2:0][10:0] edge_a;
  logic [2:0][10:0] edge_b;
  logic [1:0][11:0] vertex_x;              // x_i + dxa, modulo 2^12
  logic [1:0][11:0] vertex_y;

  assign edge_a[0] = {1'b0, y0} - {1'b0, y1};
  assign edge_a[1] = {1'b0, y1} - {1'b0, y2};
  assign edge_a[2] = {1'b0, y2} - {1'b0, y0};
  assign edge_b[0] = {1'b0, x1} - {1'b0, x0};
  assign edge_b[1] = {1'b0, x2} - {1'b0, x1};
  assign edge_b[2] = {1'b0, x0} - {1'b0, x2};
  assign vertex_x[0] = {2'b0, x0} + offset_x[11:0];
  assign vertex_x[1] = {2'b0, x1} + offset_x[11:0];
  assign vertex_y[0] = {2'b0, y0} + offset_y[11:0];
  assign vertex_y[1] = {2'b0, y1} + offset_y[11:0];

  logic             valid_1;
  logic             frame_end_1;
  logic             drop_1;
  logic [31:0]      id_1;
  logic             parity_1;
  logic [24:0]      depth_base_1;          // z0 + anchor_z
  logic [4:0][21:0] area_rows_1;
  logic [5:0][2:0]  digits_dy2_1;
  logic [5:0][2:0]  digits_dy1_negated_1;
  logic [5:0][2:0]  digits_dx1_1;
  logic [5:0][2:0]  digits_dx2_negated_1;
  logic [16:0]      dz1_1;
  logic [16:0]      dz2_1;
  logic [17:0]      offset_x_1;
  logic [17:0]      offset_y_1;
  logic [9:0]       x_min_1;
  logic [9:0]       x_max_1;
  logic [9:0]       y_min_1;
  logic [9:0]       y_max_1;
  logic [2:0][10:0] edge_a_1;
  logic [2:0][10:0] edge_b_1;
  logic [1:0][11:0] vertex_x_1;
  logic [1:0][11:0] vertex_y_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_1 <= issue_frame_end;
    drop_1 <= issue_drop | ~issue_enable;
    id_1 <= issue_id;
    parity_1 <= issue_anchor_z[0];
    depth_base_1 <= {9'b0, z0} + {1'b0, issue_anchor_z};
    area_rows_1 <= area_reduced;
    digits_dy2_1 <= digits_dy2;
    digits_dy1_negated_1 <= digits_dy1_negated;
    digits_dx1_1 <= booth_digits({dx1[10], dx1}, 1'b0);
    digits_dx2_negated_1 <= booth_digits({dx2[10], dx2}, 1'b1);
    dz1_1 <= dz1;
    dz2_1 <= dz2;
    offset_x_1 <= offset_x;
    offset_y_1 <= offset_y;
    x_min_1 <= x_min;
    x_max_1 <= x_max;
    y_min_1 <= y_min;
    y_max_1 <= y_max;
    edge_a_1 <= edge_a;
    edge_b_1 <= edge_b;
    vertex_x_1 <= vertex_x;
    vertex_y_1 <= vertex_y;
  end

  // STAGE 2: AREA, PLANE NORMAL ROWS, BOX
  logic [5:0][21:0] area_plus_rows;
  logic [21:0]      area_minus_one;
  logic [21:0]      area;
  logic             area_negative;

  assign area_plus_rows = {22'd1, area_rows_1};

  mtr_carry_save_tree #(
    .ROWS(5),
    .OUTPUTS(1),
    .WIDTH(22)
  ) u_area_minus_one (
    .rows(area_rows_1),
    .reduced(area_minus_one)
  );

  mtr_carry_save_tree #(
    .ROWS(6),
    .OUTPUTS(1),
    .WIDTH(22)
  ) u_area (
    .rows(area_plus_rows),
    .reduced(area)
  );

  assign area_negative = area[21];

  // nx = dz1 dy2 - dz2 dy1 and ny = dz2 dx1 - dz1 dx2, 28 bits signed
  logic [12:0][27:0] normal_x_rows;
  logic [12:0][27:0] normal_y_rows;
  logic [1:0][27:0]  normal_x_pair;
  logic [1:0][27:0]  normal_y_pair;

  for (genvar k = 0; k < 6; k++) begin : normal_digit
    assign normal_x_rows[k] = 28'(booth_row(digits_dy2_1[k], 64'(signed'(dz1_1)))) << (2 * k);
    assign normal_x_rows[6 + k] = 28'(booth_row(digits_dy1_negated_1[k], 64'(signed'(dz2_1)))) << (2 * k);
    assign normal_y_rows[k] = 28'(booth_row(digits_dx1_1[k], 64'(signed'(dz2_1)))) << (2 * k);
    assign normal_y_rows[6 + k] = 28'(booth_row(digits_dx2_negated_1[k], 64'(signed'(dz1_1)))) << (2 * k);
  end

  assign normal_x_rows[12] = 28'(pair_corrections(digits_dy2_1, digits_dy1_negated_1));
  assign normal_y_rows[12] = 28'(pair_corrections(digits_dx1_1, digits_dx2_negated_1));

  mtr_carry_save_tree #(
    .ROWS(13),
    .OUTPUTS(2),
    .WIDTH(28)
  ) u_normal_x (
    .rows(normal_x_rows),
    .reduced(normal_x_pair)
  );

  mtr_carry_save_tree #(
    .ROWS(13),
    .OUTPUTS(2),
    .WIDTH(28)
  ) u_normal_y (
    .rows(normal_y_rows),
    .reduced(normal_y_pair)
  );

  // Pixel columns and rows whose sample points lie in the box, as quads
  logic [17:0] column_low;                 // min xr + 7
  logic [17:0] column_high;                // max xr - 8
  logic [17:0] row_low;
  logic [17:0] row_high;
  logic [3:0]  i_lo;
  logic [3:0]  i_hi;
  logic [3:0]  j_lo;
  logic [3:0]  j_hi;
  logic        box_empty;

  assign column_low = {8'b0, x_min_1} + offset_x_1 + 18'd7;
  assign column_high = {8'b0, x_max_1} + offset_x_1 - 18'd8;
  assign row_low = {8'b0, y_min_1} + offset_y_1 + 18'd7;
  assign row_high = {8'b0, y_max_1} + offset_y_1 - 18'd8;
  assign i_lo = column_low[17] ? 4'd0 : column_low[7:4];
  assign i_hi = (column_high[17:8] != 10'd0 && !column_high[17]) ? 4'd15 : column_high[7:4];
  assign j_lo = row_low[17] ? 4'd0 : row_low[7:4];
  assign j_hi = (row_high[17:8] != 10'd0 && !row_high[17]) ? 4'd15 : row_high[7:4];

  // A low edge at or past 256 or a high edge below 0 leaves no sample point in the bin.
  assign box_empty = (column_low[17:8] != 10'd0 && !column_low[17])
                   | column_high[17]
                   | (i_lo > i_hi)
                   | (row_low[17:8] != 10'd0 && !row_low[17])
                   | row_high[17]
                   | (j_lo > j_hi);

  logic             valid_2;
  logic             frame_end_2;
  logic             drop_2;
  logic [31:0]      id_2;
  logic             parity_2;
  logic [24:0]      depth_base_2;
  logic [20:0]      area_magnitude_2;
  logic             area_negative_2;
  logic [1:0][27:0] normal_x_pair_2;
  logic [1:0][27:0] normal_y_pair_2;
  logic [2:0]       quad_x_first_2;
  logic [2:0]       quad_x_last_2;
  logic [2:0]       quad_y_first_2;
  logic [2:0]       quad_y_last_2;
  logic [2:0][10:0] edge_a_2;
  logic [2:0][10:0] edge_b_2;
  logic [1:0][11:0] vertex_x_2;
  logic [1:0][11:0] vertex_y_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_2 <= frame_end_1;
    drop_2 <= drop_1 | box_empty;
    id_2 <= id_1;
    parity_2 <= parity_1;
    depth_base_2 <= depth_base_1;
    area_magnitude_2 <= area_negative ? ~area_minus_one[20:0] : area[20:0];
    area_negative_2 <= area_negative;
    normal_x_pair_2 <= normal_x_pair;
    normal_y_pair_2 <= normal_y_pair;
    quad_x_first_2 <= i_lo[3:1];
    quad_x_last_2 <= i_hi[3:1];
    quad_y_first_2 <= j_lo[3:1];
    quad_y_last_2 <= j_hi[3:1];
    edge_a_2 <= edge_a_1;
    edge_b_2 <= edge_b_1;
    vertex_x_2 <= vertex_x_1;
    vertex_y_2 <= vertex_y_1;
  end

  assign area_magnitude = area_magnitude_2;

  // STAGE 3: WINDING, FIRST PIXEL OFFSETS, NORMALS
  logic [27:0]      normal_x;
  logic [27:0]      normal_y;
  logic [2:0][10:0] step_x;                // A = s (y_i - y_j)
  logic [2:0][10:0] step_y;                // B = s (x_j - x_i)
  logic [2:0]       top_left;
  logic [1:0][11:0] pixel_dx;              // px - x_i at the first pixel
  logic [1:0][11:0] pixel_dy;

  assign normal_x = normal_x_pair_2[0] + normal_x_pair_2[1];
  assign normal_y = normal_y_pair_2[0] + normal_y_pair_2[1];

  for (genvar e = 0; e < 3; e++) begin : winding
    logic a_positive;
    logic a_zero;
    logic b_positive;

    assign step_x[e] = area_negative_2 ? 11'd0 - edge_a_2[e] : edge_a_2[e];
    assign step_y[e] = area_negative_2 ? 11'd0 - edge_b_2[e] : edge_b_2[e];
    assign a_zero = (edge_a_2[e] == 11'd0);
    assign a_positive = ~a_zero & (edge_a_2[e][10] == area_negative_2);
    assign b_positive = (edge_b_2[e] != 11'd0) & (edge_b_2[e][10] == area_negative_2);
    assign top_left[e] = a_positive | (a_zero & b_positive);
  end

  // px = 16 i + 8 - dxa with i = 2 qx, so px - x_i = 32 qx + 8 - (x_i + dxa).
  for (genvar e = 0; e < 2; e++) begin : offset
    assign pixel_dx[e] = {4'b0, quad_x_first_2, 5'd8} - vertex_x_2[e];
    assign pixel_dy[e] = {4'b0, quad_y_first_2, 5'd8} - vertex_y_2[e];
  end

  logic             valid_3;
  logic             frame_end_3;
  logic             drop_3;
  logic [31:0]      id_3;
  logic             parity_3;
  logic [24:0]      depth_base_3;
  logic [20:0]      area_magnitude_3;
  logic             area_negative_3;
  logic [27:0]      normal_x_3;
  logic [27:0]      normal_y_3;
  logic [2:0]       quad_x_first_3;
  logic [2:0]       quad_x_last_3;
  logic [2:0]       quad_y_first_3;
  logic [2:0]       quad_y_last_3;
  logic [2:0][10:0] step_x_3;
  logic [2:0][10:0] step_y_3;
  logic [2:0]       top_left_3;
  logic [11:0]      pixel_dx0_3;
  logic [11:0]      pixel_dy0_3;
  logic [1:0][5:0][2:0] digits_pixel_dx_3;
  logic [1:0][5:0][2:0] digits_pixel_dy_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_3 <= frame_end_2;
    drop_3 <= drop_2 | (area_magnitude_2 == 21'd0);
    id_3 <= id_2;
    parity_3 <= parity_2;
    depth_base_3 <= depth_base_2;
    area_magnitude_3 <= area_magnitude_2;
    area_negative_3 <= area_negative_2;
    normal_x_3 <= normal_x;
    normal_y_3 <= normal_y;
    quad_x_first_3 <= quad_x_first_2;
    quad_x_last_3 <= quad_x_last_2;
    quad_y_first_3 <= quad_y_first_2;
    quad_y_last_3 <= quad_y_last_2;
    step_x_3 <= step_x;
    step_y_3 <= step_y;
    top_left_3 <= top_left;
    pixel_dx0_3 <= pixel_dx[0];
    pixel_dy0_3 <= pixel_dy[0];
    digits_pixel_dx_3[0] <= booth_digits(pixel_dx[0], 1'b0);
    digits_pixel_dx_3[1] <= booth_digits(pixel_dx[1], 1'b0);
    digits_pixel_dy_3[0] <= booth_digits(pixel_dy[0], 1'b0);
    digits_pixel_dy_3[1] <= booth_digits(pixel_dy[1], 1'b0);
  end

  // STAGE 4: EDGE ROWS, DEPTH DIGITS
  // E - 1 + top_left = A (px - x_i) + B (py - y_i) - 1 + top_left, so that a sample point is
  // covered exactly when the sum is not negative. The third edge follows in the next stage.
  logic [1:0][1:0][22:0] edge_pair;        // edge, then row

  for (genvar e = 0; e < 2; e++) begin : edge_function
    logic [13:0][22:0] rows;

    for (genvar k = 0; k < 6; k++) begin : digit
      assign rows[k] = 23'(booth_row(digits_pixel_dx_3[e][k], 64'(signed'(step_x_3[e])))) << (2 * k);
      assign rows[6 + k] = 23'(booth_row(digits_pixel_dy_3[e][k], 64'(signed'(step_y_3[e])))) << (2 * k);
    end

    assign rows[12] = 23'(pair_corrections(digits_pixel_dx_3[e], digits_pixel_dy_3[e]));
    assign rows[13] = {23{~top_left_3[e]}};

    mtr_carry_save_tree #(
      .ROWS(14),
      .OUTPUTS(2),
      .WIDTH(23)
    ) u_edge (
      .rows(rows),
      .reduced(edge_pair[e])
    );
  end

  // GX (px - x0) = gx (+-(px - x0)), so the sign of GX goes into the depth multipliers.
  logic gradient_x_negative;
  logic gradient_y_negative;

  assign gradient_x_negative = normal_x_3[27] ^ area_negative_3;
  assign gradient_y_negative = normal_y_3[27] ^ area_negative_3;

  logic             valid_4;
  logic             frame_end_4;
  logic             drop_4;
  logic [31:0]      id_4;
  logic             parity_4;
  logic [24:0]      depth_base_4;
  logic [20:0]      area_magnitude_4;
  logic             gradient_x_negative_4;
  logic             gradient_y_negative_4;
  logic [47:0]      normal_x_4;            // nx << sh
  logic [47:0]      normal_y_4;
  logic [2:0]       quad_x_first_4;
  logic [2:0]       quad_x_last_4;
  logic [2:0]       quad_y_first_4;
  logic [2:0]       quad_y_last_4;
  logic [2:0][10:0] step_x_4;
  logic [2:0][10:0] step_y_4;
  logic [2:0]       top_left_4;
  logic [1:0][1:0][22:0] edge_pair_4;
  logic [5:0][2:0]  digits_depth_x_4;
  logic [5:0][2:0]  digits_depth_y_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_4 <= frame_end_3;
    drop_4 <= drop_3;
    id_4 <= id_3;
    parity_4 <= parity_3;
    depth_base_4 <= depth_base_3;
    area_magnitude_4 <= area_magnitude_3;
    gradient_x_negative_4 <= gradient_x_negative;
    gradient_y_negative_4 <= gradient_y_negative;
    normal_x_4 <= 48'(signed'(normal_x_3)) << reciprocal_shift;
    normal_y_4 <= 48'(signed'(normal_y_3)) << reciprocal_shift;
    quad_x_first_4 <= quad_x_first_3;
    quad_x_last_4 <= quad_x_last_3;
    quad_y_first_4 <= quad_y_first_3;
    quad_y_last_4 <= quad_y_last_3;
    step_x_4 <= step_x_3;
    step_y_4 <= step_y_3;
    top_left_4 <= top_left_3;
    edge_pair_4 <= edge_pair;
    digits_depth_x_4 <= booth_digits(pixel_dx0_3, gradient_x_negative);
    digits_depth_y_4 <= booth_digits(pixel_dy0_3, gradient_y_negative);
  end

  // STAGE 5: EDGE VALUES
  // The three edge functions add up to |area| at every point, so the third is the area less
  // the other two. Each value is one lower unless its edge is top-left, so the count of such
  // edges corrects the sum.
  logic [2:0][22:0] edge_value;
  logic [1:0]       not_top_left_count;

  assign not_top_left_count = {1'b0, ~top_left_4[0]} + {1'b0, ~top_left_4[1]} + {1'b0, ~top_left_4[2]};
  assign edge_value[0] = edge_pair_4[0][0] + edge_pair_4[0][1];
  assign edge_value[1] = edge_pair_4[1][0] + edge_pair_4[1][1];
  assign edge_value[2] = 23'(area_magnitude_4) + ~edge_pair_4[0][0] + ~edge_pair_4[0][1]
                       + ~edge_pair_4[1][0] + ~edge_pair_4[1][1] + 23'd4 - 23'(not_top_left_count);

  logic             valid_5;
  logic             frame_end_5;
  logic             drop_5;
  logic [31:0]      id_5;
  logic             parity_5;
  logic [24:0]      depth_base_5;
  logic             gradient_x_negative_5;
  logic             gradient_y_negative_5;
  logic [47:0]      normal_x_5;
  logic [47:0]      normal_y_5;
  logic [2:0]       quad_x_first_5;
  logic [2:0]       quad_x_last_5;
  logic [2:0]       quad_y_first_5;
  logic [2:0]       quad_y_last_5;
  logic [2:0][10:0] step_x_5;
  logic [2:0][10:0] step_y_5;
  logic [2:0][22:0] edge_value_5;
  logic [5:0][2:0]  digits_depth_x_5;
  logic [5:0][2:0]  digits_depth_y_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_5 <= frame_end_4;
    drop_5 <= drop_4;
    id_5 <= id_4;
    parity_5 <= parity_4;
    depth_base_5 <= depth_base_4;
    gradient_x_negative_5 <= gradient_x_negative_4;
    gradient_y_negative_5 <= gradient_y_negative_4;
    normal_x_5 <= normal_x_4;
    normal_y_5 <= normal_y_4;
    quad_x_first_5 <= quad_x_first_4;
    quad_x_last_5 <= quad_x_last_4;
    quad_y_first_5 <= quad_y_first_4;
    quad_y_last_5 <= quad_y_last_4;
    step_x_5 <= step_x_4;
    step_y_5 <= step_y_4;
    edge_value_5 <= edge_value;
    digits_depth_x_5 <= digits_depth_x_4;
    digits_depth_y_5 <= digits_depth_y_4;
  end

  // STAGE 6: GRADIENT ROWS
  // gx = (|nx| r1) >> (21 - sh) = ((|nx| << sh) r1) >> 21, and |nx| r1 is nx times r1 with
  // the digits of r1 negated for a negative nx.
  logic [9:0][64:0] gradient_x_rows;
  logic [9:0][64:0] gradient_y_rows;
  logic [1:0][64:0] gradient_x_pair;
  logic [1:0][64:0] gradient_y_pair;
  logic [17:0]      gradient_x_corrections;
  logic [17:0]      gradient_y_corrections;
  logic [8:0][2:0] digits_reciprocal_x;
  logic [8:0][2:0] digits_reciprocal_y;

  assign digits_reciprocal_x = reciprocal_digits(reciprocal, normal_x_5[47]);
  assign digits_reciprocal_y = reciprocal_digits(reciprocal, normal_y_5[47]);

  for (genvar k = 0; k < 9; k++) begin : gradient_digit
    logic [63:0] row_x;
    logic [63:0] row_y;

    assign row_x = booth_row(digits_reciprocal_x[k], 64'(signed'(normal_x_5)));
    assign row_y = booth_row(digits_reciprocal_y[k], 64'(signed'(normal_y_5)));
    assign gradient_x_rows[k] = {row_x[63], row_x} << (2 * k);
    assign gradient_y_rows[k] = {row_y[63], row_y} << (2 * k);
  end

  for (genvar k = 0; k < 9; k++) begin : gradient_correction
    assign gradient_x_corrections[2 * k] = digits_reciprocal_x[k][2];
    assign gradient_x_corrections[2 * k + 1] = 1'b0;
    assign gradient_y_corrections[2 * k] = digits_reciprocal_y[k][2];
    assign gradient_y_corrections[2 * k + 1] = 1'b0;
  end

  assign gradient_x_rows[9] = 65'(gradient_x_corrections);
  assign gradient_y_rows[9] = 65'(gradient_y_corrections);

  mtr_carry_save_tree #(
    .ROWS(10),
    .OUTPUTS(2),
    .WIDTH(65)
  ) u_gradient_x (
    .rows(gradient_x_rows),
    .reduced(gradient_x_pair)
  );

  mtr_carry_save_tree #(
    .ROWS(10),
    .OUTPUTS(2),
    .WIDTH(65)
  ) u_gradient_y (
    .rows(gradient_y_rows),
    .reduced(gradient_y_pair)
  );

  logic             valid_6;
  logic             frame_end_6;
  logic             drop_6;
  logic [31:0]      id_6;
  logic             parity_6;
  logic [24:0]      depth_base_6;
  logic             gradient_x_negative_6;
  logic             gradient_y_negative_6;
  logic [1:0][64:0] gradient_x_pair_6;
  logic [1:0][64:0] gradient_y_pair_6;
  logic [2:0]       quad_x_first_6;
  logic [2:0]       quad_x_last_6;
  logic [2:0]       quad_y_first_6;
  logic [2:0]       quad_y_last_6;
  logic [2:0][10:0] step_x_6;
  logic [2:0][10:0] step_y_6;
  logic [2:0][22:0] edge_value_6;
  logic [5:0][2:0]  digits_depth_x_6;
  logic [5:0][2:0]  digits_depth_y_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_6 <= frame_end_5;
    drop_6 <= drop_5;
    id_6 <= id_5;
    parity_6 <= parity_5;
    depth_base_6 <= depth_base_5;
    gradient_x_negative_6 <= gradient_x_negative_5;
    gradient_y_negative_6 <= gradient_y_negative_5;
    gradient_x_pair_6 <= gradient_x_pair;
    gradient_y_pair_6 <= gradient_y_pair;
    quad_x_first_6 <= quad_x_first_5;
    quad_x_last_6 <= quad_x_last_5;
    quad_y_first_6 <= quad_y_first_5;
    quad_y_last_6 <= quad_y_last_5;
    step_x_6 <= step_x_5;
    step_y_6 <= step_y_5;
    edge_value_6 <= edge_value_5;
    digits_depth_x_6 <= digits_depth_x_5;
    digits_depth_y_6 <= digits_depth_y_5;
  end

  // STAGE 7: GRADIENTS AND THEIR LIMIT
  logic [63:0] gradient_x_product;         // (|nx| << sh) r1
  logic [63:0] gradient_y_product;
  logic [30:0] gx;
  logic [30:0] gy;

  assign gradient_x_product = 64'(gradient_x_pair_6[0] + gradient_x_pair_6[1]);
  assign gradient_y_product = 64'(gradient_y_pair_6[0] + gradient_y_pair_6[1]);
  assign gx = (gradient_x_product[63:52] != 12'd0) ? 31'h7FFF_FFFF : gradient_x_product[51:21];
  assign gy = (gradient_y_product[63:52] != 12'd0) ? 31'h7FFF_FFFF : gradient_y_product[51:21];

  logic             valid_7;
  logic             frame_end_7;
  logic             drop_7;
  logic [31:0]      id_7;
  logic             parity_7;
  logic [24:0]      depth_base_7;
  logic             gradient_x_negative_7;
  logic             gradient_y_negative_7;
  logic [30:0]      gx_7;
  logic [30:0]      gy_7;
  logic [2:0]       quad_x_first_7;
  logic [2:0]       quad_x_last_7;
  logic [2:0]       quad_y_first_7;
  logic [2:0]       quad_y_last_7;
  logic [2:0][10:0] step_x_7;
  logic [2:0][10:0] step_y_7;
  logic [2:0][22:0] edge_value_7;
  logic [5:0][2:0]  digits_depth_x_7;
  logic [5:0][2:0]  digits_depth_y_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_7 <= frame_end_6;
    drop_7 <= drop_6;
    id_7 <= id_6;
    parity_7 <= parity_6;
    depth_base_7 <= depth_base_6;
    gradient_x_negative_7 <= gradient_x_negative_6;
    gradient_y_negative_7 <= gradient_y_negative_6;
    gx_7 <= gx;
    gy_7 <= gy;
    quad_x_first_7 <= quad_x_first_6;
    quad_x_last_7 <= quad_x_last_6;
    quad_y_first_7 <= quad_y_first_6;
    quad_y_last_7 <= quad_y_last_6;
    step_x_7 <= step_x_6;
    step_y_7 <= step_y_6;
    edge_value_7 <= edge_value_6;
    digits_depth_x_7 <= digits_depth_x_6;
    digits_depth_y_7 <= digits_depth_y_6;
  end

  // STAGE 8: DEPTH AT THE FIRST PIXEL
  logic [12:0][43:0] depth_rows;
  logic [1:0][43:0]  depth_pair;

  for (genvar k = 0; k < 6; k++) begin : depth_digit
    assign depth_rows[k] = 44'(booth_row(digits_depth_x_7[k], 64'(gx_7))) << (2 * k);
    assign depth_rows[6 + k] = 44'(booth_row(digits_depth_y_7[k], 64'(gy_7))) << (2 * k);
  end

  // The corrections of both products fit below bit 16 of the base row.
  assign depth_rows[12] = {3'b0, depth_base_7, 4'b0, pair_corrections(digits_depth_x_7, digits_depth_y_7)};

  mtr_carry_save_tree #(
    .ROWS(13),
    .OUTPUTS(2),
    .WIDTH(44)
  ) u_depth (
    .rows(depth_rows),
    .reduced(depth_pair)
  );

  // OUTPUTS
  assign triangle_push = valid_7 & (frame_end_7 | ~drop_7);
  assign triangle_discard = valid_7 & ~frame_end_7 & drop_7;
  assign triangle_frame_end = frame_end_7;
  assign triangle_id = id_7;
  assign triangle_parity = parity_7;
  assign triangle_quad_x_first = quad_x_first_7;
  assign triangle_quad_x_last = quad_x_last_7;
  assign triangle_quad_y_first = quad_y_first_7;
  assign triangle_quad_y_last = quad_y_last_7;
  assign triangle_edge = edge_value_7;
  assign triangle_edge_step_x = step_x_7;
  assign triangle_edge_step_y = step_y_7;
  assign triangle_gradient_x = gradient_x_negative_7 ? 32'd0 - {1'b0, gx_7} : {1'b0, gx_7};
  assign triangle_gradient_y = gradient_y_negative_7 ? 32'd0 - {1'b0, gy_7} : {1'b0, gy_7};
  assign triangle_depth_sum = depth_pair[0];
  assign triangle_depth_carry = depth_pair[1];

endmodule
