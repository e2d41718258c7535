// Quad walker that completes each triangle's setup and steps one 2x2 quad a cycle over its box.
module mtr_quad_walker #(
  parameter int OUTPUT_DEPTH = 3            // quads that the evaluator and its queue hold
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // TRIANGLE FROM THE LAST SETUP STAGE
  input  logic             triangle_valid,
  output logic             triangle_ready,   // a triangle is taken in this cycle, from a flop
  output logic             triangle_ready_next,
  input  logic             triangle_frame_end,
  input  logic [31:0]      triangle_id,
  input  logic             triangle_parity,
  input  logic [2:0]       triangle_quad_x_first,
  input  logic [2:0]       triangle_quad_x_last,
  input  logic [2:0]       triangle_quad_y_first,
  input  logic [2:0]       triangle_quad_y_last,
  input  logic [1:0][22:0] triangle_edge,    // edges (0, 1) and (2, 0) at the first pixel
  input  logic [1:0][10:0] triangle_edge_step_x,
  input  logic [1:0][10:0] triangle_edge_step_y,
  input  logic [2:0]       triangle_top_left,
  input  logic [20:0]      triangle_area,    // |area|
  input  logic [30:0]      triangle_gradient_x, // gx = |GX|
  input  logic [30:0]      triangle_gradient_y,
  input  logic             triangle_negative_x, // GX < 0
  input  logic             triangle_negative_y,
  input  logic [11:0]      triangle_pixel_dx,
  input  logic [11:0]      triangle_pixel_dy,
  input  logic [27:0]      triangle_depth_base,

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

  // RADIX-4 RECODING OF THE OFFSETS
  // A digit of the bits {b(2k+1), b(2k), b(2k-1)} is one-hot as {minus two, minus one, plus two,
  // plus one}; negate gives the digit of the negated offset.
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

  // Row of a digit times gx, 33 bits with the sign bit inverted for the sign extension. A
  // negative digit gives the inverted multiple, which needs one added at the shift position.
  function automatic logic [32:0] gradient_row(input logic [3:0] digit, input logic [30:0] gradient);
    logic [32:0] single;
    logic [32:0] double;
    logic [32:0] row;
    single = {2'b0, gradient};
    double = {1'b0, gradient, 1'b0};
    row = ({33{digit[0]}} & single) | ({33{digit[1]}} & double)
        | ({33{digit[2]}} & ~single) | ({33{digit[3]}} & ~double);
    return {~row[32], row[31:0]};
  endfunction

  // LAST SETUP STEP
  // Z = 2^16 (z0 + anchor_z) + GX (px - x0) + GY (py - y0) at the first pixel, where
  // GX (px - x0) = gx (+-(px - x0)), kept as a sum and a carry row. The base row holds the
  // constant of the rows above bit 16 and their corrections below it.
  logic [12:0]       pixel_dx_extended;
  logic [12:0]       pixel_dy_extended;
  logic [12:0][43:0] depth_rows;
  logic [11:0]       depth_corrections;
  logic [87:0]       depth_pair;

  assign pixel_dx_extended = {triangle_pixel_dx, 1'b0};
  assign pixel_dy_extended = {triangle_pixel_dy, 1'b0};

  for (genvar k = 0; k < 6; k++) begin : depth_digit
    logic [3:0] digit_x;
    logic [3:0] digit_y;

    assign digit_x = booth_digit(pixel_dx_extended[2 * k +: 3], triangle_negative_x);
    assign digit_y = booth_digit(pixel_dy_extended[2 * k +: 3], triangle_negative_y);
    assign depth_rows[k] = 44'(gradient_row(digit_x, triangle_gradient_x)) << (2 * k);
    assign depth_rows[6 + k] = 44'(gradient_row(digit_y, triangle_gradient_y)) << (2 * k);
    assign depth_corrections[2 * k] = (digit_x[2] | digit_x[3]) ^ (digit_y[2] | digit_y[3]);
    assign depth_corrections[2 * k + 1] = (digit_x[2] | digit_x[3]) & (digit_y[2] | digit_y[3]);
  end

  assign depth_rows[12] = {triangle_depth_base, 4'b0, depth_corrections};
  assign depth_pair = mtr_pkg::compress(depth_rows, 13);

  // The three edge functions add up to |area| at every point, so edge (1, 2) is the area less
  // the other two, and its steps are the negated sums of theirs. Each value is one lower unless
  // its edge is top-left, which the count of top-left edges corrects.
  logic [2:0][22:0] first_edge;
  logic [2:0][10:0] first_step_x;
  logic [2:0][10:0] first_step_y;

  assign first_edge[0] = triangle_edge[0];
  assign first_edge[1] = 23'(triangle_area) + ~triangle_edge[0] + ~triangle_edge[1]
                       + {22'd0, triangle_top_left[0]} + {22'd0, triangle_top_left[1]}
                       + {22'd0, triangle_top_left[2]} + 23'h7F_FFFF;
  assign first_edge[2] = triangle_edge[1];
  assign first_step_x = {triangle_edge_step_x[1],
                         11'd0 - triangle_edge_step_x[0] - triangle_edge_step_x[1],
                         triangle_edge_step_x[0]};
  assign first_step_y = {triangle_edge_step_y[1],
                         11'd0 - triangle_edge_step_y[0] - triangle_edge_step_y[1],
                         triangle_edge_step_y[0]};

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

  logic triangle_take;
  logic advance;
  logic last_in_row;
  logic last_quad;
  logic row_end;

  assign triangle_take = triangle_valid & triangle_ready;
  assign advance = valid & (output_used < USED_BITS'(OUTPUT_DEPTH));
  assign last_in_row = (quad_x == quad_x_last);
  assign last_quad = frame_end | (last_in_row & (quad_y == quad_y_last));
  assign row_end = advance & last_in_row;

  // READY A CYCLE AHEAD
  // The walker takes a triangle when it is idle or issues its last quad. Setup moves its stages
  // on from this flop, so it is found from the state that the walker will have.
  logic                 valid_next;
  logic [USED_BITS-1:0] output_used_next;
  logic [2:0]           quad_x_next;
  logic [2:0]           quad_y_next;
  logic                 last_quad_next;

  assign valid_next = triangle_take | (valid & ~(advance & last_quad));
  assign output_used_next = output_used + USED_BITS'(advance) - USED_BITS'(quad_taken);
  assign quad_x_next = triangle_take ? triangle_quad_x_first
                     : !advance ? quad_x
                     : last_in_row ? quad_x_first
                     : quad_x + 3'd1;
  assign quad_y_next = triangle_take ? triangle_quad_y_first
                     : (advance & last_in_row) ? quad_y + 3'd1
                     : quad_y;
  assign last_quad_next = triangle_take
                        ? triangle_frame_end | ((quad_x_next == triangle_quad_x_last)
                                                & (quad_y_next == triangle_quad_y_last))
                        : frame_end | ((quad_x_next == quad_x_last) & (quad_y_next == quad_y_last));
  assign triangle_ready_next = ~valid_next
                             | ((output_used_next < USED_BITS'(OUTPUT_DEPTH)) & last_quad_next);

  // The wide step selects take the row end from a flop of their own, which keeps their fanout
  // off the control paths above.
  logic row_select;

  always_ff @(posedge clk) begin
    row_select <= (quad_x_next == (triangle_take ? triangle_quad_x_last : quad_x_last));
  end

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

    assign base = row_select ? edge_row[e] : edge_value[e];
    assign step = row_select ? {{7{step_y[e][10]}}, step_y[e], 5'b0}
                             : {{7{step_x[e][10]}}, step_x[e], 5'b0};
    assign edge_next[e] = base + step;
  end

  assign depth_base_sum = row_select ? depth_row_sum : depth_sum;
  assign depth_base_carry = row_select ? depth_row_carry : depth_carry;
  assign depth_step = row_select ? {{7{gradient_y[31]}}, gradient_y, 5'b0}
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
      triangle_ready <= 1'b1;
    end else begin
      valid <= valid_next;
      output_used <= output_used_next;
      triangle_ready <= triangle_ready_next;
    end
  end

  // CLOCKS
  // The triangle's constants load once, the quad position at every step and the row start at
  // the end of a row.
  logic triangle_clk;
  logic quad_clk;
  logic row_clk;

  mtr_clock_gate u_triangle_gate (
    .clk       (clk),
    .enable    (triangle_take),
    .scan_en   (scan_en),
    .gated_clk (triangle_clk)
  );

  mtr_clock_gate u_quad_gate (
    .clk       (clk),
    .enable    (triangle_take | advance),
    .scan_en   (scan_en),
    .gated_clk (quad_clk)
  );

  mtr_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (triangle_take | row_end),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  // DATAPATH
  always_ff @(posedge triangle_clk) begin
    frame_end <= triangle_frame_end;
    quad_x_first <= triangle_quad_x_first;
    quad_x_last <= triangle_quad_x_last;
    quad_y_last <= triangle_quad_y_last;
    step_x <= first_step_x;
    step_y <= first_step_y;
    gradient_x <= triangle_negative_x ? 32'd0 - {1'b0, triangle_gradient_x} : {1'b0, triangle_gradient_x};
    gradient_y <= triangle_negative_y ? 32'd0 - {1'b0, triangle_gradient_y} : {1'b0, triangle_gradient_y};
    id <= triangle_id;
    parity <= triangle_parity;
  end

  always_ff @(posedge quad_clk) begin
    quad_x <= quad_x_next;
    quad_y <= quad_y_next;
    if (triangle_take) begin
      edge_value <= first_edge;
      {depth_carry, depth_sum} <= depth_pair;
    end else begin
      edge_value <= edge_next;
      depth_sum <= depth_next_sum;
      depth_carry <= depth_next_carry;
    end
  end

  always_ff @(posedge row_clk) begin
    if (triangle_take) begin
      edge_row <= first_edge;
      {depth_row_carry, depth_row_sum} <= depth_pair;
    end else begin
      edge_row <= edge_next;
      depth_row_sum <= depth_next_sum;
      depth_row_carry <= depth_next_carry;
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
