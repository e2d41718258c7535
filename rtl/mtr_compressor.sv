// Levels of 3:2 compressors that bring rows of one width down to a sum and a carry row.
module mtr_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // LEVEL SIZES
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // LEVELS
  // A level takes its rows in groups of three from row 0, puts the sum and carry of each group
  // in its place, and moves the rows left over down behind them. Carries out of the top bit
  // are dropped, so the pair adds up to the rows modulo 2^WIDTH.
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level;

  assign level[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : compress
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = level[l][3 * g];
      assign second = level[l][3 * g + 1];
      assign third = level[l][3 * g + 2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign level[l + 1][2 * g] = first ^ second ^ third;
      assign level[l + 1][2 * g + 1] = {majority, 1'b0};
    end

    for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : pass
      assign level[l + 1][k - GROUPS] = level[l][k];
    end

    for (genvar k = COUNT - GROUPS; k < ROWS; k++) begin : empty
      assign level[l + 1][k] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  assign carry = level[LEVELS][1];

endmodule
