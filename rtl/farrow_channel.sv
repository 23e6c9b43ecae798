// Cubic Catmull-Rom Farrow interpolator on one signal, stages 27 to 32
//
// Each Horner step ends in carry-save form, so a stage resolves the previous step and
// forms the next product: 27 the coefficients, 28 the rows of 256 C2 + mu C3, 29 t2 and
// the rows of 256 C1 + mu t2, 30 t1 and the rows of 512 p0 + mu t1 + 256, 31 y, 32 the
// limit. The shifts by 8 and 9 are exact because the addends have zero low bits.

module farrow_channel #(
  parameter bit UNSIGNED_OUTPUT = 1'b0
) (
  input  logic        clk,
  input  logic [7:0]  fraction,
  input  logic [12:0] ahead,
  input  logic [12:0] current,
  input  logic [12:0] behind1,
  input  logic [12:0] behind2,
  output logic [11:0] delayed
);

  localparam int W = 18;
  localparam int PRODUCT = 28;

  // The fraction is static, so its Booth digits are registered here to keep the
  // recoding and the wide fanout of the settings register out of the multiply stages
  logic [14:0] fraction_code;
  logic [14:0] fraction_digits;

  booth_recode #(.MULTIPLIER_WIDTH(8)) u_fraction_code (
    .multiplier(fraction),
    .digits    (fraction_code)
  );

  always_ff @(posedge clk)
    fraction_digits <= fraction_code;

  // Stage 27: Horner coefficients
  logic [W-1:0] ahead_w;
  logic [W-1:0] current_w;
  logic [W-1:0] behind1_w;
  logic [W-1:0] behind2_w;
  logic [W-1:0] step;
  logic [W-1:0] c2_sum;
  logic [W-1:0] c2_carry;
  logic [W-1:0] c3_sum;
  logic [W-1:0] c3_carry;
  logic [W-1:0] c1;
  logic [W-1:0] c2;
  logic [W-1:0] c3;
  logic [12:0]  current27;

  assign ahead_w = W'($signed(ahead));
  assign current_w = W'($signed(current));
  assign behind1_w = W'($signed(behind1));
  assign behind2_w = W'($signed(behind2));

  // p0 - p1 comes from registers, so it settles while the memory output is on its way
  assign step = current_w - behind1_w;

  // C2 = 2 p(-1) - 5 p0 + 4 p1 - p2, with each negated row completed by the constant
  carry_save_tree #(.ROWS(6), .WIDTH(W)) u_c2_rows (
    .rows({ahead_w << 1, (~current_w) << 2, ~current_w, behind1_w << 2, ~behind2_w, W'(6)}),
    .sum(c2_sum),
    .carry(c2_carry)
  );

  // C3 = 3 (p0 - p1) + p2 - p(-1)
  carry_save_tree #(.ROWS(5), .WIDTH(W)) u_c3_rows (
    .rows({step << 1, step, behind2_w, ~ahead_w, W'(1)}),
    .sum(c3_sum),
    .carry(c3_carry)
  );

  always_ff @(posedge clk) begin
    c1 <= behind1_w - ahead_w;
    c2 <= c2_sum + c2_carry;
    c3 <= c3_sum + c3_carry;
    current27 <= current;
  end

  // Stage 28: rows of 256 C2 + mu C3
  logic [5*PRODUCT-1:0] t2_rows;
  logic [PRODUCT-1:0]   t2_correction;
  logic [PRODUCT-1:0]   t2_sum;
  logic [PRODUCT-1:0]   t2_carry;
  logic [PRODUCT-1:0]   t2_sum28;
  logic [PRODUCT-1:0]   t2_carry28;
  logic [W-1:0]         c1_28;
  logic [12:0]          current28;

  booth_rows #(.DIGITS(5), .MULTIPLICAND_WIDTH(W), .WIDTH(PRODUCT)) u_t2_booth (
    .digits      (fraction_digits),
    .multiplicand(c3),
    .rows        (t2_rows),
    .correction  (t2_correction)
  );

  // The correction bits sit below bit 8, where the shifted addend is zero
  carry_save_tree #(.ROWS(6), .WIDTH(PRODUCT)) u_t2_rows (
    .rows({t2_rows, (PRODUCT'($signed(c2)) << 8) | t2_correction}),
    .sum(t2_sum),
    .carry(t2_carry)
  );

  always_ff @(posedge clk) begin
    t2_sum28 <= t2_sum;
    t2_carry28 <= t2_carry;
    c1_28 <= c1;
    current28 <= current27;
  end

  // Stage 29: t2, then the rows of 256 C1 + mu t2
  logic [PRODUCT-1:0]   t2_full;
  logic [W-1:0]         t2;
  logic [5*PRODUCT-1:0] t1_rows;
  logic [PRODUCT-1:0]   t1_correction;
  logic [PRODUCT-1:0]   t1_sum;
  logic [PRODUCT-1:0]   t1_carry;
  logic [PRODUCT-1:0]   t1_sum29;
  logic [PRODUCT-1:0]   t1_carry29;
  logic [12:0]          current29;

  assign t2_full = t2_sum28 + t2_carry28;
  assign t2 = t2_full[8 +: W];

  booth_rows #(.DIGITS(5), .MULTIPLICAND_WIDTH(W), .WIDTH(PRODUCT)) u_t1_booth (
    .digits      (fraction_digits),
    .multiplicand(t2),
    .rows        (t1_rows),
    .correction  (t1_correction)
  );

  carry_save_tree #(.ROWS(6), .WIDTH(PRODUCT)) u_t1_rows (
    .rows({t1_rows, (PRODUCT'($signed(c1_28)) << 8) | t1_correction}),
    .sum(t1_sum),
    .carry(t1_carry)
  );

  always_ff @(posedge clk) begin
    t1_sum29 <= t1_sum;
    t1_carry29 <= t1_carry;
    current29 <= current28;
  end

  // Stage 30: t1, then the rows of 512 p0 + mu t1 + 256
  logic [PRODUCT-1:0]   t1_full;
  logic [W-1:0]         t1;
  logic [5*PRODUCT-1:0] y_rows;
  logic [PRODUCT-1:0]   y_correction;
  logic [PRODUCT-1:0]   y_sum;
  logic [PRODUCT-1:0]   y_carry;
  logic [PRODUCT-1:0]   y_sum30;
  logic [PRODUCT-1:0]   y_carry30;

  assign t1_full = t1_sum29 + t1_carry29;
  assign t1 = t1_full[8 +: W];

  booth_rows #(.DIGITS(5), .MULTIPLICAND_WIDTH(W), .WIDTH(PRODUCT)) u_y_booth (
    .digits      (fraction_digits),
    .multiplicand(t1),
    .rows        (y_rows),
    .correction  (y_correction)
  );

  carry_save_tree #(.ROWS(6), .WIDTH(PRODUCT)) u_y_rows (
    .rows({y_rows, (PRODUCT'($signed(current29)) << 9) | y_correction | PRODUCT'(256)}),
    .sum(y_sum),
    .carry(y_carry)
  );

  always_ff @(posedge clk) begin
    y_sum30 <= y_sum;
    y_carry30 <= y_carry;
  end

  // Stage 31: resolve
  logic [PRODUCT-1:0] y_full;
  logic signed [18:0] y31;

  assign y_full = y_sum30 + y_carry30;

  always_ff @(posedge clk)
    y31 <= y_full[9 +: 19];

  // Stage 32: limit
  always_ff @(posedge clk) begin
    if (UNSIGNED_OUTPUT)
      delayed <= (y31 < 0) ? 12'd0 : ((y31 > 19'sd4095) ? 12'd4095 : y31[11:0]);
    else
      delayed <= (y31 < -19'sd2048) ? 12'h800 : ((y31 > 19'sd2047) ? 12'h7ff : y31[11:0]);
  end

endmodule
