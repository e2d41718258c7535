// Quad evaluator of the edge tests and the rounded, limited depths of a quad's four pixels.
module mtr_quad_eval #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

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

  // OUTPUT QUEUE, FROM FLOPS
  output logic             result_valid,
  input  logic             result_ready,
  output logic             result_frame_end,
  output logic [5:0]       result_address,
  output logic [3:0]       result_covered,
  output logic [95:0]      result_depth,
  output logic [31:0]      result_id
);

  localparam int RESULT_WIDTH = 139;

  // EDGE TESTS
  // Pixel b of the quad lies (b & 1) columns right and (b >> 1) rows down of the first pixel,
  // 16 apart. The edge values already hold the top-left rule, so a pixel is on the inner side
  // of an edge when its value is not negative.
  logic [3:0]      covered;
  logic [2:0][3:0] on_inner_side;

  for (genvar e = 0; e < 3; e++) begin : edge_test
    logic [22:0]      step_x;
    logic [22:0]      step_y;
    logic [3:0][22:0] value;

    assign step_x = {{8{quad_edge_step_x[e][10]}}, quad_edge_step_x[e], 4'b0};
    assign step_y = {{8{quad_edge_step_y[e][10]}}, quad_edge_step_y[e], 4'b0};
    assign value[0] = quad_edge[e];
    assign value[1] = quad_edge[e] + step_x;
    assign value[2] = quad_edge[e] + step_y;
    assign value[3] = quad_edge[e] + step_x + step_y;

    for (genvar b = 0; b < 4; b++) begin : pixel
      assign on_inner_side[e][b] = ~value[b][22];
    end
  end

  assign covered = on_inner_side[0] & on_inner_side[1] & on_inner_side[2];

  // DEPTH SUMS
  // Two levels of 3:2 compressors add both steps to the two rows for the diagonal pixel.
  function automatic logic [87:0] compress(input logic [43:0] first, input logic [43:0] second,
                                           input logic [43:0] third);
    logic [43:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[42:0], 1'b0, first ^ second ^ third};
  endfunction

  logic [43:0]      depth_step_x;
  logic [43:0]      depth_step_y;
  logic [1:0][43:0] right_pair;
  logic [1:0][43:0] diagonal_pair;
  logic [3:0][43:0] depth;

  assign depth_step_x = {{8{quad_gradient_x[31]}}, quad_gradient_x, 4'b0};
  assign depth_step_y = {{8{quad_gradient_y[31]}}, quad_gradient_y, 4'b0};
  assign right_pair = compress(quad_depth_sum, quad_depth_carry, depth_step_x);
  assign diagonal_pair = compress(right_pair[0], right_pair[1], depth_step_y);
  assign depth[0] = quad_depth_sum + quad_depth_carry;
  assign depth[1] = quad_depth_sum + quad_depth_carry + depth_step_x;
  assign depth[2] = quad_depth_sum + quad_depth_carry + depth_step_y;
  assign depth[3] = diagonal_pair[0] + diagonal_pair[1];

  // STAGE 1
  // Only the integer part, the half bit and whether anything lies below it are kept. The walker
  // issues a quad only when this stage is empty or passes its quad on.
  logic             valid_1;
  logic             frame_end_1;
  logic [5:0]       address_1;
  logic [3:0]       covered_1;
  logic [3:0][27:0] integer_1;
  logic [3:0]       half_1;
  logic [3:0]       below_half_1;
  logic [31:0]      id_1;
  logic             parity_1;
  logic             stage_clk;

  mtr_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (quad_issue),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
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
  logic [95:0] depth_1;

  for (genvar b = 0; b < 4; b++) begin : pixel_depth
    logic        round_up;
    logic        below_zero;
    logic        above_far;
    logic [23:0] rounded;

    assign round_up = half_1[b] & (below_half_1[b] | (integer_1[b][0] ^ parity_1));
    assign below_zero = integer_1[b][27];
    assign above_far = ~integer_1[b][27] & ((integer_1[b][26:24] != 3'd0) | (integer_1[b][23:0] == 24'hFF_FFFF));
    assign rounded = integer_1[b][23:0] + 24'(round_up);
    assign depth_1[24 * b +: 24] = below_zero ? 24'd0 : above_far ? 24'hFF_FFFF : rounded;
  end

  // OUTPUT QUEUE
  // The head is entry 0, so the results come straight from flops. The stage passes its quad on
  // while an entry is free at the start of the cycle, without looking at result_ready, and holds
  // it otherwise.
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_BITS-1:0]                   count;
  logic                                    push;
  logic                                    pop;
  logic [QUEUE_DEPTH-1:0][RESULT_WIDTH-1:0] entry;
  logic [RESULT_WIDTH-1:0]                 result;

  assign push = valid_1 & (count != COUNT_BITS'(QUEUE_DEPTH));
  assign pop = result_valid & result_ready;
  assign result = {frame_end_1, address_1, covered_1, depth_1, id_1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      count <= '0;
    end else begin
      valid_1 <= quad_issue | (valid_1 & ~push);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : queue_entry
    logic                    move_up;      // entry k + 1 moves here
    logic                    write;        // the stage's result lands here
    logic                    entry_clk;
    logic [RESULT_WIDTH-1:0] value;

    if (k < QUEUE_DEPTH - 1) begin : behind
      assign move_up = pop & (COUNT_BITS'(k + 1) < count);
    end else begin : last
      assign move_up = 1'b0;
    end

    assign write = push & (count - COUNT_BITS'(pop) == COUNT_BITS'(k));

    mtr_clock_gate u_gate (
      .clk       (clk),
      .enable    (move_up | write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (k < QUEUE_DEPTH - 1) begin : shift
      always_ff @(posedge entry_clk) begin
        value <= write ? result : entry[k + 1];
      end
    end else begin : fill
      always_ff @(posedge entry_clk) begin
        value <= result;
      end
    end

    assign entry[k] = value;
  end

  assign result_valid = (count != '0);
  assign {result_frame_end, result_address, result_covered, result_depth, result_id} = entry[0];

endmodule
