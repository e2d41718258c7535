// Carry-save adder tree that reduces a set of rows to a smaller set, or to their sum.
module mtr_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int OUTPUTS = 2,               // 1 gives the carry-propagated sum
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  // Every level turns each group of three rows into two and passes the rest on.
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUTPUTS && count > 2) begin
      count = (count / 3) * 2 + (count % 3);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST = rows_after(LEVELS);

  // LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows;
    end else begin : reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = stage[level - 1].row[3 * g];
        assign y = stage[level - 1].row[3 * g + 1];
        assign z = stage[level - 1].row[3 * g + 2];
        assign row[2 * g] = x ^ y ^ z;
        assign row[2 * g + 1] = {(x[WIDTH-2:0] & y[WIDTH-2:0])
                                 | (x[WIDTH-2:0] & z[WIDTH-2:0])
                                 | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end

      for (genvar k = 3 * GROUPS; k < ABOVE; k++) begin : pass
        assign row[k - GROUPS] = stage[level - 1].row[k];
      end
    end
  end

  // OUTPUTS
  if (OUTPUTS == 1) begin : total
    assign reduced[0] = stage[LEVELS].row[0] + stage[LEVELS].row[1];
  end else begin : partial
    for (genvar k = 0; k < OUTPUTS; k++) begin : result
      if (k < LAST) begin : used
        assign reduced[k] = stage[LEVELS].row[k];
      end else begin : spare
        assign reduced[k] = '0;
      end
    end
  end

endmodule
