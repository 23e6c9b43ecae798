// Normal-equation sums of one chain. A pair passes four times per product
// through a 17x8 multiplier, which builds z, w and v in 16 cycles, and then its
// fifteen t_p0 and r_k0 values pass one per cycle through an operand register
// that feeds the products by E and by S. Each of the three sum rings takes one
// stream of terms in a fixed order and shifts once per term, so it is home
// again when the pair is done. Every unit is used within 16 cycles of its pair,
// so pairs 16 or more cycles apart never meet. M_00 is also kept in a register
// of its own, settled long before its ring is home, because a solve needs it
// first.

module ls_accumulator (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            pair_valid,
  input  logic [63:0]     pair,
  input  logic [15:0]     gain_inv,
  input  logic [2:0]      forget_shift,
  input  logic            scale,
  output logic            busy,
  output logic            solve_busy,
  output logic [21*40-1:0] moments,
  output logic [16*40-1:0] rhs
);

  // Cycle, counted from the pair at the input, in which each value is ready
  localparam int Z_I_READY = 4;
  localparam int Z_Q_READY = 6;
  localparam int W_READY   = 10;
  localparam int W_TURN    = 13;
  localparam int V_I_READY = 14;
  localparam int V_Q_READY = 18;
  localparam int V_Q_TURN  = 22;
  localparam int LAST_TERM = 31;

  // A solve may start this many cycles before the last term lands
  localparam int SOLVE_LEAD = 9;

  // Pair position
  logic [LAST_TERM:0]   token;
  logic [LAST_TERM:1]   token_q;
  logic                 token_clk;

  assign token = {token_q, pair_valid};

  clock_gate u_token_gate (
    .clk        (clk),
    .enable     (pair_valid | (|token_q) | rst),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (rst)
      token_q <= '0;
    else
      token_q <= token[LAST_TERM-1:0];
  end

  // Pair register
  logic [63:0] pair_q;
  logic        pair_clk;
  logic signed [11:0] u_i;
  logic signed [11:0] u_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (pair_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk)
    pair_q <= pair;

  assign u_i = pair_q[63:52];
  assign u_q = pair_q[51:40];
  assign y_i = pair_q[39:28];
  assign y_q = pair_q[27:16];

  // z, w and v: sub-step s loads its operands in cycle s
  logic [3:0]         step;
  logic signed [16:0] operand_a;
  logic signed [13:0] operand_b;
  logic signed [7:0]  factor_b;
  logic [11:0]        factor_digits;
  logic signed [16:0] factor_a_q;
  logic [11:0]        factor_digits_q;
  logic [3:0]         factor_step_q;
  logic [4*30-1:0]    factor_rows;
  logic [29:0]        factor_correction;
  logic [29:0]        product_sum;
  logic [29:0]        product_carry;
  logic [29:0]        product_sum_q;
  logic [29:0]        product_carry_q;
  logic [3:0]         product_step_q;
  logic [29:0]        part_sum;
  logic [29:0]        part_carry;
  logic               restart;
  logic               subtract;
  logic [29:0]        base;
  logic [29:0]        addend_sum;
  logic [29:0]        addend_carry;
  logic signed [29:0] total_q;
  logic signed [13:0] z_bypass;
  logic signed [13:0] z_i_q;
  logic signed [13:0] z_q_q;
  logic               factor_clk;
  logic               product_clk;
  logic               total_clk;
  logic               z_i_clk;
  logic               z_q_clk;

  always_comb begin
    step = 4'd0;
    for (int s = 1; s < 16; s++)
      if (token[s])
        step = 4'(s);
  end

  assign z_bypass = total_q[27:14];

  always_comb begin
    case (step)
      4'd0, 4'd1, 4'd2, 4'd3:       operand_a = $signed({1'b0, gain_inv});
      4'd4, 4'd6:                   operand_a = 17'(z_bypass);
      4'd5, 4'd8, 4'd9, 4'd12, 4'd13: operand_a = 17'(z_i_q);
      default:                      operand_a = 17'(z_q_q);
    endcase
    case (step)
      4'd0:                         operand_b = 14'($signed(pair[39:28]));
      4'd1:                         operand_b = 14'(y_i);
      4'd2, 4'd3:                   operand_b = 14'(y_q);
      4'd4, 4'd6:                   operand_b = z_bypass;
      4'd5:                         operand_b = z_i_q;
      4'd7:                         operand_b = z_q_q;
      4'd10, 4'd11, 4'd12, 4'd13:   operand_b = 14'(u_q);
      default:                      operand_b = 14'(u_i);
    endcase
  end

  clock_gate u_factor_gate (
    .clk        (clk),
    .enable     ((|token[15:0]) | rst),
    .test_enable(scan_en),
    .gated_clk  (factor_clk)
  );

  // Even sub-steps take the low seven bits of b, odd ones the signed high seven
  assign factor_b = step[0] ? 8'($signed(operand_b[13:7])) : {1'b0, operand_b[6:0]};

  booth_recode #(.MULTIPLIER_WIDTH(8), .MULTIPLIER_SIGNED(1'b1)) u_factor_code (
    .multiplier(factor_b),
    .digits    (factor_digits)
  );

  always_ff @(posedge factor_clk) begin
    factor_a_q <= operand_a;
    factor_digits_q <= factor_digits;
    factor_step_q <= step;
  end

  booth_rows #(.DIGITS(4), .MULTIPLICAND_WIDTH(17), .WIDTH(30)) u_factor_rows (
    .digits      (factor_digits_q),
    .multiplicand(factor_a_q),
    .rows        (factor_rows),
    .correction  (factor_correction)
  );

  carry_save_tree #(.ROWS(5), .WIDTH(30)) u_factor_tree (
    .rows ({factor_correction, factor_rows}),
    .sum  (product_sum),
    .carry(product_carry)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     ((|token[16:1]) | rst),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_step_q <= factor_step_q;
  end

  // Sums of two products start at sub-steps 0, 2, 4, 8 and 12; vQ subtracts
  // zQ uI, as the inverted carry-save pair plus two
  assign part_sum = product_step_q[0] ? (product_sum_q << 7) : product_sum_q;
  assign part_carry = product_step_q[0] ? (product_carry_q << 7) : product_carry_q;
  assign restart = (product_step_q == 4'd0) | (product_step_q == 4'd2) | (product_step_q == 4'd4)
                   | (product_step_q == 4'd8) | (product_step_q == 4'd12);
  assign subtract = product_step_q[3] & product_step_q[2] & product_step_q[1];

  clock_gate u_total_gate (
    .clk        (clk),
    .enable     ((|token[17:2]) | rst),
    .test_enable(scan_en),
    .gated_clk  (total_clk)
  );

  assign base = restart ? 30'd0 : total_q;
  assign addend_sum = subtract ? ~part_sum : part_sum;
  assign addend_carry = subtract ? ~part_carry : part_carry;

  always_ff @(posedge total_clk)
    total_q <= base + addend_sum + addend_carry + {28'd0, subtract, 1'b0};

  clock_gate u_z_i_gate (
    .clk        (clk),
    .enable     (token[Z_I_READY] | rst),
    .test_enable(scan_en),
    .gated_clk  (z_i_clk)
  );

  clock_gate u_z_q_gate (
    .clk        (clk),
    .enable     (token[Z_Q_READY] | rst),
    .test_enable(scan_en),
    .gated_clk  (z_q_clk)
  );

  always_ff @(posedge z_i_clk)
    z_i_q <= z_bypass;

  always_ff @(posedge z_q_clk)
    z_q_q <= z_bypass;

  // w and vQ wait for their turn in the operand register
  logic signed [24:0] w_q;
  logic signed [24:0] v_q_q;
  logic               w_clk;
  logic               v_q_clk;

  clock_gate u_w_gate (
    .clk        (clk),
    .enable     (token[W_READY] | rst),
    .test_enable(scan_en),
    .gated_clk  (w_clk)
  );

  clock_gate u_v_q_gate (
    .clk        (clk),
    .enable     (token[V_Q_READY] | rst),
    .test_enable(scan_en),
    .gated_clk  (v_q_clk)
  );

  always_ff @(posedge w_clk)
    w_q <= {1'b0, total_q[27:4]};

  always_ff @(posedge v_q_clk)
    v_q_q <= total_q[26:2];

  // E and S of the pair, recoded and held through the operand window
  logic [14:0] e_digits;
  logic [8:0]  s_digits;
  logic [14:0] e_digits_q;
  logic [8:0]  s_digits_q;
  logic        index_clk;

  booth_recode #(.MULTIPLIER_WIDTH(10), .MULTIPLIER_SIGNED(1'b1)) u_e_code (
    .multiplier({~pair_q[9], pair_q[8:0]}),
    .digits    (e_digits)
  );

  booth_recode #(.MULTIPLIER_WIDTH(6), .MULTIPLIER_SIGNED(1'b1)) u_s_code (
    .multiplier({~pair_q[15], pair_q[14:10]}),
    .digits    (s_digits)
  );

  clock_gate u_index_gate (
    .clk        (clk),
    .enable     (token[W_TURN] | rst),
    .test_enable(scan_en),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk) begin
    e_digits_q <= e_digits;
    s_digits_q <= s_digits;
  end

  // Operand register: t_p0 in even cycles 14 to 26, rI then rQ in odd cycles 15 to 29
  logic signed [24:0] x_q;
  logic signed [24:0] x_next;
  logic               x_load;
  logic               x_clk;
  logic signed [24:0] e_result;

  assign x_load = (|token[21:W_TURN]) | token[V_Q_TURN] | (|token[26:23]) | token[28];

  always_comb begin
    if (token[W_TURN])
      x_next = w_q;
    else if (token[V_I_READY])
      x_next = total_q[26:2];
    else if (token[V_Q_TURN])
      x_next = v_q_q;
    else
      x_next = e_result;
  end

  clock_gate u_x_gate (
    .clk        (clk),
    .enable     (x_load | rst),
    .test_enable(scan_en),
    .gated_clk  (x_clk)
  );

  always_ff @(posedge x_clk)
    x_q <= x_next;

  // Products by E and S: Booth rows reduced to carry-save form, added in the next stage
  logic [5*35-1:0] e_rows;
  logic [34:0]     e_correction;
  logic [34:0]     e_sum;
  logic [34:0]     e_carry;
  logic [34:0]     e_sum_q;
  logic [34:0]     e_carry_q;
  logic [34:0]     e_product;
  logic [3*31-1:0] s_rows;
  logic [30:0]     s_correction;
  logic [30:0]     s_sum;
  logic [30:0]     s_carry;
  logic [30:0]     s_sum_q;
  logic [30:0]     s_carry_q;
  logic [30:0]     s_product;
  logic signed [24:0] s_result_q;
  logic [3*31-1:0] s2_rows;
  logic [30:0]     s2_correction;
  logic [30:0]     s2_sum;
  logic [30:0]     s2_carry;
  logic [30:0]     s2_sum_q;
  logic [30:0]     s2_carry_q;
  logic [30:0]     s2_product;
  logic signed [24:0] s2_result_q;
  logic            window_clk;

  booth_rows #(.DIGITS(5), .MULTIPLICAND_WIDTH(25), .WIDTH(35)) u_e_rows (
    .digits      (e_digits_q),
    .multiplicand(x_q),
    .rows        (e_rows),
    .correction  (e_correction)
  );

  carry_save_tree #(.ROWS(6), .WIDTH(35)) u_e_tree (
    .rows ({e_correction, e_rows}),
    .sum  (e_sum),
    .carry(e_carry)
  );

  booth_rows #(.DIGITS(3), .MULTIPLICAND_WIDTH(25), .WIDTH(31)) u_s_rows (
    .digits      (s_digits_q),
    .multiplicand(x_q),
    .rows        (s_rows),
    .correction  (s_correction)
  );

  carry_save_tree #(.ROWS(4), .WIDTH(31)) u_s_tree (
    .rows ({s_correction, s_rows}),
    .sum  (s_sum),
    .carry(s_carry)
  );

  booth_rows #(.DIGITS(3), .MULTIPLICAND_WIDTH(25), .WIDTH(31)) u_s2_rows (
    .digits      (s_digits_q),
    .multiplicand(s_result_q),
    .rows        (s2_rows),
    .correction  (s2_correction)
  );

  carry_save_tree #(.ROWS(4), .WIDTH(31)) u_s2_tree (
    .rows ({s2_correction, s2_rows}),
    .sum  (s2_sum),
    .carry(s2_carry)
  );

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     ((|token[30:14]) | rst),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  assign e_product = e_sum_q + e_carry_q;
  assign e_result = e_product[34:10];
  assign s_product = s_sum_q + s_carry_q;
  assign s2_product = s2_sum_q + s2_carry_q;

  always_ff @(posedge window_clk) begin
    e_sum_q <= e_sum;
    e_carry_q <= e_carry;
    s_sum_q <= s_sum;
    s_carry_q <= s_carry;
    s_result_q <= s_product[30:6];
    s2_sum_q <= s2_sum;
    s2_carry_q <= s2_carry;
    s2_result_q <= s2_product[30:6];
  end

  // Scaling by the forgetting factor, and clearing after reset
  logic       rotating;
  logic       clearing;
  logic [3:0] rotate_count;
  logic [2:0] forget_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotating <= 1'b1;
      clearing <= 1'b1;
      rotate_count <= 4'd0;
      forget_q <= 3'd0;
    end else if (scale) begin
      rotating <= 1'b1;
      clearing <= 1'b0;
      rotate_count <= 4'd0;
      forget_q <= forget_shift;
    end else if (rotating) begin
      rotating <= rotate_count != 4'd14;
      rotate_count <= rotate_count + 4'd1;
    end
  end

  // Busy drops in the cycle of the last term: a scale started from that cycle
  // reads the sums only after the term has landed. The solver converts M_00 in
  // its first step, ring x's sums from step 7, ring z's from step 8 and ring
  // y's from step 9 (ls_schedule.py), so it may start SOLVE_LEAD cycles earlier.
  assign busy = rotating | (|token_q[LAST_TERM-1:1]) | scale;
  assign solve_busy = rotating | (|token_q[LAST_TERM-1-SOLVE_LEAD:1]) | scale;

  // Sum rings
  logic [15*40-1:0] x_sums;
  logic [15*40-1:0] y_sums;
  logic [7*40-1:0]  z_sums;

  ls_sum_ring #(.WORDS(15), .TERM_WIDTH(25)) u_ring_x (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift       ((|token[27:14]) | token[29] | rotating),
    .clear       (rst | clearing),
    .forget      (rotating & ~clearing),
    .forget_shift(forget_q),
    .term        (x_q),
    .sums        (x_sums)
  );

  ls_sum_ring #(.WORDS(15), .TERM_WIDTH(25)) u_ring_y (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift       ((|token[29:16]) | token[LAST_TERM] | rotating),
    .clear       (rst | clearing),
    .forget      (rotating & ~clearing),
    .forget_shift(forget_q),
    .term        (s_result_q),
    .sums        (y_sums)
  );

  ls_sum_ring #(.WORDS(7), .TERM_WIDTH(25)) u_ring_z (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift       (token[18] | token[20] | token[22] | token[24] | token[26] | token[28] | token[30]
                  | (rotating & (rotate_count < 4'd7))),
    .clear       (rst | clearing),
    .forget      (rotating & ~clearing),
    .forget_shift(forget_q),
    .term        (s2_result_q),
    .sums        (z_sums)
  );

  // M_00 reaches the tail of ring x with the first shift of a pair or of a
  // scaling, and is copied from there in the next cycle
  logic [39:0] m00_q;
  logic        m00_clk;

  clock_gate u_m00_gate (
    .clk        (clk),
    .enable     (token[15] | (rotating & (rotate_count == 4'd1)) | rst),
    .test_enable(scan_en),
    .gated_clk  (m00_clk)
  );

  always_ff @(posedge m00_clk)
    m00_q <= rst ? 40'd0 : x_sums[40*14 +: 40];

  // Ring words in arrival order: t0 rI0 t1 rI1 t2 rI2 t3 rI3 t4 rQ0 t5 rQ1 t6 rQ2 rQ3
  for (genvar p = 0; p < 7; p++) begin : g_moment
    if (p == 0) begin : g_m00
      assign moments[40*(3*p) +: 40] = m00_q;
    end else begin : g_ring
      assign moments[40*(3*p) +: 40] = x_sums[40*(2*p) +: 40];
    end
    assign moments[40*(3*p + 1) +: 40] = y_sums[40*(2*p) +: 40];
    assign moments[40*(3*p + 2) +: 40] = z_sums[40*p +: 40];
  end

  for (genvar k = 0; k < 4; k++) begin : g_rhs
    localparam int IMAGINARY_WORD = (k == 3) ? 14 : 9 + 2 * k;
    assign rhs[40*(2*(2*k)) +: 40]         = x_sums[40*(2*k + 1) +: 40];
    assign rhs[40*(2*(2*k) + 1) +: 40]     = x_sums[40*IMAGINARY_WORD +: 40];
    assign rhs[40*(2*(2*k + 1)) +: 40]     = y_sums[40*(2*k + 1) +: 40];
    assign rhs[40*(2*(2*k + 1) + 1) +: 40] = y_sums[40*IMAGINARY_WORD +: 40];
  end

  // Pairs are at least 16 cycles apart and never arrive while the sums are scaled
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pair_valid && (|token_q[15:1])));
      assert (!(pair_valid && rotating));
    end
  end

endmodule
