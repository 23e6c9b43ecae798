// Solver conversion of a 40-bit sum to float, truncated, with the exponent
// lowered by exponent_down; two stages, result registered.

module fp_from_int (
  input  logic        clk,
  input  logic [39:0] value,
  input  logic [1:0]  exponent_down,
  output logic [31:0] result
);

  // Magnitude
  logic [39:0] magnitude_q;
  logic        sign_q;
  logic [1:0]  down_q;

  always_ff @(posedge clk) begin
    magnitude_q <= value[39] ? (40'd0 - value) : value;
    sign_q      <= value[39];
    down_q      <= exponent_down;
  end

  // Normalize and truncate
  logic [5:0]  leading_zeros;
  logic [39:0] shifted;
  logic [7:0]  exponent;

  always_comb begin
    leading_zeros = 6'd40;
    for (int i = 0; i < 40; i++)
      if (magnitude_q[i])
        leading_zeros = 6'(39 - i);
  end

  assign shifted  = magnitude_q << leading_zeros;
  assign exponent = 8'd166 - {2'b00, leading_zeros} - {6'd0, down_q};

  always_ff @(posedge clk)
    result <= (magnitude_q == 40'd0) ? 32'd0 : {sign_q, exponent, shifted[38:16]};

endmodule
