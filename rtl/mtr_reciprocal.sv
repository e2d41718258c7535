// Reciprocal of the triangle area by a seed table and one Newton step.
module mtr_reciprocal
  import mtr_pkg::*;
(
  input  logic        clk,
  input  logic [20:0] magnitude,       // a from a flop, 1 to 2^21 - 1
  output logic [4:0]  shift,           // sh, one cycle after magnitude
  output logic [16:0] reciprocal       // r1, three cycles after magnitude
);

  // TABLES
  // Entry t of each table belongs to the mantissa 1 + t / 64. The tables hold the seed r0,
  // 3 r0, and (64 + t) r0 modulo 2^17, the part of m r0 / 2^14 that comes from m[20:14].
  function automatic logic [64*17-1:0] seed_table();
    logic [64*17-1:0] entries;
    for (int t = 0; t < 64; t++) begin
      entries[17 * t +: 17] = seed_entry(6'(t));
    end
    return entries;
  endfunction

  function automatic logic [64*19-1:0] triple_table();
    logic [64*19-1:0] entries;
    for (int t = 0; t < 64; t++) begin
      entries[19 * t +: 19] = 19'(3 * int'(seed_entry(6'(t))));
    end
    return entries;
  endfunction

  function automatic logic [64*17-1:0] high_product_table();
    logic [64*17-1:0] entries;
    for (int t = 0; t < 64; t++) begin
      entries[17 * t +: 17] = 17'((64 + t) * int'(seed_entry(6'(t))));
    end
    return entries;
  endfunction

  localparam logic [64*17-1:0] SEED = seed_table();
  localparam logic [64*19-1:0] TRIPLE = triple_table();
  localparam logic [64*17-1:0] HIGH_PRODUCT = high_product_table();

  // NORMALIZE AND SEED
  logic [4:0]  sh;
  logic [20:0] m;
  logic [5:0]  t;
  logic [16:0] r0;
  logic [18:0] r0_triple;
  logic [7:0][30:0] product_rows;
  logic [5:0][30:0] product_reduced;

  // Each step shifts the value up when its top part is zero, so the steps also count the
  // leading zeros, most significant shift bit first.
  logic [5:0][31:0] normalized;

  assign normalized[0] = {magnitude, 11'b0};

  for (genvar step = 0; step < 5; step++) begin : normalize
    localparam int SPAN = 16 >> step;

    assign sh[4 - step] = (normalized[step][31 -: SPAN] == '0);
    assign normalized[step + 1] = sh[4 - step] ? normalized[step] << SPAN : normalized[step];
  end

  assign m = normalized[5][31:11];
  assign t = m[19:14];
  assign r0 = SEED[17 * t +: 17];
  assign r0_triple = TRIPLE[19 * t +: 19];

  // m r0 modulo 2^31, one row for each two bits of m[13:0] and the table row for m[20:14]
  for (genvar k = 0; k < 7; k++) begin : low_digit
    logic [1:0]  bits;
    logic [18:0] multiple;

    assign bits = m[2 * k + 1 -: 2];
    assign multiple = (bits == 2'd3) ? r0_triple
                    : (bits == 2'd2) ? {1'b0, r0, 1'b0}
                    : (bits == 2'd1) ? {2'b0, r0}
                    : 19'd0;
    assign product_rows[k] = 31'(multiple) << (2 * k);
  end

  assign product_rows[7] = {HIGH_PRODUCT[17 * t +: 17], 14'b0};

  mtr_carry_save_tree #(
    .ROWS(8),
    .OUTPUTS(6),
    .WIDTH(31)
  ) u_product_first (
    .rows(product_rows),
    .reduced(product_reduced)
  );

  logic [5:0][30:0] product_rows_1;
  logic [5:0]  t_1;

  always_ff @(posedge clk) begin
    shift <= sh;
    product_rows_1 <= product_reduced;
    t_1 <= t;
  end

  // NEWTON CORRECTION
  // d = p - 2^17 lies within -1017 to 1014, so it is bits 30:20 of m r0 as a signed number.
  // Its negation -d is recoded into four radix-8 digits of -4 to 4.
  logic [30:0]     product;
  logic [11:0]     d;
  logic [3:0]      digit_negative;
  logic [3:0][3:0] digit_one_hot;

  mtr_carry_save_tree #(
    .ROWS(6),
    .OUTPUTS(1),
    .WIDTH(31)
  ) u_product_second (
    .rows(product_rows_1),
    .reduced(product)
  );

  assign d = {product[30], product[30:20]};

  for (genvar k = 0; k < 4; k++) begin : digit
    logic [3:0] bits;
    logic [2:0] weight;
    logic [2:0] size;

    if (k == 0) begin : first
      assign bits = {d[2:0], 1'b0};
    end else begin : other
      assign bits = d[3 * k + 2 -: 4];
    end

    // The digit of d is 2 b2 + b1 + b0 - 4 b3, so that of -d is the opposite.
    assign weight = {1'b0, bits[2], 1'b0} + {2'b0, bits[1]} + {2'b0, bits[0]};
    assign size = bits[3] ? 3'd4 - weight : weight;
    assign digit_negative[k] = ~bits[3] & (weight != 3'd0);
    assign digit_one_hot[k] = {size == 3'd4, size == 3'd3, size == 3'd2, size == 3'd1};
  end

  logic [3:0]      digit_negative_2;
  logic [3:0][3:0] digit_one_hot_2;
  logic [16:0]     r0_2;
  logic [18:0]     r0_triple_2;

  always_ff @(posedge clk) begin
    digit_negative_2 <= digit_negative;
    digit_one_hot_2 <= digit_one_hot;
    r0_2 <= SEED[17 * t_1 +: 17];
    r0_triple_2 <= TRIPLE[19 * t_1 +: 19];
  end

  // NEWTON STEP
  // r1 = (r0 e) >> 17 with e = 2^17 - d, that is the top bits of r0 2^17 - r0 d.
  logic [4:0][34:0] step_rows;
  logic [34:0]      step_total;
  logic [34:0]      corrections;

  for (genvar k = 0; k < 4; k++) begin : step_digit
    logic [19:0] multiple;

    assign multiple = ({20{digit_one_hot_2[k][0]}} & 20'(r0_2))
                    | ({20{digit_one_hot_2[k][1]}} & {2'b0, r0_2, 1'b0})
                    | ({20{digit_one_hot_2[k][2]}} & 20'(r0_triple_2))
                    | ({20{digit_one_hot_2[k][3]}} & {1'b0, r0_2, 2'b0});
    assign step_rows[k] = (35'(multiple) ^ {35{digit_negative_2[k]}}) << (3 * k);
  end

  // A negative digit row is the inverted multiple, so one is added at its lowest bit.
  assign corrections = {1'b0, r0_2, 7'b0, digit_negative_2[3], 2'b0, digit_negative_2[2], 2'b0,
                        digit_negative_2[1], 2'b0, digit_negative_2[0]};

  assign step_rows[4] = corrections;

  mtr_carry_save_tree #(
    .ROWS(5),
    .OUTPUTS(1),
    .WIDTH(35)
  ) u_step (
    .rows(step_rows),
    .reduced(step_total)
  );

  always_ff @(posedge clk) begin
    reciprocal <= step_total[33:17];
  end

endmodule
