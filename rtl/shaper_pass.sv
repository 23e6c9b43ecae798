// One pass of the shaper: 9-tap binomial low-pass over a window, then a maximum

module shaper_pass (
  input  logic        clk,
  input  logic [107:0] taps,
  input  logic [11:0] envelope,
  output logic [11:0] level
);

  // taps[12k +: 12] is v(n + 4 - k); envelope is r(n) one stage before the output

  // Stage A: symmetric pairs
  logic [11:0] tap [9];
  logic [11:0] center;
  logic [12:0] pair [1:4];

  for (genvar k = 0; k < 9; k++) begin : g_tap
    assign tap[k] = taps[12*k +: 12];
  end

  always_ff @(posedge clk) begin
    center <= tap[4];
    for (int k = 1; k <= 4; k++)
      pair[k] <= 13'(tap[4-k]) + 13'(tap[4+k]);
  end

  // Stage B: 70 c + 56 p1 + 28 p2 + 8 p3 + p4 + 128 in carry-save form
  logic [19:0] wide_center;
  logic [19:0] wide_pair [1:4];
  logic [19:0] filter_sum;
  logic [19:0] filter_carry;
  logic [19:0] filter_sum_b;
  logic [19:0] filter_carry_b;

  assign wide_center = 20'(center);
  for (genvar k = 1; k <= 4; k++) begin : g_wide
    assign wide_pair[k] = 20'(pair[k]);
  end

  carry_save_tree #(.ROWS(12), .WIDTH(20)) u_filter_rows (
    .rows({wide_center << 6, wide_center << 2, wide_center << 1,
           wide_pair[1] << 5, wide_pair[1] << 4, wide_pair[1] << 3,
           wide_pair[2] << 4, wide_pair[2] << 3, wide_pair[2] << 2,
           wide_pair[3] << 3, wide_pair[4], 20'd128}),
    .sum(filter_sum),
    .carry(filter_carry)
  );

  always_ff @(posedge clk) begin
    filter_sum_b <= filter_sum;
    filter_carry_b <= filter_carry;
  end

  // Stage C: round, then keep the supply above the envelope
  logic [19:0] filtered;

  assign filtered = filter_sum_b + filter_carry_b;

  always_ff @(posedge clk)
    level <= (filtered[19:8] > envelope) ? filtered[19:8] : envelope;

endmodule
