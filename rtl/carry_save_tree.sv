// Wallace-style reduction of a set of rows to a sum and a carry vector

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Every level turns each group of three rows into two, so n rows become n - n/3
  function automatic int rows_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++)
      remaining = remaining - remaining / 3;
    return remaining;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    for (int level = 0; level < 32; level++)
      if (rows_after(count, level) > 2)
        levels = level + 1;
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // One net per row and level keeps event-driven simulators from waking every reader
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(ROWS, l);
    localparam int GROUPS = (l == 0) ? 0 : rows_after(ROWS, l - 1) / 3;

    for (genvar r = 0; r < COUNT; r++) begin : g_row
      logic [WIDTH-1:0] value;

      if (l == 0) begin : g_input
        assign value = rows[r*WIDTH +: WIDTH];
      end else if (r >= 2 * GROUPS) begin : g_pass
        assign value = g_level[l-1].g_row[r + GROUPS].value;
      end else if (r % 2 == 0) begin : g_sum
        assign value = g_level[l-1].g_row[3*(r/2)].value
                     ^ g_level[l-1].g_row[3*(r/2) + 1].value
                     ^ g_level[l-1].g_row[3*(r/2) + 2].value;
      end else begin : g_carry
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;
        assign a = g_level[l-1].g_row[3*(r/2)].value;
        assign b = g_level[l-1].g_row[3*(r/2) + 1].value;
        assign c = g_level[l-1].g_row[3*(r/2) + 2].value;
        assign majority = (a & b) | (a & c) | (b & c);
        assign value = {majority[WIDTH-2:0], 1'b0};
      end
    end
  end

  assign sum = g_level[LEVELS].g_row[0].value;

  if (ROWS > 1) begin : g_two
    assign carry = g_level[LEVELS].g_row[1].value;
  end else begin : g_one
    assign carry = '0;
  end

endmodule
