// Complex multiply of the delayed sample by the interpolated gain, stages 42 to 44
//
// Stage 42 Booth-recodes I and Q and reduces both products of each output, with the
// rounding constant, to carry-save form. The Q gQ term of the real part uses negated
// Booth digits, so no operand needs an adder to negate it. Stage 43 resolves and stage
// 44 saturates.

module complex_gain (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [16:0] gain_i,
  input  logic [16:0] gain_q,
  input  logic        in_valid,
  input  logic        in_slot,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_valid,
  output logic        out_slot
);

  localparam int W = 31;
  localparam logic [W-1:0] ROUNDING = W'(1) << 14;

  logic [1:0] flags [42:44];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 42; s <= 44; s++)
        flags[s] <= '0;
    end else begin
      flags[42] <= {in_slot, in_valid};
      flags[43] <= flags[42];
      flags[44] <= flags[43];
    end
  end

  assign out_valid = flags[44][0];
  assign out_slot = flags[44][1];

  // Stage 42: I gI - Q gQ and I gQ + Q gI as carry-save
  logic [6*W-1:0] i_gain_i_rows;
  logic [W-1:0]   i_gain_i_correction;
  logic [6*W-1:0] q_gain_q_rows;
  logic [W-1:0]   q_gain_q_correction;
  logic [6*W-1:0] i_gain_q_rows;
  logic [W-1:0]   i_gain_q_correction;
  logic [6*W-1:0] q_gain_i_rows;
  logic [W-1:0]   q_gain_i_correction;

  logic [17:0] i_digits;
  logic [17:0] q_digits;
  logic [17:0] q_negated_digits;

  booth_recode #(.MULTIPLIER_WIDTH(12), .MULTIPLIER_SIGNED(1'b1)) u_i_code (
    .multiplier(in_i),
    .digits    (i_digits)
  );

  booth_recode #(.MULTIPLIER_WIDTH(12), .MULTIPLIER_SIGNED(1'b1)) u_q_code (
    .multiplier(in_q),
    .digits    (q_digits)
  );

  booth_recode #(.MULTIPLIER_WIDTH(12), .MULTIPLIER_SIGNED(1'b1), .NEGATE(1'b1)) u_q_negated_code (
    .multiplier(in_q),
    .digits    (q_negated_digits)
  );

  booth_rows #(.DIGITS(6), .MULTIPLICAND_WIDTH(17), .WIDTH(W)) u_i_gain_i (
    .digits      (i_digits),
    .multiplicand(gain_i),
    .rows        (i_gain_i_rows),
    .correction  (i_gain_i_correction)
  );

  booth_rows #(.DIGITS(6), .MULTIPLICAND_WIDTH(17), .WIDTH(W)) u_q_gain_q (
    .digits      (q_negated_digits),
    .multiplicand(gain_q),
    .rows        (q_gain_q_rows),
    .correction  (q_gain_q_correction)
  );

  booth_rows #(.DIGITS(6), .MULTIPLICAND_WIDTH(17), .WIDTH(W)) u_i_gain_q (
    .digits      (i_digits),
    .multiplicand(gain_q),
    .rows        (i_gain_q_rows),
    .correction  (i_gain_q_correction)
  );

  booth_rows #(.DIGITS(6), .MULTIPLICAND_WIDTH(17), .WIDTH(W)) u_q_gain_i (
    .digits      (q_digits),
    .multiplicand(gain_i),
    .rows        (q_gain_i_rows),
    .correction  (q_gain_i_correction)
  );

  logic [W-1:0] real_sum;
  logic [W-1:0] real_carry;
  logic [W-1:0] imaginary_sum;
  logic [W-1:0] imaginary_carry;

  // Correction bits stop at bit 10, clear of the rounding bit
  carry_save_tree #(.ROWS(14), .WIDTH(W)) u_real_rows (
    .rows({i_gain_i_rows, q_gain_q_rows, i_gain_i_correction | ROUNDING, q_gain_q_correction}),
    .sum(real_sum),
    .carry(real_carry)
  );

  carry_save_tree #(.ROWS(14), .WIDTH(W)) u_imaginary_rows (
    .rows({i_gain_q_rows, q_gain_i_rows, i_gain_q_correction | ROUNDING, q_gain_i_correction}),
    .sum(imaginary_sum),
    .carry(imaginary_carry)
  );

  logic [W-1:0] real_sum42;
  logic [W-1:0] real_carry42;
  logic [W-1:0] imaginary_sum42;
  logic [W-1:0] imaginary_carry42;

  always_ff @(posedge clk) begin
    real_sum42 <= real_sum;
    real_carry42 <= real_carry;
    imaginary_sum42 <= imaginary_sum;
    imaginary_carry42 <= imaginary_carry;
  end

  // Stage 43: resolve and shift
  logic [W-1:0]       real_full;
  logic [W-1:0]       imaginary_full;
  logic signed [15:0] real43;
  logic signed [15:0] imaginary43;

  assign real_full = real_sum42 + real_carry42;
  assign imaginary_full = imaginary_sum42 + imaginary_carry42;

  always_ff @(posedge clk) begin
    real43 <= real_full[15 +: 16];
    imaginary43 <= imaginary_full[15 +: 16];
  end

  // Stage 44: saturate
  function automatic logic [11:0] saturate(logic signed [15:0] value);
    if (value > 16'sd2047)
      return 12'h7ff;
    if (value < -16'sd2048)
      return 12'h800;
    return value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i <= saturate(real43);
    out_q <= saturate(imaginary43);
  end

endmodule
