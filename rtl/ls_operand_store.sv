// Operand store of the solver: the upper triangle of the matrix, the
// right-hand sides and the row factors, each word behind its own clock gate.
// Three read ports (x, z and y) each load a pair of words from an address
// given a cycle earlier, and writes come on shared buses from the lanes, the
// converter and the reciprocal unit. Matrix pair p of row i holds columns 2p
// and 2p+1, so the even word always goes to lane 0 and the odd to lane 1. The
// factors of the last columns have several banks, picked by the step.

module ls_operand_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Read port x: a matrix or right-hand side pair, or one word broadcast;
  // each port's address comes a cycle before its read
  input  logic        x_matrix,
  input  logic [2:0]  x_row,
  input  logic [1:0]  x_pair,
  input  logic        x_broadcast,
  input  logic        x_half,
  output logic [31:0] x_even,
  output logic [31:0] x_odd,

  // Read port z: a right-hand side pair, or a diagonal word or factor broadcast
  input  logic [1:0]  z_space,
  input  logic [2:0]  z_row,
  input  logic [2:0]  z_step,
  output logic [31:0] z_even,
  output logic [31:0] z_odd,

  // Read port y: a matrix or right-hand side pair
  input  logic        y_matrix,
  input  logic [2:0]  y_row,
  input  logic [1:0]  y_pair,
  output logic [31:0] y_even,
  output logic [31:0] y_odd,

  // Lane sums
  input  logic        sum_write,
  input  logic        sum_matrix,
  input  logic [2:0]  sum_row,
  input  logic [1:0]  sum_pair,
  input  logic [1:0]  sum_enable,
  input  logic [31:0] sum_even,
  input  logic [31:0] sum_odd,

  // Lane products
  input  logic        product_write,
  input  logic        product_factor,
  input  logic [2:0]  product_row,
  input  logic [1:0]  product_pair,
  input  logic [1:0]  product_enable,
  input  logic [31:0] product_even,
  input  logic [31:0] product_odd,

  // Converter and reciprocal
  input  logic        convert_write,
  input  logic [5:0]  convert_index,
  input  logic [31:0] converted,
  input  logic        reciprocal_write,
  input  logic [2:0]  reciprocal_row,
  input  logic [31:0] reciprocal
);

  localparam int Z_RHS      = 0;
  localparam int Z_DIAGONAL = 1;
  localparam int Z_FACTOR   = 2;

  // Factor banks of each column, the same as BANKS in ls_schedule.py. Step k
  // keeps its factor of column i in bank k mod banks_of(i).
  localparam int MAX_BANKS = 5;

  function automatic int banks_of(int column);
    case (column)
      5, 6:    return 2;
      7:       return 5;
      default: return 1;
    endcase
  endfunction

  logic [31:0] matrix [8][8];
  logic [31:0] rhs [8][2];
  logic [31:0] factor [8][MAX_BANKS];

  // Write hits
  logic [7:0] matrix_hit [8];
  logic [7:0] matrix_convert_hit [8];
  logic [1:0] rhs_hit [8];
  logic [1:0] rhs_convert_hit [8];
  logic [1:0] rhs_product_hit [8];
  logic [MAX_BANKS-1:0] factor_hit [8];

  for (genvar i = 0; i < 8; i++) begin : g_hit_row
    for (genvar j = 0; j < 8; j++) begin : g_hit_column
      if (j >= i) begin : g_upper
        localparam logic [5:0] MOMENT = 6'(3 * ((i >> 1) + (j >> 1)) + (i & 1) + (j & 1));
        assign matrix_convert_hit[i][j] = convert_write && (convert_index == MOMENT);
        assign matrix_hit[i][j] = matrix_convert_hit[i][j]
                                  || (sum_write && sum_matrix && sum_row == 3'(i)
                                      && sum_pair == 2'(j >> 1) && sum_enable[j & 1])
                                  || (i == j && reciprocal_write && reciprocal_row == 3'(i));
      end else begin : g_lower
        assign matrix_convert_hit[i][j] = 1'b0;
        assign matrix_hit[i][j] = 1'b0;
      end
    end
    for (genvar h = 0; h < 2; h++) begin : g_hit_half
      assign rhs_convert_hit[i][h] = convert_write && (convert_index == 6'(21 + 2 * i + h));
      assign rhs_product_hit[i][h] = product_write && !product_factor && product_row == 3'(i)
                                     && product_enable[h];
      assign rhs_hit[i][h] = rhs_convert_hit[i][h] || rhs_product_hit[i][h]
                             || (sum_write && !sum_matrix && sum_row == 3'(i) && sum_enable[h]);
    end
    for (genvar b = 0; b < MAX_BANKS; b++) begin : g_factor_hit
      if (i > 0 && b < banks_of(i)) begin : g_bank
        assign factor_hit[i][b] = product_write && product_factor && product_pair == 2'(i >> 1)
                                  && product_enable[i & 1] && 32'(product_row) % banks_of(i) == b;
      end else begin : g_no_bank
        assign factor_hit[i][b] = 1'b0;
      end
    end
  end

  // Write buses, one source each per cycle
  function automatic logic [20:0] moments_in_columns(int parity);
    logic [20:0] mask;
    mask = '0;
    for (int m = 0; m < 8; m++)
      for (int n = m; n < 8; n++)
        if (n % 2 == parity)
          mask[3 * ((m >> 1) + (n >> 1)) + (m & 1) + (n & 1)] = 1'b1;
    return mask;
  endfunction

  localparam logic [20:0] EVEN_MOMENTS = moments_in_columns(0);
  localparam logic [20:0] ODD_MOMENTS  = moments_in_columns(1);

  logic        convert_matrix;
  logic        convert_even;
  logic        convert_odd;
  logic        convert_rhs_even;
  logic        convert_rhs_odd;
  logic        product_rhs_even;
  logic        product_rhs_odd;
  logic [31:0] matrix_even_bus;
  logic [31:0] matrix_odd_bus;
  logic [31:0] rhs_even_bus;
  logic [31:0] rhs_odd_bus;

  // A right-hand side word sits at index 21 + 2m + half
  assign convert_matrix   = convert_write && convert_index < 6'd21;
  assign convert_even     = convert_matrix && EVEN_MOMENTS[convert_index[4:0]];
  assign convert_odd      = convert_matrix && ODD_MOMENTS[convert_index[4:0]];
  assign convert_rhs_even = convert_write && !convert_matrix && convert_index[0];
  assign convert_rhs_odd  = convert_write && !convert_matrix && !convert_index[0];
  assign product_rhs_even = product_write && !product_factor && product_enable[0];
  assign product_rhs_odd  = product_write && !product_factor && product_enable[1];

  // Reset clears the buses, and every gate is open in reset, so the words clear
  logic [31:0] factor_even_bus;
  logic [31:0] factor_odd_bus;

  assign matrix_even_bus = rst ? 32'd0 : (convert_even ? converted : sum_even);
  assign matrix_odd_bus  = rst ? 32'd0 : (convert_odd ? converted : sum_odd);
  assign rhs_even_bus    = rst ? 32'd0 : (convert_rhs_even ? converted : (product_rhs_even ? product_even : sum_even));
  assign rhs_odd_bus     = rst ? 32'd0 : (convert_rhs_odd ? converted : (product_rhs_odd ? product_odd : sum_odd));
  assign factor_even_bus = rst ? 32'd0 : product_even;
  assign factor_odd_bus  = rst ? 32'd0 : product_odd;

  // Gated words
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (j >= i) begin : g_word
        logic        gated_clk;
        logic [31:0] data;
        logic [31:0] word;

        if (i == j) begin : g_diagonal
          assign data = (reciprocal_write && reciprocal_row == 3'(i) && !rst) ? reciprocal
                        : ((j % 2 == 0) ? matrix_even_bus : matrix_odd_bus);
        end else begin : g_off_diagonal
          assign data = (j % 2 == 0) ? matrix_even_bus : matrix_odd_bus;
        end

        clock_gate u_gate (
          .clk        (clk),
          .enable     (matrix_hit[i][j] || rst),
          .test_enable(scan_en),
          .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk)
          word <= data;

        assign matrix[i][j] = word;
      end else begin : g_empty
        assign matrix[i][j] = 32'd0;
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_rhs
      logic        gated_clk;
      logic [31:0] word;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (rhs_hit[i][h] || rst),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk)
        word <= (h == 0) ? rhs_even_bus : rhs_odd_bus;

      assign rhs[i][h] = word;
    end

    for (genvar b = 0; b < MAX_BANKS; b++) begin : g_factor
      if (i > 0 && b < banks_of(i)) begin : g_word
        logic        gated_clk;
        logic [31:0] word;

        clock_gate u_gate (
          .clk        (clk),
          .enable     (factor_hit[i][b] || rst),
          .test_enable(scan_en),
          .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk)
          word <= (i % 2 == 0) ? factor_even_bus : factor_odd_bus;

        assign factor[i][b] = word;
      end else begin : g_empty
        assign factor[i][b] = 32'd0;
      end
    end
  end

  // Pair slots that exist: row i holds pairs i/2 to 3, then the right-hand sides
  localparam int PAIRS = 28;

  function automatic logic [4:0] slot_of(logic [2:0] row, logic [1:0] pair);
    logic [4:0] offset;
    case (row)
      3'd0:    offset = 5'd0;
      3'd1:    offset = 5'd4;
      3'd2:    offset = 5'd7;
      3'd3:    offset = 5'd10;
      3'd4:    offset = 5'd12;
      3'd5:    offset = 5'd14;
      3'd6:    offset = 5'd15;
      default: offset = 5'd16;
    endcase
    return offset + {3'd0, pair};
  endfunction

  logic [63:0] pairs [PAIRS];

  for (genvar i = 0; i < 8; i++) begin : g_pairs
    for (genvar p = i / 2; p < 4; p++) begin : g_matrix_pair
      assign pairs[slot_of(3'(i), 2'(p))] = {matrix[i][2*p+1], matrix[i][2*p]};
    end
    assign pairs[20 + i] = {rhs[i][1], rhs[i][0]};
  end

  // Read port x; the address is held as a one-hot slot pick to keep its decode
  // out of the read cycle
  logic [4:0]       x_slot;
  logic [PAIRS-1:0] x_pick;
  logic             x_broadcast_q;
  logic             x_half_q;
  logic [63:0]      x_pair_data;
  logic [31:0]      x_word;

  assign x_slot = x_matrix ? slot_of(x_row, x_pair) : 5'd20 + {2'd0, x_row};

  always_ff @(posedge clk) begin
    for (int s = 0; s < PAIRS; s++)
      x_pick[s] <= x_slot == 5'(s);
    x_broadcast_q <= x_broadcast;
    x_half_q      <= x_half;
  end

  always_comb begin
    x_pair_data = '0;
    for (int s = 0; s < PAIRS; s++)
      x_pair_data = x_pair_data | ({64{x_pick[s]}} & pairs[s]);
  end

  assign x_word = x_half_q ? x_pair_data[63:32] : x_pair_data[31:0];

  always_ff @(posedge clk) begin
    x_even <= x_broadcast_q ? x_word : x_pair_data[31:0];
    x_odd  <= x_broadcast_q ? x_word : x_pair_data[63:32];
  end

  // Read port z. The factor picks are one vector, row by row, because an
  // unpacked array becomes a memory that synthesis widens and renumbers, and
  // the RTL check then pairs the wrong flops.
  logic [7:0]             z_diagonal_pick;
  logic [8*MAX_BANKS-1:0] z_factor_pick;
  logic [7:0]             z_rhs_pick;
  logic [31:0]            z_word;
  logic [31:0]            z_rhs_odd;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      z_diagonal_pick[i] <= z_space == 2'(Z_DIAGONAL) && z_row == 3'(i);
      for (int b = 0; b < MAX_BANKS; b++)
        z_factor_pick[i*MAX_BANKS+b] <= z_space == 2'(Z_FACTOR) && z_row == 3'(i) && i > 0
                                        && b < banks_of(i) && 32'(z_step) % banks_of(i) == b;
      z_rhs_pick[i]      <= z_space == 2'(Z_RHS) && z_row == 3'(i);
    end
  end

  always_comb begin
    z_word    = '0;
    z_rhs_odd = '0;
    for (int i = 0; i < 8; i++) begin
      z_word    = z_word | ({32{z_diagonal_pick[i]}} & matrix[i][i]) | ({32{z_rhs_pick[i]}} & rhs[i][0]);
      for (int b = 0; b < MAX_BANKS; b++)
        z_word = z_word | ({32{z_factor_pick[i*MAX_BANKS+b]}} & factor[i][b]);
      z_rhs_odd = z_rhs_odd | ({32{z_rhs_pick[i]}} & rhs[i][1]);
    end
  end

  always_ff @(posedge clk) begin
    z_even <= z_word;
    z_odd  <= (z_rhs_pick == 8'd0) ? z_word : z_rhs_odd;
  end

  // Read port y, never row 0
  logic [4:0]         y_slot;
  logic [PAIRS-5:0]   y_pick;
  logic [63:0]        y_pair_data;

  assign y_slot = y_matrix ? slot_of(y_row, y_pair) : 5'd20 + {2'd0, y_row};

  always_ff @(posedge clk)
    for (int s = 4; s < PAIRS; s++)
      y_pick[s-4] <= y_slot == 5'(s);

  always_comb begin
    y_pair_data = '0;
    for (int s = 4; s < PAIRS; s++)
      y_pair_data = y_pair_data | ({64{y_pick[s-4]}} & pairs[s]);
  end

  always_ff @(posedge clk) begin
    y_even <= y_pair_data[31:0];
    y_odd  <= y_pair_data[63:32];
  end

endmodule
