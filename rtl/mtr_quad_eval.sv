// Quad evaluator of the edge tests and the rounded, limited depths of a quad's four pixels.
module mtr_quad_eval (
  input  logic             clk,
  input  logic             rst_n,

  // QUAD FROM THE WALKER
  input  logic             quad_issue,
  input  logic             quad_frame_end,
  input  logic [5:0]       quad_address,
  input  logic [2:0][22:0] quad_edge,
  input  logic [2:0][10:0] quad_edge_step_x,
  input  logic [2:0][10:0] quad_edge_step_y,
  input  logic [43:0]      quad_depth_sum,
  input  logic [43:0]      quad_depth_carry,
  input  logic [31:0]      quad_gradient_x,
  input  logic [31:0]      quad_gradient_y,
  input  logic [31:0]      quad_id,
  input  logic             quad_parity,

  // RESULT TO THE OUTPUT QUEUE
  output logic             result_valid,
  output logic             result_frame_end,
  output logic [5:0]       result_address,
  output logic [3:0]       result_covered,
  output logic [95:0]      result_depth,
  output logic [31:0]      result_id
);

  // EDGE TESTS
  // Pixel b of the quad lies (b & 1) columns right and (b >> 1) rows down of the first pixel,
  // 16 apart. The edge values already hold the top-left rule, so a pixel is on the inner side
  // of an edge when its value is not negative.
  logic [3:0] covered;
  logic [2:0][3:0] on_inner_side;

  for (genvar e = 0; e < 3; e++) begin : edge_test
    logic [22:0] step_x;
    logic [22:0] step_y;
    logic [3:0][22:0] value;
    logic [2:0][22:0] diagonal_rows;
    logic [1:0][22:0] diagonal_pair;

    assign step_x = {{8{quad_edge_step_x[e][10]}}, quad_edge_step_x[e], 4'b0};
    assign step_y = {{8{quad_edge_step_y[e][10]}}, quad_edge_step_y[e], 4'b0};
    assign diagonal_rows[0] = quad_edge[e];
    assign diagonal_rows[1] = step_x;
    assign diagonal_rows[2] = step_y;

    mtr_carry_save_tree #(
      .ROWS(3),
      .OUTPUTS(2),
      .WIDTH(23)
    ) u_diagonal (
      .rows(diagonal_rows),
      .reduced(diagonal_pair)
    );

    assign value[0] = quad_edge[e];
    assign value[1] = quad_edge[e] + step_x;
    assign value[2] = quad_edge[e] + step_y;
    assign value[3] = diagonal_pair[0] + diagonal_pair[1];

    for (genvar b = 0; b < 4; b++) begin : pixel
      assign on_inner_side[e][b] = ~value[b][22];
    end
  end

  assign covered = on_inner_side[0] & on_inner_side[1] & on_inner_side[2];

  // DEPTH SUMS
  logic [43:0] depth_step_x;
  logic [43:0] depth_step_y;
  logic [3:0][43:0] depth;
  logic [2:0][43:0] right_rows;
  logic [2:0][43:0] down_rows;
  logic [3:0][43:0] diagonal_rows;
  logic [1:0][43:0] right_pair;
  logic [1:0][43:0] down_pair;
  logic [1:0][43:0] diagonal_pair;

  assign depth_step_x = {{8{quad_gradient_x[31]}}, quad_gradient_x, 4'b0};
  assign depth_step_y = {{8{quad_gradient_y[31]}}, quad_gradient_y, 4'b0};
  assign right_rows[0] = quad_depth_sum;
  assign right_rows[1] = quad_depth_carry;
  assign right_rows[2] = depth_step_x;
  assign down_rows[0] = quad_depth_sum;
  assign down_rows[1] = quad_depth_carry;
  assign down_rows[2] = depth_step_y;
  assign diagonal_rows[0] = quad_depth_sum;
  assign diagonal_rows[1] = quad_depth_carry;
  assign diagonal_rows[2] = depth_step_x;
  assign diagonal_rows[3] = depth_step_y;

  mtr_carry_save_tree #(
    .ROWS(3),
    .OUTPUTS(2),
    .WIDTH(44)
  ) u_right (
    .rows(right_rows),
    .reduced(right_pair)
  );

  mtr_carry_save_tree #(
    .ROWS(3),
    .OUTPUTS(2),
    .WIDTH(44)
  ) u_down (
    .rows(down_rows),
    .reduced(down_pair)
  );

  mtr_carry_save_tree #(
    .ROWS(4),
    .OUTPUTS(2),
    .WIDTH(44)
  ) u_diagonal (
    .rows(diagonal_rows),
    .reduced(diagonal_pair)
  );

  assign depth[0] = quad_depth_sum + quad_depth_carry;
  assign depth[1] = right_pair[0] + right_pair[1];
  assign depth[2] = down_pair[0] + down_pair[1];
  assign depth[3] = diagonal_pair[0] + diagonal_pair[1];

  // STAGE 1
  // Only the integer part, the half bit and whether anything lies below it are kept.
  logic             valid_1;
  logic             frame_end_1;
  logic [5:0]       address_1;
  logic [3:0]       covered_1;
  logic [3:0][27:0] integer_1;
  logic [3:0]       half_1;
  logic [3:0]       below_half_1;
  logic [31:0]      id_1;
  logic             parity_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= quad_issue;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_1 <= quad_frame_end;
    address_1 <= quad_address;
    covered_1 <= covered;
    integer_1 <= {depth[3][43:16], depth[2][43:16], depth[1][43:16], depth[0][43:16]};
    half_1 <= {depth[3][15], depth[2][15], depth[1][15], depth[0][15]};
    below_half_1 <= {depth[3][14:0] != 15'd0, depth[2][14:0] != 15'd0,
                     depth[1][14:0] != 15'd0, depth[0][14:0] != 15'd0};
    id_1 <= quad_id;
    parity_1 <= quad_parity;
  end

  // ROUNDING AND LIMIT
  // The depth sum holds 2^16 anchor_z as well, so the integer part of Z is odd when the
  // lowest integer bit differs from anchor_z[0].
  for (genvar b = 0; b < 4; b++) begin : pixel_depth
    logic        round_up;
    logic        below_zero;
    logic        above_far;
    logic [23:0] rounded;

    assign round_up = half_1[b] & (below_half_1[b] | (integer_1[b][0] ^ parity_1));
    assign below_zero = integer_1[b][27];
    assign above_far = ~integer_1[b][27] & ((integer_1[b][26:24] != 3'd0) | (integer_1[b][23:0] == 24'hFF_FFFF));
    assign rounded = integer_1[b][23:0] + 24'(round_up);
    assign result_depth[24 * b +: 24] = below_zero ? 24'd0 : above_far ? 24'hFF_FFFF : rounded;
  end

  assign result_valid = valid_1;
  assign result_frame_end = frame_end_1;
  assign result_address = address_1;
  assign result_covered = covered_1;
  assign result_id = id_1;

endmodule
