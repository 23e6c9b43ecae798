// 8x8 least-squares solver of the engine, in the solver's float format.
// A start pulse runs a fixed schedule (ls_schedule) that converts the sums,
// adds the ridge, eliminates without pivoting and back-substitutes on two
// multiply-subtract lanes, beside one converter and one reciprocal unit. Each
// schedule word is decoded as it moves down a short pipeline, from the store
// reads before issue to the write-back of the sum. done follows the last
// coefficient pair, or the first pivot that fails the check, and partial
// marks the first cycle in which every coefficient but C_0 is final.

module ls_solver (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic [21*40-1:0]   moments,
  input  logic [16*40-1:0]   rhs,
  input  logic [31:0]        ridge,
  input  logic [31:0]        pivot_min,
  output logic               busy,
  output logic               partial,
  output logic               done,
  output logic               low_pivot,
  output logic [16*28-1:0]   coef
);

  // Schedule word fields
  localparam logic [2:0] KIND_UPDATE      = 3'd1;
  localparam logic [2:0] KIND_RHS         = 3'd2;
  localparam logic [2:0] KIND_FACTOR      = 3'd3;
  localparam logic [2:0] KIND_BACK        = 3'd4;
  localparam logic [2:0] KIND_COEFFICIENT = 3'd5;
  localparam logic [2:0] KIND_RIDGE       = 3'd6;

  localparam logic [1:0] X_STORE      = 2'd0;
  localparam logic [1:0] X_SUM        = 2'd1;
  localparam logic [1:0] X_CONVERTED  = 2'd2;
  localparam logic [2:0] Z_STORE      = 3'd0;
  localparam logic [2:0] Z_PRODUCT    = 3'd1;
  localparam logic [2:0] Z_EVEN       = 3'd2;
  localparam logic [2:0] Z_ODD        = 3'd3;
  localparam logic [2:0] Z_RECIPROCAL = 3'd4;

  localparam logic [31:0] MINUS_ONE = 32'hBF80_0000;

  typedef struct packed {
    logic       reciprocal_lane;
    logic       reciprocal_start;
    logic [5:0] convert_index;
    logic       convert;
    logic       y_sum;
    logic [2:0] z_select;
    logic [1:0] x_select;
    logic [1:0] enable;
    logic [1:0] pair;
    logic [2:0] b;
    logic [2:0] a;
    logic [2:0] kind;
  } word_t;

  // Sequencer
  logic [7:0] step;
  logic       running;
  word_t      rom_word;
  word_t      word_fetch;
  word_t      word_issue;
  word_t      word_addend;
  word_t      word_add;
  word_t      word_normalize;
  word_t      word_sum;
  logic       finish;
  logic       pivot_fails;
  logic       stop;

  ls_schedule u_schedule (
    .step(running ? step : 8'd1),
    .word(rom_word)
  );

  assign finish = word_add.kind == KIND_COEFFICIENT && word_add.a == 3'd0;
  assign stop   = running && (finish || (word_issue.reciprocal_start && pivot_fails));

  always_ff @(posedge clk) begin
    if (rst) begin
      running        <= 1'b0;
      step           <= 8'd0;
      word_fetch     <= '0;
      word_issue     <= '0;
      word_addend    <= '0;
      word_add       <= '0;
      word_normalize <= '0;
      word_sum       <= '0;
    end else if (stop) begin
      running        <= 1'b0;
      word_fetch     <= '0;
      word_issue     <= '0;
      word_addend    <= '0;
      word_add       <= '0;
      word_normalize <= '0;
      word_sum       <= '0;
    end else if (running || start) begin
      running        <= 1'b1;
      step           <= running ? step + 8'd1 : 8'd2;
      word_fetch     <= rom_word;
      word_issue     <= word_fetch;
      word_addend    <= word_issue;
      word_add       <= word_addend;
      word_normalize <= word_add;
      word_sum       <= word_normalize;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done      <= 1'b0;
      partial   <= 1'b0;
      low_pivot <= 1'b0;
    end else begin
      done    <= stop;
      partial <= running && word_add.kind == KIND_COEFFICIENT && word_add.a == 3'd1;
      if (stop)
        low_pivot <= !finish;
      else if (start && !running)
        low_pivot <= 1'b0;
    end
  end

  assign busy = running;

  // Result registers of the units
  logic [31:0] product [2];
  logic [31:0] sum [2];
  logic [31:0] converted;
  logic [31:0] reciprocal;
  logic        reciprocal_valid;

  // Store
  logic [31:0] x_fetched [2];
  logic [31:0] z_fetched [2];
  logic [31:0] y_fetched [2];
  logic [2:0]  pivot_row;
  logic [2:0]  pivot_count;

  // Store addresses go out a cycle ahead of the reads: x and z from the word
  // about to enter the fetch stage, y from the word at issue
  logic fetch_x_matrix;
  logic fetch_x_rhs_row;
  logic [1:0] fetch_z_space;
  logic sum_write;
  logic sum_matrix;

  assign fetch_x_matrix  = rom_word.kind == KIND_UPDATE || rom_word.kind == KIND_FACTOR
                           || rom_word.kind == KIND_BACK || rom_word.kind == KIND_RIDGE;
  assign fetch_x_rhs_row = rom_word.kind == KIND_UPDATE || rom_word.kind == KIND_RHS;
  assign fetch_z_space   = (rom_word.kind == KIND_UPDATE || rom_word.kind == KIND_RHS) ? 2'd2
                           : (rom_word.kind == KIND_FACTOR || rom_word.kind == KIND_COEFFICIENT) ? 2'd1 : 2'd0;

  assign sum_matrix = word_sum.kind == KIND_UPDATE || word_sum.kind == KIND_RIDGE;
  assign sum_write  = sum_matrix || word_sum.kind == KIND_RHS || word_sum.kind == KIND_BACK;

  ls_operand_store u_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .x_matrix        (fetch_x_matrix),
    .x_row           (fetch_x_rhs_row ? rom_word.b : rom_word.a),
    .x_pair          (rom_word.pair),
    .x_broadcast     (rom_word.kind == KIND_BACK),
    .x_half          (rom_word.b[0]),
    .x_even          (x_fetched[0]),
    .x_odd           (x_fetched[1]),
    .z_space         (fetch_z_space),
    .z_row           ((rom_word.kind == KIND_BACK) ? rom_word.b : rom_word.a),
    .z_step          (rom_word.b),
    .z_even          (z_fetched[0]),
    .z_odd           (z_fetched[1]),
    .y_matrix        (word_issue.kind == KIND_UPDATE),
    .y_row           (word_issue.a),
    .y_pair          (word_issue.pair),
    .y_even          (y_fetched[0]),
    .y_odd           (y_fetched[1]),
    .sum_write       (sum_write),
    .sum_matrix      (sum_matrix),
    .sum_row         (word_sum.a),
    .sum_pair        (word_sum.pair),
    .sum_enable      (word_sum.enable),
    .sum_even        (sum[0]),
    .sum_odd         (sum[1]),
    .product_write   (word_add.kind == KIND_FACTOR || word_add.kind == KIND_COEFFICIENT),
    .product_factor  (word_add.kind == KIND_FACTOR),
    .product_row     (word_add.a),
    .product_pair    (word_add.pair),
    .product_enable  (word_add.enable),
    .product_even    (product[0]),
    .product_odd     (product[1]),
    .convert_write   (word_add.convert),
    .convert_index   (word_add.convert_index),
    .converted       (converted),
    .reciprocal_write(reciprocal_valid),
    .reciprocal_row  (pivot_row),
    .reciprocal      (reciprocal)
  );

  // Operand selects, decoded a stage early into one-hot form. Both lanes share
  // one set, because synthesis merges copies for each lane and the RTL check
  // then finds no partner for the copies it removed.
  logic [2:0] multiplicand_next;
  logic [5:0] multiplier_next;
  logic [2:0] addend_next;
  logic [2:0] multiplicand_select;
  logic [5:0] multiplier_select;
  logic [2:0] addend_select;

  assign multiplicand_next = {word_fetch.x_select == X_CONVERTED, word_fetch.x_select == X_SUM,
                              word_fetch.x_select == X_STORE};
  assign multiplier_next   = (word_fetch.kind == KIND_RIDGE) ? 6'b100000
                             : {1'b0, word_fetch.z_select == Z_RECIPROCAL, word_fetch.z_select == Z_ODD,
                                word_fetch.z_select == Z_EVEN, word_fetch.z_select == Z_PRODUCT,
                                word_fetch.z_select == Z_STORE};
  assign addend_next       = {word_addend.kind == KIND_RIDGE,
                              word_addend.kind != KIND_RIDGE && word_addend.y_sum,
                              word_addend.kind != KIND_RIDGE && !word_addend.y_sum};

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplicand_select <= '0;
      multiplier_select   <= '0;
      addend_select       <= '0;
    end else begin
      multiplicand_select <= multiplicand_next;
      multiplier_select   <= multiplier_next;
      addend_select       <= addend_next;
    end
  end

  // Lanes: lane 0 takes even columns and real parts, lane 1 odd columns and imaginary parts
  for (genvar n = 0; n < 2; n++) begin : g_lane
    logic [31:0] multiplicand;
    logic [31:0] multiplier;
    logic [31:0] addend;

    assign multiplicand = ({32{multiplicand_select[0]}} & x_fetched[n])
                          | ({32{multiplicand_select[1]}} & sum[n])
                          | ({32{multiplicand_select[2]}} & converted);

    assign multiplier = ({32{multiplier_select[0]}} & z_fetched[n])
                        | ({32{multiplier_select[1]}} & product[n])
                        | ({32{multiplier_select[2]}} & product[0])
                        | ({32{multiplier_select[3]}} & product[1])
                        | ({32{multiplier_select[4]}} & reciprocal)
                        | ({32{multiplier_select[5]}} & MINUS_ONE);

    assign addend = ({32{addend_select[0]}} & y_fetched[n])
                    | ({32{addend_select[1]}} & sum[n])
                    | ({32{addend_select[2]}} & ridge);

    // The multiplicand has the shallower select, so it takes the Booth recoding
    fp_mul u_multiply (
      .clk    (clk),
      .a      (multiplier),
      .b      (multiplicand),
      .product(product[n])
    );

    fp_add u_add (
      .clk     (clk),
      .a       (addend),
      .b       (product[n]),
      .subtract(1'b1),
      .sum     (sum[n])
    );
  end

  // Converter; the right-hand sides are scaled by 2^-2
  logic [21*40+16*40-1:0] sums;
  logic [39:0]            convert_value;
  logic [1:0]             convert_down;

  assign sums = {rhs, moments};

  always_ff @(posedge clk) begin
    convert_value <= sums[40*word_fetch.convert_index +: 40];
    convert_down  <= (word_fetch.convert_index >= 6'd21) ? 2'd2 : 2'd0;
  end

  fp_from_int u_convert (
    .clk          (clk),
    .value        (convert_value),
    .exponent_down(convert_down),
    .result       (converted)
  );

  // Pivot check and reciprocal
  logic [31:0] pivot;
  logic        pivot_positive;
  logic        minimum_positive;

  assign pivot            = word_issue.reciprocal_lane ? sum[1] : sum[0];
  assign pivot_positive   = !pivot[31] && pivot[30:23] != 8'd0;
  assign minimum_positive = !pivot_min[31] && pivot_min[30:23] != 8'd0;
  assign pivot_fails      = !pivot_positive || (minimum_positive && pivot[30:0] < pivot_min[30:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_count <= 3'd0;
      pivot_row   <= 3'd0;
    end else if (start && !running) begin
      pivot_count <= 3'd0;
    end else if (running && word_issue.reciprocal_start) begin
      pivot_count <= pivot_count + 3'd1;
      pivot_row   <= pivot_count;
    end
  end

  // The check is slower than the start, so a failing pivot cancels the unit instead
  fp_recip u_reciprocal (
    .clk       (clk),
    .rst       (rst),
    .start     (running && word_issue.reciprocal_start),
    .cancel    (stop),
    .operand   (pivot),
    .reciprocal(reciprocal),
    .valid     (reciprocal_valid)
  );

  // Coefficients, real part from lane 0
  logic        coef_write;
  logic [27:0] fixed [2];

  assign coef_write = word_add.kind == KIND_COEFFICIENT;

  for (genvar n = 0; n < 2; n++) begin : g_fixed
    fp_to_fixed u_fixed (
      .value(product[n]),
      .fixed(fixed[n])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_coef
    logic        gated_clk;
    logic [55:0] pair;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((coef_write && word_add.a == 3'(m)) || rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk)
      pair <= rst ? 56'd0 : {fixed[1], fixed[0]};

    assign coef[56*m +: 56] = pair;
  end

endmodule
