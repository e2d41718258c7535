// Raster datapath of a tile, from triangle setup through the queue and walker to the quad evaluator.
module mtr_raster (
  input  logic        clk,
  input  logic        rst_n,

  // ISSUE
  input  logic        issue_valid,
  input  logic        issue_frame_end,
  input  logic        issue_drop,
  input  logic [35:0] issue_vertex0,
  input  logic [35:0] issue_vertex1,
  input  logic [35:0] issue_vertex2,
  input  logic [15:0] issue_anchor_x,
  input  logic [15:0] issue_anchor_y,
  input  logic [23:0] issue_anchor_z,
  input  logic [31:0] issue_id,
  input  logic [7:0]  issue_bin_x,
  input  logic [7:0]  issue_bin_y,
  input  logic        issue_enable,
  output logic        issue_ready,

  // QUADS
  output logic        quad_valid,
  input  logic        quad_ready,
  output logic        quad_frame_end,
  output logic [5:0]  quad_address,
  output logic [3:0]  quad_covered,
  output logic [95:0] quad_depth,
  output logic [31:0] quad_id
);

  // An item is counted from its issue until the walker takes it from the queue or setup drops
  // it, eight cycles at the least. issue_ready may admit three more items after the count is
  // seen, so eleven entries keep one item a cycle flowing.
  localparam int TRIANGLE_DEPTH = 11;
  localparam int TRIANGLE_WIDTH = 333;
  localparam int QUAD_DEPTH = 3;
  localparam int QUAD_WIDTH = 139;
  localparam int COUNT_BITS = $clog2(TRIANGLE_DEPTH + 1);

  // SETUP
  logic [20:0]      area_magnitude;
  logic [4:0]       reciprocal_shift;
  logic [16:0]      reciprocal;
  logic             setup_push;
  logic             setup_discard;
  logic             setup_frame_end;
  logic [31:0]      setup_id;
  logic             setup_parity;
  logic [2:0]       setup_quad_x_first;
  logic [2:0]       setup_quad_x_last;
  logic [2:0]       setup_quad_y_first;
  logic [2:0]       setup_quad_y_last;
  logic [2:0][22:0] setup_edge;
  logic [2:0][10:0] setup_edge_step_x;
  logic [2:0][10:0] setup_edge_step_y;
  logic [31:0]      setup_gradient_x;
  logic [31:0]      setup_gradient_y;
  logic [43:0]      setup_depth_sum;
  logic [43:0]      setup_depth_carry;

  mtr_setup u_setup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .issue_valid           (issue_valid),
    .issue_frame_end       (issue_frame_end),
    .issue_drop            (issue_drop),
    .issue_vertex0         (issue_vertex0),
    .issue_vertex1         (issue_vertex1),
    .issue_vertex2         (issue_vertex2),
    .issue_anchor_x        (issue_anchor_x),
    .issue_anchor_y        (issue_anchor_y),
    .issue_anchor_z        (issue_anchor_z),
    .issue_id              (issue_id),
    .issue_bin_x           (issue_bin_x),
    .issue_bin_y           (issue_bin_y),
    .issue_enable          (issue_enable),
    .area_magnitude        (area_magnitude),
    .reciprocal_shift      (reciprocal_shift),
    .reciprocal            (reciprocal),
    .triangle_push         (setup_push),
    .triangle_discard      (setup_discard),
    .triangle_frame_end    (setup_frame_end),
    .triangle_id           (setup_id),
    .triangle_parity       (setup_parity),
    .triangle_quad_x_first (setup_quad_x_first),
    .triangle_quad_x_last  (setup_quad_x_last),
    .triangle_quad_y_first (setup_quad_y_first),
    .triangle_quad_y_last  (setup_quad_y_last),
    .triangle_edge         (setup_edge),
    .triangle_edge_step_x  (setup_edge_step_x),
    .triangle_edge_step_y  (setup_edge_step_y),
    .triangle_gradient_x   (setup_gradient_x),
    .triangle_gradient_y   (setup_gradient_y),
    .triangle_depth_sum    (setup_depth_sum),
    .triangle_depth_carry  (setup_depth_carry)
  );

  mtr_reciprocal u_reciprocal (
    .clk        (clk),
    .magnitude  (area_magnitude),
    .shift      (reciprocal_shift),
    .reciprocal (reciprocal)
  );

  // TRIANGLE QUEUE
  logic [TRIANGLE_WIDTH-1:0] triangle_in;
  logic [TRIANGLE_WIDTH-1:0] triangle_out;
  logic                      triangle_empty;
  logic                      triangle_pop;
  logic [COUNT_BITS-1:0]     items_used;
  logic [COUNT_BITS-1:0]     items_used_next;

  assign triangle_in = {setup_frame_end, setup_id, setup_parity,
                        setup_quad_x_first, setup_quad_x_last, setup_quad_y_first, setup_quad_y_last,
                        setup_edge, setup_edge_step_x, setup_edge_step_y,
                        setup_gradient_x, setup_gradient_y, setup_depth_sum, setup_depth_carry};

  mtr_fifo #(
    .WIDTH (TRIANGLE_WIDTH),
    .DEPTH (TRIANGLE_DEPTH)
  ) u_triangle_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (setup_push),
    .push_data (triangle_in),
    .pop       (triangle_pop),
    .pop_data  (triangle_out),
    .empty     (triangle_empty),
    .full      (),
    .count     ()
  );

  // ISSUE CREDIT
  assign items_used_next = items_used
                         + COUNT_BITS'(issue_valid)
                         - COUNT_BITS'(triangle_pop)
                         - COUNT_BITS'(setup_discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      items_used <= '0;
      issue_ready <= 1'b0;
    end else begin
      items_used <= items_used_next;
      issue_ready <= (items_used_next <= COUNT_BITS'(TRIANGLE_DEPTH - 3));
    end
  end

  // WALKER
  logic             walker_frame_end;
  logic [31:0]      walker_id;
  logic             walker_parity;
  logic [2:0]       walker_quad_x_first;
  logic [2:0]       walker_quad_x_last;
  logic [2:0]       walker_quad_y_first;
  logic [2:0]       walker_quad_y_last;
  logic [2:0][22:0] walker_edge;
  logic [2:0][10:0] walker_edge_step_x;
  logic [2:0][10:0] walker_edge_step_y;
  logic [31:0]      walker_gradient_x;
  logic [31:0]      walker_gradient_y;
  logic [43:0]      walker_depth_sum;
  logic [43:0]      walker_depth_carry;

  assign {walker_frame_end, walker_id, walker_parity,
          walker_quad_x_first, walker_quad_x_last, walker_quad_y_first, walker_quad_y_last,
          walker_edge, walker_edge_step_x, walker_edge_step_y,
          walker_gradient_x, walker_gradient_y, walker_depth_sum, walker_depth_carry} = triangle_out;

  logic             quad_taken;
  logic             issue;
  logic             current_frame_end;
  logic [5:0]       current_address;
  logic [2:0][22:0] current_edge;
  logic [2:0][10:0] current_edge_step_x;
  logic [2:0][10:0] current_edge_step_y;
  logic [43:0]      current_depth_sum;
  logic [43:0]      current_depth_carry;
  logic [31:0]      current_gradient_x;
  logic [31:0]      current_gradient_y;
  logic [31:0]      current_id;
  logic             current_parity;

  mtr_quad_walker #(
    .OUTPUT_DEPTH (QUAD_DEPTH)
  ) u_walker (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .triangle_available    (~triangle_empty),
    .triangle_pop          (triangle_pop),
    .triangle_frame_end    (walker_frame_end),
    .triangle_id           (walker_id),
    .triangle_parity       (walker_parity),
    .triangle_quad_x_first (walker_quad_x_first),
    .triangle_quad_x_last  (walker_quad_x_last),
    .triangle_quad_y_first (walker_quad_y_first),
    .triangle_quad_y_last  (walker_quad_y_last),
    .triangle_edge         (walker_edge),
    .triangle_edge_step_x  (walker_edge_step_x),
    .triangle_edge_step_y  (walker_edge_step_y),
    .triangle_gradient_x   (walker_gradient_x),
    .triangle_gradient_y   (walker_gradient_y),
    .triangle_depth_sum    (walker_depth_sum),
    .triangle_depth_carry  (walker_depth_carry),
    .quad_taken            (quad_taken),
    .quad_issue            (issue),
    .quad_frame_end        (current_frame_end),
    .quad_address          (current_address),
    .quad_edge             (current_edge),
    .quad_edge_step_x      (current_edge_step_x),
    .quad_edge_step_y      (current_edge_step_y),
    .quad_depth_sum        (current_depth_sum),
    .quad_depth_carry      (current_depth_carry),
    .quad_gradient_x       (current_gradient_x),
    .quad_gradient_y       (current_gradient_y),
    .quad_id               (current_id),
    .quad_parity           (current_parity)
  );

  // EVALUATOR
  logic        result_valid;
  logic        result_frame_end;
  logic [5:0]  result_address;
  logic [3:0]  result_covered;
  logic [95:0] result_depth;
  logic [31:0] result_id;

  mtr_quad_eval u_eval (
    .clk              (clk),
    .rst_n            (rst_n),
    .quad_issue       (issue),
    .quad_frame_end   (current_frame_end),
    .quad_address     (current_address),
    .quad_edge        (current_edge),
    .quad_edge_step_x (current_edge_step_x),
    .quad_edge_step_y (current_edge_step_y),
    .quad_depth_sum   (current_depth_sum),
    .quad_depth_carry (current_depth_carry),
    .quad_gradient_x  (current_gradient_x),
    .quad_gradient_y  (current_gradient_y),
    .quad_id          (current_id),
    .quad_parity      (current_parity),
    .result_valid     (result_valid),
    .result_frame_end (result_frame_end),
    .result_address   (result_address),
    .result_covered   (result_covered),
    .result_depth     (result_depth),
    .result_id        (result_id)
  );

  // OUTPUT QUEUE
  logic                  quad_empty;
  logic [QUAD_WIDTH-1:0] quad_out;

  mtr_fifo #(
    .WIDTH (QUAD_WIDTH),
    .DEPTH (QUAD_DEPTH)
  ) u_quad_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (result_valid),
    .push_data ({result_frame_end, result_address, result_covered, result_depth, result_id}),
    .pop       (quad_taken),
    .pop_data  (quad_out),
    .empty     (quad_empty),
    .full      (),
    .count     ()
  );

  assign quad_valid = ~quad_empty;
  assign quad_taken = quad_valid & quad_ready;
  assign {quad_frame_end, quad_address, quad_covered, quad_depth, quad_id} = quad_out;

endmodule
