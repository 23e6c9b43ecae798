// Solver float multiply in two stages, result registered.
// The first stage forms 13 radix-4 Booth rows of the significand product, with
// the sign extensions folded into one constant row, and compresses them with
// the negation bits to two rows in carry-save adders. The second stage adds
// the two rows, normalizes by at most one place and truncates. A
// zero operand, an exponent below 1 and an exponent above 255 are settled from
// flags prepared in the first stage.

module fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int WIDTH = 48;

  localparam int DIGITS = 13;
  localparam int ROWS = DIGITS + 2;

  function automatic int rows_after(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  // Each row's sign bit is inverted and the 2^25 it then overstates is taken back here
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++)
      if (2 * i + 25 < WIDTH)
        total = total - (WIDTH'(1) << (2 * i + 25));
    return total;
  endfunction

  localparam int FIRST_LEVELS = 6;

  // Booth digits of b, rows of a
  logic [23:0]      significand_a;
  logic [26:0]      multiplier_bits;
  logic [WIDTH-1:0] negation_row;

  assign significand_a   = {1'b1, a[22:0]};
  assign multiplier_bits = {2'b00, 1'b1, b[22:0], 1'b0};

  for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_products
      for (genvar i = 0; i < DIGITS; i++) begin : g_digit
        logic [2:0]  triplet;
        logic        one;
        logic        two;
        logic        negative;
        logic [24:0] magnitude;
        logic [25:0] value;

        assign triplet   = multiplier_bits[2*i +: 3];
        assign one       = triplet[0] ^ triplet[1];
        assign two       = triplet == 3'b011 || triplet == 3'b100;
        assign negative  = triplet[2];
        assign magnitude = one ? {1'b0, significand_a} : (two ? {significand_a, 1'b0} : 25'd0);
        assign value     = negative ? ~{1'b0, magnitude} : {1'b0, magnitude};
        assign rows[i]   = WIDTH'({~value[25], value[24:0]}) << (2 * i);
        assign negation_row[2*i]   = negative;
        assign negation_row[2*i+1] = 1'b0;
      end
      assign negation_row[WIDTH-1:2*DIGITS] = '0;
      assign rows[DIGITS]   = negation_row;
      assign rows[DIGITS+1] = sign_constant();
    end else begin : g_compress
      localparam int IN = rows_after(level - 1);
      localparam int GROUPS = IN / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = g_level[level-1].rows[3*g];
        assign y = g_level[level-1].rows[3*g+1];
        assign z = g_level[level-1].rows[3*g+2];
        assign rows[2*g]   = x ^ y ^ z;
        assign rows[2*g+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0])
                              | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end
      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign rows[2*GROUPS+r-3*GROUPS] = g_level[level-1].rows[r];
      end
    end
  end

  // Exponent and flags for both normalizations
  logic        zero;
  logic [9:0]  exponent_low;
  logic [9:0]  exponent_high;

  assign zero = (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
  assign exponent_low  = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
  assign exponent_high = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd126;

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic             sign_q;
  logic             zero_q;
  logic [7:0]       exponent_low_q;
  logic [7:0]       exponent_high_q;
  logic             underflow_low_q;
  logic             underflow_high_q;
  logic             overflow_low_q;
  logic             overflow_high_q;

  // The sums are signed: below 1 is underflow, above 255 is overflow
  always_ff @(posedge clk) begin
    sum_q            <= g_level[FIRST_LEVELS].rows[0];
    carry_q          <= g_level[FIRST_LEVELS].rows[1];
    sign_q           <= a[31] ^ b[31];
    zero_q           <= zero;
    exponent_low_q   <= exponent_low[7:0];
    exponent_high_q  <= exponent_high[7:0];
    underflow_low_q  <= exponent_low[9] || (exponent_low == 10'd0);
    underflow_high_q <= exponent_high[9] || (exponent_high == 10'd0);
    overflow_low_q   <= !exponent_low[9] && exponent_low[8];
    overflow_high_q  <= !exponent_high[9] && exponent_high[8];
  end

  // Carry-propagate add
  logic [WIDTH-1:0] full;

  assign full = sum_q + carry_q;

  // Normalize and pack
  logic        high;
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_result;

  assign high      = full[47];
  assign fraction  = high ? full[46:24] : full[45:23];
  assign exponent  = high ? exponent_high_q : exponent_low_q;
  assign underflow = high ? underflow_high_q : underflow_low_q;
  assign overflow  = high ? overflow_high_q : overflow_low_q;

  always_comb begin
    if (zero_q || underflow)
      packed_result = 32'd0;
    else if (overflow)
      packed_result = {sign_q, 31'h7FFF_FFFF};
    else
      packed_result = {sign_q, exponent, fraction};
  end

  always_ff @(posedge clk)
    product <= packed_result;

endmodule
