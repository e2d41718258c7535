// Raster datapath of a tile, from the issue queue and triangle setup through the walker and quad evaluator.
module mtr_raster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  input  logic        issue_admit,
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

  localparam int QUAD_DEPTH = 2;

  // SETUP
  logic             advance;
  logic [21:0]      area;
  logic [27:0]      normal_x;
  logic [27:0]      normal_y;
  logic             triangle_valid;
  logic             triangle_ready;
  logic             triangle_ready_next;
  logic             triangle_frame_end;
  logic [31:0]      triangle_id;
  logic             triangle_parity;
  logic [2:0]       triangle_quad_x_first;
  logic [2:0]       triangle_quad_x_last;
  logic [2:0]       triangle_quad_y_first;
  logic [2:0]       triangle_quad_y_last;
  logic [1:0][22:0] triangle_edge;
  logic [1:0][10:0] triangle_edge_step_x;
  logic [1:0][10:0] triangle_edge_step_y;
  logic [2:0]       triangle_top_left;
  logic [20:0]      triangle_area;
  logic [30:0]      triangle_gradient_x;
  logic [30:0]      triangle_gradient_y;
  logic             triangle_negative_x;
  logic             triangle_negative_y;
  logic [11:0]      triangle_pixel_dx;
  logic [11:0]      triangle_pixel_dy;
  logic [27:0]      triangle_depth_base;

  mtr_setup u_setup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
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
    .issue_admit           (issue_admit),
    .issue_ready           (issue_ready),
    .advance               (advance),
    .area                  (area),
    .normal_x              (normal_x),
    .normal_y              (normal_y),
    .triangle_valid        (triangle_valid),
    .triangle_ready        (triangle_ready),
    .triangle_ready_next   (triangle_ready_next),
    .triangle_frame_end    (triangle_frame_end),
    .triangle_id           (triangle_id),
    .triangle_parity       (triangle_parity),
    .triangle_quad_x_first (triangle_quad_x_first),
    .triangle_quad_x_last  (triangle_quad_x_last),
    .triangle_quad_y_first (triangle_quad_y_first),
    .triangle_quad_y_last  (triangle_quad_y_last),
    .triangle_edge         (triangle_edge),
    .triangle_edge_step_x  (triangle_edge_step_x),
    .triangle_edge_step_y  (triangle_edge_step_y),
    .triangle_top_left     (triangle_top_left),
    .triangle_pixel_dx     (triangle_pixel_dx),
    .triangle_pixel_dy     (triangle_pixel_dy),
    .triangle_depth_base   (triangle_depth_base)
  );

  // The reciprocal takes the area and the normal from setup's flops and hands the gradients to
  // the walker with setup's last stage.
  mtr_reciprocal u_reciprocal (
    .clk        (clk),
    .scan_en    (scan_en),
    .advance    (advance),
    .area       (area),
    .normal_x   (normal_x),
    .normal_y   (normal_y),
    .magnitude  (triangle_area),
    .gradient_x (triangle_gradient_x),
    .gradient_y (triangle_gradient_y),
    .negative_x (triangle_negative_x),
    .negative_y (triangle_negative_y)
  );

  // WALKER
  // The evaluator's stage and its output queue hold the quads issued and not yet taken.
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
    .OUTPUT_DEPTH (QUAD_DEPTH + 1)
  ) u_walker (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .triangle_valid        (triangle_valid),
    .triangle_ready        (triangle_ready),
    .triangle_ready_next   (triangle_ready_next),
    .triangle_frame_end    (triangle_frame_end),
    .triangle_id           (triangle_id),
    .triangle_parity       (triangle_parity),
    .triangle_quad_x_first (triangle_quad_x_first),
    .triangle_quad_x_last  (triangle_quad_x_last),
    .triangle_quad_y_first (triangle_quad_y_first),
    .triangle_quad_y_last  (triangle_quad_y_last),
    .triangle_edge         (triangle_edge),
    .triangle_edge_step_x  (triangle_edge_step_x),
    .triangle_edge_step_y  (triangle_edge_step_y),
    .triangle_top_left     (triangle_top_left),
    .triangle_area         (triangle_area),
    .triangle_gradient_x   (triangle_gradient_x),
    .triangle_gradient_y   (triangle_gradient_y),
    .triangle_negative_x   (triangle_negative_x),
    .triangle_negative_y   (triangle_negative_y),
    .triangle_pixel_dx     (triangle_pixel_dx),
    .triangle_pixel_dy     (triangle_pixel_dy),
    .triangle_depth_base   (triangle_depth_base),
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

  // EVALUATOR AND OUTPUT QUEUE
  mtr_quad_eval #(
    .QUEUE_DEPTH (QUAD_DEPTH)
  ) u_eval (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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
    .result_valid     (quad_valid),
    .result_ready     (quad_ready),
    .result_frame_end (quad_frame_end),
    .result_address   (quad_address),
    .result_covered   (quad_covered),
    .result_depth     (quad_depth),
    .result_id        (quad_id)
  );

  assign quad_taken = quad_valid & quad_ready;

endmodule
