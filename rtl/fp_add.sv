// Solver float add and subtract in two stages, result registered.
// We split the work into a far path (an addition, or exponents 2 or more
// apart) and a near path (a subtraction with exponents at most 1 apart). The
// far path aligns in the first stage and adds in the second, where at most one
// place of normalization is left. The near path drops no bits in alignment, so
// it subtracts first and normalizes over the full width in the second stage.

module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] sum
);

  // Unpack; a zero's fraction bits are cleared only where it can be the smaller
  // operand, which keeps the zero test off the alignment path
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        zero_a;
  logic        zero_b;
  logic        sign_a;
  logic        sign_b;

  assign exponent_a    = a[30:23];
  assign exponent_b    = b[30:23];
  assign zero_a        = exponent_a == 8'd0;
  assign zero_b        = exponent_b == 8'd0;
  assign significand_a = {!zero_a, a[22:0]};
  assign significand_b = {!zero_b, b[22:0]};
  assign sign_a        = a[31];
  assign sign_b        = b[31] ^ subtract;

  // Order by exponent; both alignments and both near differences are formed
  // before the order is known, so the exponent compare only picks results
  logic [8:0]  step_ab;
  logic [8:0]  step_ba;
  logic        b_above;
  logic [7:0]  distance;
  logic [7:0]  exponent_large;
  logic [23:0] significand_large;
  logic        small_zero;
  logic        sign_large;
  logic        effective_subtract;
  logic        near;

  assign step_ab            = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign step_ba            = {1'b0, exponent_b} - {1'b0, exponent_a};
  assign b_above            = step_ab[8];
  assign distance           = b_above ? step_ba[7:0] : step_ab[7:0];
  assign exponent_large     = b_above ? exponent_b : exponent_a;
  assign significand_large  = b_above ? significand_b : significand_a;
  assign small_zero         = b_above ? zero_a : zero_b;
  assign sign_large         = b_above ? sign_b : sign_a;
  assign effective_subtract = sign_a ^ sign_b;
  assign near               = effective_subtract && (distance <= 8'd1);

  // Far path alignment; bits shifted out are dropped
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;
  logic [26:0] aligned;

  assign aligned_a = {significand_a, 3'b000} >> step_ba[7:0];
  assign aligned_b = {significand_b, 3'b000} >> step_ab[7:0];
  assign aligned   = (b_above ? aligned_a : aligned_b) & {27{!small_zero}};

  // Near path differences; with equal exponents a zero means both are zero,
  // and the zero exponent then clears the result
  logic [24:0] difference_ab;
  logic [24:0] difference_ba;
  logic [24:0] double_a_less_b;
  logic [24:0] double_b_less_a;
  logic [24:0] difference_one;
  logic        a_not_smaller;
  logic [26:0] near_value;
  logic        near_sign;

  assign difference_ab   = {1'b0, significand_a} - {1'b0, significand_b};
  assign difference_ba   = {1'b0, significand_b} - {1'b0, significand_a};
  assign double_a_less_b = {significand_a, 1'b0} - {1'b0, significand_b};
  assign double_b_less_a = {significand_b, 1'b0} - {1'b0, significand_a};
  assign difference_one  = b_above ? double_b_less_a : double_a_less_b;
  assign a_not_smaller   = !difference_ab[24];

  assign near_value = (distance != 8'd0) ? (small_zero ? {significand_large, 3'b000} : {difference_one, 2'b00})
                      : a_not_smaller ? {difference_ab[23:0], 3'b000} : {difference_ba[23:0], 3'b000};
  assign near_sign  = (distance != 8'd0) ? sign_large : (a_not_smaller ? sign_a : sign_b);

  logic        near_q;
  logic        subtract_q;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic [23:0] significand_q;
  logic [26:0] operand_q;

  always_ff @(posedge clk) begin
    near_q        <= near;
    subtract_q    <= effective_subtract;
    sign_q        <= near ? near_sign : sign_large;
    exponent_q    <= exponent_large;
    significand_q <= significand_large;
    operand_q     <= near ? near_value : aligned;
  end

  // Far path add and one-place normalization
  logic [27:0] far_total;
  logic [22:0] far_fraction;
  logic [8:0]  far_exponent;

  assign far_total = subtract_q ? ({1'b0, significand_q, 3'b000} - {1'b0, operand_q})
                                : ({1'b0, significand_q, 3'b000} + {1'b0, operand_q});

  logic far_carry;
  logic far_top;

  assign far_carry    = far_total[27];
  assign far_top      = far_total[26];
  assign far_fraction = far_carry ? far_total[26:4] : (far_top ? far_total[25:3] : far_total[24:2]);
  assign far_exponent = far_carry ? ({1'b0, exponent_q} + 9'd1)
                        : (far_top ? {1'b0, exponent_q} : ({1'b0, exponent_q} - 9'd1));

  // Near path normalization
  logic [4:0]  leading_zeros;
  logic [26:0] near_shifted;
  logic [8:0]  near_exponent;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++)
      if (operand_q[i])
        leading_zeros = 5'(26 - i);
  end

  assign near_shifted  = operand_q << leading_zeros;
  assign near_exponent = {1'b0, exponent_q} - {4'd0, leading_zeros};

  // Pack; a zero result and an exponent below 1 give +0
  logic        near_zero;
  logic        far_zero;
  logic        far_overflow;
  logic [31:0] near_result;
  logic [31:0] far_result;
  logic [31:0] packed_result;

  assign near_zero     = operand_q == 27'd0 || near_exponent[8] || near_exponent == 9'd0;
  assign far_zero      = exponent_q == 8'd0 || far_exponent == 9'd0;
  assign far_overflow  = far_exponent[8];
  assign near_result   = near_zero ? 32'd0 : {sign_q, near_exponent[7:0], near_shifted[25:3]};
  assign far_result    = far_zero ? 32'd0
                         : (far_overflow ? {sign_q, 31'h7FFF_FFFF} : {sign_q, far_exponent[7:0], far_fraction});
  assign packed_result = near_q ? near_result : far_result;

  always_ff @(posedge clk)
    sum <= packed_result;

endmodule
