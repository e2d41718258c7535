// Quad walker that steps one 2x2 quad a cycle over each triangle's box, row by row.
module mtr_quad_walker #(
  parameter int OUTPUT_DEPTH = 3            // output queue entries behind the evaluator
) (
  input  logic             clk,
  input  logic             rst_n,

  // TRIANGLE QUEUE HEAD
  input  logic             triangle_available,
  output logic             triangle_pop,
  input  logic             triangle_frame_end,
  input  logic [31:0]      triangle_id,
  input  logic             triangle_parity,
  input  logic [2:0]       triangle_quad_x_first,
  input  logic [2:0]       triangle_quad_x_last,
  input  logic [2:0]       triangle_quad_y_first,
  input  logic [2:0]       triangle_quad_y_last,
  input  logic [2:0][22:0] triangle_edge,
  input  logic [2:0][10:0] triangle_edge_step_x,
  input  logic [2:0][10:0] triangle_edge_step_y,
  input  logic [31:0]      triangle_gradient_x,
  input  logic [31:0]      triangle_gradient_y,
  input  logic [43:0]      triangle_depth_sum,
  input  logic [43:0]      triangle_depth_carry,

  // OUTPUT QUEUE CREDIT
  input  logic             quad_taken,

  // CURRENT QUAD, FROM FLOPS
  output logic             quad_issue,       // the quad below goes to the evaluator
  output logic             quad_frame_end,
  output logic [5:0]       quad_address,
  output logic [2:0][22:0] quad_edge,        // at the quad's first pixel
  output logic [2:0][10:0] quad_edge_step_x,
  output logic [2:0][10:0] quad_edge_step_y,
  output logic [43:0]      quad_depth_sum,   // at the quad's first pixel, in two rows
  output logic [43:0]      quad_depth_carry,
  output logic [31:0]      quad_gradient_x,
  output logic [31:0]      quad_gradient_y,
  output logic [31:0]      quad_id,
  output logic             quad_parity
);

  localparam int USED_BITS = $clog2(OUTPUT_DEPTH + 1);

  // WALK STATE
  logic                 valid;
  logic                 frame_end;
  logic [2:0]           quad_x;
  logic [2:0]           quad_y;
  logic [2:0]           quad_x_first;
  logic [2:0]           quad_x_last;
  logic [2:0]           quad_y_last;
  logic [2:0][22:0]     edge_value;
  logic [2:0][22:0]     edge_row;         // at the first quad of the row
  logic [43:0]          depth_sum;
  logic [43:0]          depth_carry;
  logic [43:0]          depth_row_sum;
  logic [43:0]          depth_row_carry;
  logic [2:0][10:0]     step_x;
  logic [2:0][10:0]     step_y;
  logic [31:0]          gradient_x;
  logic [31:0]          gradient_y;
  logic [31:0]          id;
  logic                 parity;
  logic [USED_BITS-1:0] output_used;      // quads issued and not yet taken from the output queue

  logic advance;
  logic last_in_row;
  logic last_quad;

  assign advance = valid & (output_used < USED_BITS'(OUTPUT_DEPTH));
  assign last_in_row = (quad_x == quad_x_last);
  assign last_quad = frame_end | (last_in_row & (quad_y == quad_y_last));
  assign triangle_pop = triangle_available & (~valid | (advance & last_quad));

  // NEXT QUAD
  // The depth stays in carry-save form, so a step adds 32 GX along a row or 32 GY down in
  // one level.
  logic [2:0][22:0] edge_next;
  logic [43:0]      depth_base_sum;
  logic [43:0]      depth_base_carry;
  logic [43:0]      depth_step;
  logic [43:0]      depth_next_sum;
  logic [43:0]      depth_next_carry;
  logic [42:0]      depth_majority;

  for (genvar e = 0; e < 3; e++) begin : edge_step
    logic [22:0] base;
    logic [22:0] step;

    assign base = last_in_row ? edge_row[e] : edge_value[e];
    assign step = last_in_row ? {{7{step_y[e][10]}}, step_y[e], 5'b0}
                              : {{7{step_x[e][10]}}, step_x[e], 5'b0};
    assign edge_next[e] = base + step;
  end

  assign depth_base_sum = last_in_row ? depth_row_sum : depth_sum;
  assign depth_base_carry = last_in_row ? depth_row_carry : depth_carry;
  assign depth_step = last_in_row ? {{7{gradient_y[31]}}, gradient_y, 5'b0}
                                  : {{7{gradient_x[31]}}, gradient_x, 5'b0};
  assign depth_majority = (depth_base_sum[42:0] & depth_base_carry[42:0])
                        | (depth_base_sum[42:0] & depth_step[42:0])
                        | (depth_base_carry[42:0] & depth_step[42:0]);
  assign depth_next_sum = depth_base_sum ^ depth_base_carry ^ depth_step;
  assign depth_next_carry = {depth_majority, 1'b0};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      output_used <= '0;
    end else begin
      if (triangle_pop) begin
        valid <= 1'b1;
      end else if (advance && last_quad) begin
        valid <= 1'b0;
      end
      output_used <= output_used + USED_BITS'(advance) - USED_BITS'(quad_taken);
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (triangle_pop) begin
      frame_end <= triangle_frame_end;
      quad_x <= triangle_quad_x_first;
      quad_y <= triangle_quad_y_first;
      quad_x_first <= triangle_quad_x_first;
      quad_x_last <= triangle_quad_x_last;
      quad_y_last <= triangle_quad_y_last;
      edge_value <= triangle_edge;
      edge_row <= triangle_edge;
      depth_sum <= triangle_depth_sum;
      depth_carry <= triangle_depth_carry;
      depth_row_sum <= triangle_depth_sum;
      depth_row_carry <= triangle_depth_carry;
      step_x <= triangle_edge_step_x;
      step_y <= triangle_edge_step_y;
      gradient_x <= triangle_gradient_x;
      gradient_y <= triangle_gradient_y;
      id <= triangle_id;
      parity <= triangle_parity;
    end else if (advance && last_in_row) begin
      quad_x <= quad_x_first;
      quad_y <= quad_y + 3'd1;
      edge_value <= edge_next;
      edge_row <= edge_next;
      depth_sum <= depth_next_sum;
      depth_carry <= depth_next_carry;
      depth_row_sum <= depth_next_sum;
      depth_row_carry <= depth_next_carry;
    end else if (advance) begin
      quad_x <= quad_x + 3'd1;
      edge_value <= edge_next;
      depth_sum <= depth_next_sum;
      depth_carry <= depth_next_carry;
    end
  end

  // CURRENT QUAD
  assign quad_issue = advance;
  assign quad_frame_end = frame_end;
  assign quad_address = {quad_y, quad_x};
  assign quad_edge = edge_value;
  assign quad_edge_step_x = step_x;
  assign quad_edge_step_y = step_y;
  assign quad_depth_sum = depth_sum;
  assign quad_depth_carry = depth_carry;
  assign quad_gradient_x = gradient_x;
  assign quad_gradient_y = gradient_y;
  assign quad_id = id;
  assign quad_parity = parity;

endmodule
