// Supply target from the shaped level, and the supply index at the Farrow's fraction
//
// Stage 30 forms t * scale + 2048 + (offset << 12) in carry-save form, so stage 31 only
// resolves, shifts and limits. The supply index is computed as the weighted sum
// ((256 - mu) sup(n) + mu sup(n-1) + 128) >> 8, which equals the interpolation form,
// and is resolved in the cycle after stage 32 into the table index register.

module supply_map (
  input  logic        clk,
  input  logic [11:0] level,
  input  logic [15:0] scale,
  input  logic [11:0] supply_offset,
  input  logic [7:0]  fraction,
  output logic [11:0] supply,
  output logic [5:0]  supply_index
);

  // Booth digits of the static multipliers, registered
  logic [26:0] scale_code;
  logic [26:0] scale_digits;
  logic [8:0]  complement;
  logic [14:0] complement_code;
  logic [14:0] complement_digits;
  logic [14:0] fraction_code;
  logic [14:0] fraction_digits;

  assign complement = 9'd256 - 9'(fraction);

  booth_recode #(.MULTIPLIER_WIDTH(16)) u_scale_code (
    .multiplier(scale),
    .digits    (scale_code)
  );

  booth_recode #(.MULTIPLIER_WIDTH(9)) u_complement_code (
    .multiplier(complement),
    .digits    (complement_code)
  );

  booth_recode #(.MULTIPLIER_WIDTH(8)) u_fraction_code (
    .multiplier(fraction),
    .digits    (fraction_code)
  );

  always_ff @(posedge clk) begin
    scale_digits <= scale_code;
    complement_digits <= complement_code;
    fraction_digits <= fraction_code;
  end

  // Stage 30: product rows
  localparam int W = 30;

  logic [9*W-1:0] scale_rows;
  logic [W-1:0]   scale_correction;
  logic [W-1:0]   offset_row;
  logic [W-1:0]   product_sum;
  logic [W-1:0]   product_carry;
  logic [W-1:0]   product_sum30;
  logic [W-1:0]   product_carry30;

  booth_rows #(.DIGITS(9), .MULTIPLICAND_WIDTH(13), .WIDTH(W)) u_scale_booth (
    .digits      (scale_digits),
    .multiplicand({1'b0, level}),
    .rows        (scale_rows),
    .correction  (scale_correction)
  );

  assign offset_row = (W'($signed(supply_offset)) << 12) | W'(2048);

  carry_save_tree #(.ROWS(11), .WIDTH(W)) u_scale_rows (
    .rows({scale_rows, scale_correction, offset_row}),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum30 <= product_sum;
    product_carry30 <= product_carry;
  end

  // Stage 31: resolve and limit to 0..4095
  logic [W-1:0]         product;
  logic signed [17:0]   shifted;
  logic [11:0]          supply31;

  assign product = product_sum30 + product_carry30;
  assign shifted = product[12 +: 18];

  always_ff @(posedge clk)
    supply31 <= (shifted < 0) ? 12'd0 : ((shifted > 18'sd4095) ? 12'd4095 : shifted[11:0]);

  // Stage 32: supply target, and the index as carry-save
  localparam int I = 22;

  logic [5*I-1:0]   current_rows;
  logic [I-1:0]     current_correction;
  logic [5*I-1:0]   previous_rows;
  logic [I-1:0]     previous_correction;
  logic [I-1:0]     index_sum;
  logic [I-1:0]     index_carry;
  logic [I-1:0]     index_sum32;
  logic [I-1:0]     index_carry32;

  booth_rows #(.DIGITS(5), .MULTIPLICAND_WIDTH(13), .WIDTH(I)) u_current_booth (
    .digits      (complement_digits),
    .multiplicand({1'b0, supply31}),
    .rows        (current_rows),
    .correction  (current_correction)
  );

  booth_rows #(.DIGITS(5), .MULTIPLICAND_WIDTH(13), .WIDTH(I)) u_previous_booth (
    .digits      (fraction_digits),
    .multiplicand({1'b0, supply}),
    .rows        (previous_rows),
    .correction  (previous_correction)
  );

  // The rounding constant 128 sits on an odd bit, clear of the correction bits
  carry_save_tree #(.ROWS(12), .WIDTH(I)) u_index_rows (
    .rows({current_rows, previous_rows, current_correction | I'(128), previous_correction}),
    .sum(index_sum),
    .carry(index_carry)
  );

  always_ff @(posedge clk) begin
    supply <= supply31;
    index_sum32 <= index_sum;
    index_carry32 <= index_carry;
  end

  // Resolved into the table index register
  logic [I-1:0] index_full;

  assign index_full = index_sum32 + index_carry32;
  assign supply_index = index_full[19:14];

endmodule
