// Point pass. Along a row, N is a cubic in x = e - 32, so we step it exactly
// with forward differences, three adds a point. The start state of row s is
// linear in s, so a row-start register R steps by K at every row, and a fixed
// network loads R and K from the coefficients during the last row of the
// previous pass, so passes follow each other without a gap. C_0 enters only
// the constant of N, which the solver finds last, so the network runs without
// it and every row start adds it. With two lanes, lane 1 starts one cycle after
// lane 0 so that both take R from the same register, and lane 0's result waits
// one cycle for lane 1's.

module ls_points #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [16*28-1:0]    coef,
  input  logic                request,
  input  logic                request_chain,
  input  logic                coef_final,
  output logic                accept,
  output logic                coef_busy,
  output logic                write_valid,
  output logic                write_chain,
  output logic                write_first,
  output logic                write_last,
  output logic [7:0]          write_addr,
  output logic [2*LANES-1:0]  write_bank,
  output logic [34*LANES-1:0] write_data
);

  localparam int LAST_ROW = 16 / LANES - 1;

  logic active;
  logic last_row;
  logic start_ready;
  logic start_pass;
  logic load_select;
  logic c0_load;
  logic c0_loaded;
  logic holding;
  logic load_row;
  logic load_row_q;
  logic step_start;

  // Setup: calls 0 to 3 give K of I, K of Q, R of I and R of Q
  logic       setup_valid_q;
  logic [1:0] call_q;
  logic [1:0] call_next;
  logic       load_call;
  logic       next_ready;
  logic       next_chain;
  logic       sum_valid_q;
  logic [1:0] sum_call_q;

  assign accept = request & ~setup_valid_q & ~sum_valid_q & ~next_ready & (~active | last_row);
  assign load_call = accept | (setup_valid_q & (call_q != 2'd3));
  assign call_next = accept ? 2'd0 : call_q + 2'd1;
  assign coef_busy = load_call | holding;

  // C_0 is taken in the first cycle after the calls in which it is final
  assign c0_load = next_ready & ~c0_loaded & coef_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid_q <= 1'b0;
      call_q <= 2'd0;
      next_ready <= 1'b0;
      next_chain <= 1'b0;
      c0_loaded <= 1'b0;
      holding <= 1'b0;
    end else begin
      setup_valid_q <= load_call;
      if (load_call)
        call_q <= call_next;
      if (accept)
        next_chain <= request_chain;
      if (sum_valid_q & (sum_call_q == 2'd3))
        next_ready <= 1'b1;
      else if (start_pass)
        next_ready <= 1'b0;
      if (accept)
        c0_loaded <= 1'b0;
      else if (c0_load)
        c0_loaded <= 1'b1;
      if (accept)
        holding <= 1'b1;
      else if (c0_load)
        holding <= 1'b0;
    end
  end

  // C_0 of the pass
  logic [27:0] c0_q [2];
  logic [27:0] c0 [2];
  logic        c0_clk;

  clock_gate u_c0_gate (
    .clk        (clk),
    .enable     (c0_load | rst),
    .test_enable(scan_en),
    .gated_clk  (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    c0_q[0] <= rst ? 28'd0 : coef[27:0];
    c0_q[1] <= rst ? 28'd0 : coef[55:28];
  end

  assign c0[0] = c0_loaded ? c0_q[0] : coef[27:0];
  assign c0[1] = c0_loaded ? c0_q[1] : coef[55:28];

  // Row polynomial D_k = 16 C_k0 + y C_k1 at y = s - 8: K takes D = C_k1,
  // and R at s = 0 takes 8 D with D = 2 C_k0 - C_k1, here without C_0
  logic signed [29:0] d_next [4];
  logic signed [29:0] d_q [4];
  logic               d_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [27:0] even;
      logic signed [27:0] odd;
      even = (k == 0) ? 28'sd0 : coef[28*(4*k + int'(call_next[0])) +: 28];
      odd = coef[28*(4*k + 2 + int'(call_next[0])) +: 28];
      d_next[k] = call_next[1] ? (30'(even) <<< 1) - 30'(odd) : 30'(odd);
    end
  end

  clock_gate u_d_gate (
    .clk        (clk),
    .enable     (load_call | rst),
    .test_enable(scan_en),
    .gated_clk  (d_clk)
  );

  always_ff @(posedge d_clk)
    for (int k = 0; k < 4; k++)
      d_q[k] <= d_next[k];

  // Start state at x = -32: N / 2^15, D1, D2 and D3. R carries the rounding
  // constant 2^26 of G in its N, as 8 * 256 * 2^15, so K must not. Each sum is
  // reduced to carry-save form in one stage and added up in the next. In
  // signed digits 4032 = 4096 - 64, 2977 = 2048 + 1024 - 64 - 32 + 1 and
  // 186 = 128 + 64 - 8 + 2; a subtracted term is inverted and its one is
  // added in the last row.
  localparam int N_WIDTH  = 35;
  localparam int D1_WIDTH = 45;
  localparam int D2_WIDTH = 39;

  logic signed [N_WIDTH-1:0]  n_d [4];
  logic signed [D1_WIDTH-1:0] first_d [4];
  logic signed [D2_WIDTH-1:0] second_d [4];
  logic [N_WIDTH-1:0]  n_sum;
  logic [N_WIDTH-1:0]  n_carry;
  logic [D1_WIDTH-1:0] first_sum;
  logic [D1_WIDTH-1:0] first_carry;
  logic [D2_WIDTH-1:0] second_sum;
  logic [D2_WIDTH-1:0] second_carry;

  // D_0 has no even part and fits 29 bits, so N extends it from bit 28. Bit 29
  // only copies the sign and is left unread, because synthesis merges such a
  // copy away and the RTL check then finds no partner for it.
  for (genvar k = 0; k < 4; k++) begin : g_extend
    assign n_d[k] = (k == 0) ? N_WIDTH'($signed(d_q[k][28:0])) : N_WIDTH'(d_q[k]);
    assign first_d[k] = D1_WIDTH'(d_q[k]);
    assign second_d[k] = D2_WIDTH'(d_q[k]);
  end

  carry_save_tree #(.ROWS(5), .WIDTH(N_WIDTH)) u_n_tree (
    .rows ({N_WIDTH'(call_q[1] ? 258 : 2),
            ~n_d[3],
            n_d[2] <<< 1,
            ~(n_d[1] <<< 2),
            n_d[0] <<< 3}),
    .sum  (n_sum),
    .carry(n_carry)
  );

  carry_save_tree #(.ROWS(9), .WIDTH(D1_WIDTH)) u_first_tree (
    .rows ({D1_WIDTH'(3),
            first_d[3],
            ~(first_d[3] <<< 5),
            ~(first_d[3] <<< 6),
            first_d[3] <<< 10,
            first_d[3] <<< 11,
            first_d[2] <<< 6,
            ~(first_d[2] <<< 12),
            first_d[1] <<< 12}),
    .sum  (first_sum),
    .carry(first_carry)
  );

  carry_save_tree #(.ROWS(6), .WIDTH(D2_WIDTH)) u_second_tree (
    .rows ({D2_WIDTH'(3),
            ~(second_d[3] <<< 1),
            second_d[3] <<< 3,
            ~(second_d[3] <<< 6),
            ~(second_d[3] <<< 7),
            second_d[2] <<< 7}),
    .sum  (second_sum),
    .carry(second_carry)
  );

  logic [N_WIDTH-1:0]        n_sum_q;
  logic [N_WIDTH-1:0]        n_carry_q;
  logic [D1_WIDTH-1:0]       first_sum_q;
  logic [D1_WIDTH-1:0]       first_carry_q;
  logic [D2_WIDTH-1:0]       second_sum_q;
  logic [D2_WIDTH-1:0]       second_carry_q;
  logic signed [29:0]        d3_q;
  logic                      sum_clk;
  logic signed [N_WIDTH-1:0]  m_n;
  logic signed [D1_WIDTH-1:0] m_1;
  logic signed [D2_WIDTH-1:0] m_2;
  logic signed [32:0]         m_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
      sum_call_q <= 2'd0;
    end else begin
      sum_valid_q <= setup_valid_q;
      sum_call_q <= call_q;
    end
  end

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (setup_valid_q | rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    n_sum_q <= n_sum;
    n_carry_q <= n_carry;
    first_sum_q <= first_sum;
    first_carry_q <= first_carry;
    second_sum_q <= second_sum;
    second_carry_q <= second_carry;
    d3_q <= d_q[3];
  end

  assign m_n = n_sum_q + n_carry_q;
  assign m_1 = first_sum_q + first_carry_q;
  assign m_2 = second_sum_q + second_carry_q;
  assign m_3 = (33'(d3_q) <<< 2) + (33'(d3_q) <<< 1);

  // Row start R and row step K, I in part 0 and Q in part 1
  assign step_start = (LANES == 2) ? (load_row | load_row_q) : load_row;

  for (genvar c = 0; c < 2; c++) begin : g_row_start
    logic signed [31:0] k_n;
    logic signed [41:0] k_1;
    logic signed [36:0] k_2;
    logic signed [30:0] k_3;
    logic signed [36:0] r_n;
    logic signed [46:0] r_1;
    logic signed [40:0] r_2;
    logic signed [35:0] r_3;
    logic               k_write;
    logic               r_write;
    logic               k_clk;
    logic               r_clk;

    assign k_write = sum_valid_q & ~sum_call_q[1] & (sum_call_q[0] == c[0]);
    assign r_write = sum_valid_q & sum_call_q[1] & (sum_call_q[0] == c[0]);

    clock_gate u_k_gate (
      .clk        (clk),
      .enable     (k_write | rst),
      .test_enable(scan_en),
      .gated_clk  (k_clk)
    );

    clock_gate u_r_gate (
      .clk        (clk),
      .enable     (r_write | step_start | rst),
      .test_enable(scan_en),
      .gated_clk  (r_clk)
    );

    always_ff @(posedge k_clk) begin
      k_n <= 32'(m_n);
      k_1 <= 42'(m_1);
      k_2 <= 37'(m_2);
      k_3 <= 31'(m_3);
    end

    always_ff @(posedge r_clk) begin
      if (r_write) begin
        r_n <= 37'(m_n) <<< 3;
        r_1 <= 47'(m_1) <<< 3;
        r_2 <= 41'(m_2) <<< 3;
        r_3 <= 36'(m_3) <<< 3;
      end else begin
        r_n <= r_n + 37'(k_n);
        r_1 <= r_1 + 47'(k_1);
        r_2 <= r_2 + 41'(k_2);
        r_3 <= r_3 + 36'(k_3);
      end
    end
  end

  // Lane 0 position; with two lanes the row counts row pairs
  logic [5:0] column;
  logic [3:0] row;
  logic       pass_chain;
  logic       row_end;
  logic       next_row;

  assign last_row = row == 4'(LAST_ROW);
  assign row_end = active & (column == 6'd63);
  assign next_row = row_end & ~last_row;
  assign start_ready = next_ready & (~active | (row_end & last_row));
  assign start_pass = start_ready & (c0_loaded | coef_final);
  assign load_row = start_pass | next_row;

  // Lane 0's operands are picked before C_0 is known to be final, which only
  // decides whether the registers take them. The pick, start_ready | next_row,
  // is registered from the cycle before to keep it off the adder path.
  logic ready_next;
  logic active_next;
  logic row_end_next;
  logic select_next;

  assign ready_next = (sum_valid_q & (sum_call_q == 2'd3)) | (next_ready & ~start_pass);
  assign active_next = start_pass | (active & ~(row_end & last_row));
  assign row_end_next = active & (column == 6'd62);
  assign select_next = (ready_next & (~active_next | (row_end_next & last_row))) | (row_end_next & ~last_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      column <= 6'd0;
      row <= 4'd0;
      pass_chain <= 1'b0;
      load_row_q <= 1'b0;
      load_select <= 1'b0;
    end else begin
      load_row_q <= load_row;
      load_select <= select_next;
      if (start_pass) begin
        active <= 1'b1;
        column <= 6'd0;
        row <= 4'd0;
        pass_chain <= next_chain;
      end else if (next_row) begin
        column <= 6'd0;
        row <= row + 4'd1;
      end else if (row_end) begin
        active <= 1'b0;
      end else if (active) begin
        column <= column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (!rst)
      assert (load_select == (start_ready | next_row));

  // N already holds N + 2^26, so G is its top bits clamped to 17 bits
  function automatic logic [16:0] rounded_gain(input logic signed [51:0] value);
    logic signed [24:0] shifted;
    shifted = value[51:27];
    if (shifted > 25'sd65535)
      return 17'h0FFFF;
    if (shifted < -25'sd65536)
      return 17'h10000;
    return shifted[16:0];
  endfunction

  // Difference engines, one per lane and part; each row start adds C_0 with the step adder
  wire  [33:0] gain_entry [LANES];
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_select;

  assign lane_active[0] = active;
  assign lane_load[0] = load_row;
  assign lane_select[0] = load_select;

  if (LANES == 2) begin : g_lane_one_control
    logic active_q;

    always_ff @(posedge clk) begin
      if (rst)
        active_q <= 1'b0;
      else
        active_q <= active;
    end

    assign lane_active[1] = active_q;
    assign lane_load[1] = load_row_q;
    assign lane_select[1] = load_row_q;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (lane_active[l] | lane_load[l] | rst),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    for (genvar c = 0; c < 2; c++) begin : g_part
      logic signed [51:0] n;
      logic signed [51:0] n_next;
      logic signed [51:0] base;
      logic signed [51:0] step;
      logic signed [46:0] d_1;
      logic signed [40:0] d_2;
      logic signed [35:0] d_3;

      assign base = lane_select[l] ? {g_row_start[c].r_n, 15'd0} : n;
      assign step = lane_select[l] ? {{2{c0[c][27]}}, c0[c], 22'd0} : 52'(d_1);
      assign n_next = base + step;

      always_ff @(posedge lane_clk) begin
        n <= n_next;
        if (lane_select[l]) begin
          d_1 <= g_row_start[c].r_1;
          d_2 <= g_row_start[c].r_2;
          d_3 <= g_row_start[c].r_3;
        end else begin
          d_1 <= d_1 + 47'(d_2);
          d_2 <= d_2 + 41'(d_3);
        end
      end

      assign gain_entry[l][17*(1-c) +: 17] = rounded_gain(n);
    end
  end

  // Write stage: one register after the engines, and one more for lane 0 with two lanes
  logic       stage_valid;
  logic       stage_chain;
  logic       stage_first;
  logic       stage_last;
  logic [5:0] stage_column;
  logic [3:0] stage_row;
  logic       out_clk;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= (LANES == 2) ? stage_valid : active;
  end

  if (LANES == 2) begin : g_two_stages
    always_ff @(posedge clk) begin
      if (rst)
        stage_valid <= 1'b0;
      else
        stage_valid <= active;
    end
  end else begin : g_one_stage
    assign stage_valid = write_valid;
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (active | stage_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  logic [5:0] write_column;
  logic [3:0] write_row;

  always_ff @(posedge out_clk) begin
    stage_chain <= pass_chain;
    stage_first <= (row == 4'd0) & (column == 6'd0);
    stage_last <= last_row & (column == 6'd63);
    stage_column <= column;
    stage_row <= row;
    if (LANES == 2) begin
      write_chain <= stage_chain;
      write_first <= stage_first;
      write_last <= stage_last;
      write_column <= stage_column;
      write_row <= stage_row;
    end else begin
      write_chain <= pass_chain;
      write_first <= (row == 4'd0) & (column == 6'd0);
      write_last <= last_row & (column == 6'd63);
      write_column <= column;
      write_row <= row;
    end
  end

  if (LANES == 2) begin : g_two_lanes
    logic [33:0] lane_zero_q;

    always_ff @(posedge out_clk) begin
      lane_zero_q <= gain_entry[0];
      write_data[33:0] <= lane_zero_q;
      write_data[67:34] <= gain_entry[1];
    end

    assign write_addr = {write_row[2:0], write_column[5:1]};
    assign write_bank = {1'b1, write_column[0], 1'b0, write_column[0]};
  end else begin : g_one_lane
    always_ff @(posedge out_clk)
      write_data <= gain_entry[0];

    assign write_addr = {write_row[3:1], write_column[5:1]};
    assign write_bank = {write_row[0], write_column[0]};
  end

endmodule
