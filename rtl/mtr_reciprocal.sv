// Reciprocal of the triangle area by a seed table and one Newton step, and the gradients from it.
module mtr_reciprocal
  import mtr_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,         // the setup stages move on

  input  logic [21:0] area,            // from a flop, its magnitude 1 to 2^21 - 1
  input  logic [27:0] normal_x,        // s nx, from a flop three stages later
  input  logic [27:0] normal_y,        // s ny

  output logic [20:0] magnitude,       // a = |area|, five stages after area
  output logic [30:0] gradient_x,      // gx = |GX|
  output logic [30:0] gradient_y,      // gy = |GY|
  output logic        negative_x,      // GX < 0
  output logic        negative_y       // GY < 0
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

  // STAGE CLOCKS
  logic [4:0] stage_clk;

  for (genvar s = 0; s < 5; s++) begin : stage_gate
    mtr_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  function automatic logic [63:0] extension(input int width, input int digits);
    logic [63:0] total;
    total = '0;
    for (int k = 0; k < digits; k++) begin
      total = total - (64'd1 << (width + 2 * k));
    end
    return total;
  endfunction

  // NORMALIZE
  // Each step shifts the value up when its top part is zero, so the steps also count the
  // leading zeros sh = 20 - L, most significant bit first.
  logic [20:0]      a;
  logic [4:0]       sh;
  logic [5:0][31:0] normalized;

  assign a = area[21] ? 21'd0 - area[20:0] : area[20:0];
  assign normalized[0] = {a, 11'b0};

  for (genvar step = 0; step < 5; step++) begin : normalize
    localparam int SPAN = 16 >> step;

    assign sh[4 - step] = (normalized[step][31 -: SPAN] == '0);
    assign normalized[step + 1] = sh[4 - step] ? normalized[step] << SPAN : normalized[step];
  end

  // TABLE READ
  // The tables are read in this stage, ahead of the register. Synthesis moved the read there
  // when it was written behind the register, and sign-off could then not match the registers
  // to the RTL.
  logic [5:0] t;

  assign t = normalized[5][30:25];

  logic [20:0] magnitude_1;
  logic [13:0] mantissa_1;                 // m[13:0] for m = a << sh
  logic [4:0]  leading_1;
  logic [16:0] r0_1;
  logic [18:0] r0_triple_1;
  logic [16:0] high_product_1;

  always_ff @(posedge stage_clk[0]) begin
    magnitude_1 <= a;
    mantissa_1 <= normalized[5][24:11];
    leading_1 <= 5'd20 - sh;
    r0_1 <= SEED[17 * t +: 17];
    r0_triple_1 <= TRIPLE[19 * t +: 19];
    high_product_1 <= HIGH_PRODUCT[17 * t +: 17];
  end

  // SEED AND PRODUCT
  // m r0 modulo 2^31, one row for each two bits of m[13:0] and the table row for m[20:14].
  // d = p - 2^17 lies within -1017 to 1014, so it is bits 30:20 of m r0 as a signed number.
  logic [16:0]      r0;
  logic [18:0]      r0_triple;
  logic [7:0][30:0] product_rows;
  logic [30:0]      product;

  assign r0 = r0_1;
  assign r0_triple = r0_triple_1;

  for (genvar k = 0; k < 7; k++) begin : low_digit
    logic [1:0]  bits;
    logic [18:0] multiple;

    assign bits = mantissa_1[2 * k + 1 -: 2];
    assign multiple = (bits == 2'd3) ? r0_triple
                    : (bits == 2'd2) ? {1'b0, r0, 1'b0}
                    : (bits == 2'd1) ? {2'b0, r0}
                    : 19'd0;
    assign product_rows[k] = 31'(multiple) << (2 * k);
  end

  assign product_rows[7] = {high_product_1, 14'b0};

  logic [10*44-1:0] product_padded;
  logic [87:0]      mantissa_pair;

  for (genvar k = 0; k < 8; k++) begin : product_row
    assign product_padded[44 * k +: 44] = 44'(product_rows[k]);
  end

  assign product_padded[44 * 8 +: 88] = '0;
  assign mantissa_pair = compress(product_padded, 10);
  assign product = mantissa_pair[30:0] + mantissa_pair[74:44];

  // Fields that pass a stage unchanged are held inverted in the second and fourth stages, which
  // saves the inverter behind each of the kit's flops.
  logic [20:0] magnitude_2;
  logic [10:0] d_2;
  logic [16:0] r0_2;
  logic [18:0] r0_triple_2;
  logic [4:0]  leading_2;

  always_ff @(posedge stage_clk[1]) begin
    magnitude_2 <= ~magnitude_1;
    d_2 <= product[30:20];
    r0_2 <= r0;
    r0_triple_2 <= r0_triple;
    leading_2 <= ~leading_1;
  end

  // NEWTON STEP
  // r1 = (r0 e) >> 17 with e = 2^17 - d, that is the top bits of r0 2^17 - r0 d. The negation
  // -d is recoded into four radix-8 digits of -4 to 4.
  logic [11:0]      d;
  logic [3:0]       digit_negative;
  logic [3:0][3:0]  digit_one_hot;
  logic [4:0][34:0] step_rows;
  logic [34:0]      step_total;
  logic [16:0]      r1;

  assign d = {d_2[10], d_2};

  for (genvar k = 0; k < 4; k++) begin : step_digit
    logic [3:0]  bits;
    logic [2:0]  weight;
    logic [2:0]  size;
    logic [19:0] multiple;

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

    assign multiple = ({20{digit_one_hot[k][0]}} & 20'(r0_2))
                    | ({20{digit_one_hot[k][1]}} & {2'b0, r0_2, 1'b0})
                    | ({20{digit_one_hot[k][2]}} & 20'(r0_triple_2))
                    | ({20{digit_one_hot[k][3]}} & {1'b0, r0_2, 2'b0});
    assign step_rows[k] = (35'(multiple) ^ {35{digit_negative[k]}}) << (3 * k);
  end

  // A negative digit row is the inverted multiple, so one is added at its lowest bit.
  assign step_rows[4] = {1'b0, r0_2, 7'b0, digit_negative[3], 2'b0, digit_negative[2], 2'b0,
                         digit_negative[1], 2'b0, digit_negative[0]};

  logic [10*44-1:0] step_padded;
  logic [87:0]      step_pair;

  for (genvar k = 0; k < 5; k++) begin : step_row
    assign step_padded[44 * k +: 44] = 44'(step_rows[k]);
  end

  assign step_padded[44 * 5 +: 220] = '0;
  assign step_pair = compress(step_padded, 10);
  assign step_total = step_pair[34:0] + step_pair[78:44];
  assign r1 = step_total[33:17];

  // Radix-4 digits of r1 as a multiplier, each one-hot as {minus two, minus one, plus two,
  // plus one}. The top digit is never negative.
  logic [18:0]     r1_extended;
  logic [8:0][3:0] r1_digits;

  assign r1_extended = {1'b0, r1, 1'b0};

  for (genvar k = 0; k < 9; k++) begin : r1_digit
    logic [2:0] bits;

    assign bits = r1_extended[2 * k +: 3];
    assign r1_digits[k] = {bits == 3'b100, (bits == 3'b101) | (bits == 3'b110),
                           bits == 3'b011, (bits == 3'b001) | (bits == 3'b010)};
  end

  logic [20:0]     magnitude_3;
  logic [16:0]     r1_3;
  logic [8:0][3:0] r1_digits_3;
  logic [4:0]      leading_3;

  always_ff @(posedge stage_clk[2]) begin
    magnitude_3 <= ~magnitude_2;
    r1_3 <= r1;
    r1_digits_3 <= r1_digits;
    leading_3 <= ~leading_2;
  end

  // GRADIENT PRODUCTS
  // |n| = (n ^ s) + s for the sign s of n, so |n| r1 = (n ^ s) r1 + s r1 and the multiplicand is
  // never negative. A row keeps 29 bits with the sign bit inverted, and the constant row adds
  // back the sign extension less 2^28 of every row. A negative digit needs one added at its
  // lowest bit, which lies below the next row. |n| r1 is below 2^44, so the rows are summed
  // modulo 2^44, here down to a sum and a carry row.
  localparam logic [43:0] PRODUCT_EXTENSION = 44'(extension(28, 9));

  logic [1:0][27:0] normal;
  logic [1:0][87:0] product_pair;

  assign normal = {normal_y, normal_x};

  for (genvar n = 0; n < 2; n++) begin : normal_product
    logic [27:0]      multiplicand;
    logic [28:0]      single;
    logic [28:0]      double;
    logic [9:0][43:0] rows;

    assign multiplicand = normal[n] ^ {28{normal[n][27]}};
    assign single = {1'b0, multiplicand};
    assign double = {multiplicand, 1'b0};

    for (genvar k = 0; k < 9; k++) begin : digit
      logic [28:0] row;
      logic [43:0] correction;

      assign row = ({29{r1_digits_3[k][0]}} & single) | ({29{r1_digits_3[k][1]}} & double)
                 | ({29{r1_digits_3[k][2]}} & ~single) | ({29{r1_digits_3[k][3]}} & ~double);

      if (k == 0) begin : first
        assign correction = '0;
      end else begin : other
        assign correction = 44'(r1_digits_3[k - 1][2] | r1_digits_3[k - 1][3]) << (2 * k - 2);
      end

      assign rows[k] = (44'({~row[28], row[27:0]}) << (2 * k)) | correction;
    end

    assign rows[9] = PRODUCT_EXTENSION | (normal[n][27] ? 44'(r1_3) : 44'd0);
    assign product_pair[n] = compress(rows, 10);
  end

  logic [20:0]      magnitude_4;
  logic [4:0]       leading_4;
  logic [1:0][87:0] product_pair_4;
  logic [1:0]       negative_4;

  always_ff @(posedge stage_clk[3]) begin
    magnitude_4 <= ~magnitude_3;
    leading_4 <= ~leading_3;
    product_pair_4 <= product_pair;
    negative_4 <= ~{normal_y[27], normal_x[27]};
  end

  // GRADIENTS AND THEIR LIMIT
  // gx = (|nx| r1) >> (21 - sh) with 21 - sh = L + 1, limited to 2^31 - 1. It reaches the limit
  // when a bit at L + 32 or above is set.
  logic [11:0]      limit_mask;            // bit i: i >= L
  logic [1:0][30:0] gradient;

  for (genvar i = 0; i < 12; i++) begin : limit_bit
    assign limit_mask[i] = (~leading_4 <= 5'(i));
  end

  for (genvar n = 0; n < 2; n++) begin : limit
    logic [43:0] product;
    logic [42:0] shifted;

    assign product = product_pair_4[n][43:0] + product_pair_4[n][87:44];
    assign shifted = product[43:1] >> ~leading_4;
    assign gradient[n] = ((product[43:32] & limit_mask) != 12'd0) ? 31'h7FFF_FFFF : shifted[30:0];
  end

  always_ff @(posedge stage_clk[4]) begin
    magnitude <= ~magnitude_4;
    gradient_x <= gradient[0];
    gradient_y <= gradient[1];
    negative_x <= ~negative_4[0];
    negative_y <= ~negative_4[1];
  end

endmodule
